Run 030: new run with the registered reset and the shift constraints
======================================================================

Commit 79ef120, ``make signoff`` on a clean clone with an empty build
folder, flow and sign-off on cores 0 to 7, 98 minutes. It is the first layout
of the RTL in which the counters_reset change of release 1.1 is part of the
tree and the counters, the snapshot, ``cfg_ack`` and the configuration copy
take the compute reset through one register. The shift constraints hold
``SE`` at 1 on the scan flops' pins instead of the ``scan_en`` port. It is a
new run from RTL, not an ECO, so the placement, the clock tree and the
routing are new.

Result
------

Sign-off failed on two items, and the project's clock-tree check failed::

   FAIL  slack        40 of 42 items passed, 59 s
         fail hold/func/FF: -0.009491 ns (at least 0), g_lane[1].u_lane.texel_near_left_digits[2]$_SDFF_PN0_/QN to u_texel_buffer.fill_block[194]$_DFF_P_/SI; 1 of 7710 endpoints miss
   ERROR faults       9 of 10 items passed, 533 s
         error slow_clock_leaf: the command fails without the fault: [ERROR FLW-0775] 1 clock tree checks failed at SS in func
   SIGNOFF FAIL jalousie_tfu (not signed off): 27 passed; failed: slack, faults

   FAIL: clk global skew at SS is 86.3 ps, over the bar of 70 ps
   FAIL: clk global skew at TT is 73.4 ps, over the bar of 70 ps

Every other sign-off check passed, among them equivalence, crossings (the
release synchronizer listed), coverage (100% of lines and branches),
mutants (29 of 30, the known survivor) and the bench on RTL and netlists.
The scan shift, four-state reset, reset-edge, gate-rule, floorplan and view
checks passed.

Hold
----

The ECO stage repaired hold to 14 ps on its own extraction and then routed
the whole block again. That moved the clock leaf wires, and the scan link
above, from a lane's texel register to a fill register clocked 54 ps later,
lost 23.5 ps. In the stage's own timing after the route, 49 endpoints were
under 14 ps at FF::

   After the ECO:
   worst slack max -23.9
   worst slack min -9.5

(The setup figure is ``scan_en`` into a clock gate, which only the flow
times.) The hold touch-up (commit c682be5) was run on this layout: it
buffered only the 97 signal nets of those 49 paths, added 49 cells, and
routed their 96 nets with every other wire FIXED but those beside a new
cell, with 0 violations in 14 minutes. Its own timing then read +9.9 ps at
FF, with two endpoints between +9.9 and +14 ps.

Clock tree
----------

The skew comes from one branch. The select registers of the rotate
network's lane 1 are the latest sinks and the beat sequencer's read
registers the earliest::

   SS clk earliest sinks:
        277.3 ps  u_beat_sequencer.read_g0_x[2]$_DFF_P_/CLK
   SS clk latest sinks:
        363.6 ps  u_rotate.g_lane[1].column_select[1]$_DFF_P_/CLK

The branch runs from a quadrant buffer at (89.7, 48.1) east to a leaf buffer
at (117.0, 36.2), through two delay buffers that the tree builder added, and
back west to the gate at (95.9, 32.6), where the far-gate step put a twin of
the second delay buffer. On the placement estimate the two long wires cost
39.3 and 26.4 ps, routed 60.6 and 42.8 ps. The tree itself measured 58.6 ps
of skew on the placement estimate after the tree step, and 86.3 ps on the
flow's own final layout before the ECO stage, so the routing, not the ECO,
makes the difference.

Constraints
-----------

Shift timing, counted by ``scripts/report_timed_endpoints.tcl`` on this
layout's final database and SPEF at FF (SS gives the same counts). Release
1.1's constraints hold the ``scan_en`` port at 1 in ``shift``; the new ones
hold the scan flops' ``SE`` pins:

.. list-table::
   :header-rows: 1

   * - Register inputs with a finite hold slack
     - ``func``
     - ``shift``, release 1.1's SDC
     - ``shift``, new SDC
   * - scan inputs (SI), of 3,667
     - 3,667
     - 804
     - 3,667
   * - data inputs (D), of 3,669
     - 3,649
     - 836
     - 3,648
   * - bank inputs, of 336
     - 336
     - 80
     - 336

In ``shift`` release 1.1's constraints timed 22% of the chain links. A probe
of the ``rst_n`` bound on this layout found no path from ``rst_n`` through
the reset synchronizer's clear to the registered reset
(``report_checks`` gave "No paths found"), because OpenSTA leaves preset and
clear arcs out of timing. With ``sta_preset_clear_arcs_enabled`` the path is
395 ps against 913.5 ps at SS, and the worst path from ``rst_n``, to
``fill_ready``, keeps +105.6 ps. The SDC enables the arcs since commit
00127e8.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 028)
     - Run 030
   * - Setup slack at SS, ``func``
     - +13.6 ps
     - +12.9 ps (estimate)
   * - Hold slack at SS, TT and FF, both modes
     - +30.7, +18.2 and +10.7 ps
     - +20.9, +3.7 and -9.5 ps
   * - ``clk`` global skew at SS, TT and FF (specification 70 ps)
     - 64.4, 50.4 and 44.2 ps
     - 86.3, 73.4 and 65.3 ps
   * - ``clk`` mean insertion at SS, TT and FF
     - 298.8, 227.0 and 187.0 ps
     - 306.0, 232.6 and 191.5 ps
   * - Port-register skew at SS (sign-off 47.15 ps)
     - 22.6 ps
     - 31.1 ps
   * - Cells placed, SLVT share
     - 35,162, 13.7%
     - 35,289, 11.8%
   * - Wire, static IR drop, power at TT
     - 198,428 um, 1.99%, 69.0 mW
     - 193,127 um, 1.97%, 69.0 mW (estimates)

Not run: ``signoff run --release``, and the hand-off views were written but
not collected by ``make views``.
