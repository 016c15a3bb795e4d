Design review
=============

The plan was worked through case by case before the RTL was written. Rows R1
to R11 come from the review of the plan, S1 to S4 from a second review of the
same plan, and S5 and S6 were found while writing the specification. S7 came
with the first synthesis, and S8 to S10 from a review of the signed-off
layout of run 008. Rows E1 to E4 come from the review of the plan for the
counters_reset change of release 1.1, which kept its reviewer to the
requirements and that plan. E5 and E6 were found in release 1.1 by working
cases through its RTL and SDC. E7 to E13 come from two reviews of the plan
for release 1.2's registered reset, each by a reviewer who saw only the
requirements and the plan, the second after the fix of E7. The fixes are part of the specification, and
the interface specification states what each one means at the ports. The
named runs are runs of the top-level testbench, the counters_reset runs
among them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Blended requests at full rate with back-to-back fills. Fill writes took
       bank cycles from accepted beats, latency grew by about 4 cycles a
       request past 20, and a fill between two beats of one request mixed old
       and new rows.
     - serious
     - A fill waits in the fill register until no accepted beat is still to
       be sampled and ``ready_q`` is high, and ``req_ready`` is low while it
       waits. Beats are not delayed, and the ordering rules follow.
     - fills run (full-rate fills against a full-rate request stream, all
       results and latencies checked), workload run
   * - R2
     - A stall starting just after the banks sampled a top beat put the
       bottom beat's address on the banks, and the sample used its bottom rows
       twice. At power-up with ``res_ready`` low, ``ce`` high on an unreset
       address made a whole bank unknown.
     - serious
     - During a stall the banks re-read a shadow copy of the addresses they
       sampled last. ``ce`` is high only for an issued, held or fill cycle.
     - stalls run (stalls starting at each pipeline position), four-state
       reset simulation (power-up with ``res_ready`` low)
   * - R3
     - With ``U_LAST`` 31, u0 = 0.5 and texels 1, 0, 0, 0 the plan moved the
       footprint inside the edge and returned 43/256 instead of 213/256.
       Windows of 3 texels or fewer read texels outside the level.
     - serious
     - Each tap is clamped to [0, LAST] separately. Repeated edge texels
       share one word, and no bank conflict arises.
     - windows run (every window size 1 to 32, coordinates at 0, at each
       edge and beyond)
   * - R4
     - A CTRL.ENABLE write in the first ``hclk`` cycle after
       ``ahb_hresetn`` rose completed with OKAY and was lost, because a
       synchronizer kept the slave in reset for two more edges.
     - serious
     - ``ahb_hresetn`` is used directly as a synchronous reset and timed as
       an AHB input.
     - ahb run and resets run (a write in the first cycle after release,
       read back)
   * - R5
     - A word filled with 0x000000FF and refilled with 0x0000FF00 read back
       0x0000FFFF with the kit's SRAM model, and unknown bits stayed unknown.
     - serious for verification
     - A project model of ``fakeram7_256x32`` (a write replaces the word, the
       output is unknown with ``ce`` low) is the macro's model in all
       simulations.
     - fills run (one block refilled with different data), on RTL and
       netlists
   * - R6
     - Gating the output register by ``ready_q`` and the incoming valid sent
       a lone result twice. Gating a stage by its own valid left an empty
       stage unable to load. A request accepted during a stall met a closed
       gate and was lost.
     - serious
     - Only data registers are gated. Valid bits, beat counters and the rate
       limiter load whenever ``ready_q`` is high, and ``req_ready`` is low
       while ``ready_q`` is low.
     - stalls run (a lone request returns one result, requests offered
       during long stalls all return once and in order)
   * - R7
     - Lerping each pair toward its heavier texel needed w1/(w0+w1), which
       rounds to 256/256 for fractions from 220/256, and w2/(w2+w3) is 1.0 at
       fraction 0. The wrapped 0.8 field moved a tap by a whole texel.
     - moderate
     - Both offsets are the small weights h0 and h1, in 0 to 51/256.
     - the model's table check over all 256 fractions, fractions run (all
       fractions on both axes)
   * - R8
     - At ``LANES`` 2 with passes innermost, the row stage lerped channels 0
       and 1 against channels 2 and 3, and the level stage held one value
       where two were needed.
     - moderate
     - Passes are outermost, the level stage holds two entries and the
       result register loads once per pass.
     - the ``LANES`` 2 and 3 regression against the model
   * - R9
     - Latency was counted one short (10 and 12 for 11 and 13), and splitting
       all five lerp levels at ``LANES`` 2 gave 18 and 22 against limits of
       16 and 20.
     - moderate
     - Latency is the last beat's cycle plus 8 with every lerp in one
       cycle. Fills do not add to it. At most two lerp levels may be split;
       the vertical and pair lerps now are, which gives 10.
     - workload run (latency figures at ``LANES`` 4), the ``LANES`` 2 and 3
       regression
   * - R10
     - The plan put the extra result one cycle after ``res_ready`` fell. It
       comes in the first cycle in which ``res_ready`` is low.
     - minor
     - The result port is specified with a ready latency of one.
     - stalls run (the sink drops ``res_ready`` and takes exactly the one
       result that follows)
   * - R11
     - With ``scan_en`` held at 1 in the flow's constraints, OpenSTA timed no
       register behind a clock gate, and shift hold at FF was not repaired.
     - moderate
     - The flow's constraints leave ``scan_en`` free. Sign-off holds ``SE``
       at 1 on the scan flops' pins, not on the port (row E6).
     - sign-off timing of ``shift`` at SS, TT and FF, and the timed
       endpoints counted in each mode (run 030)
   * - S1
     - A fill offered while a stall held a request's later beat in the
       address stage was written in an idle bank cycle of the stall. That
       beat read the new data and the earlier beat the old.
     - serious
     - The write also needs ``ready_q`` high and no beat of an accepted
       request still to be sampled, frozen beats included.
     - fills run with stalls (fills offered while beats are frozen)
   * - S2
     - A compute reset with ``res_ready`` held low left the valid bits behind
       closed ``ready_q`` gates, and old results appeared after release.
     - serious
     - Control state is not behind a ``ready_q`` gate, and its synchronous
       reset takes priority over every enable.
     - resets run (``rst_n`` in mid-traffic with ``res_ready`` low),
       four-state reset simulation
   * - S3
     - A CLAMP write that reached the compute side between a request's top
       and bottom beats clamped the two halves to different windows.
     - moderate
     - The limits are captured with the request at acceptance and used for
       all its beats.
     - windows run (CLAMP written during traffic, each result matches the
       limits in force when its request was accepted)
   * - S4
     - A compute reset between a fill's transfer and its write dropped the
       fill while upstream's tag still marked the block present, and later
       requests read stale data.
     - moderate
     - The buffer is undefined after a compute reset. Upstream clears its
       tags and refills every block before it requests.
     - resets run (refill after each ``rst_n`` before requesting)
   * - S5
     - With ``res_ready`` low and the fill register empty, a fill was
       transferred, but the fill data gate (enabled by ``ready_q`` and the
       incoming valid) stayed closed. The block was written with the previous
       fill's data.
     - serious
     - The fill data register's gate is enabled by the fill transfer alone.
     - fills run (fills offered while ``res_ready`` is held low, each block
       read back)
   * - S6
     - A compute reset clears the counter snapshot at a ``clk`` edge that can
       fall just as a pending fabric round copies it, so SAMPLES and STALLS
       can hold a mixture of old and cleared bits until a round after
       release. Without that reset, the fabric would copy an unwritten
       snapshot at power-up when ``ahb_hresetn`` ends first.
     - minor
     - None in the logic. The snapshot keeps its reset, and SAMPLES and
       STALLS are specified as undefined from the assertion of ``rst_n``
       until 4 clk + 4 hclk after its release.
     - resets run (SAMPLES and STALLS read after each reset, outside that
       window)
   * - S7
     - With the lerps restructured, synthesis gives about 30,000 cells
       instead of the 48,000 planned. At 54% and 3:2 the core is then
       138 x 92 um, and the 85 um bank block leaves register strips of about
       2 and 5 um north and south of it instead of 8 um.
     - moderate
     - The bank arrangement is kept, since it serves the data flow, and the
       strip minimum is set to 2 um. One through-bus stage of 272 flops fits
       a 2 um strip across the block at about 60% density.
     - floorplan and placed-design checks in CI, bus port budgets in
       ``signoff --early``; runs 006 and 007 routed the strips with no
       global-route overflow and no detailed-route violation, and run 007
       met the bus port budgets and port-register skew at every corner
   * - S8
     - The outline of run 008 had a 3:2 core, 137.322 x 91.530 um, inside a
       die of 141.642 x 95.850 um, a ratio of 1.478. The die is the block's
       boundary in the LEF that the chip places, so the outline was not 3:2.
     - serious
     - The die is derived at 3:2 on the row and site grid, with the core
       2.16 um inside it at 54% starting utilization: 142.56 x 95.04 um
       around 138.24 x 90.72 um (53.9%).
     - final-layout check (die ratio within one site and one row,
       utilization within 0.5 points), seen to fail on a wrong outline;
       runs 009 and 010
   * - S9
     - The shorter core leaves 5.5 um beside the bank block. With the banks
       on the 2.16 um grid the strips would be 2.2 and 3.4 um, and with
       the bus flops left to the placer, 239 of the 272 south flops went
       into the channels and west of the block (run 009).
     - moderate
     - The banks stand on the M4 track grid, four tracks apart, and the block
       is centred, so each strip has eight rows. Each stage is placed in its
       strip under its pins before global placement.
     - strip density and bus path slack at placement (run 009), bus port
       budgets and port-register skew at sign-off
   * - S10
     - Sign-off hold was +2.5 ps at FF and +3.3 ps at SS. The chip times 48
       copies of the block flat, where hold inside a block reads 4 to 6 ps
       worse than the block alone, so a miss at the chip was likely.
     - serious
     - The scripted ECO stage repairs hold against its own extraction to
       14 ps, and to 24 ps at the bank inputs, whose hold suffered most when
       the block was routed again (run 011). It uses the flow's list of
       barred cells, without which it put a delay cell on a fill input that
       broke setup (run 012), and reads the port budgets on the extracted
       wires as sign-off does (run 013).
     - sign-off hold of +29.6, +18.4 and +9.6 ps at SS, TT and FF in both
       modes with setup at +8.4 ps (run 014)
   * - E1
     - With the snapshot's reset term simply removed, the snapshot loads
       whenever the synchronized request differs from ``cfg_ack``, also in
       reset. The reset forces ``cfg_ack`` to 0 at one ``clk`` edge, the
       snapshot loads the cleared counters at the next, just as a fabric
       round copies it, and a read from e1 returns a mixture.
     - serious
     - The snapshot loads only in a round outside reset. The plan states
       the gate.
     - counters_reset runs (``rst_n`` falling at every phase of a round),
       equivalence of the layout with the patched RTL
   * - E2
     - The bound e4 needs the fall of ``rst_n`` to reach the new first stage
       within one ``hclk`` period, and the release bound assumed that the
       fabric sees the release before the compute side's answer. With a
       slow path the clear comes at e5, and with the acknowledge's first
       stage clocked later the counts come one round later than
       8 clk + 9 hclk.
     - minor
     - The SDC bounds the new crossing to 943 ps like the other paths from
       ``rst_n``. The release bound is 12 clk + 13 hclk, which counts the
       extra round.
     - crossings and the bounds at sign-off (counters_reset configuration),
       counters_reset runs (reads checked against both bounds)
   * - E3
     - A fabric reset that ends while ``counts_stale`` is still set after a
       compute reset, or a start after scan shift, makes the first round
       copy nothing, which the ``ahb_hresetn`` row of the interface
       specification did not allow.
     - minor
     - The interface specification states the extra round. A fabric reset
       on the flag would let an old snapshot through and is not used.
     - counters_reset runs (a fabric reset just after a compute reset)
   * - E4
     - ``rst_n`` falling just before a ``clk`` edge lets a round at that
       edge write a count that includes it, which the fabric can copy
       before the clear, so "taken before the assertion" was untrue.
     - minor
     - The rule reads "taken no later than the first ``clk`` edge after
       ``rst_n`` falls".
     - counters_reset runs (falls at sub-cycle offsets)
   * - E5
     - A round due at the ``clk`` edge E1 after ``rst_n`` falls. The
       synchronized reset reaches the 64 snapshot enables (``!reset`` AND
       the round) at different times across the setup window, so some bits
       load the count and others keep the old snapshot. The counters, also
       cleared by the reset, can tear the same way and be loaded one edge
       later. If the release synchronizer captures the fall one ``hclk``
       edge late, the fabric copies the mixture and a read before e4
       returns it.
     - serious
     - A register in the reset synchronizer gives a registered reset, one
       edge later. The counters, the snapshot and the compute rounds see
       only that, and SAMPLES counts without the asynchronous term of
       ``res_valid``, so their next states depend on registers only.
     - the reset-edge bench (each register taking the reset before or after
       E1 on its own), which finds a mixture on release 1.1's RTL and on the
       two planted faults
   * - E6
     - In ``shift`` the sign-off constraints held the ``scan_en`` port at 1.
       It is also every clock gate's ``SE``, and OpenSTA disables a gate's
       ``CLK`` to ``GCLK`` arc when ``SE`` is a constant 1, so no register
       behind a gate was timed in ``shift``, nor the hand-off's shift SDC.
     - moderate
     - The constant is set on the scan flops' ``SE`` pins, and the gates'
       ``SE`` is timed from the port.
     - sign-off timing of ``shift`` at SS, TT and FF, and the timed
       endpoints counted in each mode (run 030)
   * - E7
     - With ``cfg_ack`` cleared by the plain reset, ``cfg_ack`` takes the
       reset at E1 and the registered reset only at E2, just after the
       compute side answered a round with 1. The round is due again at E2,
       the snapshot loads with no acknowledge change, and the fabric, acting
       on the earlier answer, copies it less than one ``clk`` period later.
     - serious
     - ``cfg_ack`` and the configuration copy take the registered reset too,
       so every load comes with an answer and none follows a clear.
     - the reset-edge bench's case (c) and its settle check on every copy,
       which fail on the earlier RTL and on a planted fault
   * - E8
     - The reset-length derivation counted 4 clk + 4 hclk. Through the
       registered reset ``cfg_ack`` is cleared up to 3 ``clk`` edges after
       the fall, and the fabric can act twice, which makes 6 clk + 4 hclk.
     - minor
     - The derivation counts 6 clk + 4 hclk. The minimum of 16 ``clk`` and
       8 ``hclk`` cycles still covers it at any ratio.
     - resets runs at the minimum lengths
   * - E9
     - With the clocks within a flop's window of each other, a fabric reset
       asserted again one ``hclk`` cycle after its release cuts the request
       toggle to a pulse that the compute side can miss. The first round
       after the release has cleared ``counts_stale``, so a later round
       copies a snapshot from before the compute reset.
     - minor
     - The specification asks for ``ahb_hresetn`` to stay high for
       4 clk + 4 hclk between two resets. The functional and shift clocks
       are not that close.
     - none; the bench keeps the rule and its clocks are never that close
   * - E10
     - The traffic lag rule said that a read covers "all cycles before" an
       edge, which read as including the cycle that ends at it, and then
       allowed one ``clk`` more than stated.
     - minor
     - The rule reads "every cycle that ends before" the edge.
     - counters runs (every read against the lag bound)
   * - E11
     - The plan gave no bound on the path from ``rst_n`` through the reset
       synchronizer's clear to the registered reset and the control state.
       Without one, the registered reset could rise at E3 and a port could
       take a transfer at E2.
     - moderate
     - OpenSTA timed no path through the synchronizer's asynchronous clear,
       so the SDC's bound on every path from ``rst_n``, one ``clk`` period
       without clock latency, missed these. The SDC enables the clear arcs
       in timing, and the plan states the bound.
     - sign-off timing of the ``rst_n`` bound at SS, TT and FF (run 036:
       ``rst_n`` to ``fill_ready`` +42.6 ps at SS)
   * - E12
     - The crossing table said that ``cfg_ack`` holds until acknowledged and
       that ``compute_released`` holds two ``hclk`` periods. A round answered
       just before the registered reset rises gives a one-cycle
       ``cfg_ack`` pulse, and a short ``rst_n`` high time a short release.
     - minor
     - The table states both cases and why either outcome is safe.
     - counters_reset runs and the reset-edge bench's case (b)
   * - E13
     - "Writes made during the reset arrive one round later" was untrue
       both ways: the fabric's second act under the reset can carry a write
       into the first round after the release, and a write just before the
       reset can wait for the second.
     - minor
     - The interface specification gives the first or the second round.
     - resets runs, whose configuration check allows either round

The outline arithmetic, the bank block and the strips within it, the pin
counts against each edge's track pitch, the banks' pin side in R0 and MY, the
upper layers being free over the banks, the SRAM read and rotate path and the
stall enable's time to the clock gates were also checked, and no fault was
shown in them, in IR drop or in the SLVT share. The first routed layout
(run 006) then dropped 3.4% on VDD with M7 to M9 straps 21.6 um apart, and
the straps were brought to 10.8 um (run 007, 1.7%).
