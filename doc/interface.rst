Jalousie-TFU interface specification
====================================

``jalousie_tfu`` takes filter requests on a valid/ready port and returns
results in request order on a registered port with a ready latency of one. Its
texel buffer is refilled over a valid/ready fill port, the neighbour's L1
return bus passes through it, and an AHB-Lite slave holds its configuration
and counters. Here we fix what is seen at those ports and registers. The
number formats, the filter arithmetic and the reasons behind each rule are in
the specification. Results are checked against the reference model and all
else against the rules below.

Ports
-----

Every port is on ``clk`` except the AHB group, which is on ``hclk``. The
budget is the share of the clock period given to the outside as input or
output delay in ``func``. In ``shift`` all ports have 50% of 10 ns. All ports
are driven by ``BUFx2_ASAP7_75t_R`` and all outputs carry 10 fF, in both
modes.

.. list-table::
   :header-rows: 1
   :widths: 20 7 6 9 8 50

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - compute clock, 943 ps in ``func``, 10 ns in ``shift``
   * - ``hclk``
     - 1
     - in
     -
     -
     - fabric clock, 2 ns in ``func``, 10 ns in ``shift``, asynchronous to
       ``clk``
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - compute reset, active low, asserted asynchronously, released through
       the reset synchronizer
   * - ``req_valid``
     - 1
     - in
     - clk
     - 40%
     - a request is offered
   * - ``req_ready``
     - 1
     - out
     - clk
     - 40%
     - a request offered in this cycle is transferred at the edge ending it
   * - ``req_u0``, ``req_v0``
     - 13 each
     - in
     - clk
     - 40%
     - column and row coordinate in level n, unsigned 5.8
   * - ``req_u1``, ``req_v1``
     - 13 each
     - in
     - clk
     - 40%
     - column and row coordinate in level n+1, unsigned 5.8
   * - ``req_blend``
     - 8
     - in
     - clk
     - 40%
     - weight of level n+1 in a blended sample, value B/256
   * - ``req_blend_en``
     - 1
     - in
     - clk
     - 40%
     - 1 for a blended sample, 0 for a single-level sample of level n
   * - ``req_tag``
     - 8
     - in
     - clk
     - 40%
     - returned unchanged with the result
   * - ``res_valid``
     - 1
     - out
     - clk
     - 40%
     - a result is transferred in this cycle
   * - ``res_ready``
     - 1
     - in
     - clk
     - 40%
     - the sink takes results, with a ready latency of one
   * - ``res_data``
     - 48
     - out
     - clk
     - 40%
     - four s3.8 channels, channel c at bits 12c+11 to 12c
   * - ``res_tag``
     - 8
     - out
     - clk
     - 40%
     - the request's tag
   * - ``fill_valid``
     - 1
     - in
     - clk
     - 50%
     - a fill is offered
   * - ``fill_ready``
     - 1
     - out
     - clk
     - 50%
     - a fill offered in this cycle is transferred at the edge ending it
   * - ``fill_addr``
     - 8
     - in
     - clk
     - 50%
     - {level, y[4:1], x[4:2]} of the 4 x 2 block
   * - ``fill_data``
     - 256
     - in
     - clk
     - 50%
     - texel (i, j) of the block at bits 32(4j+i)+31 to 32(4j+i)
   * - ``bus_in_data``
     - 256
     - in
     - clk
     - 55%
     - the neighbour cluster's L1 return bus, passed through
   * - ``bus_in_ctrl``
     - 16
     - in
     - clk
     - 55%
     - its control bits, passed through
   * - ``bus_out_data``
     - 256
     - out
     - clk
     - 55%
     - ``bus_in_data`` of two cycles before
   * - ``bus_out_ctrl``
     - 16
     - out
     - clk
     - 55%
     - ``bus_in_ctrl`` of two cycles before
   * - ``ahb_hresetn``
     - 1
     - in
     - hclk
     - 45%
     - fabric reset, active low, synchronous to ``hclk``
   * - ``ahb_hsel``
     - 1
     - in
     - hclk
     - 45%
     - slave select
   * - ``ahb_haddr``
     - 8
     - in
     - hclk
     - 45%
     - byte address, a multiple of 4
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - 45%
     - transfer type, bit 1 marks a transfer
   * - ``ahb_hwrite``
     - 1
     - in
     - hclk
     - 45%
     - 1 for a write
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - 45%
     - transfer size, word (2) only
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - 45%
     - write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - hclk
     - 45%
     - the bus's HREADY
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - 45%
     - read data, valid in the data phase of a read
   * - ``ahb_hreadyout``
     - 1
     - out
     - hclk
     - 45%
     - always 1, in reset too
   * - ``ahb_hresp``
     - 1
     - out
     - hclk
     - 45%
     - always 0 (OKAY), in reset too
   * - ``scan_en``
     - 1
     - in
     -
     - 50%
     - scan shift enable and the clock gates' test enable, 0 in ``func``
   * - ``test_mode``
     - 1
     - in
     -
     - 50%
     - bypasses the compute reset synchronizer, 0 in ``func``
   * - ``scan_in``
     - 17
     - in
     -
     - 50%
     - chain inputs, chains 0 to 15 on ``clk``, chain 16 on ``hclk``
   * - ``scan_out``
     - 17
     - out
     -
     - 50%
     - chain outputs, low in the RTL and connected by the scan flow

