# Jalousie-TFU

Jalousie-TFU is the cubic B-spline filter slice of the GPU texture unit, one
per shader cluster. It takes sample requests from the load/store pipe, reads
a 4 x 4 footprint of prefiltered coefficients from its own texel buffer of
eight `fakeram7_256x32` banks, filters it as four bilinear taps in four
filter lanes and returns four s3.8 channels with the request's tag. It also
carries the cluster's 272-bit L1 return bus through two register stages and
has an AHB-Lite slave for enable, clamp limits and counters. It is hardened
flat on ASAP7 as the level `jalousie_tfu`, with `clk` at 943 ps and `hclk`
at 2 ns.

![Final layout by unit](runs/layout.png)

The picture is the final layout of run 036, drawn by `make
layout-picture`: the standard cells coloured by unit, the clock tree and
repair buffers in light grey, and the eight banks outlined at the east edge,
with the through-bus strips above and below them. Fill, taps, supply and
routing are not drawn.

**Release 1.2 is built from commit fd796d9 and signed off** (run 036):
`make signoff` on a clean clone, from an empty build folder, gave SIGNOFF
PASS with every check passing, and every one of the project's own checks
passed. `signoff run --release` then passed on the same build, and `make
views` collected the hand-off views from it.
`signoff/pending` is empty.

Release 1.2 closes two faults of release 1.1:

- At the `clk` edge at which `rst_n` asserts, the reset reached the 64
  snapshot enables and the counters' clears at different times, so the
  snapshot could hold a mixture of two counts that the fabric then copied.
  The counters, the snapshot, `cfg_ack` and the configuration copy now take
  the compute reset through one register (`registered_reset` in
  `u_reset_sync`), and SAMPLES counts on registered terms only. The
  specification's section Counters across a compute reset derives the
  behaviour, and `make reset-edge` tears those registers bit by bit between
  a copy that took the reset before the edge and one that took it after.
- The `shift` constraints held the `scan_en` port at 1, which in OpenSTA
  disables every clock gate's `CLK` to `GCLK` arc, so the registers behind
  gates went untimed in `shift`. The constant is now on the scan flops' `SE`
  pins: `shift` times all 3,667 chain links, against 804 before (run 030).

It is a new run from RTL, not an ECO, with the counters_reset change of
release 1.1 in the RTL. Several flow changes came with it: the clock tree is
estimated on M3 wires, which is what the routed tree measures (run 030); a
hold touch-up after the ECO stage buffers only the paths that the ECO
stage's whole-block routing left under 14 ps and routes only their nets;
registers on the other side of a bank from their clock leaf buffer get a
leaf buffer of their own (run 032); and the ECO stage legalizes a sized
FIRM cell (run 032). The SDC also times the paths from `rst_n` through the
reset synchronizer's asynchronous clear, and the Liberty views leave those
paths out. Each input's wire delay in the Liberty views is fitted so that
the SDC's port driver into the view's pin capacitance adds up to the
block's own timing into the extracted net (run 034). The release note, Jalousie-TFU release 1.2, lists what
changed, what was run and what was not, and the known weaknesses.

**Release 1.1 is built from commit c4b74a8** (run 028): release 1.0 with the
counters_reset change made as an ECO on 1.0's routed database. Its make
file, patches, scripts and sign-off configuration (`eco/`,
`flow/counters_reset*.tcl`, `scripts/eco_cones.py`, `scripts/eco_frozen.py`,
`signoff/jalousie_tfu_counters_reset*.toml`) stay in the tree outside the
build and CI, and they run at commit 831988f. The new hold touch-up reuses
its wire scripts, `scripts/eco_wire_type.py` and
`scripts/eco_route_risk.py`. **Release 1.0 is built from commit f8bdfd1**
(run 020). Each release note lists what it contains and its weaknesses.

## RTL freeze

The RTL was frozen at commit 1bfc3d7. At 54% starting utilization, with the
die 3:2 and the long side horizontal, that netlist gives a die of
142.560 x 95.040 um (13,549 um2) around a core of 138.240 x 90.720 um, 2.16 um
inside each edge (53.9% on whole rows and sites). The outline stands in
`flow/config.mk` and is kept. The RTL has changed since for two reasons
from the design review, rows S6 (the counters across a compute reset,
release 1.1) and E5 and E7 (the registered reset, release 1.2).

