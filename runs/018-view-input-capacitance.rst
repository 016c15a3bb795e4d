Run 018: input capacitance ranges in the Liberty views
======================================================

Run 017 left input setup at SS 1.9 to 2.0 ps better through the SS view than
in the block, and every input setup and output hold group at FF 0.8 to
0.9 ps better. This run traced one path of each kind on run 017's layout,
changed the view writer and ran the two view sessions and ``make
check-views`` again on the same layout. Nothing else was run.

The worst request setup path, block and view, at SS::

   block:  7.027  950.027 ^ clk (in)       capture clock, early
   view:   8.864  951.864 ^ clk (in)       capture clock, early

The clock port's driver in the wrapper was 1.84 ps slower on the early
path. The ``clk`` net's load in the block is a ``BUFx24`` input and 0.28 fF
of wire. The Liberty gives that input a capacitance range of 1.68 to
2.27 fF, and OpenSTA takes the low end for early paths, so the net is
1.96 fF early and 2.55 fF late::

   Net clk
    Pin capacitance: 1.6757-2.2655
    Wire capacitance: 0.2820
    Total capacitance: 1.9577-2.5475

``write_timing_model`` wrote a single ``capacitance : 2.5475`` for the pin,
so the wrapper's ``BUFx2`` drove the late load on both paths. A later
capture clock gives more setup slack at the inputs, and at FF a later
launch gives more hold slack at the outputs, which is the pattern that
run 017 saw.

The view writer (``flow/abstract.tcl``) now gives every input pin the
port net's range as ``rise_capacitance_range`` and
``fall_capacitance_range``, read from OpenSTA after the SPEF.

.. list-table::
   :header-rows: 1

   * - View minus block, worst slack per group
     - Run 017
     - Run 018
   * - Input setup, SS
     - +1.87 to +2.00 ps
     - -0.18 to -0.05 ps
   * - Input hold, SS
     - +0.35 to +0.43 ps
     - -0.07 to -0.03 ps
   * - Output setup, SS
     - -0.06 to +0.02 ps
     - -0.06 to +0.02 ps
   * - Input setup, FF
     - +0.77 to +0.90 ps
     - -0.12 to +0.01 ps
   * - Input hold, FF
     - +0.13 to +0.15 ps
     - -0.07 to -0.05 ps
   * - Output hold, FF
     - +0.85 to +0.89 ps
     - -0.03 to 0.00 ps
   * - Groups over 1 ps, SS / FF
     - 5 / 0
     - 0 / 0

``make check-views`` passed at both corners, with the LEF and Liberty
checks against the layout. It is now part of ``make signoff``. A planted
fault (``late_result_view``, 5 ps added to the SS view's clock-to-output
tables of the result port) made it fail as intended::

   FAIL: result out setup at slow: 284.23 ps through the view, 289.21 ps in the block

Output hold at SS and output setup at FF are still not compared, since
each output has one arc per edge, late in the SS view and early in the FF
view. The layout is run 017's, which had not been through a clean ``make
signoff``.
