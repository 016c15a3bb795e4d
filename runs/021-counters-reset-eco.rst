Run 021: the counters_reset ECO on a rebuilt release 1.0 database
==================================================================

The release 1.0 database was rebuilt from commit d4c5c14, which differs from
the release commit f8bdfd1 only in records and documents, with ``make
flow-eco`` on 8 pinned cores (70 minutes). Its post-route repair gave the
figures of run 020 exactly (+11.7 and -2.3 ps before, 51 hold buffers,
+9.8 and +9.7 ps after), so the start database is release 1.0's. The ECO was
then developed on it stage by stage.

Changed registers
-----------------

The first comparison of the two mapped netlists found 1,946 changed
registers, because ABC maps the whole netlist afresh. The comparison was
moved to generic gates before mapping, where it found 200 and then, with
symmetric gates compared in either input order, exactly the 131 registers
that the patch changes::

   ECO cones: 131 registers changed or added (3 added: u_handshake_fabric.counts_stale
   u_handshake_fabric.u_release_sync.first_stage u_handshake_fabric.u_release_sync.data_out),
   0 removed, 467 cells to copy, 467 new nets

A first patch exposed the reset synchronizer's second stage through a new
port name, which renamed the flop to the port in synthesis. The port now
takes the flop's own name, ``second_stage``, so the register keeps its name.

Placement and scan
------------------

::

   ECO: 3 flops and 467 gates added, 326 cells removed
   ECO: largest move in legalization 2.945 um
   ECO: 3 flops joined chain 16 ahead of u_ahb_slave.v_last\[4\]$_SDFFE_PN1P_
   ECO: 677 nets to route again

Re-creating the old fillers by hand after legalization overlapped the
flow's own filler placement 38,576 times. The flow's filler placement now
fills the rows, and a filler that stands where one of 1.0 stood takes its
name back (37,658 of 38,602).

Routing
-------

Routing only the 677 touched nets, with every other wire kept, was tried
three times. Each time the detailed router's repair passes ripped up kept
nets beside the new wires and stopped in the second repair iteration::

   [ERROR DRT-1231] Pin u_filter_control.horizontal_g0_y\[7\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.hold_sum\[11\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_filter_control.texel_g0_x\[2\]$_DFF_P_/SI does not have access point

The second attempt routed the first pin's net afresh, and the third every
scan-enable net (118). Fill placed before routing was ruled out as the cause:
it was moved after routing and the first repair pass still found 863
violations. The stage therefore routes the whole block again in detail on
its guides (the touched nets on their new global routes, all others on
release 1.0's), as the flow's post-route repair does. That routed clean in
36 minutes. The target of routing only the touched nets is missed.

A first timing session wrote the database after extraction, and sign-off
then found two M2 shapes of the database missing from the GDS and 11,135
routing-rule markers, mostly corner spacing. The stage now passes the
routed database on as the router wrote it.

Timing of the touched endpoints (the ECO stage's own extraction)::

   ECO: 262 touched endpoints, worst hold 13.1 ps at u_handshake_compute.snapshot_stalls[22]$_SDFFE_PP0P_/SI (fast),
   worst setup 187.6 ps at u_handshake_compute.snapshot_stalls[24]$_SDFFE_PP0P_/SI (slow)

The committed stage (8 threads) then routed the same placement again. It
gave the same wire length (198,339 um) and via count (341,793) as the
development run on 6 threads, and it is the layout that was signed off.

Sign-off
--------

``signoff run signoff/jalousie_tfu_counters_reset.toml --record`` on that
layout, on 8 pinned cores::

   PASS  frozen       7 of 7 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 533 s
   PASS  faults       2 of 2 items passed, 134 s
   OPEN  goals        13 of 14 items passed, 0 s
           fail nets_rerouted: 17098 (at most 677) [open: ...]
   SIGNOFF OPEN jalousie_tfu-counters_reset (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Every other check passed: bench (16 runs, counters_reset among them),
coverage, mutants (29 of 30 and 20 of 20; the survivor is lane 3's
level-gate enable, as in release 1.0), gatesim, equivalence with the
patched netlist, rtl, structure, crossings with the new synchronizer,
placement, routing, DRC, LVS, timing in both modes at every corner, power
and IR. Both planted faults (the patch without its clear, and without its
interlock) failed the patched bench. ``make eco-own`` passed: the frozen
table against the stage's list, the scan shift through all 17 chains of the
ECO netlist with the flow's list and with the traced description (chain 16
now 120 flops), the four-state reset simulation on the patched RTL, the
floorplan and scan checks (SLVT 4,825 of 35,162 cells, 13.7%), the
clock-tree check at SS, TT and FF, and the view check at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 020)
     - counters_reset (run 021)
   * - Setup slack, SS (``func``)
     - +13.6 ps (estimate)
     - +10.5 ps (estimate)
   * - Hold slack, SS / TT / FF
     - +29.9 / +20.1 / +11.5 ps
     - +30.7 / +19.6 / +8.0 ps
   * - ``clk`` global skew, SS / TT / FF (clock-tree check)
     - 64.4 / 50.4 / 44.2 ps
     - 63.5 / 50.4 / 45.4 ps
   * - Port-register skew (sign-off)
     - 22.6 ps
     - 23.5 ps
   * - Cells placed
     - 35,018
     - 35,162 (470 added, 326 removed, none moved or resized)
   * - Nets routed again
     - \-
     - 17,098 (677 touched by the patch)
   * - IR drop VDD, power
     - 1.99%, 69.0 mW (estimates)
     - 1.98%, 69.0 mW (estimates)

The hold margin at FF fell by 3.5 ps when the block was routed again, and
stays above the 6 ps that the block keeps for the chip.

Not done in this run: a clean build from a fresh clone of ``make signoff``,
which now builds both configurations, and the release run of 1.1 with its
views and ``--release``. The nets-rerouted goal is open in
``signoff/pending``.