Handshakes
----------

Request
~~~~~~~

A request is transferred at an edge at which ``req_valid`` and ``req_ready``
are both high. In functional mode ``req_ready`` comes from registers only and
does not depend on ``req_valid`` or on any other input in the same cycle, so the sender may
change or withdraw a request that has not been transferred. ``req_ready`` is
low in every cycle in which one of these holds:

* the compute side is in reset
* the compute side's copy of CTRL.ENABLE is 0
* ``res_ready`` was low in the cycle before (``ready_q`` is low)
* an accepted request still blocks the port, for (beats - 1) cycles after its
  transfer, counting only cycles in which ``ready_q`` is high
* the fill register is full and this is not its write cycle

The number of beats per request is given in the specification, section
Pipeline.

Result
~~~~~~

``res_valid`` high means that the result on ``res_data`` and ``res_tag`` is
transferred in this cycle. The sink cannot refuse it. ``res_ready`` acts with
a ready latency of one.

* A result can be presented in cycle t only if ``res_ready`` was high in
  cycle t-1.
* When the sink drives ``res_ready`` low in cycle t, it must still take a
  result presented in cycle t.
* ``res_data`` and ``res_tag`` are undefined while ``res_valid`` is low.

.. list-table::
   :header-rows: 1

   * - Cycle
     - t-1
     - t
     - t+1
     - t+2
     - t+3
   * - ``res_ready``
     - 1
     - 0
     - 0
     - 1
     - 1
   * - ``res_valid`` may be 1
     - yes
     - yes
     - no
     - no
     - yes

Results leave in the order in which their requests were transferred. The
latencies without a stall and the rates are given in the specification,
section Pipeline. Every cycle in which ``ready_q`` is low between a request's
transfer and its result delays the result by one cycle.

Fill
~~~~

A fill is transferred at an edge at which ``fill_valid`` and ``fill_ready``
are both high. In functional mode ``fill_ready`` comes from registers only and
does not depend on ``fill_valid`` or on any other input in the same cycle, so
the sender may change or withdraw a fill that has not been transferred. In
``test_mode`` both ready outputs also follow ``rst_n`` directly, through the
reset synchronizer's bypass. It is low while the
compute side is in reset, and while the fill register holds a fill that is
not written in this cycle. It does not depend on CTRL.ENABLE.

A held fill is written in the first cycle in which ``ready_q`` is high and
every request transferred in an earlier cycle has had all its beats sampled
by the banks in earlier cycles. It is therefore not written while the sink
holds ``res_ready`` low, and ``fill_ready`` stays low after one fill until
the stall ends.

Through-bus
~~~~~~~~~~~

``bus_out_data`` and ``bus_out_ctrl`` in cycle t+2 are ``bus_in_data`` and
``bus_in_ctrl`` of cycle t. This holds in all cycles, during a stall and
during a compute reset. The bus stages have no reset, so after power-up the
outputs are undefined until two ``clk`` edges have passed.

AHB-Lite
~~~~~~~~

The slave has zero wait states and answers OKAY to all transfers.

