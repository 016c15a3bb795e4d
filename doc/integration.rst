Jalousie-TFU integration notes
==============================

Jalousie-TFU is the cubic B-spline filter slice of the texture unit, one per
shader cluster, delivered as the hard macro ``jalousie_tfu`` on ASAP7. It
takes sample requests from the cluster's load/store pipe, filters them from
its texel buffer and returns four s3.8 channels with the request's tag.
It also carries the cluster's 256-bit L1 return bus and its 16 control bits
from the north edge to the south edge. These notes list what the chip team
needs to place, connect and time it. The specification and the interface
specification are the reference for its behaviour.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout with
``make views``, which also writes ``MANIFEST.txt`` with each file's size,
SHA-256 and the commit it was built from. ``make signoff`` builds the same
views and then signs the block off. The views go to ``build/flow/handoff/``.
The figures below are from run 036, which built release 1.2. Release 1.1's
(run 028) and 1.0's (run 020) are in their release notes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the routed block. The kit has no layout for ``fakeram7_256x32``, so the
       eight banks are empty cell references that the chip's merge fills.
   * - LEF
     - outline, pins, obstructions on M1 to M7, and VDD and VSS pins on M9
   * - Liberty, SS and FF
     - timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), from the routed
       block with extracted parasitics
   * - SPEF
     - the parasitics of the routed block, extracted by OpenRCX with the
       platform's single rule set (model index 0), which serves every corner.
       Sign-off extracts the same layout with the same rules and its own
       via resistances.
   * - Scan-inserted netlist
     - the final netlist with its 17 chains
   * - Chain description
     - for each chain its clock, its ``scan_in`` and ``scan_out`` bits and its
       flops in shift order
   * - SDC, one per mode
     - ``func`` and ``shift``, with the clocks, the port budgets below, the
       bounds on the internal crossings and the test pins' case analysis.
       The port budgets count from the registers' mean clock arrival through
       the sign-off command's ``sdc.tcl``, which the SDC sources.
   * - Specification and reference model
     - the function, bit-exact, and the offset-and-weight table generator

Each Liberty view is written in sessions that hold only its corner, from
the SDC without port drivers, so that no arc carries the clock port's
driver. The slews that the drivers give at each input are measured first
and applied. The delays carry the SDC's 5% OCV (10% on the banks), and the
clock-to-output tables are measured on the routed block at each load of
the table, the latest arrival in the SS view and the earliest in the FF
view. Both views are of the ``func`` mode. Use the SS view for setup and
the FF view for hold. The SS view's clock-to-output is too late for hold,
and the FF view's too early for setup.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Checked against
   * - GDS, SPEF, netlist
     - sign-off's DRC, LVS, extraction and timing of the same layout (run 036)
   * - Chain description
     - the scan shift simulation through every chain of the final netlist
       (run 036)
   * - LEF
     - ``make check-views``: size equal to the die and 3:2, every port a pin
       on its edge and layer, supply pins on M9, obstructions on M1 to M7
       over the core
   * - Liberty
     - ``make check-views``: every port with its direction, width and
       related clock; the port slacks of each view in a wrapper against the
       block's own at that corner, within 1 ps; the FF clock-to-output below
       the SS one

Each input pin of the Liberty views carries the port net's capacitance as
a range, so that the chip's driver sees the smaller load on early paths
as the block's own timing does. Some input port nets are long, up to
19.4 fF to hold buffers ahead of the input buffers, and a driver into such
a net is not timed as into one capacitance. Each input's wire delay in the
views is therefore the block's delay from the SDC's driver
(``BUFx2_ASAP7_75t_R``) through the extracted net, less that driver's
delay into the pin capacitance. With that driver the views add up to the
block's own timing. How far they stray with another driver was not
measured, so drive the inputs as the SDC does or time the block flat with
its SPEF where an input path is tight.

The views leave out the paths of ``rst_n`` through the reset
synchronizer's asynchronous clear, which the block bounds from the pin,
and give ``rst_n`` only its recovery check on ``clk``. Through the views
every port group's worst setup and hold slack agrees with the block's own
within 0.05 ps at SS and 0.01 ps at FF (run 036).

The banks have only a typical timing view. Timing at SS and FF takes them 10%
slower, and each figure that rests on them is an estimate.

Placement and pins
------------------

The block is a 3:2 rectangle with its long side horizontal. The outline was
fixed at RTL freeze: the die is 142.560 x 95.040 um and the core
138.240 x 90.720 um, with a 2.16 um ring between them.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Edge
     - Ports
     - Neighbour
   * - West, M4
     - request, result, AHB, ``clk``, ``hclk``, ``rst_n``, and the test pins at
       the south end
     - the load/store pipe and the fabric
   * - East, M6
     - fill
     - the L1 fill source
   * - North, M5
     - ``bus_in_*``
     - the cluster that sends the L1 return bus
   * - South, M5
     - ``bus_out_*``
     - the neighbour that receives it

