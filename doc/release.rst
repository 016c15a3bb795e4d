Jalousie-TFU release 1.0
========================

Release 1.0 is the first hand-off of the hard macro ``jalousie_tfu``, the
cubic B-spline filter slice of the texture unit, on ASAP7 with ``clk`` at
943 ps and ``hclk`` at 2 ns. It was built from commit f8bdfd1 on a clean
clone by ``make signoff`` and ``make views`` (run 020), which gave
SIGNOFF PASS with every project check passing. ``signoff run
signoff/jalousie_tfu.toml --release`` then passed on the same build with
nothing open.

Contents
--------

``make views`` writes the hand-off to ``build/flow/handoff/``. Nothing in it
is committed. ``MANIFEST.txt`` lists each file with its size, SHA-256 and
the commit. It also records that the checkout held one change when the
views were built, ``runs/signoff.csv``, which ``make signoff`` had just
written with the run's figures.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``jalousie_tfu.gds``
     - the routed block. The eight ``fakeram7_256x32`` banks are empty
       references, which the chip's merge fills.
   * - ``jalousie_tfu.lef``
     - abstract: outline, pins, obstructions on M1 to M7, VDD and VSS on M9
   * - ``jalousie_tfu_slow.lib``, ``jalousie_tfu_fast.lib``
     - timing at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), ``func`` mode
   * - ``jalousie_tfu.v``
     - the scan-inserted netlist
   * - ``jalousie_tfu.scan_chains``
     - the chain description, traced from the netlist
   * - ``jalousie_tfu.spef``
     - parasitics from the platform's single extraction corner, which serves
       SS and FF
   * - ``jalousie_tfu.sdc``, ``jalousie_tfu_shift.sdc``
     - constraints for ``func`` and ``shift``
   * - ``doc/``, ``model/``
     - the specification, the interface, the integration notes, and the
       bit-exact reference model

The integration notes give the pins, clocks, budgets, supply, resets and
scan that the chip team needs. The copy in the hand-off is that of commit
f8bdfd1, whose figures are still those of run 014, the sign-off before
this release. The notes that give run 020's figures were written after the
build and landed with this note.

Sign-off
--------

``make signoff`` in run 020 ended with::

   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and ``signoff run --release`` on the same build with::

   PASS  faults       6 of 6 items passed, 480 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jalousie_tfu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Frozen, antenna, rebuilt and levels had nothing to judge. The
configuration freezes nothing, the kit has no antenna rules, no view is
committed, and the block is one flat level. ``make signoff`` wrote its
figures to ``runs/signoff.csv``, and the release run compared them there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
   * - Setup slack at SS, ``func``
     - +13.6 ps, a bank read path (estimate)
   * - Hold slack at SS, TT and FF, both modes
     - +29.9, +20.1 and +11.5 ps
   * - ``clk`` global skew at SS, TT and FF (specification 70 ps)
     - 64.4, 50.4 and 44.2 ps
   * - Port-register skew at SS, TT and FF (sign-off 47.15 ps)
     - 22.6, 19.9 and 18.8 ps
   * - Static IR drop, VDD and VSS (3% per rail)
     - 1.99% and 1.62% (estimate)
   * - Power on the bench workload at TT
     - 69.0 mW (estimate)
   * - Die, utilization at start
     - 142.560 x 95.040 um, 53.95%
   * - Cells placed, SLVT share
     - 35,018, 13.7%
   * - View check, worst difference from the block
     - 0.14 ps
   * - Throughput, single-level and blended
     - 2.0 and 4.0 clocks per sample
   * - Latency, single-level and blended
     - 13 and 15 cycles

What was run
------------

* ``make signoff`` on a clean clone beside the project, so that sign-off
  compared the locked limits. It built the block from RTL to GDS with the
  ECO stage and the hand-off views, ran every sign-off check at SS, TT and
  FF in both modes, and judged the six planted faults. It then ran the
  project's own checks: the scan shift simulation through all 17 chains,
  the four-state reset simulation, the gate-rule check, the floorplan and
  scan checks on the final layout, the clock-tree check at SS, TT and FF,
  and the view check. It took 126 minutes on 8 cores.
* ``make views`` on the same build, which wrote the manifest.
* ``signoff run signoff/jalousie_tfu.toml --release`` on the same build
  (14 minutes).
* CI (``make -j4 ci``) on a clean clone of commit 2795d41, which adds only
  run 019's record to the release commit. It passed in 16 minutes.

What was not run
----------------

* The block was not timed flat inside a chip. Hold inside a block reads a
  few picoseconds worse in flat chip timing, and the block keeps
  +11.5 ps at FF for it.
* The banks have only a typical timing and power model. Bank paths, power
  and IR drop are estimates.
* The DRC deck ran on 36 of the die's 150 windows, as sign-off samples
  them. The kit has no LVS deck, so LVS traced metal and vias to the cells'
  pins without extracting devices. The kit has no antenna rules.
* The view check compares output hold only at FF and output setup only at
  SS, since each output has one arc per edge.
* One extraction serves both corners, because the platform's rules hold
  only the typical interconnect.

Known weaknesses
----------------

* The banks have no built-in memory test and are in no scan chain. The
  chip's memory test can reach them only through the fill and request
  ports.
* One mutant survives sign-off's mutant check: lane 3's level-stage clock
  gate enable stuck at 1, which no output sees at ``LANES`` = 4. The
  project's gate-rule check catches it.
* The SS setup slack is on a bank read path and rests on the banks'
  typical-only model.
* The global skew of ``clk`` at SS was 64.4 ps against the
  specification's 70 ps. It moved by 15 ps between two earlier runs with
  the routing of one leaf net, so a change to the placement or the tree can
  use up the rest.
* SAMPLES and STALLS are undefined from the assertion of ``rst_n`` until a
  handshake round after its release.
* In ``test_mode`` the ready outputs follow ``rst_n`` through the reset
  bypass without a register.
