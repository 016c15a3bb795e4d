Run 033: release 1.2 candidate, run 032 resumed with the ECO stage mended
==========================================================================

Run 032's clone was brought to commit 01e5abd, which legalizes a sized FIRM
cell in the ECO stage, and ``make signoff`` was run in it again on cores 8
to 14 with 8 threads. The flow's stages up to the final layout were kept,
because none of their inputs had changed since run 032 built them from an
empty folder. The ECO stage, the hold touch-up, the final layout, the views,
sign-off and the project's checks ran again. This is not a run from an
empty build folder. A clean clone of the same commit was started beside it
and stopped in its flow, because it could not end within this session.

Result
------

Sign-off::

   PASS  slack        42 of 42 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 623 s
   ERROR faults       10 of 11 items passed, 665 s
         error late_result_view: the command fails without the fault: [ERROR FLW-0781] 2 view timing checks failed at slow
   SIGNOFF FAIL jalousie_tfu (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

Both items of run 031 are closed. The clock-pin slew at TT is 28.4 ps
(``u_texel_buffer.fill_block[1]``), against 60.049 ps, and the views carry
no ``rst_n`` arc from ``hclk``. The ECO stage placed its 501 new and sized
cells legally, one of them FIRM, and routed with 0 violations. The hold
touch-up then buffered 17 endpoints with 17 cells, and routed four of the
kept nets afresh for want of an access point. The project's
checks all passed but the view check: scan shift, four-state reset,
reset-edge, gate-rule, floorplan and scan (SLVT 11.6%), and the clock-tree
check at SS, TT and FF.

View check
----------

Through the slow view two input groups now read more pessimistic than in
the block::

   fill in      setup     120.44    117.85     -2.58
   bus in       setup       5.96      2.19     -3.77
   FAIL: fill in setup at slow: 117.85 ps through the view, 120.44 ps in the block
   FAIL: bus in setup at slow: 2.19 ps through the view, 5.96 ps in the block

Fifteen ports are among the eight worst of their group on both sides.
Seven of them differ by under 0.15 ps and eight by 1.0 to 5.8 ps
(``bus_in_data[245]``). Ports beyond those were not listed. The worst, ``bus_in_data[244]``, has its pin
on the north edge at (133.7, 94.8) and drives a 17.6 fF net to
``hold8796`` at (129.0, 81.5), the first of five hold buffers ahead of its
input buffer. The bus strip is full of FIRM registers, so the repairs of
the flow and of the ECO stage placed these buffers in the top of the bank
block's east channel, which the layout picture shows in grey. In the block
the port driver's delay into the extracted net is 71.58 ps. In the wrapper
the same driver into the view's lumped 17.61 fF takes 61.41 ps, and the
view's setup arc, written from an ideal port, holds about 13.7 ps of wire
delay to the first buffer. The two do not cancel, and the view is 3.77 ps
pessimistic. In run 031 the worst port of each group had a short net, and
every group agreed within 0.11 ps.

A probe on run 032's placement marked every input port net dont_touch
ahead of the tree's repair, so that no hold buffer could go on it, and ran
to global route. It made the port nets no shorter: 246 input port nets
spanned more than 15 um (half-perimeter of the pin and its loads), against
217 at global route in run 032 and in run 033's final layout, and WNS at global route was -91.5 ps against
-68.4 ps. The input buffers are not kept beside their pins either, so the
fix belongs in the views: each input is to get the driver's effective
capacitance and the wire delay that the block times with the driver.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031
     - Run 033
   * - Setup slack at SS, ``func``
     - +14.4 ps (a bank read path, estimate)
     - +6.0 ps (``bus_in_data[244]``)
   * - Hold slack at SS, TT and FF, both modes
     - +24.4, +17.9 and +13.6 ps
     - +25.3, +19.4 and +14.0 ps
   * - Output hold slack at SS, TT and FF
     - +80.5, +53.6 and +37.6 ps
     - +74.6, +52.6 and +37.0 ps
   * - Clock-pin slew at TT (sign-off)
     - 60.049 ps
     - 28.4 ps
   * - ``clk`` global skew at SS, TT and FF
     - 65.7, 60.1 and 59.4 ps
     - 66.4, 66.2 and 65.2 ps
   * - ``clk`` mean insertion at SS, TT and FF
     - 308.8, 234.6 and 193.1 ps
     - 311.1, 236.6 and 195.0 ps
   * - Port-register skew at SS, TT and FF
     - 28.6, 30.9 and 32.7 ps
     - 30.9, 34.6 and 36.3 ps
   * - Cells placed, SLVT
     - 35,837, 11.6%
     - 36,091, 11.6%
   * - Wire, vias
     - 202,733 um, 347,245
     - 206,235 um, 350,702
   * - Static IR drop VDD, power at TT
     - 2.55%, 69.2 mW
     - 2.58%, 69.4 mW (estimates)

The setup slack at SS is now on the through-bus input path of
``bus_in_data[244]``, whose seven hold buffers in series leave +6.0 ps.

Not run: ``signoff run --release``, ``make views``, and a run from an empty
build folder at this commit. The layout is not signed off.
