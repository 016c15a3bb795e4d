Jalousie-TFU release 1.2
========================

Release 1.2 closes two faults of release 1.1, one in the RTL and one in the
constraints, and is built by a new run from RTL. It is built from commit
fd796d9 in run 036, ``make signoff`` on a clean clone from an empty build
folder, which gave SIGNOFF PASS with every one of the project's own checks
passing. ``signoff run --release`` passed on the same build, and ``make
views`` collected the hand-off from it.

What changed and why
--------------------

In release 1.1 the counter snapshot loaded on ``!reset`` AND a due round,
and the counters were cleared by the same reset. ``reset`` rises
asynchronously with ``rst_n`` and reaches each register at its own time, so
at the ``clk`` edge after the fall some snapshot bits could load the count
while others kept the old snapshot, and a counter could be torn and loaded
one edge later. With the release synchronizer capturing the fall one
``hclk`` edge late, the fabric could copy that word, and a read before e4
returned a value that the interface specification does not allow (design
review, row E5). In release 1.2 ``u_reset_sync`` registers the reset once
more, and the counters, the snapshot, ``cfg_ack`` and the configuration
copy see only that register, while SAMPLES counts on ``out_valid`` and
``ready_q``. Every bit of them then changes on one decision taken from
registers. Two reviews of the change found that ``cfg_ack`` on the plain
reset let the snapshot load without an answer just before a fabric copy
(row E7, fixed before the run) and five smaller faults of the plan (rows E8
to E13), all closed in the documents. The specification's section Counters
across a compute reset now derives the rule at the assertion edge, which
the ECO plan of release 1.1 did not.

In release 1.1 the ``shift`` constraints held the ``scan_en`` port at 1.
That port is also every clock gate's ``SE``, and OpenSTA disables a gate's
``CLK`` to ``GCLK`` arc when ``SE`` is a constant 1, so no register behind
a gate was timed in ``shift``: 804 of the 3,667 chain links (run 030). The
constant is now set on the scan flops' ``SE`` pins, and ``shift`` times
every chain link and chain end at SS, TT and FF (design review, rows R11
and E6). The hand-off's shift SDC is the same file.

Five flow changes came with the new run.

* The SDC enables OpenSTA's preset and clear arcs, so that the one-period
  bound on every path from ``rst_n`` also reaches what the reset
  synchronizer's asynchronous clear drives (row E11). Without it the path
  to the registered reset was not timed.
* The clock tree is estimated on M3 wires instead of M5. The routed tree's
  nets came to about 36 ohm/um through their via stacks, and estimated on
  M5 the skew at SS rose from 58.6 ps at the tree to 86.3 ps routed
  (run 030).
* A hold touch-up follows the ECO stage. The stage routes the whole block
  again after its repair, which moved clock leaf wires and left a scan link
  at -9.5 ps at FF in run 030. The touch-up times the routed block, buffers
  only the paths under 14 ps with every other cell locked, and routes only
  the new nets, with every other wire fixed but those beside a new cell.
* Registers of a clock leaf net that lie on the other side of a bank from
  its buffer get a leaf buffer of their own. A leaf wire cannot cross a
  bank below M5, and two rotate select registers clocked across two banks
  read 60.049 ps of clock-pin slew at TT in run 031, against sign-off's
  60 ps. In run 036 the worst was 28.4 ps.
* The ECO stage legalizes a cell that it sized even when it is FIRM, as the
  through-bus registers are. In run 032 a sized bus register overlapped a
  new hold buffer, and the stage stopped after routing.

Two changes came to the Liberty views.

* They are written with OpenSTA's preset and clear arcs off, so that
  ``rst_n`` keeps only its recovery check on ``clk``. With the arcs on, run
  031's views carried an ``rst_n`` check on ``hclk``.
* Each input port net's wire delay is the block's delay from the SDC's
  port driver through the extracted net, less the same driver's delay into
  the view's pin capacitance. Some through-bus and fill inputs drive up to
  19.4 fF to hold buffers ahead of their input buffers, and with the wire
  delay of an ideal port run 033's SS view read ``bus_in_*`` setup 3.77 ps
  and ``fill_*`` setup 2.58 ps more pessimistic than the block (run 034).

For the chip, as the integration notes' section on release 1.2 says, the
ports, pins, pin order, outline and supply mesh are as before. The
placement, the clock trees, the routing, the chain order and every view are
new. ``ahb_hresetn`` must stay high for 4 ``clk`` + 4 ``hclk`` between two
fabric resets, and the minimum reset lengths are unchanged.

Contents
--------

``make views`` writes the hand-off to ``build/flow/handoff/``: GDS,
abstract LEF, SS and FF Liberty, the scan-inserted netlist with its chain
description, SPEF, the SDC for ``func`` and ``shift``, the specification and
the reference model, and ``MANIFEST.txt`` with each file's size, SHA-256 and
the commit. Nothing in it is committed. ``make views`` collected the
release's views on run 036's build (22 files at fd796d9).

Sign-off
--------

``make signoff`` in run 036 ended with::

   PASS  slack        42 of 42 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 379 s
   PASS  faults       11 of 11 items passed, 665 s
   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Through the views every port group's worst setup and hold slack agrees
