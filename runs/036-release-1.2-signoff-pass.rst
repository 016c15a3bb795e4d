Run 036: release 1.2 signed off from a clean clone
==================================================

``make signoff`` was run on a clean clone of commit fd796d9 from an empty
build folder, on cores 0 to 7 with 8 threads, with run 035's resumed
sign-off and its release check running beside it on cores 8 to 14 for
part of the time. The build took 162 minutes to the end of sign-off.

Result
------

Sign-off::

   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 379 s
   PASS  faults       11 of 11 items passed, 665 s
   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every one of the project's own checks passed: the scan shift simulation
through all 17 chains, the four-state reset simulation, the reset-edge
bench (32 trials, 1,540 fabric copies), the gate-rule check, the floorplan
and scan checks, the clock-tree check at SS, TT and FF, and the view check::

   View timing at slow matches the block
   View timing at fast matches the block

``signoff run signoff/jalousie_tfu.toml --release`` on the same build::

   PASS  faults       11 of 11 items passed, 604 s
   SIGNOFF PASS jalousie_tfu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make views`` then wrote the hand-off with its manifest (22 files at
fd796d9).

The final layout is the same as run 033's and run 035's (the DEF, the netlist
and the SPEF equal run 035's, bar the SPEF's date line), and
so are its figures. The setup slack at SS is +6.0 ps on the path from
``bus_in_data[244]`` through seven hold buffers to its register. The output
setup check from ``rst_n`` to ``fill_ready`` at SS has +42.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 036
   * - Setup slack at SS, ``func``
     - +6.0 ps
   * - Hold slack at SS, TT and FF, both modes
     - +25.3, +19.4 and +14.0 ps
   * - Output hold slack at SS, TT and FF
     - +74.6, +52.6 and +37.0 ps
   * - Clock-pin slew at TT (sign-off)
     - 28.4 ps
   * - ``clk`` global skew at SS, TT and FF
     - 66.4, 66.2 and 65.2 ps
   * - Port-register skew at SS, TT and FF
     - 30.9, 34.6 and 36.3 ps
   * - View check, largest difference of a compared group at SS and FF
     - 0.05 and 0.01 ps
   * - Cells placed, SLVT
     - 36,091, 11.6%
   * - Wire, vias
     - 206,235 um, 350,702
   * - Static IR drop VDD and VSS, power at TT
     - 2.58% and 1.71%, 69.4 mW (estimates)

Not run: the block was not timed flat inside a chip, and the views were
tried only with the SDC's port driver.