The LEF obstructs M1 to M7 over the whole core, so the chip routes over
the block only on M8 and M9, where the block's own supply mesh lies. The
chip must leave the M9 stripes free for its supply connection.

All ports are timed as driven by ``BUFx2_ASAP7_75t_R`` and loaded with
10 fF. The budgets are the share of the period left to the outside, and
count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share
   * - request and result
     - 40% of ``clk``
   * - fill
     - 50% of ``clk``
   * - through-bus in and out
     - 55% of ``clk``
   * - AHB, ``ahb_hresetn`` included
     - 45% of ``hclk``
   * - test, and all ports in ``shift``
     - 50%

Through-bus
~~~~~~~~~~~

* The bus pins span the east 64 um of the north and south edges, above and
  below the bank block, with bit i at the same x on both edges. The chip's
  bus wiring should arrive and leave straight at those positions.
* Inside, stage one sits next to the north pins and stage two next to the
  south pins. The wires between them cross the banks on M5 and M7.
* The latency is exactly 2 ``clk`` cycles. The stages are plain flops on
  ``clk`` with no enable, reset or gate. They are not stalled by
  ``res_ready`` and keep running during our compute reset.
* After power-up ``bus_out_*`` is undefined until two ``clk`` edges have
  passed.
* The stage flops are in the ``clk`` scan chains, and ``bus_out_*`` toggles
  during scan shift.

Fill port
~~~~~~~~~

* The 266 fill pins are on M6 along the east edge, over the bank block. The
  fill register sits in the channels between the banks, 10 to 50 um inside.
* A fill is written only while ``res_ready`` was high in the cycle before.
  A sink that holds ``res_ready`` low also holds the fill port after one
  fill.
* Fills are accepted whatever CTRL.ENABLE is.

Result port
-----------

The result port has a ready latency of one. ``res_ready`` is registered
once at the port, and a result is transferred in every cycle in which
``res_valid`` is high. When the load/store pipe drives ``res_ready`` low in a
cycle, it must still take a result presented in that same cycle. No result
follows until the cycle after ``res_ready`` is high again. A sink built for
a same-cycle handshake would drop that one result.

Latency without stalls is 13 cycles for a single-level sample and 15 for a
blended one, within the return-slot sizing of 16 and 20. Results return in
request order.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``clk``
     - 943 ps
     - 10 ns
     - compute, the banks and the through-bus
   * - ``hclk``
     - 2 ns
     - 10 ns
     - the AHB slave, asynchronous to ``clk``

