Run 023: release 1.1
====================

Commit 520a2ea was cloned beside the project, so that sign-off compared the
locked limits, and ``make signoff`` was run in the clone with an empty build
folder on 8 pinned cores. Its release 1.0 half (build, sign-off and the
project's own checks) passed in 108 minutes (15:50 to 17:38 UTC). Its ECO
half ran run 021's stage, which routes the block again, and was stopped
when development run 022 had found the cause of the DRT-1231 stops. The
clone was brought to commit 342a4a3 and ``make signoff`` ran again
(17:58 UTC): release 1.0's layout stages were up to date, its views were
written again, and its sign-off and own checks passed again by 18:36. Its
ECO half was stopped when run 022 found an open clock pin in that stage.
The clone was then brought to commit bee0acc, whose commits since 520a2ea
change only the ECO's stages, its sign-off configuration and pending list,
and documents, and ``make
eco-signoff`` built and signed off the ECO on the clone's release 1.0
database in 66 minutes (18:55 to 20:01 UTC). ``signoff run
signoff/jalousie_tfu_counters_reset.toml --release`` then ran on the same
build.

Release 1.0 half, at 342a4a3::

   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every project check passed: the scan shift through all 17 chains with
both lists, the four-state reset simulation, the gate-rule check on five
bench runs, the floorplan and scan checks (SLVT 4,799 of 35,018), the
clock-tree check at SS, TT and FF (``clk`` global skew 64.4, 50.4 and
44.2 ps, as in run 020) and the view check.

ECO half::

   ECO: 3 flops and 467 gates added, 326 cells removed
   ECO: 678 nets to route again
   ECO: 113348 routed pins of kept nets checked, 286 nets end a wire on a pin away from its access points
   [INFO DRT-0267] cpu time = 03:15:14, elapsed time = 00:26:43
   ECO: 0 touched endpoints under a hold margin of 14 ps or with negative setup
   PASS  frozen       7 of 7 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 98 s
   SIGNOFF PASS jalousie_tfu-counters_reset: 30 passed; not applicable: antenna, rebuilt, levels, record

The routing gave run 022's wire length (198,413 um) and via count
(341,444), and sign-off counted the same 1,419 nets routed again. Every ECO
own check passed: the frozen table, the scan shift through all 17 chains
of the ECO netlist (chain 16 with 120 flops) with both lists, the
four-state reset simulation on the patched RTL, the floorplan and scan
checks (SLVT 4,825 of 35,162), the clock-tree check at each corner and the
view check::

   SUMMARY SS func clk: 3548 registers, 8 banks, 58 gates, 686 buffers and inverters, mean insertion 298.8 ps (window 282 to 338 ps), global skew 63.8 ps (bar 70 ps)
   SUMMARY TT func clk: ... mean insertion 227.2 ps (window 200 to 256 ps), global skew 50.1 ps (bar 70 ps)
   SUMMARY FF func clk: ... mean insertion 187.3 ps (window 154 to 210 ps), global skew 44.5 ps (bar 70 ps)
   View timing at slow matches the block
   View timing at fast matches the block

Sign-off figures of the ECO: setup +13.5 ps at SS (a bank read path,
estimate); hold +30.8, +18.1 and +10.7 ps at SS, TT and FF in both modes;
port-register skew 22.6, 19.9 and 18.8 ps; clock-pin slew 28.2 ps at TT;
IR drop 1.99% and 1.62% (estimate); power 69.0 mW (estimate); coverage
100% of lines and branches; mutants 29 of 30 and 20 of 20; the
counters_reset bench run checked every read across 809 compute resets.

Release run::

   PASS  frozen       7 of 7 items passed, 111 s
   PASS  equiv        6 of 6 items passed, 611 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  faults       2 of 2 items passed, 86 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS jalousie_tfu-counters_reset: 31 passed; not applicable: antenna, rebuilt, levels

It took 16 minutes (19:57 to 20:13 UTC) and exited with 0. ``make
eco-views`` then ran in the clone after it was brought to the commit that
landed this record, with ``-o eco-handoff`` so that nothing was built
again, and wrote the hand-off's manifest naming that commit, with these
documents in it.
