Run 019: clean sign-off with the clock-pin and far-gate buffers
===============================================================

Commit 9317354 was cloned beside the project and ``make signoff`` was run
in the clone with an empty build folder on 8 pinned cores, followed by
``make views``. It was the first clean run of the tree step with clock-pin
and far-gate buffers (run 017) and of ``make check-views`` inside ``make
signoff``. ``make signoff`` took 124 minutes (03:55 to 05:59 UTC), with
other runs on the remaining cores, and ``make views`` 6 more.

Verdict::

   ERROR faults       5 of 6 items passed, 576 s
           error slow_clock_leaf: the command fails without the fault: [ERROR FLW-0775] 1 clock tree checks failed at SS in func
   SIGNOFF FAIL jalousie_tfu (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Every other sign-off check passed. Setup at SS was +13.1 ps (a bank 0 read,
estimate) and hold +28.9, +18.7 and +10.9 ps at SS, TT and FF. The
project's own checks passed except the clock-tree check, which failed the
built layout itself at SS, so the planted clock fault could not be judged::

   FAIL: clk global skew at SS is 79.4 ps, over the bar of 70 ps
   SUMMARY SS func clk: ... mean insertion 299.5 ps (window 282 to 338 ps), global skew 79.4 ps (bar 70 ps)

``make check-views`` passed at both corners. Every port group agreed with
the block within 0.15 ps at SS and FF, with the input capacitance ranges
of run 018.

Cause
-----

The latest sinks were the registers behind three clock gates (lane 3
column, lane 3 rotate select and the texel buffer's shadow address), at
339 to 350 ps. Every other sink was at 331 ps or earlier, and the earliest
at 270 ps. All three gates were fed by ``delaybuf_3_clk``, which the tree
builder had placed among them, each more than 20 um away. The tree step
gave each gate a twin of that buffer beside it, fed from the buffer's
input, the leaf net of ``clkbuf_leaf_10_clk``. That moved all three long
wires onto the leaf net::

   run 017  clknet_leaf_10_clk  13.2 fF of wire  leaf 44.0 ps, twin 34.3 ps
   run 019  clknet_leaf_10_clk  22.3 fF of wire  leaf 48.2 ps, twin 57.2 ps

The placement was the same in both runs. In run 017 the emptied
``delaybuf_3_clk`` was still on the net, and the router took a shorter
route. The twins' gain rests on one net's routing, so the step now leaves
a buffer alone when every one of its loads is a far gate (commit f8bdfd1).
No buffer is then emptied, and the removal step of run 017 is gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 019
   * - Setup slack, SS
     - +8.4 ps
     - +13.1 ps (estimate)
   * - Hold slack, SS / TT / FF
     - +29.6 / +18.4 / +9.6 ps
     - +28.9 / +18.7 / +10.9 ps
   * - ``clk`` global skew, SS / TT / FF (bar 70 ps)
     - 69.8 / 60.1 / 54.0 ps
     - 79.4 / 68.6 / 62.5 ps
   * - Port-register skew, SS / TT / FF (bar 47.15 ps)
     - 36.9 / 32.0 / 28.5 ps
     - 22.0 / 18.9 / 17.6 ps
   * - Clock-pin slew at TT (limit 60 ps)
     - 31.5 ps
     - 27.5 ps
   * - ECO hold buffers
     - 558
     - 582
   * - Static drop, VDD / VSS (estimate)
     - 1.98% / 1.63%
     - 1.97% / 1.62%
   * - Power on the workload, TT (estimate)
     - 69.0 mW
     - 69.0 mW
   * - View check, groups over 1 ps
     - not run
     - 0
