Run 013: ECO stage with the flow's barred cells and constraints read on the extraction
===================================================================================

Run 012 missed setup by 66.7 ps on ``fill_data[13]`` to
``u_texel_buffer.fill_block[13]``. We read the path on run 012's final layout
and traced the fill input chains through the stages' databases. The ECO
stage of commit 6ee6021 was then run alone on run 012's routed base
database, on 8 threads, and checked with ``signoff run --only
slack,electrical,clocks``. Nothing else was run on this layout.

Cause
-----

The fill input passed eight cells on its way to the register. Five came
from the repair after the tree, one from global routing, and the ECO stage
added an ``HB4xp67`` at the port::

   0.8058 v fill_data[13] (in)
   0.9891 v hold10427/Y (HB4xp67_ASAP7_75t_R)    183 ps at SS, 74 ps at FF
   ...
   1.2589 v u_texel_buffer.fill_block[13]$_DFF_P_/D
   -0.0667   slack (VIOLATED)

Every flow stage bars the ``xp`` cells through ``DONT_USE_CELLS``, but the
ECO stage is a session of our own and never set the list, so hold repair
could take a delay cell whose slow-corner delay is 2.5 times its fast one.
The hold slack at FF on this path was +126 ps at sign-off.

A second, smaller error was in the port budgets. The constraints choose the
register nearest the mean clock arrival as the ports' reference when they
are read. The ECO stage read them before its extraction, and the repair
after the tree before its wire estimate, so the choice was made on a bare
netlist. On run 012's final layout that reference was 7.7 ps early at the
fast corner, which made every input look 7.7 ps shorter of hold than
sign-off finds it. Read after the SPEF, the flow's figures for
``fill_data[13]`` equal sign-off's: +126.2 ps of hold at FF and -66.7 ps of
setup at SS.

Fix
---

* ``flow/eco.tcl`` sets ``DONT_USE_CELLS`` and reads the constraints after
  the extracted parasitics; ``flow/post_cts.tcl`` estimates the wires before
  it reads them.
* The hold margin is 14 ps. The banks' clock pins get 10 ps of extra hold
  uncertainty in the ECO session, since routing again after the repair took
  up to 10 ps from a bank address path in run 011, against under 2 ps at
  most other endpoints in run 012.

Result
------

The stage found 414 endpoints under its margin, inserted 419 hold buffers
(``BUFx2`` only) and routed the block again with no violation::

   After the ECO:
   worst slack max 1.5
   worst slack min 7.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012 (20 ps margin)
     - Run 013 (14 ps, banks 24 ps)
   * - Setup slack, SS
     - -66.7 ps (fill input)
     - +1.5 ps (bank 0 read to a lane 0 texel register, estimate)
   * - Hold slack, SS / TT / FF, both modes
     - +39.0 / +25.9 / +10.0 ps
     - +22.9 / +17.6 / +7.7 ps
   * - Worst hold endpoint at FF
     - bank 3 ``addr_in[0]``
     - ``u_texel_buffer.fill_block[53]`` scan input
   * - ECO hold buffers
     - 2,269
     - 419

Sign-off's slack, electrical and clock checks passed. Routing again took
6.3 ps of hold from the worst endpoint, a scan link between the shadow
address and the fill register, so the 14 ps margin left 1.7 ps above the
block's 6 ps. Setup ended 1.5 ps above zero, because the stage repaired
setup to no margin.
