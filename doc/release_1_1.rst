Jalousie-TFU release 1.1
========================

Release 1.1 is release 1.0 with one change, made as an ECO on release 1.0's
routed database: SAMPLES and STALLS are defined in every ``hclk`` cycle
across a compute reset. It was built in run 028 at commit c4b74a8, on a
clean clone beside the project, by one ``make signoff``: it built release
1.0 from RTL and signed it off with the project's own checks, then built
the ECO on that database and signed it off with its own checks. Both gave
SIGNOFF PASS. ``signoff run signoff/jalousie_tfu_counters_reset.toml
--release`` then passed on the same build with nothing open. The records of
the run landed after it, with this note. Runs 023 and 025 had built an
earlier layout of the same change, in which the ECO routed 1,419 nets
again.

What changed and why
--------------------

Release 1.0 left SAMPLES and STALLS undefined from the assertion of
``rst_n`` until a handshake round after its release (review finding S6). A
driver that reads both counters while one cluster's compute domain is held
in reset, as power management does, could not tell a mixture of old and
cleared bits from a count. In release 1.1 a read whose data phase begins at
or after the fourth ``hclk`` edge after ``rst_n`` falls returns 0 until a
count taken after the release arrives. An earlier read returns the held
value, a count taken no later than the first ``clk`` edge after the fall,
or 0, never a mixture. Counts taken after the release are back within
12 ``clk`` + 13 ``hclk`` cycles. The interface specification's section on
counters across a compute reset states the rule and keeps release 1.0's.
The ECO plan derived the bounds and described the design. Its derivation
missed the edge at which ``rst_n`` asserts (design review, row E5), and the
specification's section Counters across a compute reset now holds the
corrected one. A reviewer who saw only
the requirements and the plan found four faults, entered with their fixes
as E1 to E4 in the design review table.

In the RTL the compute side's snapshot of the counters has no reset and
loads only in a round outside reset. The fabric side synchronizes the reset
synchronizer's second stage into ``hclk`` with a new two-flop synchronizer,
clears its copies of SAMPLES and STALLS while it is high, and lets the first
round after the release copy nothing (``counts_stale``). Every other
register, the compute path and every port behave as in release 1.0.

For the chip, as the integration notes' section on release 1.1 says:

* ports, pins, pin order, outline and the placement of every release 1.0
  cell are unchanged, and so are the supply mesh and the clock trees, with
  three new flops on the ``hclk`` tree;
* chain 16 has 120 flops instead of 117, in the order of the new chain
  description; chains 0 to 15 are unchanged;
* the compute reset's release enters the ``hclk`` domain through the new
  synchronizer inside the block, and no new constraint between the clocks
  is needed at the chip level.

The ECO
-------

``rtl/``, ``tb/``, ``constraints/`` and release 1.0's flow stages are
unchanged, and ``make`` still rebuilds release 1.0. The RTL, SDC and bench
changes are patches in ``eco/``, which make applies to a copy under
``build/counters_reset/``. The ECO stage starts from release 1.0's final
database:

* The patched RTL is synthesized with release 1.0's settings. The changed
  registers are found on generic gates before mapping: 131, the 64
  snapshot flops, the 64 fabric counter flops and the three new flops.
* Their input cones are copied in, 467 gates and the three flops, and the
  326 gates of the old cones that then drive nothing are removed. Registers
  keep their names.
* The new cells are legalized into free sites with every release 1.0 cell
  locked, none more than 3 um from its start, at the west edge among the
  result port's and the fabric handshake's cells. No release 1.0 cell moved or changed size.
* The three new flops join chain 16, the synchronizer's first stage ahead of
  its second, and the chain description is traced again.
* The 678 nets that the patch touches are routed globally on the usage of
  all kept wires. For the detailed route every kept wire is FIXED, so the
  router takes none of them up, except the 178 kept nets with a wire on M1
  or M2 within two tracks of a new cell, where the new cells' pins and
  access vias land. Of those, the 6 whose wires end on a pin away from its
  access points, which the router could not take up again (DRT-1231), are
  routed afresh. Sign-off counted 1,025 nets routed again: the 678 touched
  nets, the 326 removed gates' nets and 21 movable kept nets that the router
  moved (runs 027 and 028).