* An address phase is a cycle with ``ahb_hsel``, ``ahb_htrans[1]`` and
  ``ahb_hready`` high. The data phase is the next cycle.
* A write takes ``ahb_hwdata`` in the data phase, and the register holds the
  new value from the ``hclk`` edge that ends the data phase.
* A read drives ``ahb_hrdata`` in the data phase from the register value held
  during that cycle.
* Only word transfers at addresses that are a multiple of 4 are defined. Other
  sizes act as words and are undefined for software.
* Unmapped offsets read 0 and ignore writes. Writes to read-only registers are
  ignored.
* No transfer is taken while ``ahb_hresetn`` is low.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 10 9 11 10 10 38

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - CTRL
     - 0
     - ENABLE
     - read, write
     - 0
     - 1 opens the request port
   * -
     -
     - 31:1
     -
     - read 0
     - 0
     -
   * - 0x04
     -
     - 31:0
     -
     - read 0
     - 0
     - unmapped
   * - 0x08
     - CLAMP0
     - 4:0
     - U_LAST
     - read, write
     - 31
     - last texel column of level n
   * -
     -
     - 12:8
     - V_LAST
     - read, write
     - 31
     - last texel row of level n
   * -
     -
     - others
     -
     - read 0
     - 0
     -
   * - 0x0C
     - CLAMP1
     - as CLAMP0
     -
     -
     -
     - the same fields for level n+1
   * - 0x10
     - SAMPLES
     - 31:0
     -
     - read only
     - 0
     - results transferred, wraps
   * - 0x14
     - STALLS
     - 31:0
     -
     - read only
     - 0
     - cycles in which a result was held by a stall, wraps
   * - 0x18 to 0xFC
     -
     - 31:0
     -
     - read 0
     - 0
     - unmapped

The reset words are 0x00000000 for CTRL and 0x00001F1F for CLAMP0 and CLAMP1.
A window of N texels along an axis has LAST = N - 1.

Where requests meet
-------------------

Requests and fills on one block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request reads, for each block, the data of the last fill to that block that
was transferred in an earlier cycle than the request. All beats of one
request read one state of the buffer.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - request transferred in an earlier cycle than a fill to a block it reads
     - the request reads the data before the fill
   * - request and fill transferred in the same cycle
     - the request reads the data before the fill
   * - request transferred in a later cycle than the fill
     - the request reads the fill's data
   * - request transferred earlier, a stall while some of its beats are still
       to be read, and a fill transferred during the stall
     - the request reads the data before the fill, and the fill is written
       after the stall and after the request's last beat
   * - two fills to one block
     - written in transfer order. A request transferred after the first and
       no later than the second reads the first.
   * - a request for a block not filled since power-up or the last compute
       reset
     - undefined result

Requests among themselves
~~~~~~~~~~~~~~~~~~~~~~~~~

Requests share no state other than the buffer, which they only read. Each
result depends only on its request, the limits captured with it and the
buffer contents defined above. Results leave in transfer order.

Configuration writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compute side works from a copy of CTRL, CLAMP0 and CLAMP1, which
the handshake loop reloads once per round.

* A request transferred in cycle t uses ENABLE and the four LAST values of
  the copy held during cycle t. It keeps those limits for all of its beats,
  whatever is written later.
* After a write, the copy takes the new value at one ``clk`` edge, later than
  1 hclk + 2 clk and no later than 4 hclk + 8 clk (15.5 ns at the functional
  clocks) after the ``hclk`` edge that ends the write's data phase.
* The copy always equals CTRL, CLAMP0 and CLAMP1 as they stood together at
  one ``hclk`` edge. Two writes can therefore reach the compute side at
  different edges. To change both CLAMP registers for the same requests,
  software clears ENABLE, waits for the lag above, writes them and sets
  ENABLE again.
* A value that stands in a register for less than 4 clk + 4 hclk may never
  reach the compute side.
* Clearing ENABLE closes the request port. Requests already transferred
  complete, and their results are delivered and counted. The fill port stays
  open.

Counters read during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compute side counts on ``clk``.

* SAMPLES adds one for each cycle in which ``res_valid`` is high.
* STALLS adds one for each cycle in which a result waits in the result
  register and ``res_ready`` was low in the cycle before. A result waits from
  the cycle in which it first becomes valid until the cycle in which it is
  transferred.

