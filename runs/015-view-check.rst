Run 015: hand-off views and their check on run 014's layout
==========================================================

The view sessions of commit c766253 were run by hand
on run 014's final layout, with the commands of ``make flow-handoff``, and
then ``make check-views``. For each corner a first session reads the SDC
with its port drivers and records the slews they give at each input, and a
second writes the view without the drivers. The delays are derated in an
SDF and annotated back before ``write_timing_model``, and the
clock-to-output tables are replaced by the arrivals measured at each load,
the latest at SS and the earliest at FF. Nothing else was run.

The LEF and Liberty checks against the layout passed::

   Clock-to-output: least margin at scan_out[16] cell_fall, 1.44 fF, 111.33 ps at FF and 231.15 ps at SS
   LEF and Liberty views agree with the final layout

The slack comparison failed on 11 groups at SS and 12 at FF. The SS view is
compared for setup and input hold, the FF view for hold and input setup::

   group        check      block      view view-block
   request in   setup     253.34    257.63      4.28
   result in    setup     314.41    319.53      5.12
   bus in       setup      72.21     77.26      5.05
   request out  setup     164.83    162.75     -2.08
   AHB in       setup     688.48    690.42      1.94
   [ERROR FLW-0781] 11 view timing checks failed at slow

   fill in      hold        9.55      8.20     -1.35
   bus in       hold       22.28     20.05     -2.24
   result out   hold       42.14     44.82      2.68
   AHB in       setup     853.62    854.56      0.94
   [ERROR FLW-0781] 12 view timing checks failed at fast

Against the views of ``make signoff``, which missed every group by 1.9 to
274 ps on run 012's layout, every group now lies within 5.1 ps, and the
``hclk`` groups but one within 1 ps. The rest has one cause. In the wrapper
the SDC's ``BUFx2`` drives the view's ``clk`` pin as one lumped 12.5 fF,
where in the block it drives the routed port net, 73 um from the west pin
to ``delaybuf_11_clk`` and ``clkbuf_0_clk``. Through the view the clock
reaches the first buffer 5.1 ps (early) and 2.1 ps (late) later at SS, and
3.3 and 2.4 ps at FF, which moves input setup up, input hold and output
setup down, and output hold up by those amounts. The check stays out of
``make signoff``.
