The counters_reset ECO stage
============================

Release 1.1 was built by this stage on release 1.0's routed database. Since
release 1.2 the change that it made, and the registered reset that closes
its fault at the assertion edge, are part of the RTL, and the block is
built by a new run. The stage's make file, patches, scripts and sign-off
configuration stay in the tree but outside the build and CI, and they run
at commit 831988f, where ``make signoff`` builds release 1.0 and then this
ECO. The behaviour that the change gives is derived in the specification,
section Counters across a compute reset. The patches leave the snapshot's
load and the counters' clear on the plain synchronized reset, which can tear
them at the edge at which ``rst_n`` asserts (design review, row E5).

Cells and placement
-------------------

The patch is synthesized with release 1.0's settings. ABC maps the whole
netlist afresh, so the changed registers are found on generic gates before
mapping, where both versions of the RTL keep the structure of all unchanged
logic: 131 registers, the 64 snapshot flops, the 64 fabric counter flops
and the three new flops. Their input cones are copied from the patched
netlist into release 1.0's final database, 467 gates and the three flops,
and the 326 gates of the old cones that then drive nothing are removed.
Registers keep their names.

New cells start at the mean position of the placed cells that they share a
net with and are legalized into free sites while every cell of release 1.0
is locked. They sit at the west edge among the result port's and the
fabric handshake's cells, none more than 3 um from its start. The new flops
join chain 16, the ``hclk`` chain, at the link that they lengthen least,
with the synchronizer's first stage ahead of its second, so the chain still
does not end on a first stage.

The global router routes only the nets that the patch touched (the nets of
the new cells, the nets that lost a load, the chain link and the clock leaf
net of a new flop), on the usage of all kept wires, and every other net
keeps release 1.0's global route. A clock leaf net is touched because the
detailed router leaves a net that keeps its wires as it is, and a new clock
pin on it stayed open in the first run of this stage.

The detailed router then routes those nets, and every kept wire stays as it
was except where a new cell now stands. The router never rips up a wire
that is FIXED, so ``scripts/eco_wire_type.py`` writes every kept wire as
FIXED before the route and as ROUTED again after it. It leaves ROUTED the
kept wires with a shape on M1 or M2, or a via from M1 or M2, within two
tracks (72 nm) of a new cell's outline, because a new cell's pins and their
access vias can land on them, and the router does not check fixed shapes
against each other. With every kept wire FIXED, sign-off found 13 M2 shorts
beside the new flops that the router had not reported (run 026). Two tracks
cover the widest M1 and M2 spacing rule (31 nm end to end) and a wire width.
In this stage 178 kept nets stay movable.

A movable net can still stop the router. When one of its repair passes
rips up a net inside a worker, the router finds the net's pins from the
points where the net's wires end on them, and needs an access point of each
such pin inside the worker's box. Release 1.0's routing was made in other
workers, and some of its wires end on a pin right on a line of the
global-routing grid, a few nanometres from the via that reaches the pin in
the next grid cell. Ripped up on the near side of that line, such a net
stops the router with DRT-1231, as it did in each of three attempts in run
021, on the scan pins of kept flops. ``scripts/eco_route_risk.py`` lists
the kept nets with a wire that ends on one of their pins in a grid cell
holding neither the pin's preferred access point nor a via of the net on
that pin, 286 nets. The 6 of them that stay movable are routed afresh with
the touched nets.

In run 027 sign-off counted 1,025 nets routed again: the 678 touched nets,
the nets of the 326 removed gates, whose wires go with them, and 21 of the
178 movable kept nets, which the router moved beside the new cells. Before
the kept wires were fixed the stage routed 1,419 nets again (runs 022 and
025), 419 of them kept nets that the router moved or that were routed
afresh. The ECO's goal is set to run 027's count, which the stage repeats
at its fixed thread count.

Timing and repair
-----------------

The stage times the touched paths on its own extraction of the routed
layout, at SS, TT and FF: the changed registers' data and scan inputs, and
every register input and output port that a touched signal net reaches
through gates, 579 endpoints. Hold is held to the flow's ECO margin of
14 ps, so that sign-off keeps 6 ps for the chip's flat timing, and setup
must not be negative.

When a touched path is short, a repair session mends it on the touched
paths only. Every net off those paths is marked do-not-touch for the
resizer, setup is mended by buffering and load splitting alone and hold by
buffers, and the session stops if a cell of release 1.0 moved or changed
its master. The new cells are legalized with every other cell locked, their
nets are routed globally on the usage of the kept wires, and the detailed
router routes them in the same way as the touched nets, with every other
wire FIXED but those beside a new or repaired cell. The touched paths are
then timed again. With no short path the routed database goes on
unchanged. The repair was driven once with a 20 ps hold margin and extra
setup uncertainty at the changed registers, where it inserted 28 buffers
and left no touched path short (run 024, before the kept wires were
fixed). With the kept wires fixed, the same margin left 7 of 58 paths
short by up to 4.8 ps after detailed routing (run 029), and the stage does
not repair a second time. At the ECO's margins nothing is short.

Fill goes back last, as in the flow, and a filler that stands where one of
release 1.0 stood keeps its name.