A read returns the fabric copy, which lags by about one round. The value
covers every cycle that ends before some ``clk`` edge that lies between
8 hclk + 4 clk and 2 hclk before the start of the read's data phase.
Successive reads do not decrease except by wrapping. A read from
8 hclk + 4 clk after the last counted cycle returns the final count. The
first round after a fabric reset copies the snapshot of the compute side's
last round, which may be from before the fabric reset or from early in it
and can be older than this bound, and the round after it brings the bound
back.

AHB accesses back to back
~~~~~~~~~~~~~~~~~~~~~~~~~

* A read whose address phase is the data phase of a write to the same
  register returns the written value.
* A read whose data phase begins at the edge at which a round updates
  SAMPLES or STALLS returns the updated value.
* Two writes to one register leave the second value. If both fall between
  two rounds, the compute side sees only the second.

Resets
------

No port takes a transfer while the logic behind it is in reset. The
specification gives the minimum lengths and their derivation.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During
     - After release
   * - ``rst_n`` alone
     - ``req_ready``, ``fill_ready`` and ``res_valid`` are low from the first
       ``clk`` edge after ``rst_n`` falls, whatever ``res_ready`` does. In the
       cycle in which ``rst_n`` falls they may fall within the cycle, and a
       transfer in that cycle is undefined. Accepted requests are dropped
       without a result, a fill in the fill register is dropped, and the
       buffer becomes undefined. The through-bus runs on. The AHB slave
       works, and SAMPLES and STALLS follow Counters across a compute reset
       below.
     - The reset synchronizer releases at the second or third ``clk`` edge
       after ``rst_n`` rises (at once in ``test_mode``). ``fill_ready`` may
       be high from the cycle that this edge begins. The first compute round
       then loads the configuration of the fabric's last round, and the
       request port opens if ENABLE is 1. A write made during the reset, or
       less than 4 hclk + 8 clk before ``rst_n`` falls, reaches the compute
       side with the first or the second compute round after the release. SAMPLES and STALLS follow Counters across a
       compute reset below. Upstream clears its tags and refills every block
       before it requests.
   * - ``ahb_hresetn`` alone
     - CTRL, CLAMP0, CLAMP1, SAMPLES and STALLS are held at their reset
       values. No transfer is taken, ``ahb_hreadyout`` is 1 and ``ahb_hresp``
       OKAY. The
       compute side keeps its last configuration, and requests, fills and
       results go on. The compute counters go on counting.
     - A transfer in the first ``hclk`` cycle is served. The first round
       starts in that cycle and loads ENABLE 0 into the compute side within
       1 hclk + 4 clk, which closes the request port. Requests transferred
       before then complete. From that first round SAMPLES and STALLS show the
       running counts, which the fabric reset does not clear.
   * - both
     - as each alone
     - as each alone. At power-up and after a scan shift both are asserted
       together, and after release SAMPLES and STALLS read 0 until traffic is
       counted.

Counters across a compute reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SAMPLES and STALLS are defined in every ``hclk`` cycle across a compute
reset. Let e1 be the first rising edge of ``hclk`` after ``rst_n``
falls, e2 the next, and so on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read whose data phase begins
     - SAMPLES and STALLS return
   * - before e4
     - the value that the register held when ``rst_n`` fell, a count taken
       no later than the first ``clk`` edge after ``rst_n`` fell and carried
       by a later round, or 0. A value is never a mixture of two of these.
   * - from e4 while ``rst_n`` is low, and after its release until a round
       carries a count taken after the release
     - 0
   * - after that
     - the counts since the release, as in normal operation

The bound e4 allows for the synchronizer's resolution window at e1, so that
the values may already read 0 from e3. A read whose data phase begins
12 clk + 13 hclk after ``rst_n`` rises, or later, returns a count taken after
the release (the synchronizer's release delay included). Both counters
change together, at the same ``hclk`` edge.

When ``ahb_hresetn`` ends while the fabric is still waiting for the counts
after a compute reset, the first round after the fabric release copies
nothing, so the counts arrive one round later than the ``ahb_hresetn`` row
above states. The same holds after a scan shift until ``rst_n`` has been
asserted.
