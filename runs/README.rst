Run records
===========

Each row is one flow or sign-off run that decided something. Timing is
``func`` at the SS corner with 5% OCV and 28 ps of setup uncertainty on
``clk``; WNS and TNS are in ps, hold is the worst hold slack in ps (at FF
from run 006 on), area is the standard-cell area in um2 without the banks. A
dash means the stage did not produce the figure. Runs from 006 on that
reached GDS give sign-off's own figures. ``signoff.csv`` holds those of the
last recorded sign-off of each configuration, written by ``signoff run
--record`` (run 036 for ``jalousie_tfu``, run 028 for the counters_reset
ECO), ``layout.png`` is run 036's final layout and
``layout_counters_reset.png`` release 1.1's, drawn by ``make
layout-picture``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 001
     - 3008d9d
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,770
     - :doc:`001-first-synthesis`
   * - 002
     - 3008d9d
     - detailed placement
     - -54.8
     - -2146.5
     - -12.6
     - -
     - -
     - 6,800
     - :doc:`002-first-placement`
   * - 003
     - 1bfc3d7
     - detailed placement
     - 0.0
     - 0.0
     - -11.0
     - -
     - -
     - 4,276
     - :doc:`003-restructured-lerps`
   * - 004
     - 1bfc3d7
     - global route
     - -21.2
     - -
     - -
     - 0
     - -
     - -
     - :doc:`004-first-clock-tree`
   * - 005
     - dab03ab
     - global route
     - -0.8
     - -
     - -
     - 0
     - -
     - -
     - :doc:`005-bank-clock-buffers`
   * - 006
     - 8ce8278
     - GDS, full sign-off
     - -22.2
     - -22.2
     - -2.4
     - 0
     - 0
     - 4,911
     - :doc:`006-first-signoff`
   * - 007
     - 4f6a287, 9d7ed5a
     - GDS, full sign-off, SIGNOFF PASS
     - +14.9
     - 0.0
     - +2.5
     - 0
     - 0
     - 4,877
     - :doc:`007-signoff-pass`
   * - 008
     - fd7d064
     - GDS, full sign-off, SIGNOFF PASS
     - +14.9
     - 0.0
     - +2.5
     - 0
     - 0
     - 4,877
     - :doc:`008-clean-rebuild`
   * - 009
     - 6d56b3c
     - detailed placement
     - 0.0
     - 0.0
     - -12.4
     - -
     - -
     - 4,287
     - :doc:`009-die-outline-placement`
   * - 010
     - 295bdbe
     - GDS, full sign-off
     - +3.5
     - 0.0
     - +9.3
     - 0
     - 0
     - 4,878
     - :doc:`010-eco-hold-margin`
   * - 011
     - 89c6edb
     - GDS, full sign-off
     - +8.6
     - 0.0
     - +2.1
     - 0
     - 0
     - 4,890
     - :doc:`011-clean-signoff-strips`
   * - 012
     - b4b01fd
     - GDS, sign-off slack and clocks only
     - -66.7
     - -570.4
     - +10.0
     - 0
     - 0
     - -
     - :doc:`012-leaf-buffers-hold-margin`
   * - 013
     - 6ee6021
     - ECO alone on run 012's route, sign-off slack and clocks only
     - +1.5
     - 0.0
     - +7.7
     - 0
     - 0
     - -
     - :doc:`013-eco-dont-use-reference`
   * - 014
     - 6ee6021
     - GDS, full sign-off, SIGNOFF PASS
     - +8.4
     - 0.0
     - +9.6
     - 0
     - 0
     - 4,876
     - :doc:`014-clean-signoff-pass`
   * - 015
     - c766253
     - hand-off views and view check on run 014's layout
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`015-view-check`
   * - 016
     - bc9d8ab
     - ECO alone on run 014's route with clock-pin buffers, slack, clocks and view check
     - +12.5
     - 0.0
     - +7.3
     - 0
     - 0
     - -
     - :doc:`016-clock-pin-buffers`
   * - 017
     - d6b306b
     - tree to GDS from run 014's placement with clock-pin buffers and far-gate buffers; slack, clocks, view check
     - +14.4
     - 0.0
     - +11.9
     - 0
     - 0
     - -
     - :doc:`017-clock-pin-buffers-far-gates`
   * - 018
     - 99b9b0f
     - view sessions and view check on run 017's layout, with input capacitance ranges
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`018-view-input-capacitance`
   * - 019
     - 9317354
     - clean make signoff and make views; SIGNOFF FAIL on the clock fault's clean run, SS global skew 79.4 ps
     - +13.1
     - 0.0
     - +10.9
     - 0
     - 0
     - 4,847
     - :doc:`019-clean-signoff-clock-steps`
   * - 020
     - f8bdfd1
     - release 1.0: clean make signoff, make views and signoff run --release; SIGNOFF PASS
     - +13.6
     - 0.0
     - +11.5
     - 0
     - 0
     - 4,833
     - :doc:`020-release-1.0`
   * - 021
     - 936e017
     - counters_reset ECO on a rebuilt release 1.0 database: cone copy, placement, scan, routing again on the guides; SIGNOFF OPEN (nets routed again)
     - +10.5
     - 0.0
     - +8.0
     - 0
     - 0
     - 4,844
     - :doc:`021-counters-reset-eco`
   * - 022
     - bee0acc
     - counters_reset ECO routed incrementally, the touched nets and 286 kept nets at risk of DRT-1231; 1,419 nets routed again; first layout's sign-off failed on one open clock pin (fixed), frozen and routing pass on the second
     - +13.5
     - 0.0
     - +10.7
     - 0
     - 0
     - 4,844
     - :doc:`022-counters-reset-incremental-route`
   * - 023
     - bee0acc
     - release 1.1 on a clean clone: make signoff (release 1.0 half) and make eco-signoff; SIGNOFF PASS for both configurations, every own check passing, --release passed
     - +13.5
     - 0.0
     - +10.7
     - 0
     - 0
     - 4,844
     - :doc:`023-release-1.1`
   * - 024
     - 192f330
     - counters_reset repair of the touched paths, probed at a 20 ps hold margin with 200 ps extra setup uncertainty at the changed registers in a probe-only constraint file: 31 short paths, 28 buffers, routed clean, none short after; not signed off
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`024-counters-reset-repair`
   * - 025
     - 192f330
     - release 1.1 on a clean clone in one make signoff, with the touched-path repair in the stage (nothing short); SIGNOFF PASS for both configurations, every own check passing, --release passed; figures equal run 023's
     - +13.5
     - 0.0
     - +10.7
     - 0
     - 0
     - 4,844
     - :doc:`025-release-1.1-one-run`
   * - 026
     - 192f330
     - counters_reset ECO routed with every kept wire FIXED (scripts/eco_wire_type.py), development build: 0 router violations, only touched nets routed, 2 hold buffers from the repair; SIGNOFF FAIL on 13 M2 shorts beside the new flops that the router did not report, and cells added 472; not used
     - +13.6
     - \-
     - +10.4
     - 0
     - 13
     - \-
     - :doc:`026-counters-reset-fixed-wires`
   * - 027
     - c4b74a8
     - counters_reset ECO with every kept wire FIXED except those within two tracks of a new cell (178 movable, 21 moved), development build on the replaced machine: 0 router violations, 1,025 nets routed again; make eco-signoff SIGNOFF PASS (31) with every own check passing
     - +13.6
     - 0.0
     - +10.7
     - 0
     - 0
     - 4,844
     - :doc:`027-counters-reset-fixed-beside-new-cells`
   * - 028
     - c4b74a8
     - release 1.1 on a clean clone in one make signoff, with the kept wires fixed but beside the new cells: 1,025 nets routed again; SIGNOFF PASS for both configurations, every own check passing, --release passed; final DEF identical to run 027's
     - +13.6
     - 0.0
     - +10.7
     - 0
     - 0
     - 4,844
     - :doc:`028-release-1.1-fixed-wires`
   * - 029
     - c4b74a8
     - probe of the counters_reset repair branch with fixed kept wires, on run 027's layout at a 20 ps hold margin: 58 short paths, 54 hold buffers, routed with 0 violations (27 movable kept nets moved), 7 paths still under 20 ps (worst +15.2); not signed off
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - :doc:`029-counters-reset-repair-probe-fixed-wires`
   * - 030
     - 79ef120
     - new run from RTL with the registered reset and the shift constraints, on a clean clone: SIGNOFF FAIL on hold (-9.5 ps at FF on one scan link, after the ECO stage routed the block again) and on the planted clock fault, which the clock-tree check's own failure hides; clk global skew 86.3 ps at SS against 70 ps; shift now times all 3,667 chain links, against 804 with release 1.1's SDC
     - +12.9
     - 0.0
     - -9.5
     - 0
     - 0
     - 4,861
     - :doc:`030-new-run-registered-reset`
   * - 031
     - c7f92f0
     - release 1.2 candidate on a clean clone, with the tree estimated on M3 and the hold touch-up: SIGNOFF FAIL on the clock-pin slew at TT (60.049 ps at two pins) and on the planted view fault, which the view check's own failure hides (rst_n arcs through the synchronizer's clear in the Liberty views); clk global skew 65.7 ps at SS, hold +13.6 ps at FF; pending
     - +14.4
     - 0.0
     - +13.6
     - 0
     - 0
     - 4,895
     - :doc:`031-release-1.2`
   * - 032
     - 45a13aa
     - release 1.2 candidate with leaf buffers on the far side of a bank and the views' clear arcs off, on a clean clone: stopped in the ECO stage (DPL-0033 after routing), because a sized FIRM bus register overlapped a new hold buffer; figures are the flow's final layout before the ECO stage, worst clock-pin slew there 29.1 ps at TT
     - -99.5
     - -535.5
     - +1.5
     - 0
     - \-
     - 4,947
     - :doc:`032-bank-side-leaf-buffers`
   * - 033
     - 01e5abd
     - run 032's build resumed at the ECO stage with sized FIRM cells legalized: SIGNOFF FAIL on the planted view fault only, which the view check's own failure hides (two input groups 2.6 and 3.8 ps more pessimistic through the SS view, on long port nets to hold buffers); clock-pin slew 28.4 ps at TT, hold +14.0 ps at FF; pending
     - +6.0
     - 0.0
     - +14.0
     - 0
     - 0
     - 4,915
     - :doc:`033-release-1.2-eco-firm`
   * - 034
     - d494f09
     - views and view check on run 033's layout, with each input port wire fitted to the port driver: every port group within 0.05 ps at SS and FF, planted view fault caught
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`034-view-port-wires`
   * - 035
     - d494f09
     - clean make signoff: every check and own check passed, views within 0.05 ps, SIGNOFF FAIL only on the pending row for the view fault, which nothing failed under; resumed at fd796d9 with the rows removed: SIGNOFF PASS
     - +6.0
     - 0.0
     - +14.0
     - 0
     - 0
     - 4,915
     - :doc:`035-release-1.2-stale-pending`
   * - 036
     - fd796d9
     - clean make signoff: SIGNOFF PASS, every own check passed, then signoff run --release and make views; release 1.2
     - +6.0
     - 0.0
     - +14.0
     - 0
     - 0
     - 4,915
     - :doc:`036-release-1.2-signoff-pass`
