Run 014: clean sign-off at the 3:2 die
=====================================

Commit 6ee6021 was cloned beside the project, so that sign-off compared the
locked limits, and ``make signoff`` was run in the clone with an empty build
folder on 8 pinned cores. It took 91 minutes (22:40 to 00:12 UTC). Detailed
routing took 25 of them, the ECO stage 27 and the sign-off command 16.

Verdict::

   SIGNOFF PASS jalousie_tfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks passed: the scan shift simulation through all 17
chains with the flow's chain list and with the traced description, the
four-state reset simulation, the gate-rule check on five bench runs, the
floorplan and scan checks on the final layout, and the clock-tree check at
SS, TT and FF. ``make signoff`` exited with 0. The hand-off view check
(``make check-views``) is not part of ``make signoff`` and was not run.

ECO stage
---------

The repair after the tree and the ECO stage read the constraints on
estimated and extracted wires (run 013). Before the ECO the stage's own
timing read +6.7 ps of setup and +5.3 ps of hold, the latter with the banks'
extra 10 ps. It inserted 558 hold buffers on 559 endpoints, all to the
14 ps margin, and routed the block again with no violation::

   final |       0 |     558 |            0 |    +0.5% |  14.000 |   0.000 | u_through_bus.out_data[134]$_DFF_P_/SI
   After the ECO:
   worst slack max 8.4
   worst slack min 8.3

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 014
   * - Setup slack, SS (``func``)
     - +8.6 ps
     - +8.4 ps, bank 7 read to a lane 0 texel register (estimate)
   * - Hold slack, SS / TT / FF, both modes
     - +20.4 / +15.3 / +2.1 ps
     - +29.6 / +18.4 / +9.6 ps
   * - Worst hold endpoint at FF
     - bank 3 ``addr_in[0]``
     - ``fill_data[187]`` to ``u_texel_buffer.fill_block[187]``
   * - Clock-pin slew at TT (limit 60 ps)
     - 70.5 ps
     - 31.5 ps
   * - Port-register skew, SS / TT / FF (bar 47.15 ps)
     - 39.5 / 34.8 / 31.5 ps
     - 36.9 / 32.0 / 28.5 ps
   * - Global skew, SS / TT / FF (bar 70 ps)
     - 70.7 / 61.6 / 55.8 ps
     - 69.8 / 60.1 / 54.0 ps
   * - Mean insertion, SS / TT / FF
     - 313.0 / 229.9 / 184.0 ps
     - 315.9 / 232.3 / 186.0 ps
   * - Static drop, VDD / VSS (estimate)
     - 1.99% / 1.65%
     - 1.98% / 1.63%
   * - Power on the workload, TT (estimate)
     - -
     - 69.0 mW
   * - Cells placed, SLVT share
     - 35,712, 13.5%
     - 35,635, 13.5% (4,805)
   * - Standard-cell area
     - 4,890 um2
     - 4,876 um2
   * - Faults judged
     - 4 of 5
     - 5 of 5

Every planted fault failed its check: swapped scan links
(``SCAN DESCRIPTION FAIL``), the fill flag's reset removed
(``fill_ready is x``), the level gate held open (``enable 1, rule 0``), a
clock leaf sized down (``FAIL: clk global skew at SS``) and the stretched die
(``not 3:2 with the long side horizontal``).

The block keeps at least 9.6 ps of hold at every corner in both modes, above
the 6 ps that the chip needs for its flat timing. The global skew at SS is
69.8 ps against the 70 ps bar, so the tree has 0.2 ps to spare there. The
worst setup path reads the banks' typical-only model and is an estimate.

Experiment on the same route
----------------------------

The ECO stage alone was also run on this run's routed base database with a
5 ps setup margin and a 16 ps hold margin. It inserted 1,264 hold buffers,
and its own timing after routing again read +1.5 ps of setup and +9.8 ps of
hold. The extra hold buffers cost more setup than the margin gained, so the
settings of commit 6ee6021 stay. Sign-off was not run on that layout.