The planned size is corrected to the measured one at `LANES` = 4, the top
of its range: about 29,200 synthesized and 35,800 placed cells, against the
first estimate of about 48,000. The lerps were rebuilt on recoded weights,
carry-save trees and the idle cycle of each beat, and synthesis maps the
adders for delay, which took 40% of the first synthesis's cells out. The
design is neither padded to the estimate nor cut in function.

## Targets and results

Figures are from run 036, `make signoff` at commit fd796d9 on a clean
clone.
Release 1.1's (run 028) and 1.0's (run 020) are in their release notes.
`func` timing is with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty on
`clk`. Paths through the banks, the power and the IR drop rest on the banks'
typical-only model and are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, single-level | 2.0 clocks per sample at most | 2.0 | 036, bench workload | met |
| Throughput, blended | 4.0 clocks per sample at most | 4.0 | 036, bench workload | met |
| Latency, single-level | 16 cycles at most | 13 | 036, bench workload | met |
| Latency, blended | 20 cycles at most | 15 | 036, bench workload | met |
| Through-bus latency | exactly 2 cycles | 2 | 036, bench workload | met |
| Counters across a compute reset | interface specification | every read checked across 809 compute resets in the counters_reset run, and at the assertion edge in the reset-edge bench (32 trials, 1,540 fabric copies) | 036, bench and reset-edge | met |
| Compute clock, setup at SS | 943 ps, slack not negative | +6.0 ps (`func`, `bus_in_data[244]` to its register) | 036 | met |
| Hold | not negative at SS, TT and FF; the block keeps +6 ps for the chip | +25.3, +19.4 and +14.0 ps, both modes; output hold +74.6, +52.6 and +37.0 ps | 036 | met |
| Fabric clock | 2 ns, asynchronous to `clk` | timed in both modes, crossings bounded, the release synchronizer among them | 036 | met |
| Scan shift | 10 ns in its own mode | `shift` timed at SS, TT and FF with every chain link and chain end (3,667 of 3,667 scan inputs, against 804 with release 1.1's SDC, run 030); shift simulation through all 17 chains passes | 036 | met |
| Port budgets | request and result 40%, fill 50%, through-bus 55%, AHB 45% | all ports within budget, counted from the mean clock arrival | 036 | met |
| Port-register skew (sign-off) | within 47.15 ps of the mean | 30.9, 34.6 and 36.3 ps at SS, TT and FF | 036 | met |
| Clock-pin slew at TT (sign-off) | 60 ps at most | 28.4 ps (`u_texel_buffer.fill_block[1]`) | 036 | met |
| Global skew (specification) | 70 ps at most | 66.4, 66.2 and 65.2 ps at SS, TT and FF | 036, clock-tree check | met |
| Mean insertion delay (specification) | 282-338, 200-256 and 154-210 ps | 311.1, 236.6 and 195.0 ps | 036, clock-tree check | met |
| Starting utilization | 54% | 53.95% (within 0.5 points) | 036, final-layout check | met |
| Outline | die 3:2, long side horizontal; 13,450 to 13,600 um2 | die 142.560 x 95.040 um (1.500), 13,549 um2 | 036 | met, frozen |
| Pin sides | bus in north and out south, request, result and AHB west, fill east | as specified | 036, final-layout check | met |
| Signal layers | M1 to M7, M8 and M9 for power | no signal net above M7, no supply above M9 | 036 | met |
| Static IR drop | 3% per rail, banks at 2.5 mW | 2.58% VDD, 1.71% VSS (estimate) | 036 | met |
| SLVT share | 35% of cells at most | 11.6% (4,179 of 36,091) | 036, final-layout check | met |
| DRC, LVS | no error beyond a stock block's | no marker outside the stock rule classes; LVS clean | 036 | met |
| Cells | planned 72,000, synthesized cells at most 1.5 times that | 29,213 synthesized, 27,273 logic cells without buffers and ties, 36,091 placed | 036 | met |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion | 036 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20; the survivor is caught by `make gate-rule` | 036 | met |
| Hand-off views | port slacks through each Liberty view within 1 ps of the block's | every port group within 0.05 ps at SS and 0.01 ps at FF | 036, view check | met |

## Running it

The tools the project needs are installed on the build machine, not in this
repository: `signoff` (the sign-off command), OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from
`signoff run signoff/jalousie_tfu.toml` counts as signed off.

The test command, which CI runs through `.ci/run`:

    make -j4 ci

It runs the model's self-test and the generated files' check, the bench with
mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the bench at
`LANES` = 2 and 3, the four-state reset simulation, the reset-edge bench,
the gate-rule check, the flow through detailed placement with its
placed-design and floorplan checks, and `signoff run --early` on the placed
database. On a clean clone on the 15-core build machine it took 10 minutes,
with a flow run beside it.

`make signoff` rebuilds the block from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/jalousie_tfu.toml --record` over
every check, both modes and the SS, TT and FF corners, and then the
project's own checks:

- `make scan-shift`: the chain description traced from the final netlist,
  and a shift simulation through every chain of that netlist, once with the
  flow's chain list and once with the description
- `make xcheck`: a four-state simulation (Icarus) in which no control output
  is unknown after reset
- `make reset-edge`: two copies of the RTL, one taking `rst_n` just before
  a `clk` edge and one just after, with the snapshot, the counters and
  `cfg_ack` torn between them bit by bit and the release synchronizer one
  `hclk` edge late; every SAMPLES and STALLS read is held to the interface
  rule, and every fabric copy to a snapshot that has not changed for one
  `clk` period
- `make flow-check-final`: utilization, keep-outs, pin sides, bank
  placement and orientation, chains and routing layers, and the SLVT share,
  on the final layout
- `make gate-rule`: five bench runs with a checker bound to every clock
  gate, which holds each gate's enable to the specification's table
- `make flow-check-clock`: mean insertion delay and global skew against the
  specification's bars, local skew and clock-pin slew, at SS, TT and FF, one
  corner a session
- `make check-views`: the abstract LEF against the die, pins, supplies and
  obstructions, both Liberty views against the ports, and each view's port
  slacks in a wrapper against the block's own on the final SPEF, within
  1 ps

It fails if any part fails. In run 036 the build and sign-off took 162 minutes on 8 cores from an empty build folder, with another run beside it for part of the time. The sign-off configuration plants
eleven faults of the project's own, and each run of `make signoff` shows whether
they are caught: two chain links swapped in the final netlist, the fill
flag's reset removed, the level gate held open, a clock leaf buffer resized
down, the die stretched by four rows, the result port's clock-to-output in
the SS view made 5 ps later, the fabric's clear of its counter copies and
its skipped round removed (the bench must fail), and the registered reset
made a plain copy, the counters and `cfg_ack` cleared by the plain reset
(the reset-edge bench must fail).

The flow stages run as `make flow-synth`, `flow-floorplan`, `flow-place`,
`flow-cts`, `flow-route` and `flow-final`, then `make flow-eco`, which
repairs any setup or hold miss on the extracted routed layout, routes the
block again after a change, and then runs the hold touch-up
(`flow/hold_timing.tcl`, `flow/hold_repair.tcl`, `flow/hold_route.tcl`,
`flow/hold_fill.tcl`), and `make flow-handoff`. `make vectors` regenerates
the weight table and the vectors from the model. Builds go to `build/`,
which is kept out of the repository. `scripts/report_timed_endpoints.tcl`
counts the register inputs that a mode and corner time, for run records.

A release is built on a clean clone placed beside the project, so that
sign-off compares the locked limits: `make signoff`, then `make views` for
the hand-off folder `build/flow/handoff/` with its manifest, then
`signoff run signoff/jalousie_tfu.toml --release` on the same build.

Notes on the checks:

- The block is one flat level, so flat timing across a hierarchy does not
  apply.
- The SDC sets no clock-path slew limit, so the clock-tree check reports
  the slew at every pin of the tree and holds none of it to a bar of its
  own. Sign-off limits the clock-pin slew at TT to 60 ps.
- The specification bounds the global skew of `clk` to 70 ps and its mean
  insertion delay to a 56 ps window at each corner, and the clock-tree check
  fails outside them. Sign-off holds the registers on port paths within 5%
  of the period of the mean arrival.
- `make views` collects the hand-off views with a manifest of sizes,
  checksums and the commit. In `make check-views`, output hold is compared
  only at FF and output setup only at SS, because each output has one arc
  per clock edge, late in the SS view and early in the FF view.
- Antenna repair runs after global routing. The platform has no diode cell,
  and sign-off reports that the kit has no antenna rules, so its antenna
  check had nothing to judge.
- Fill is filler and decap cells only. The ASAP7 platform has no metal-fill
  rules, so the flow's density fill step copies the routed database.
- Figures that rest on the banks' typical-only timing and power model are
  estimates: the bank paths' timing, the power and the IR drop.

## Layout of the repository

- `doc/` the specification (`plan.rst`), the interface, the review table,
  the integration notes and the release notes of 1.0, 1.1 and 1.2
- `rtl/` the SystemVerilog, one module per file; `rtl/tfu_weight_table.sv`
  is generated by `model/weights.py`
- `model/` the bit-exact reference model, its self-test and the vector
  generator; `tests/cases/` holds the generated vectors
- `tb/` the self-checking testbench, the project's own model of
  `fakeram7_256x32`, the four-state reset check, the reset-edge bench, the
  gate-rule checker and the scan shift bench
- `constraints/` the SDC for `func` and `shift`
- `flow/` the OpenROAD-flow-scripts configuration, its Tcl hooks, the ECO
  stage and the hold touch-up
- `scripts/` the flow's own checks, the scan scripts, the layout picture,
  the wire scripts of the hold touch-up and the timed-endpoint count
- `signoff/` the sign-off configuration, the locked limits and the open
  items
- `tests/` the generated vectors and the planted faults
- `eco/` release 1.1's counters_reset ECO with its description, outside the
  build (see above)
- `runs/` the run table, the records of the runs that decided something,
  the recorded sign-off figures and the layout pictures

## What is open

- The banks have no built-in memory test and are in no scan chain.

## Known weaknesses

- The setup slack at SS is +6.0 ps (run 036), on the path from
  `bus_in_data[244]` through seven hold buffers in series to its register.
  The bank read paths rest on the banks' typical-only model, and their
  slack is an estimate.
- Input buffers are not kept beside their pins, and the repairs put hold
  buffers for the through-bus inputs on the port nets ahead of them. In run
  036, 217 input port nets span more than 15 um, up to 19.4 fF. The Liberty
  views fit those nets' wire delays to the SDC's port driver, and how far
  they stray with another driver was not measured.
- The ECO stage routes the whole block again after a change, which moved
  clock leaf wires and took up to 23.5 ps of hold from one scan link in run
  030. The hold touch-up mends what is left under 14 ps, but it times only
  the flow's two corners, SS and FF, and repairs once.
- The hold touch-up relies on the detailed router never ripping up a FIXED
  wire. A short between two fixed shapes is not reported by the router and
  is caught only by sign-off's routing and LVS checks.
- The registered reset samples the asynchronous assertion in one flop that
  fans out to the counters, the snapshot and the handshake. Its output has
  the rest of the cycle, more than 500 ps at SS, to settle before its loads
  sample it; no synchronizer's second stage stands between.
- The reset-edge bench is a zero-delay model of the skew: it tears only the
  snapshot, the counters and `cfg_ack`, takes every other register whole
  from one copy, runs without traffic (deposited counts stand in for
  counts), models one late capture of the release synchronizer, and
  rebuilds the fabric's copy condition itself. Its clocks are fixed, so a
  seed changes only the values and the masks.
- The specification's minimum high time for `ahb_hresetn` between two
  fabric resets (review row E9) is not exercised: the bench's clocks are
  never close enough for it to matter.
- One mutant survives sign-off's mutant check: lane 3's level-stage
  clock-gate enable stuck at 1. The gate then clocks its registers in every
  cycle, and at `LANES` = 4 no output sees it. Sign-off's benches may not
  look inside the design, so the rule is checked by `make gate-rule`, which
  fails on the same fault (planted as `level_gate_open`); sign-off still
  counts the mutant as a survivor.
- The handshake's wait for the acknowledge is caught only through the lag
  bounds of configuration writes and counter reads in the bench; the
  reset-edge bench's settle check covers the snapshot's copy only.
- The bench checks STALLS against the count loosely, since it cannot see a
  held result during a stall, and holds no counter read within 60 ns of a
  reset to the lag bounds. Some bench runs drive stimulus on the clock edge
  at which the design samples it.
- In `test_mode` the ready outputs follow `rst_n` through the reset bypass
  without a register.
- At `LANES` = 3 the idle lanes of the second pass still switch.
- `ready_q` is one register; its fanout is buffered by the flow, because
  synthesis merges copies.
- The SDC finds the crossing registers by name pattern; a rename that
  matches nothing fails the placed-design check.
- `scan_en` is left free in the flow's constraints and timed there at
  943 ps into the clock gates, which only the flow times; sign-off holds
  it by case analysis in each mode.
- The banks have no built-in memory test and are in no scan chain. The
  chip's memory test can reach them only through the fill and request
  ports, as the integration notes say.
