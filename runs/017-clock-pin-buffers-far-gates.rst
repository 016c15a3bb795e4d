Run 017: clock-pin buffers and far clock gates after the tree
=============================================================

Run 016 showed that a buffer beside each clock pin brings the hand-off
views close to the block's own timing, but added after the tree it broke
the global skew bar at SS. Run 014's registers were latest in the fill
register, whose clock gate was fed over 35 um, 70 ps after the earliest
sinks at SS. This run took run 014's placement from the tree step on, with
two additions to the step after the tree: a ``BUFx24`` beside the ``clk`` and
``hclk`` pins, and a buffer of the driver's type beside each clock gate that
stood more than 20 um from the buffer feeding it (12 gates). The flow
through the ECO stage and the view sessions ran on 8 pinned cores, then
``signoff run --only slack,electrical,clocks``, ``make flow-check-clock``,
``make check-views`` and the clock fault of the sign-off configuration on a
copy of the final layout. The additions ran from a copy of the step; the
commit that adds them to the flow, named in the runs table, also removes a
buffer left without loads (below). The other sign-off checks were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 017
   * - Setup slack, SS
     - +8.4 ps
     - +14.4 ps (a lane 3 horizontal lerp path)
   * - Hold slack, SS / TT / FF, both modes
     - +29.6 / +18.4 / +9.6 ps
     - +30.1 / +19.8 / +11.9 ps
   * - ECO hold buffers
     - 558
     - 632
   * - ``clk`` global skew, SS / TT / FF (bar 70 ps)
     - 69.8 / 60.1 / 54.0 ps
     - 59.4 / 46.5 / 40.8 ps
   * - ``clk`` mean insertion, SS / TT / FF
     - 315.9 / 232.3 / 186.0 ps
     - 297.4 / 225.8 / 185.8 ps
   * - Port-register skew, SS / TT / FF (bar 47.15 ps)
     - 36.9 / 32.0 / 28.5 ps
     - 21.7 / 18.0 / 16.8 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 31.5 ps
     - 28.2 ps
   * - View check, groups over 1 ps at SS / FF
     - 11 / 12 (run 015)
     - 5 / 0

Sign-off's slack, electrical and clock checks passed. The planted clock
fault still failed the clock-tree check (``FAIL: clk global skew at SS is
98.1 ps``).

The project's clock-tree check failed on two nets only::

   FAIL: clock net delaynet_2_clk of clk has no parasitics
   FAIL: clock net delaynet_3_clk of clk has no parasitics

Both gates that ``delaybuf_2_clk`` fed, and both of ``delaybuf_3_clk``, were
far, so each of these buffers was left driving nothing. The step now
removes a buffer that has no load left. That was run through the tree step
alone, on the same placement, which logged the removal and passed
``check_placement``::

   delaybuf_2_clk has no load left and is removed
   delaybuf_3_clk has no load left and is removed

The view check now misses only input setup at SS, where every group reads
1.87 to 2.00 ps more slack through the view than in the block. At FF every
group agrees within 0.90 ps. The cause of the 2 ps at SS has not been
traced.
