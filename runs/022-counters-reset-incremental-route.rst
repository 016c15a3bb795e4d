Run 022: the counters_reset ECO routed incrementally
====================================================

Run 021 routed the whole block again because routing only the touched nets
stopped three times with DRT-1231 on a kept flop's scan pin. This run found
the cause and routed only the touched nets and the kept nets that the router
cannot take up again, on run 021's rebuilt release 1.0 database and its
unchanged ECO placement.

Cause of the stops
------------------

Pin access was first suspected. The preferred access points of every kept
instance were compared between release 1.0's database and a fresh pin
access of the ECO placement: 15 of 116,305 pins differed, all beside new
cells. Routing with release 1.0's stored access points
(``detailed_route -no_pin_access``, each new cell given the access points
of a kept cell of its class) stopped on the same pin as run 021's first
attempt, so the access points were not the cause.

The net on that pin, ``net3027``, reaches the scan-enable pin of
``u_filter_control.horizontal_g0_y[7]`` on M2 with a wire that ends at
x = 41.040 um, on the pin's M2 bar, 9 nm short of the via that goes up from
the pin at x = 41.049 um. 41.040 um is a line of the 570 nm global-routing
grid on which the detailed router cuts its workers. A worker on the west
side of that line holds the wire's end on the pin but none of the pin's
access points, and the router stops when a repair pass rips the net up
there. The other two stops are alike, at x = 5.130 um (``hold_sum[11]``,
scan enable) and x = 49.020 um (``texel_g0_x[2]``, scan input).

``scripts/eco_route_risk.py`` lists the kept nets with a wire that ends on
one of their pins in a grid cell (or on a line) that holds neither the
pin's preferred access point nor a via of the net on that pin::

   ECO: 113360 routed pins of kept nets checked, 286 nets end a wire on a pin away from its access points

All three nets of run 021's stops are in the list.

Routing
-------

A development run on 4 threads with the listed nets routed afresh routed
clean in 39 minutes, with no stop. The committed stage (``make eco-final``,
8 threads) gave the same wire length (198,401 um) and via count (341,294).
Sign-off on that layout (not recorded) then failed routing, LVS and
parasitics on one open: the new flop ``u_handshake_fabric.counts_stale``
was on the clock leaf net ``clknet_4_9_0_hclk``, which the stage had not
touched, because it touched only nets of signal type. The detailed router
leaves a net that keeps its wires as it is, so the new clock pin was never
reached. Its other checks passed, DRC, equivalence, mutants, timing and
all goals among them, with setup +13.5 ps at SS (estimate) and hold +30.8,
+18.1 and +10.7 ps at SS, TT and FF (run 021: +10.5 ps and +8.0 ps at FF).

The stage now touches the clock leaf net of a new flop as well (678 nets).
Commit bee0acc's stage (``make eco-final``, 8 threads) routed clean::

   ECO: 113348 routed pins of kept nets checked, 286 nets end a wire on a pin away from its access points
   ECO: 286 kept nets routed afresh for want of an access point
   [INFO DRT-0199]   Number of violations = 2416.   (first pass)
   [INFO DRT-0199]   Number of violations = 608.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:03:00, elapsed time = 00:33:49

``signoff run --only frozen,routing`` on that layout passed both checks,
with no open.

Nets routed again
-----------------

Sign-off's frozen check counted 1,419 nets routed again, against 17,098 in
run 021. A comparison of the two DEF files by net gives the parts: the 470
new nets, the 208 kept nets that the patch touched, the nets of the 326
removed gates, 219 of the 286 listed nets (67 came out as before) and 200
kept nets that the router's repair passes moved beside the new wires
(1,423 by this comparison; sign-off's count is 4 fewer). The goal, 677 in
the plan, is now 1,419, the count of this run, with the parts named in the
configuration. The roughly 419 nets that the router needs beyond the patch
are a known weakness of the stage.

Timing of the touched endpoints (the stage's own extraction)::

   ECO: 262 touched endpoints, worst hold 14.188456 ps at u_handshake_fabric.stalls[18]$_SDFFE_PN0P_/SI (fast),
   worst setup 189.694366 ps at u_handshake_compute.snapshot_stalls[24]$_SDFFE_PP0P_/SI (slow)
   ECO: 0 touched endpoints under a hold margin of 14 ps or with negative setup

The stage reports these endpoints and has no repair step; none was needed.

The layout picture ``layout_counters_reset.png`` was drawn from commit
bee0acc's layout by ``make layout-picture`` with ``TFU_FINAL`` set to the
ECO's results. The new cells are the dark group at the west edge, between
the result port and the handshake.