* The touched paths, 579 endpoints that the touched nets reach, are timed
  on the stage's own extraction at SS, TT and FF. A repair session would
  mend hold to 14 ps and setup to 0 on those paths only, buffering nets of
  the touched paths and changing no release 1.0 cell; at these margins no
  touched path was short, so it passed the database on unchanged. It was
  driven at a tighter hold margin in runs 024 and 029, the second time with
  the fixed kept wires, and left no touched path short either time.
* Fill goes back last, around the new cells.

Its sign-off configuration, ``signoff/jalousie_tfu_counters_reset.toml``,
includes the same locked limits, takes the patched RTL and bench, and sets
``files.synth`` to the patched netlist, so that equivalence proves the ECO
layout against the new RTL. Its ``[frozen]`` table keeps ports, pins, pin
order, outline, placement and the clock tree against release 1.0's final
database, with the 326 removed gates and the three new flops under
``except``. The new crossing is listed as a synchronizer. Its goals are no
release 1.0 cell moved, at most 470 cells added, 326 removed and 1,025 nets
routed again, setup not negative at SS and hold at least +6 ps at every
corner and mode. Two planted faults, the patch without its clear and
without its interlock, must fail the patched bench.

Contents
--------

``make eco-views`` writes the hand-off to
``build/flow/handoff_counters_reset/``, with the same files as release 1.0:
GDS, abstract LEF, SS and FF Liberty, the scan-inserted netlist with its
chain description, SPEF, the SDC for ``func`` and ``shift``, the
specification and the reference model, and ``MANIFEST.txt`` with each
file's size, SHA-256 and the commit. Nothing in it is committed. The
documents in it are those of the commit that landed run 028's records, and
give run 028's figures; the manifest names that commit.

Sign-off
--------

``make signoff`` in run 028 signed release 1.0 off with::

   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and then the ECO with::

   PASS  frozen       7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 423 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 99 s
   SIGNOFF PASS jalousie_tfu-counters_reset: 30 passed; not applicable: antenna, rebuilt, levels, record

``signoff run signoff/jalousie_tfu_counters_reset.toml --release`` on the
same build ended with::

   PASS  frozen       7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 172 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jalousie_tfu-counters_reset: 31 passed; not applicable: antenna, rebuilt, levels

Antenna, rebuilt and levels had nothing to judge: the kit has no antenna
rules, no view is committed, and the block is one flat level. ``make
signoff`` wrote the figures of both configurations to ``runs/signoff.csv``,
and the release run compared them there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 020)
     - Release 1.1 (run 028)
   * - Setup slack at SS, ``func``
     - +13.6 ps (estimate)
     - +13.6 ps, a bank read path (estimate)
   * - Hold slack at SS, TT and FF, both modes
     - +29.9, +20.1 and +11.5 ps
     - +30.7, +18.2 and +10.7 ps
   * - Output hold slack at SS, TT and FF
     - +91.4, +62.8 and +42.0 ps
     - +94.0, +62.7 and +42.8 ps
   * - ``clk`` global skew at SS, TT and FF (specification 70 ps)
     - 64.4, 50.4 and 44.2 ps
     - 64.4, 50.4 and 44.2 ps
   * - ``clk`` mean insertion at SS, TT and FF
     - 298.7, 226.9 and 186.9 ps
     - 298.8, 227.0 and 187.0 ps
   * - Port-register skew at SS, TT and FF (sign-off 47.15 ps)
     - 22.6, 19.9 and 18.8 ps
     - 22.6, 19.9 and 18.7 ps
   * - Static IR drop, VDD and VSS (3% per rail)
     - 1.99% and 1.62% (estimate)
     - 1.99% and 1.62% (estimate)
   * - Power on the bench workload at TT
     - 69.0 mW (estimate)
     - 69.0 mW (estimate)
   * - Cells placed, SLVT share
     - 35,018, 13.7%
     - 35,162, 13.7% (4,825)
   * - Cells added, removed, moved or resized
     - \-
     - 470, 326, 0, 0
   * - Nets routed again (goal 1,025)
     - \-
     - 1,025
   * - Chain 16 (``hclk``)
     - 117 flops
     - 120 flops
   * - View check, worst difference from the block
     - 0.14 ps
     - 0.14 ps at SS, 0.08 ps at FF