The views assume that each clock arrives at its pin with no source
latency. The insertion delay from the pin to the registers is inside the
views' arcs, so the chip's tree balances the pin against its own
registers by these figures. Each clock pin drives one ``BUFx24`` beside it,
which drives the block's tree (run 036, mean over the 3,549 registers and
8 banks on ``clk`` and the 120 registers on ``hclk``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` insertion, mean (registers' min to max)
     - 311.1 ps (275.0 to 341.4)
     - 236.6 ps (206.3 to 272.5)
     - 195.0 ps (167.9 to 233.1)
   * - ``clk`` global skew
     - 66.4 ps
     - 66.2 ps
     - 65.2 ps
   * - ``clk`` port-register skew from the mean (limit 47.15 ps)
     - 30.9 ps
     - 34.6 ps
     - 36.3 ps
   * - ``hclk`` insertion, mean
     - 119.3 ps
     - 90.7 ps
     - 74.7 ps
   * - ``hclk`` port-register skew from the mean
     - 3.6 ps
     - 3.8 ps
     - 4.0 ps

The block keeps hold margin for the chip's flat timing, where hold inside a
block reads a few picoseconds worse than the block alone. In run 036 the
worst hold slack was +25.3, +19.4 and +14.0 ps at SS, TT and FF in both
modes, and the worst output hold slack +74.6, +52.6 and +37.0 ps.

Inside, the two clocks meet only in one handshake loop, whose two toggles
pass through two-flop synchronizers and which qualifies the configuration and
counter values. No constraint between the two clocks is needed at the chip
level.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``hclk`` cycles, both clocks running
     - asserted asynchronously, released inside through a synchronizer
       (bypassed when ``test_mode`` is 1)
   * - ``ahb_hresetn``
     - 8 ``hclk`` cycles, both clocks running, and 4 ``clk`` + 4 ``hclk``
       high between two resets
     - the AHB HRESETn, released synchronously to ``hclk`` and timed as an
       AHB input, and a transfer in the first cycle after release is served

The specification, section Resets, derives these lengths. The
``ahb_hresetn`` length holds while ``clk`` is at least as fast as ``hclk``. If
``clk`` ever ran slower, ``ahb_hresetn`` would need 4 ``clk`` + 4 ``hclk``.

* At power-up and after a scan shift both are asserted together, for their
  minimum lengths, and ``res_ready`` is driven to a defined level throughout.
* A compute reset drops all requests that have been accepted and not yet
  returned. The load/store pipe frees their return slots itself.
* Transfers on the request, fill and result ports in the cycle in which
  ``rst_n`` falls are undefined. From the next ``clk`` edge the three ports
  are closed until the release.
* A fabric reset alone closes the request port within about one handshake
  round after its release, since CTRL.ENABLE returns to 0. Requests already
  accepted complete.

Texel buffer after a compute reset
----------------------------------

A compute reset drops a fill that was accepted but not yet written, and
leaves the buffer contents undefined. After ``rst_n``, upstream must clear
all of its tags for this block and refill every block before it sends a
request. The same holds after power-up and after scan test, since scan shift
may write the banks.

Power
-----

* VDD and VSS pins are the M9 stripes of the block's M8 and M9 mesh, 1.6 um
  wide, with a VDD and a VSS stripe every 10.8 um across the core. The
  chip's grid connects to them from above. M8 and M9 carry no signals.
* The static IR drop inside the block is held to 3% per rail, measured from
  the M9 pins with each bank at 2.5 mW. In run 036 it was 2.58% on VDD and
  1.71% on VSS (estimates, from the banks' typical-only model), so the
  chip's grid above the M9 pins may drop at most 0.42% on VDD and 1.29% on
  VSS, since the drops add.
* Power on the bench's sustained workload is 69.4 mW at TT (run 036). It is
  an estimate, because the banks' power comes from their typical-only
  model.
* Signals use M1 to M7 only.

Scan
----

* 17 chains, chains 0 to 15 on ``clk`` and chain 16 on ``hclk``, on
  ``scan_in[16:0]`` and ``scan_out[16:0]``. The chain description gives the
  order.
* Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1.
  ``scan_en`` is also the test enable of every clock gate.
* Every flop is a scan flop except the two flops of the compute reset
  synchronizer, which ``test_mode`` bypasses so that ``rst_n`` is controlled
  directly.
* The banks are not in any chain and have no built-in test in the
  block. The chip's memory test can reach them only through the fill and
  request ports, as a function would. A memory test for them is open.
* In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift``
  the SDC holds ``SE`` at 1 on the scan flops' pins, not on the ``scan_en``
  port, because a clock gate whose ``SE`` is a constant 1 passes no clock in
  OpenSTA and the registers behind it would go untimed.

The chain description (``jalousie_tfu.scan_chains``) is plain text with one
record a line, and a line that begins with ``#`` is a comment. The ``shift``
line gives the level at which each listed port is held while shifting. Each
chain opens with a ``chain`` line that gives its number, its ``scan_in`` and
``scan_out`` bits, its clock and active edge, its length in flops, and its
parity, which is odd when ``scan_out`` shows the complement of the bit
shifted in LENGTH cycles earlier. Its flops follow in shift order, one a
line, starting next to ``scan_in``. Each line gives the position, the scan
input and output pins, whether the cell inverts between them, whether the
flop's output shows the bit from ``scan_in`` inverted or true, the cell, and
the instance name as it is in the netlist without the Verilog escape. The
description is traced from the final netlist, not copied from the flow's
list, and the scan shift simulation checks both against that netlist.

Status
------

This repository builds release 1.2, which is signed off: run 036, ``make
signoff`` at commit fd796d9 on a clean clone, gave SIGNOFF PASS, and
every one of the project's own checks passed. The hand-off views are
those of that build. Release 1.1 was built in run 028 at commit c4b74a8,
and release 1.0 from commit f8bdfd1 in run 020. Each release note lists
what was not run and the known weaknesses.

Release 1.2
-----------

Release 1.2 closes two faults of release 1.1 and is built by a new run from
RTL, not as an ECO. A chip that integrated release 1.1 sees these
differences.

* Ports, pins, pin order, outline and the supply mesh are as before. The
  placement, the clock trees and the routing are new, and so are the views.
* The counters, their snapshot, ``cfg_ack`` and the configuration copy take
  the compute reset through one register, one ``clk`` edge after the
  synchronized reset. SAMPLES and STALLS keep the rule of the interface
  specification, which a read can now rely on at the edge at which
  ``rst_n`` asserts. The first compute round after a release comes one
  ``clk`` edge later.
* The shift SDC holds ``SE`` at 1 on the scan flops' pins instead of the
  ``scan_en`` port, so that the clock gates pass the clock and every chain
  link and chain end is timed in ``shift``. A chip-level shift timing should
  do the same: a constant 1 on the ``scan_en`` port disables every gate's
  ``CLK`` to ``GCLK`` arc in OpenSTA.
* Both SDCs enable OpenSTA's preset and clear arcs, so that the one-period
  bound on ``rst_n`` also covers its path through the reset synchronizer's
  asynchronous clear.
* ``ahb_hresetn`` must stay high for 4 ``clk`` + 4 ``hclk`` between two
  fabric resets.
* The minimum reset lengths are unchanged.
