Run 034: views with the port drivers' delays into the pin capacitance
=====================================================================

Run 033's views read two input groups more pessimistic through the slow
view than in the block (``fill_*`` setup by 2.58 ps and ``bus_in_*`` setup
by 3.77 ps). Their worst ports drive long nets inside the block. The
block's timing gives the port driver its delay into the extracted net,
while a chip that uses the view sees the pin's lumped capacitance and adds
the view's wire delay, which was written from an ideal port. The two do not
add up on a long net.

Fix
---

At commit d494f09 each Liberty view is written in three sessions a corner
instead of two:

- the block session, with the SDC's port drivers and the extracted
  parasitics, records the input slews as before, each input net's
  capacitance range and the delay from each input port to each load of its
  net, by edge and extreme;
- the lumped session times the same drivers, without parasitics, into that
  capacitance range alone (``set_load -subtract_pin_load``);
- the view session writes the derated SDF as before, but each input port
  net's wire delay is the block's delay less the lumped one. It stops if a
  port wire is missing from the SDF.

For ``bus_in_data[244]`` at SS the block's late rising delay is 71.58 ps
and the lumped one 61.41 ps, so the view's wire delay to ``hold8796/A``
becomes 10.17 ps instead of the 13.88 ps of an ideal port::

   (INTERCONNECT bus_in_data[244] hold8796/A (9.114563::10.166138) (8.112793::9.059815))

All 649 port-to-load wires of each view changed. At SS 12 of them moved by
more than 1 ps, the largest ``bus_in_data[245]`` by 7.15 ps, and at FF 13,
the largest the same port by 6.75 ps. None is negative.

Result
------

The views were rebuilt on run 033's final layout, and ``make check-views``
was run against them (``make check-views TFU_WORK=... TFU_HANDOFF=...``).
Every group now agrees at both corners::

   fill in      setup     120.44    120.44     -0.00
   bus in       setup       5.96      5.96     -0.00
   View timing at slow matches the block
   View timing at fast matches the block

.. list-table::
   :header-rows: 1

   * - Figure, slow view
     - Run 033
     - Run 034
   * - ``fill_*`` setup, view against block
     - 117.85 against 120.44 ps
     - 120.44 against 120.44 ps
   * - ``bus_in_*`` setup, view against block
     - 2.19 against 5.96 ps
     - 5.96 against 5.96 ps
   * - Largest difference of any compared group, SS and FF
     - 3.77 and 0.07 ps
     - 0.05 and 0.01 ps

In a copy of these views the planted ``late_result_view`` fault moved the
result port's clock-to-output 5 ps later, and the check failed on it::

   FAIL: result out setup at slow: 209.12 ps through the view, 214.16 ps in the block

The port wires are fitted to the SDC's driver, ``BUFx2_ASAP7_75t_R``. A
chip driver of another strength sees the view's pin capacitance with the
same wire delays, which the integration notes say. Sign-off was not run on
these views. They are a probe on run 033's layout, and the views of
release 1.2 come from the next run.