with the block's own within 0.05 ps at SS and 0.01 ps at FF, and the
planted late clock-to-output of the result port fails the view check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 028)
     - Release 1.2 (run 036)
   * - Setup slack at SS, ``func``
     - +13.6 ps (estimate)
     - +6.0 ps, the ``bus_in_data[244]`` input path
   * - Hold slack at SS, TT and FF, both modes
     - +30.7, +18.2 and +10.7 ps
     - +25.3, +19.4 and +14.0 ps
   * - Output hold slack at SS, TT and FF
     - +94.0, +62.7 and +42.8 ps
     - +74.6, +52.6 and +37.0 ps
   * - ``clk`` global skew at SS, TT and FF (specification 70 ps)
     - 64.4, 50.4 and 44.2 ps
     - 66.4, 66.2 and 65.2 ps
   * - ``clk`` mean insertion at SS, TT and FF
     - 298.8, 227.0 and 187.0 ps
     - 311.1, 236.6 and 195.0 ps
   * - Port-register skew at SS, TT and FF (sign-off 47.15 ps)
     - 22.6, 19.9 and 18.7 ps
     - 30.9, 34.6 and 36.3 ps
   * - Clock-pin slew at TT (sign-off 60 ps)
     - 28.2 ps
     - 28.4 ps
   * - Static IR drop, VDD and VSS (3% per rail)
     - 1.99% and 1.62% (estimate)
     - 2.58% and 1.71% (estimate)
   * - Power on the bench workload at TT
     - 69.0 mW (estimate)
     - 69.4 mW (estimate)
   * - Cells placed
     - 35,162
     - 36,091
   * - Scan inputs timed in ``shift``
     - 804 of 3,667 (run 030's layout)
     - 3,667 of 3,667

What was run
------------

* Run 036: ``make signoff`` at commit fd796d9 on a clean clone with an
  empty build folder, on 8 pinned threads: the flow, the ECO stage, the
  hold touch-up, the views, every sign-off check at SS, TT and FF in both
  modes with the eleven planted faults, and the project's own checks (the
  scan shift simulation, the four-state reset simulation, the reset-edge
  bench, the gate-rule check, the floorplan and scan checks, the clock-tree
  check at SS, TT and FF, and the view check), then ``signoff run
  signoff/jalousie_tfu.toml --release`` and ``make views`` on the same
  build.
* Run 035, the same at commit d494f09, which failed only because
  ``signoff/pending`` still listed the view check: every check and planted
  fault passed, and sign-off asks for a row that nothing fails under to be
  removed. Its clone was then brought to fd796d9 and ``make signoff`` run
  again with the flow's stages kept, which gave SIGNOFF PASS, and then
  ``make views`` and ``signoff run signoff/jalousie_tfu.toml --release``,
  which passed.
* Run 034, the views and the view check on run 033's layout, with the port
  wires fitted to the port driver, and the planted view fault on a copy.
* Runs 030 to 033, the earlier builds of this release, none of them signed
  off. Their run records give what failed in each.
* The reset-edge bench on release 1.1's RTL, on the RTL of d2e1f61 and on
  the planted faults, and the count of timed endpoints by mode on run 030's
  layout.
* CI's command (``.ci/run``, with an empty home) on clean clones of
  commits c7f92f0, 45a13aa and 571d2d5, and on the commit that records run
  036.

What was not run
----------------

* The block was not timed flat inside a chip.
* The banks have only a typical timing and power model. Bank paths, power
  and IR drop are estimates.
* The DRC deck ran on the windows that sign-off samples. The kit has no LVS
  deck, so LVS traced metal and vias to the cells' pins without extracting
  devices. The kit has no antenna rules.
* The view check compares output hold only at FF and output setup only at
  SS, since each output has one arc per edge.
* One extraction serves every corner, because the platform's rules hold
  only the typical interconnect.
* The hold touch-up times SS and FF only; TT is timed by sign-off.

Known weaknesses
----------------

* Input buffers are not kept beside their pins, and the hold buffers of
  the through-bus inputs sit on the port nets ahead of them. In run 036,
  217 input port nets span more than 15 um. The worst setup path at SS
  (+6.0 ps) has seven hold buffers in series. The views fit these nets'
  wire delays to the SDC's port driver, and other drivers were not tried.
* The registered reset samples the asynchronous assertion in one flop that
  fans out to the counters, the snapshot and the handshake, with no second
  synchronizer stage. Its output has the rest of the cycle to settle.
* The reset-edge bench models the skew in zero delay: it tears the
  snapshot, the counters and ``cfg_ack`` only, runs without traffic, and
  models one late capture of the release synchronizer.
* The minimum high time of ``ahb_hresetn`` between two fabric resets
  (row E9) is not exercised by any bench.
* The ECO stage still routes the whole block again after a change. The hold
  touch-up repairs once, at SS and FF.
* Release 1.1's weaknesses stand otherwise: the banks have no memory test
  and are in no scan chain, lane 3's level-gate enable survives sign-off's
  mutant check (``make gate-rule`` catches it), the SS setup slack rests on
  the banks' typical-only model where its path reads a bank, and in
  ``test_mode`` the ready outputs follow ``rst_n`` through the reset bypass
  without a register.
