Run 016: buffers beside the clock pins, an experiment on run 014's route
=======================================================================

Run 015 traced the view check's remaining misses to the ``clk`` port net,
which runs 73 um from the west pin to ``delaybuf_11_clk`` and
``clkbuf_0_clk``. To see whether a buffer at the pin removes them, the ECO
stage of commit bc9d8ab was run on run 014's routed base database with one
change: a ``BUFx24`` was inserted beside each of the ``clk`` and ``hclk``
pins, driving the old port net, before the hold repair. The script was a
copy outside the repository, and the flow was not changed. We then ran the
view sessions and ``make check-views``, ``signoff run --only
slack,electrical,clocks`` and ``make flow-check-clock`` on the result.

The ECO stage inserted 547 hold buffers and routed the block again with no
violation. Sign-off's slack, electrical and clock checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014
     - Run 016
   * - Setup slack, SS
     - +8.4 ps
     - +12.5 ps
   * - Hold slack, SS / TT / FF
     - +29.6 / +18.4 / +9.6 ps
     - +23.4 / +16.2 / +7.3 ps
   * - ``clk`` mean insertion, SS / TT / FF
     - 315.9 / 232.3 / 186.0 ps
     - 302.1 / 229.1 / 188.1 ps
   * - ``clk`` global skew, SS (bar 70 ps)
     - 69.8 ps
     - 70.9 ps
   * - Port-register skew, SS (bar 47.15 ps)
     - 36.9 ps
     - 38.3 ps
   * - View check, groups over 1 ps at SS / FF
     - 11 / 12 (run 015)
     - 5 / 0

At FF every port group through the view now lies within 0.87 ps of the
block's own. At SS only input setup misses, by 1.86 to 2.00 ps in every
group, while input hold, output setup and every other figure agree within
0.43 ps::

   request in   setup     255.36    257.30      1.94
   AHB in       setup     662.54    664.54      2.00
   [ERROR FLW-0781] 5 view timing checks failed at slow
   View timing at fast matches the block

The ``BUFx2`` that the SDC puts at each input no longer drives the long
port net, so the mean insertion at SS fell by 14 ps. The global skew at SS
rose by 1.1 ps and failed the project's clock-tree check, because the pin
buffer was added after the tree was balanced.

Conclusion: a buffer at each clock pin is the fix for the views, but the
tree must be balanced with it in place. A first try that inserted the
buffers before the tree builder, from run 014's placement, was stopped at
the tree step: the builder found only the nets ``clk`` and ``hclk``, whose
one sink was the new buffer, built no tree behind it, and the repair after
the tree read -125.7 ps of hold::

   [INFO CTS-0007] Net "clk" found for clock "clk".
   [INFO CTS-0008] TritonCTS found 58 clock nets.

The buffer therefore has to go in after the tree is built, with the two
root branches rebalanced, or the builder has to be given the nets behind
it. The 2 ps left at SS on input setup has not been traced.
