Run 035: release 1.2 from a clean clone, failed on a stale pending row
======================================================================

``make signoff`` was run on a clean clone of commit d494f09, which carries
run 034's views, from an empty build folder on cores 0 to 7 with 8
threads. The flow rebuilt run 032's layout exactly: the clock tree database
and the ECO stage's and hold touch-up's reports are the same as run 033's.

Result
------

Every check passed but one item of the faults check::

   FAIL  faults       11 of 12 items passed, 660 s
         fail pending/late_result_view: nothing fails under the pending row jalousie_tfu:faults:late_result_view: remove the row
   SIGNOFF FAIL jalousie_tfu (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

The planted view fault was caught, and the view check passed on the clean
layout at both corners, but ``signoff/pending`` still listed both from run
033. Sign-off fails a pending row that nothing fails under. Every one of the
project's own checks passed, the view check among them::

   View timing at slow matches the block
   View timing at fast matches the block

Fix
---

The two rows were removed at commit fd796d9, which changes nothing else
that the build reads. The clone was brought to that commit and ``make
signoff`` was run in it again on cores 8 to 14, with the flow's stages
kept, as a check ahead of run 036. It gave::

   PASS  faults       11 of 11 items passed, 799 s
   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed again, and ``make views`` and ``signoff run
signoff/jalousie_tfu.toml --release`` passed on that build (30 passed,
record included). Run 036 is the same commit from an empty build folder.
