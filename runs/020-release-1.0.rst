Run 020: release 1.0
====================

Commit f8bdfd1 was cloned beside the project, so that sign-off compared the
locked limits, and ``make signoff`` was run in the clone with an empty build
folder on 8 pinned cores, followed by ``make views`` and ``signoff run
signoff/jalousie_tfu.toml --release`` on the same build. ``make signoff``
took 126 minutes (06:05 to 08:12 UTC), with a preview of the same flow and
CI on the other cores, ``make views`` 5 minutes more and the release run
14 minutes (08:16 to 08:31 UTC).

Verdict of ``make signoff``::

   PASS  faults       6 of 6 items passed, 528 s
   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Verdict of the release run::

   PASS  faults       6 of 6 items passed, 480 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jalousie_tfu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make signoff`` exited with 0. Every project check passed: the scan shift
simulation through all 17 chains with the flow's chain list and with the
traced description, the four-state reset simulation, the gate-rule check on
five bench runs, the floorplan and scan checks on the final layout, the
clock-tree check at SS, TT and FF, and the view check at SS and FF::

   SUMMARY SS func clk: 3548 registers, 8 banks, 58 gates, 686 buffers and inverters, mean insertion 298.7 ps (window 282 to 338 ps), global skew 64.4 ps (bar 70 ps)
   View timing at slow matches the block
   View timing at fast matches the block

The tree step kept ``delaybuf_2_clk`` and ``delaybuf_3_clk``, whose loads
were all far clock gates, and gave twins to seven other far gates (run 019).
The three gates behind ``delaybuf_3_clk``, which were the latest in run
019, are no longer among the latest sinks. The latest are now the lane 1
rotate selects, at 335 ps against the earliest at 270 ps. A preview of the
same commit from run 019's placement on the other cores gave the same
ECO figures (+11.7 and -2.3 ps before, +9.8 and +9.7 ps after) and the same
64.4 ps, so the flow repeats at its fixed thread count.

The ECO stage inserted 51 hold buffers (582 in run 019). Its own timing
read +11.7 ps of setup and -2.3 ps of hold before, with the banks' extra
10 ps, and +9.8 and +9.7 ps after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 020
   * - Setup slack, SS (``func``)
     - +8.4 ps
     - +13.6 ps, bank 4 read to a lane 2 texel register (estimate)
   * - Hold slack, SS / TT / FF, both modes
     - +29.6 / +18.4 / +9.6 ps
     - +29.9 / +20.1 / +11.5 ps
   * - Worst hold endpoint at FF
     - ``fill_data[187]``
     - ``fill_data[187]`` to ``u_texel_buffer.fill_block[187]``
   * - ``clk`` global skew, SS / TT / FF (bar 70 ps)
     - 69.8 / 60.1 / 54.0 ps
     - 64.4 / 50.4 / 44.2 ps
   * - ``clk`` mean insertion, SS / TT / FF
     - 315.9 / 232.3 / 186.0 ps
     - 298.7 / 226.9 / 186.9 ps
   * - Port-register skew, SS / TT / FF (bar 47.15 ps)
     - 36.9 / 32.0 / 28.5 ps
     - 22.6 / 19.9 / 18.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 31.5 ps
     - 28.2 ps
   * - Static drop, VDD / VSS (estimate)
     - 1.98% / 1.63%
     - 1.99% / 1.62%
   * - Power on the workload, TT (estimate)
     - 69.0 mW
     - 69.0 mW
   * - Cells placed, SLVT share
     - 35,635, 13.5%
     - 35,018, 13.7% (4,799)
   * - Standard-cell area
     - 4,876 um2
     - 4,833 um2
   * - View check, worst difference view minus block
     - not run
     - -0.14 ps (bus in setup at SS)
   * - Faults judged
     - 5 of 5
     - 6 of 6

Every planted fault failed its check, the view fault among them
(``result out setup at slow``). The worst setup path reads the banks'
typical-only model and is an estimate. ``make views`` wrote the hand-off
folder with its manifest. CI (``make -j4 ci``) passed on a clean clone of
commit 2795d41, whose flow is that of f8bdfd1, in 16 minutes with an empty
home folder.