On the stage's own extraction the 579 touched endpoints kept at least
+14.1 ps of hold, above the stage's 14 ps margin, and +60.9 ps of setup, so
the repair session changed nothing. The ``clk`` tree's wires are those of
release 1.0, so its skew is release 1.0's and its insertion delay within
0.1 ps of it. In runs 023 and 025, where the router moved about 200 kept
nets, the skew at SS was 63.8 ps.

What was run
------------

* One ``make signoff`` on a clean clone of commit c4b74a8 beside the
  project, with an empty build folder, so that sign-off compared the
  locked limits, on 8 pinned cores, in 203 minutes (run 028). Its release
  1.0 half (144 minutes) built release 1.0 from RTL to GDS with the
  hand-off views, ran every sign-off check at SS, TT and FF in both modes
  with the six planted faults, and ran the project's own checks: the scan
  shift simulation through all 17 chains, the four-state reset simulation,
  the gate-rule check, the floorplan and scan checks, the clock-tree check
  at SS, TT and FF, and the view check. Its ECO half (59 minutes) built the
  patched copy, its synthesis, the cone copy and the ECO stage to GDS and
  views, ran the ECO's sign-off with both planted faults, and its own
  checks: the ``[frozen]`` table against the stage's list, the scan shift
  through all 17 chains of the ECO netlist with the stage's list and the
  traced description, the four-state reset simulation on the patched RTL,
  the floorplan and scan checks, the clock-tree check at SS, TT and FF, and
  the view check at SS and FF. All passed.
* ``signoff run signoff/jalousie_tfu_counters_reset.toml --release`` on the
  same build.
* ``make eco-views`` in the clone after it was brought to the commit that
  landed the run's records, which wrote the manifest.
* The repair path of the ECO stage on run 024's probe, at a 20 ps hold
  margin and with extra setup uncertainty in a probe-only constraint file,
  and with the fixed kept wires on run 029's probe, at a 20 ps hold margin.
* CI's command (``.ci/run``, with an empty home) on a clean clone of the
  landed head.

What was not run
----------------

* The ECO stage's own timing session checks only the touched paths;
  sign-off times the whole block. Its repair session made no change in the
  release build, and its repair path was run only on the probes of runs
  024 and 029, whose layouts were not signed off.
* The block was not timed flat inside a chip. The block keeps +10.7 ps of
  hold at FF for it.
* The banks have only a typical timing and power model. Bank paths, power
  and IR drop are estimates.
* The DRC deck ran on the windows that sign-off samples. The kit has no LVS
  deck, so LVS traced metal and vias to the cells' pins without extracting
  devices. The kit has no antenna rules.
* The view check compares output hold only at FF and output setup only at
  SS, since each output has one arc per edge.
* One extraction serves both corners, because the platform's rules hold
  only the typical interconnect.

Known weaknesses
----------------

* The ECO routed again 21 kept nets that the patch does not touch
  logically, because their wires lay within two tracks of a new cell. The
  routing relies on the detailed router never ripping up a FIXED wire, and
  the router does not report a short between two fixed shapes; sign-off's
  routing and LVS checks are what would catch one.
* The repair of the touched paths was exercised only on probes at a
  tighter hold margin (runs 024 and 029), whose layouts were not signed
  off. In the release build it had nothing to mend. In run 029 it left 7
  of the 58 short paths under the probe's 20 ps margin after detailed
  routing, by up to 4.8 ps, and the stage does not time and repair a
  second time, so a shortfall at the ECO's own margin would reach
  sign-off.
* The patched bench cannot see both counters change on the same ``hclk``
  edge, and the one-round allowance after a fabric reset that follows a
  compute reset is never exercised.
* Some release 1.0 bench runs drive stimulus on the same clock edge as the
  design samples it, the race that the new test had and that was fixed
  there.
* The changed registers are found by comparing generic gates. A change that
  ABC maps into a register's cone without changing the generic netlist
  would not be found; equivalence with the patched netlist would then fail.
* Release 1.0's weaknesses stand, except the undefined counters: the banks
  have no memory test and are in no scan chain, lane 3's level-gate enable
  survives sign-off's mutant check (``make gate-rule`` catches it), the SS
  setup slack is on a bank read path and rests on the banks' typical-only
  model, the ``clk`` global skew at SS is 63.8 ps against 70 ps, and in
  ``test_mode`` the ready outputs follow ``rst_n`` through the reset bypass
  without a register.
