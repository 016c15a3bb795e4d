Run 032: leaf buffers on the far side of a bank, stopped in the ECO stage
=========================================================================

Commit 45a13aa, ``make signoff`` on a clean clone beside the project with an
empty build folder, flow on cores 0 to 7. It differs from run 031 by two
changes made for run 031's open items:

* ``flow/post_cts.tcl`` gives the registers of a leaf net that lie on the
  other side of a bank from its buffer a buffer of their own there.
* The Liberty abstract and the view check's block side turn OpenSTA's
  preset and clear arcs off again, so that ``rst_n`` keeps only its
  recovery check on ``clk`` in the views.

The run stopped in the ECO stage after 100 minutes, so it reached no
sign-off.

Clock-pin slew
--------------

In run 031 the near and far select registers of the rotate network's lane 0
sat at x = 96 um, in the bank block's west channel, and their leaf buffer at
x = 120 um in the east channel, with banks 5 and 6 between them. Below M5 no
wire crosses a bank, and the through-bus takes M5 and M7 over the bank
block, so the leaf net went down to the south edge and back on M2 and M3::

   clknet_1_0__leaf_u_rotate.g_lane[0].select_clk
     + ROUTED M3 ( 114021 540 ) ( * 855 )
     NEW M3 ( 117369 1161 ) ( * 29511 )
     NEW M2 ( 98325 855 ) ( 107721 * )
     NEW M3 ( 96489 14805 ) ( * 29079 )

About 80 um of wire gave 60.05 ps at TT on those two clock pins, where the
registers of other leaf nets 40 um from their buffer read 26 ps. The
flow's lowest clock layer is M5, but this leaf net was routed on M2 and M3
only.

The same placement (the SDC and RTL are unchanged since run 031) got 7 new
leaf buffers and 2 moved ones::

   clkbuf_1_0__f_u_rotate.g_lane\[0\].select_clk: 2 loads moved to clkbuf_1_0__f_u_rotate.g_lane\[0\].select_clk_far at 96.4, 29.4
   clkbuf_4_6_0_g_lane\[0\].u_lane.texel_clk moved to its 8 registers across a bank
   delaybuf_3_clk moved to its 1 registers across a bank

Global routing had no overflow, with WNS -68.4 ps against -95.0 ps in run
031. On the flow's final layout, with its own extraction, the worst clock
pin of a register or clock gate at TT read 29.1 ps, against 58.4 ps for the lane-0 select registers in
run 031. The clock gate of lane 3's select registers, fed across two banks
by ``delaybuf_3_clk``, had read 65.8 ps at TT in run 031 on sign-off's
extraction; sign-off's slew item counts register clock pins only.

ECO stage
---------

The flow's final layout read -99.5 ps of setup (TNS -535.5 ps) on the
through-bus's north stage. The ECO stage mended the 13 failing endpoints by
sizing 39 cells and added 469 hold buffers. One of the sized cells was the
FIRM bus register ``u_through_bus.north_data[135]``, from SDFHx1 to SDFHx2.
The legalizer leaves a FIRM cell where it is, so a new hold buffer
overlapped it by one site, and the check after the 34-minute route and fill
stopped the stage::

   [INFO DPL-0001] Placed 38140 filler instances.
   [WARNING DPL-0005] Overlap check failed (1).
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

Commit 01e5abd legalizes a sized FIRM cell with the new cells, makes it FIRM
again, and checks the placement before routing. Up to that check on the
same database::

   ECO cells added or resized: 501, of which FIRM: 1
   PROBE PLACEMENT OK

View check
----------

The abstract change was tried on run 031's layout with the project's own
``make check-views``: every port group agreed within 0.11 ps at SS and 0.07
ps at FF, and ``fill_ready``'s output setup read 51.23 ps in the block
against 51.21 ps through the view, where run 031 had 31.80 ps against 51.21
ps. With the planted ``late_result_view`` fault the check failed::

   FAIL: result out setup at slow: 258.81 ps through the view, 263.85 ps in the block

Not run: sign-off, the project's checks after the flow, and the views of
this run's layout.
