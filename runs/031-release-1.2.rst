Run 031: release 1.2, the tree estimated on M3 and the hold touch-up
======================================================================

Commit c7f92f0, ``make signoff`` on a clean clone beside the project with an
empty build folder, flow and sign-off on cores 0 to 7: 105 minutes for the
build and sign-off and 9 for the project's checks. It differs from run 030
by the SDC's preset and clear arcs, the clock tree estimated on M3 wires and
the hold touch-up after the ECO stage. The SDC change moved the placement
(HPWL 141,781 um against 141,906 um), so the
tree is not the one on which the M3 estimate was tried.

Result
------

Sign-off::

   PASS  slack        42 of 42 items passed, 63 s
   FAIL  clocks       14 of 16 items passed, 321 s
         fail slew/func/TT: 60.049 ps (at most 60), u_rotate.g_lane[0].near_select$_DFF_P_/CLK; 2 of 3669 pins over
   ERROR faults       10 of 11 items passed, 484 s
         error late_result_view: the command fails without the fault: [ERROR FLW-0782] 2 view checks failed
   SIGNOFF FAIL jalousie_tfu (not signed off): 27 passed; failed: clocks, faults

The project's checks all passed, the scan shift, four-state reset,
reset-edge, gate-rule, floorplan (SLVT 11.6%) and clock-tree checks among
them, except the view check, which fails on the clean layout (at FF the
view timing matches the block)::

   FAIL: rst_n has a setup arc from hclk in the slow view
   FAIL: rst_n has a setup arc from hclk in the fast view
   FAIL: fill out setup at slow: 51.21 ps through the view, 31.80 ps in the block

Both come from commit 00127e8, which enables OpenSTA's preset and clear arcs
in the SDC: the paths from ``rst_n`` through the synchronizer's clear now
reach ``u_release_sync`` on ``hclk`` and ``fill_ready``, and the abstract
writer turns them into arcs that the block's own timing treats as
``set_max_delay`` paths. The two slew pins are the near and far select
registers of the rotate network's lane 0, at x = 96 um, on a leaf net whose
buffer and three other loads sit at x = 117 to 121 um::

   clknet_1_0__leaf_u_rotate.g_lane[0].select_clk  wire 13.4 fF, 5 loads
   clkbuf_1_0__f_u_rotate.g_lane[0].select_clk/Y   (121, 28)
   u_rotate.g_lane[0].near_select$_DFF_P_/CLK      (96, 30)   slew 58.4 ps at TT on the flow's SPEF, 60.049 ps in sign-off

The leaf-buffer step of ``flow/post_cts.tcl`` moves a leaf only when it is
more than 15 um from its registers' centroid, and this one was 12 um from
it. Both items are pending.

Clock tree
----------

The clock-tree check passed at every corner on the final layout::

   SUMMARY SS func clk: ... mean insertion 308.8 ps (window 282 to 338 ps), global skew 65.7 ps (bar 70 ps)
   SUMMARY TT func clk: ... mean insertion 234.6 ps (window 200 to 256 ps), global skew 60.1 ps (bar 70 ps)
   SUMMARY FF func clk: ... mean insertion 193.1 ps (window 154 to 210 ps), global skew 59.4 ps (bar 70 ps)

The flow's own final layout before the ECO stage gave 65.1 ps at SS. On
run 030's placement the same estimate had given 56.2 ps, so 8.9 ps of the
change came with the new placement.

Hold touch-up
-------------

The repair after the tree and after global routing had put six hold
buffers on ``bus_in_data[127]``, and the flow's final layout read -121.4 ps
of setup there. The ECO stage's setup repair mended both failing endpoints
by sizing nine cells, repaired hold on 439 endpoints with 507 buffers, and
routed the block again. That left 21 endpoints between +12.7 and +14 ps,
which the touch-up buffered with 22 cells, routing 43 nets with 0
violations in 11.6 minutes (36,378 kept wires FIXED, 71 kept nets left
movable beside the new cells). Sign-off then read +24.4, +17.9 and +13.6 ps
of hold at SS, TT and FF in both modes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 030
     - Run 031
   * - Setup slack at SS, ``func``
     - +12.9 ps
     - +14.4 ps (estimate)
   * - Hold slack at SS, TT and FF
     - +20.9, +3.7 and -9.5 ps
     - +24.4, +17.9 and +13.6 ps
   * - ``clk`` global skew at SS, TT and FF
     - 86.3, 73.4 and 65.3 ps
     - 65.7, 60.1 and 59.4 ps
   * - Clock-pin slew at TT (sign-off)
     - 30.2 ps
     - 60.049 ps
   * - Port-register skew at SS
     - 31.1 ps
     - 28.6 ps
   * - Cells placed
     - 35,289
     - 35,837
   * - Wire, vias
     - 193,127 um, 336,695
     - 202,733 um, 347,245
   * - Static IR drop VDD, power at TT
     - 1.97%, 69.0 mW
     - 2.55%, 69.2 mW (estimates)

Not run: ``signoff run --release`` and ``make views``. The layout is not
signed off.
