Jalousie-TFU specification
==========================

Design
------

Jalousie-TFU is the cubic B-spline filter slice of the GPU's texture unit.
The chip carries 48 copies, one in each shader cluster. Each is hardened
flat on ASAP7 as the level ``jalousie_tfu``, with the compute clock ``clk``
at 1.06 GHz (943 ps).

A request from the load/store pipe carries a coordinate pair for each of two
mip levels (n and n+1), a level-blend fraction, a blend enable and a tag. We
read the 4 x 4 footprint of prefiltered coefficients around the coordinate
from the block's texel buffer, filter it and return four channels with the tag.
The cubic B-spline is computed as four bilinear taps. Per axis, a table turns
the coordinate's fraction into a tap-pair weight and two small bilinear
offsets, and each pair of texels along an axis is reduced by one lerp.

The block contains, in the order of the data flow:

* the request port, the clamp stage and the offset-and-weight tables
* the texel buffer, eight 256 x 32 SRAM banks holding levels n and n+1,
  refilled in 4 x 2 blocks over a 256-bit fill port
* the rotate network, which aligns the eight banks' words to the eight taps
  of a 4 x 2 half footprint
* ``LANES`` filter lanes, each filtering one channel with nine lerps
* the result port
* an AHB-Lite slave on the fabric clock ``hclk`` with the enable, the clamp
  limits and two counters, joined to the compute side by one handshake loop
* the through-bus, two register stages that carry the neighbour cluster's
  256-bit L1 return bus and its 16 control bits from the north edge to the
  south edge

``LANES`` is the number of channels filtered per pass. We build 4. The design
also works at 2 and 3, at half the throughput. Tags and misses stay upstream,
and a read returns what was last filled at its address.

Ports, handshakes, registers and the ordering cases seen at the ports are
given in the interface specification. This document gives the function,
the pipeline and the physical plan.

Data formats
------------

Texel k of a level covers [k, k+1) along its axis, with its center at k + 0.5.
A value written Fn below is a two's complement integer with n fraction bits.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Quantity
     - Bits
     - Format
     - Range
   * - Coordinate (``req_u0``, ``req_v0``, ``req_u1``, ``req_v1``)
     - 13 unsigned
     - 5.8 texel units
     - 0 to 31 + 255/256
   * - Texel
     - 32
     - four channels, channel c at bits 8c+7 to 8c
     -
   * - Texel channel
     - 8 signed
     - s2.6 (F6)
     - -2.0 to +1.984375
   * - Tap-pair weight g0
     - 9 unsigned
     - 0.9, value G/512
     - G = 86 to 427
   * - Bilinear offsets h0, h1
     - 8 unsigned
     - 0.8, value H/256
     - H = 0 to 51
   * - Level blend (``req_blend``)
     - 8 unsigned
     - 0.8, value B/256, weight of level n+1
     - B = 0 to 255
   * - Intermediate value
     - 12 signed
     - F10
     - -2048 to 2032
   * - Result channel (``res_data``)
     - 12 signed
     - s3.8 (F8)
     - -512 to 508 reached

A result is four channels, channel c at ``res_data`` bits 12c+11 to 12c.

Offset-and-weight table
-----------------------

For an 8-bit fraction f, with t = f/256, the cubic B-spline weights of the
four taps i-1, i, i+1 and i+2 are

::

   w0 = (1 - t)^3 / 6
   w1 = (3t^3 - 6t^2 + 4) / 6
   w2 = (-3t^3 + 3t^2 + 3t + 1) / 6
   w3 = t^3 / 6

The table gives, for each f,

::

   g0(f) = round_half_up(512 * (w0 + w1))
   h0(f) = round_half_up(256 * w0 / (w0 + w1))
   h1(f) = round_half_up(256 * w3 / (w2 + w3))
   round_half_up(x) = floor(x + 1/2)

g0 weights the left pair (taps i-1 and i) and 1 - g0 the right pair. h0 moves
from texel i toward i-1 and h1 from texel i+1 toward i+2. Both offsets are the
small weights of their pair. They stay in 0 to 51 and fit 0.8. g0 lies in
86 to 427. Three entries serve as anchors for a check.

.. list-table::
   :header-rows: 1

   * - f
     - g0
     - h0
     - h1
   * - 0
     - 427
     - 51
     - 0
   * - 128
     - 256
     - 11
     - 11
   * - 255
     - 86
     - 0
     - 51

The reference model computes the table exactly in rational arithmetic and
writes it as the combinational module ``tfu_weight_table`` (input
``fraction[7:0]``, outputs ``g0[8:0]``, ``h0[7:0]``, ``h1[7:0]``). The file is
committed and is not edited by hand. ``python3 model/weights.py`` writes it,
and with ``--check`` compares the committed file with the model's output. The
model also checks the ranges above and the symmetry h1(f) = h0(256 - f).

Coordinates, taps and clamp
---------------------------

Each axis of each level is handled alike. The column coordinate u (13 bits,
in 1/256 texel) gives the base texel i and the fraction f.

::

   x = u - 128                   signed, in 1/256 texel
   i = floor(x / 256)            = u[12:8] + u[7] - 1, range -1 to 31
   f = x mod 256                 = {~u[7], u[6:0]}

The four column taps are i-1, i, i+1 and i+2 (range -2 to 33). Each tap is
clamped separately to [0, LAST], where LAST is the level's ``U_LAST`` for
columns and ``V_LAST`` for rows (0 to 31). A window of N texels has
LAST = N - 1. We call the clamped columns c0 to c3 and the clamped rows r0 to
r3.

For example, u = 128 (half a texel) gives x = 0, i = 0, f = 0, and the taps
-1, 0, 1, 2 clamp to 0, 0, 1, 2. The edge texel then carries w0 + w1 = 5/6 of
the row.

The limits are captured with the request when it is accepted. ``U_LAST`` and
``V_LAST`` of both levels are copied from the compute side's configuration
into the request register, and that copy serves all beats of the request. A
configuration load after acceptance does not change a request already accepted.

A single-level sample uses level n only (``req_u0``, ``req_v0``, CLAMP0), and
``req_blend``, ``req_u1`` and ``req_v1`` are ignored.

Filtering
---------

Every lerp rounds half up (toward plus infinity). For integers a and b and a
weight w with s fraction bits

::

   lerp_s(a, b, w) = floor((a * (2^s - w) + b * w + 2^(s-1)) / 2^s)

which equals a + round_half_up(w * (b - a) / 2^s). A lerp's result lies
between its two inputs. No value leaves the range of its inputs and nothing
saturates.

Each lane has nine lerps. Per channel and per level, with T[r][c] the 8-bit
channel value of texel (c, r), the weights of the x axis (g0x, h0x, h1x) and of
the y axis (g0y, h0y, h1y) taken from the table at that level's fractions, and
a beat being rows r0, r1 (top) or rows r2, r3 (bottom):

1. Horizontal, four lerps per beat, one per row r of the beat and side.
   The product has 14 fraction bits and is rounded to F10.

   ::

      L_r = floor((T[r][c1] * (256 - h0x) + T[r][c0] * h0x + 8) / 16)
      R_r = floor((T[r][c2] * (256 - h1x) + T[r][c3] * h1x + 8) / 16)

2. Vertical, two lerps per beat.

   ::

      top beat      Lt = lerp_8(L_r1, L_r0, h0y)    Rt = lerp_8(R_r1, R_r0, h0y)
      bottom beat   Lb = lerp_8(L_r2, L_r3, h1y)    Rb = lerp_8(R_r2, R_r3, h1y)

3. Pair, one lerp per beat, g0x weighting the left side.

   ::

      P = lerp_9(R, L, g0x)

4. Row, one lerp per level, g0y weighting the top beat.

   ::

      Q = lerp_9(P_bottom, P_top, g0y)

5. Level, one lerp. A blended sample gives Z = lerp_8(Q_n, Q_n1, blend), with
   ``req_blend`` as the weight of level n+1. A single-level sample gives
   Z = Q_n.

6. Output, out = floor((Z + 2) / 4), F8, sign-extended to 12 bits.

.. list-table::
   :header-rows: 1

   * - Lerp
     - Per lane
     - Inputs
     - Weight
     - Widest sum
     - Result
   * - Horizontal
     - 4
     - 8-bit F6
     - h0x or h1x, 0.8
     - 16 bits signed
     - 12-bit F10
   * - Vertical
     - 2
     - 12-bit F10
     - h0y or h1y, 0.8
     - 20 bits signed
     - 12-bit F10
   * - Pair
     - 1
     - 12-bit F10
     - g0x, 0.9
     - 21 bits signed
     - 12-bit F10
   * - Row
     - 1
     - 12-bit F10
     - g0y, 0.9
     - 21 bits signed
     - 12-bit F10
   * - Level
     - 1
     - 12-bit F10
     - blend, 0.8
     - 20 bits signed
     - 12-bit F10

The widest sum is a * (2^s - w) + b * w + 2^(s-1) at the ends of the input
range. All intermediates lie in -2048 to 2032 and all output channels in
-512 to 508. The lanes are bit-exact to the reference model.

Texel buffer and rotate
-----------------------

The buffer is eight ``fakeram7_256x32`` macros behind the wrapper
``tfu_bank_ram`` (ports ``clk``, ``ce``, ``we``, ``addr[7:0]``,
``wdata[31:0]``, ``rdata[31:0]``). Texel (x, y) of level l is held in

::

   bank    b = 4 * (y mod 2) + (x mod 4)
   address   = {l, y[4:1], x[4:2]}

A 4 x 2 block starts at a column that is a multiple of 4 and a row that is a
multiple of 2. Its fill address is {level, y[4:1], x[4:2]} of the block, and
its texel (i, j) is ``fill_data[32(4j+i) +: 32]``, which goes to bank 4j + i.
One fill writes all eight banks at ``fill_addr`` in one cycle.

A beat reads the eight taps (c0 to c3 by two rows). Tap (column m, row n)
reads bank 4 * (r_n mod 2) + (c_m mod 4) at address {l, r_n[4:1], c_m[4:2]}.
The rotate network is, for each of the eight tap positions, a 4:1 selection
by c_m mod 4 and a 2:1 selection by r_n mod 2. Its selects are registered in
the address stage and travel with the beat.

No beat has a bank conflict at any window size from 1 to 32. The argument
runs as follows.

* The clamped columns c0 to c3 are a non-decreasing run of consecutive
  integers with repeats, since clamping a run of consecutive integers to an
  interval keeps the values in order and leaves no gap. So the distinct
  columns of a beat span at most four consecutive integers and differ in
  x mod 4. The same holds for the two rows of a beat and y mod 2.
* Two taps of a beat that map to one bank therefore have the same clamped
  column and the same clamped row. They are the same texel, at the same
  address, and the bank serves both with one word.
* All taps of a beat belong to one level and share the level bit.

A bank that no tap of a beat uses is still read at a defined address and its
word is not selected.

The SRAM has only a typical view and a model from the kit that ORs a write
into the old word. The project has a separate simulation model of
``fakeram7_256x32``, used as the macro's model in all simulations. On a clock
edge with ``ce`` high it writes ``wd_in`` over the word when ``we_in`` is high
(the output becomes unknown on a write) and otherwise reads the word to
``rd_out``. With
``ce`` low the output becomes unknown. An unknown value on ``ce``, ``we_in``
or ``addr_in`` while ``ce`` is high corrupts the memory.

Pipeline
--------

A request becomes beats. A beat is one 4 x 2 half footprint of one level (top
rows j-1 and j, or bottom rows j+1 and j+2). A single-level request has two
beats (top, bottom) and a blended one four (n top, n bottom, n+1 top, n+1
bottom). The beats of one request are sampled by the banks on consecutive
cycles, stalls aside. Without a stall the cycles are as follows, counted from
the cycle in which the request is transferred (cycle 0).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Stage
     - Work
   * - 0
     - port
     - transfer at the edge ending the cycle, into the request register with
       the captured limits
   * - 1
     - clamp
     - base texel, fraction and clamped taps per axis and level, table
       lookups of g0, h0 and h1 (here or in the address stage)
   * - 2
     - address
     - the beat's eight bank addresses and rotate selects, bank input
       selection, banks sample at the end of the cycle
   * - 3
     - read
     - SRAM access and rotate into the texel register (eight taps by 32 bits)
   * - 4
     - horizontal
     - four lerps per lane, each from its origin texel and the texel
       difference formed in the read stage
   * - 5 and 6
     - vertical
     - two lerps per lane, reduced to a sum and a carry in cycle 5 and
       summed in cycle 6
   * - 7 and 8
     - pair
     - one lerp per lane, its two products in cycle 7 and their sum in
       cycle 8
   * - 9 and 10
     - row
     - the top beat's pair result waits one cycle and forms its own product,
       then one lerp per lane with the bottom beat's
   * - 11
     - level
     - blended samples lerp level n against n+1, single-level ones pass
   * - 12
     - output
     - rounding to F8 into the result register, valid in cycle 13

A beat sampled by the banks at the end of cycle b is read in b+1, lerped
horizontally in b+2, vertically in b+3 and b+4 and paired in b+5 and b+6.
The result of a request is valid in cycle b + 10, where b is the cycle of
its last beat. The vertical and pair lerps are the two lerp levels that the
limits allow to take two cycles each; placed timing missed by 40 to 55 ps
with every lerp in one cycle (run record 002). Each
lane holds a copy of the weight registers beside its lerps, and the
weights travel with the beat.

At ``LANES`` below 4 each beat is repeated in P = 2 passes, and lane k in
pass p filters channel p * LANES + k (no channel when that is 4 or more). The
passes are outermost within a level (top pass 0, bottom pass 0, top pass 1,
bottom pass 1). The row stage thus still pairs adjacent beats. A single-level
request then has four beats and a blended one eight. The level stage holds
two entries, the result register loads once per pass, and the result is valid
after the last pass.

.. list-table::
   :header-rows: 1

   * - LANES
     - Beats single / blended
     - Latency single / blended (cycles)
     - Rate single / blended (clocks per sample)
   * - 4
     - 2 / 4
     - 13 / 15
     - 2 / 4
   * - 2 or 3
     - 4 / 8
     - 15 / 19
     - 4 / 8

Latency is the number of cycles from the transfer cycle to the cycle in which
the result is valid, without stalls. The limits are 16 and 20. Fills do not add
to it, since they delay acceptance instead (see Fills). No further lerp
level may take a second cycle, since 15 and 19 at ``LANES`` = 2 are already
within one cycle of the limits.

The rate follows from the rate limiter. An accepted request holds
``req_ready`` low for (beats - 1) cycles after its transfer cycle, counted only
in cycles in which ``ready_q`` is high. So its successor's first beat follows
its last beat directly.

Results leave in the order in which their requests were transferred.

Result port and stall
---------------------

``res_ready`` is sampled into ``ready_q`` at each ``clk`` edge. ``ready_q``
has no reset and may be duplicated, since each copy is still registered once.
Every stage except the through-bus advances at an edge only if ``ready_q`` is
high in the cycle that ends there.

``res_valid`` is the result register's valid bit ``out_valid`` ANDed with
``ready_q``, and a result is transferred in every cycle in which ``res_valid``
is high. The port therefore has a ready latency of one. When the sink drives
``res_ready`` low in cycle t, ``ready_q`` is still high in t and a result may
be presented and transferred in t. From t+1 no result is presented until the
cycle after ``res_ready`` is high again. ``req_ready`` is low while
``ready_q`` is low, and no request is accepted during a stall.

The stall reaches the data registers through clock gates rather than flop
enables. The data registers of each stage sit behind a ``tfu_clock_gate``,
and every lane has its own gates. The beat fields that travel beside the
lanes in the filter control use the same enables as the lane registers of
their stage. With ``scan_en`` low, a gate is open in a cycle exactly when its
enable below is high, and its registers load at the edge that ends that cycle
and hold at every other edge. The enables are required as stated, not only
their effect on the outputs. A gate that is open in more cycles is a fault
even where no output changes, which is the case for the level register at
``LANES`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Gate enable
   * - request
     - request transfer (``req_valid`` AND ``req_ready``), which already
       needs ``ready_q``
   * - address
     - ``ready_q`` AND a request in the clamp stage (``clamp_valid``)
   * - read, rotate selects, shadow addresses
     - ``ready_q`` AND a beat in the address stage (``address_valid``)
   * - texel
     - ``ready_q`` AND a beat in the read stage (``read_valid``)
   * - horizontal
     - ``ready_q`` AND a beat in the horizontal stage (``texel_valid``)
   * - column
     - ``ready_q`` AND a beat in the first vertical cycle
       (``horizontal_valid``)
   * - vertical
     - ``ready_q`` AND a beat in the second vertical cycle (``column_valid``)
   * - product
     - ``ready_q`` AND a beat in the first pair cycle (``vertical_valid``)
   * - pair
     - ``ready_q`` AND a beat in the second pair cycle (``product_valid``)
   * - row addend
     - ``ready_q`` AND a top beat in the second pair cycle (``product_valid``
       AND NOT ``product_bottom``) or in the row stage (``pair_valid`` AND
       NOT ``pair_bottom``)
   * - row
     - ``ready_q`` AND a bottom beat in the row stage (``pair_valid`` AND
       ``pair_bottom``)
   * - level hold, entry 0
     - ``ready_q`` AND a level n row result of a blended sample in the level
       stage (``row_valid`` AND ``row_blended`` AND NOT ``row_upper``)
   * - level hold, entry 1 (``LANES`` below 4)
     - ``ready_q`` AND a row result of a blended sample in the level stage
       (``row_valid`` AND ``row_blended``)
   * - level
     - ``ready_q`` AND a row result in the level stage that ends its sample,
       single-level or level n+1 (``row_valid`` AND (NOT ``row_blended`` OR
       ``row_upper``))
   * - result, pass p
     - ``ready_q`` AND a result of pass p in the output stage
       (``level_valid`` AND ``level_pass`` = p). ``res_tag`` loads with the
       last pass.
   * - fill
     - fill transfer (``fill_valid`` AND ``fill_ready``) alone, because a
       fill is accepted during a stall (see Fills)

Control state is not behind a ``ready_q`` gate. This covers the valid bits,
beat counters, rate limiter, fill-full flag, ``out_valid``, the counters, the
configuration copy and the handshake toggle. These are plain flip-flops whose
synchronous reset takes priority over every enable. The valid bits, beat
counters, rate limiter and ``out_valid`` advance only when ``ready_q`` is
high. The fill-full flag, the counters, the snapshot, the configuration copy
and the handshake toggle follow their own rules (see Fills and Configuration
and counters). A compute reset therefore clears the pipeline even while
``res_ready`` is held low.

The banks need a separate rule, because the SRAM output does not hold without
a new read.

* With ``ready_q`` high, the bank inputs carry a fill write when one is due
  (see Fills), else the address stage's beat with ``ce`` high, else ``ce``
  low.
* With ``ready_q`` low, the bank inputs carry a shadow copy of the addresses
  that the banks sampled last. ``ce`` is high only if the read stage holds a
  valid beat, so that beat is read again at each edge of the stall, and low
  otherwise.
* ``ce`` stays low for a bubble, which keeps unknown addresses away from the
  banks.

Fills
-----

A fill is accepted into a one-entry fill register and written to all eight
banks in one cycle. The write waits until no earlier request can still read
the buffer.

::

   front_empty    = no request in the clamp stage and no beat of an accepted
                    request still to be sampled by the banks
   fill_write_now = fill_full & ready_q & front_empty
   fill_ready     = !reset & (!fill_full | fill_write_now)
   req_ready      = !reset & ENABLE & ready_q & rate_ok
                    & (!fill_full | fill_write_now)

``ENABLE`` is the compute side's copy of CTRL.ENABLE, and ``rate_ok`` is the
rate limiter's output. While the fill register is full, ``req_ready`` is low
except in the write cycle itself. A request and a new fill may both be
accepted in the write cycle. An empty fill register takes a fill whatever
``ENABLE`` and ``ready_q`` are, so one fill is accepted during a stall and
written after it.

The ordering rules follow.

* A request reads, for each block, the data of the last fill to that block
  that was transferred in an earlier cycle than the request.
* A request transferred in an earlier cycle than a fill reads the old data,
  because the write waits for all beats of all earlier requests.
* This holds across stalls. Beats frozen in the address stage keep
  ``front_empty`` low, and ``ready_q`` low prevents the write. A beat held
  in the read stage is re-read from unchanged data.
* A request transferred in the same cycle as a fill reads the old data,
  since it occupies the clamp stage in the next cycle.
* A request transferred in a later cycle than a fill reads the new data. It
  can only be transferred in the write cycle or after it, and its first beat
  is sampled two edges after the write.
* All beats of one request read one state of the buffer.

With fills offered at full rate, a request and a fill are accepted together
once per (beats + 2) clocks. That is 4 clocks for single-level requests and
6 for blended ones at ``LANES`` = 4. Results and latencies are unaffected.

A fill is written only in a cycle in which ``ready_q`` is high. A sink that
holds ``res_ready`` low therefore also holds the fill port after one fill.

Configuration and counters
--------------------------

The AHB-Lite slave runs on ``hclk`` with zero wait states and always answers
OKAY. The interface specification gives the fields, reset values and access
of each register.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Contents
   * - 0x00
     - CTRL
     - ENABLE, opens the request port
   * - 0x08
     - CLAMP0
     - ``U_LAST`` and ``V_LAST`` of level n
   * - 0x0C
     - CLAMP1
     - ``U_LAST`` and ``V_LAST`` of level n+1
   * - 0x10
     - SAMPLES
     - results transferred, read only
   * - 0x14
     - STALLS
     - cycles in which a result was held by a stall, read only

One handshake loop carries the configuration to the compute side and the
counters back. A round of the loop runs as follows.

1. The fabric side holds the toggle ``cfg_req`` and sees the compute side's
   toggle as ``ack_sync`` through ``tfu_sync``. When ``cfg_req`` equals
   ``ack_sync``, at the next ``hclk`` edge it copies CTRL, CLAMP0 and CLAMP1
   (21 bits) into the shadow register, copies the compute snapshot into the
   fabric copies of SAMPLES and STALLS, and flips ``cfg_req``.
2. The compute side sees ``cfg_req`` as ``req_sync`` through ``tfu_sync``.
   When ``req_sync`` differs from its toggle ``cfg_ack``, at the next ``clk``
   edge it loads the shadow into its configuration copy, copies both counters
   into the snapshot register and sets ``cfg_ack`` to ``req_sync``.

The loop runs without pause. Each synchronizer shows a change after 2 or 3
edges of its clock, and its side acts at the next edge. A compute round thus
falls at the third or fourth ``clk`` edge after a fabric round, and the next
fabric round at the third or fourth ``hclk`` edge after that. One round takes
more than 2 clk + 2 hclk and at most 4 clk + 4 hclk (5.9 ns to 11.8 ns at the
functional clocks).

* The shadow and the snapshot are each written only at their side's round
  and read by the other side only after the toggle written at that same edge
  has passed a synchronizer. The snapshot loads at each compute round
  whatever ``ready_q`` is.
* Neither the shadow nor the snapshot has a reset. The snapshot keeps its
  last count through a compute reset, and the fabric clears its own copies
  instead (see Counters across a compute reset).
* ``ENABLE`` gates ``req_ready``. Accepted requests complete whatever
  ``ENABLE`` does later.
* The compute counters count on ``clk``. SAMPLES counts the cycles in which
  ``out_valid`` and ``ready_q`` are both high, which outside reset are the
  cycles in which ``res_valid`` is high. STALLS counts the cycles in which
  ``out_valid`` is high and ``ready_q`` is low. Both are 32 bits and wrap,
  and both are cleared only by the compute reset, through the registered
  reset (see Resets).

The interface specification states when a register write takes effect and
how old a counter value can be.

Clock crossings
---------------

``clk`` and ``hclk`` are asynchronous. Only the two toggles pass through
synchronizers, and the wide values are qualified by them.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 22 46

   * - Signal
     - From
     - To
     - Scheme
     - Why safe
   * - ``cfg_req``
     - hclk
     - clk
     - ``tfu_sync``, two flops, no reset
     - a single toggle that changes once per round and holds until it is
       acknowledged
   * - ``cfg_ack``
     - clk
     - hclk
     - ``tfu_sync``, two flops, no reset
     - as ``cfg_req``, in the other direction. A round answered at the edge
       before the registered reset rises gives a pulse of one ``clk`` cycle,
       which the fabric may miss or see; if it sees it, the fabric's clear
       of its copies, from the release synchronizer, comes first (see
       Counters across a compute reset)
   * - shadow (21 bits)
     - hclk
     - clk
     - qualified by ``cfg_req``
     - written at the edge that flips ``cfg_req``, read after ``req_sync``
       shows the flip, and not written again before the compute side
       acknowledges
   * - snapshot (64 bits)
     - clk
     - hclk
     - qualified by ``cfg_ack``
     - written at the edge that sets ``cfg_ack``, read after ``ack_sync``
       shows it, and not written again before the next ``cfg_req`` flip. Its
       load is decided from registers only (see Counters across a compute
       reset).
   * - ``rst_n``
     - async
     - clk
     - ``tfu_reset_sync``, asynchronous assertion and synchronous release
     - its two flops are the only asynchronously reset flops, and release
       reaches the control state on a ``clk`` edge
   * - ``compute_released``, the second stage of ``tfu_reset_sync``
     - clk
     - hclk
     - ``tfu_sync`` (``u_release_sync``), two flops, no reset
     - a level that falls asynchronously with ``rst_n`` and rises once per
       release. A high time shorter than two ``hclk`` periods between two
       resets may be missed or seen for one cycle, and a round in that cycle
       copies nothing, so either is safe
   * - ``ahb_hresetn``
     - hclk
     - hclk
     - used directly as a synchronous reset
     - released synchronously to ``hclk`` by the AHB master and timed as an
       AHB input

Every path from ``rst_n`` is bounded to one ``clk`` period, through the
reset synchronizer's asynchronous clear and the ``test_mode`` selection to
the registered reset, the control state and the ready and valid outputs.
The data paths of the shadow and the snapshot, and the paths into the first
synchronizer flops, the release's included, are bounded to one ``clk`` period (0.943 ns) without clock
latency and have no hold check. The qualified data thus settles before the
second synchronizer edge at which its toggle can be seen.

Resets
------

Each clock domain has a reset. No port accepts a transfer while the logic
behind it is in reset.

* ``rst_n`` resets the compute side. It is asserted asynchronously and
  released through ``tfu_reset_sync``. The synchronized reset resets the
  control state synchronously. In ``test_mode`` the synchronizer is bypassed
  and ``rst_n`` acts directly. ``tfu_reset_sync`` also registers the reset
  once more on ``clk``. This registered reset, one edge later, is the only
  reset that the counters, the snapshot, ``cfg_ack`` and the configuration
  copy see.
* ``ahb_hresetn`` resets the fabric side as a synchronous reset on ``hclk``,
  with no synchronizer, so that a transfer in the first ``hclk`` cycle after
  its release is served.

A compute reset alone does the following.

* It holds ``req_ready``, ``fill_ready`` and ``res_valid`` low.
* It clears the pipeline and the fill-full flag at the first ``clk`` edge
  after ``rst_n`` falls, or at the second where the fall reaches a register
  inside its setup window, even with ``res_ready`` held low, since the
  control state is not behind a ``ready_q`` gate. Accepted requests are
  dropped without a result.
* Through the registered reset, one edge later, it clears the counters and
  the configuration copy (``ENABLE`` 0, all LASTs 31) and holds ``cfg_ack``
  at 0. No compute round runs until the registered reset is released too,
  one ``clk`` edge after the synchronized reset.
* It drops a fill held in the fill register and leaves the buffer contents
  undefined. After ``rst_n``, upstream must clear its tags and refill every
  block before it requests.
* The through-bus runs on, and the AHB slave keeps working.
* SAMPLES and STALLS follow the rules of Counters across a compute reset
  below.
* After release, the first compute round loads the fabric's configuration, and
  the request port opens by itself if CTRL.ENABLE is 1.

A fabric reset alone does the following.

* It returns CTRL, CLAMP0, CLAMP1 and the fabric copies of SAMPLES and STALLS
  to their reset values and holds ``cfg_req`` at 0. No round starts.
  ``ahb_hreadyout`` stays high and ``ahb_hresp`` OKAY.
* The compute side keeps the configuration of the last round and keeps
  working. The first round after release loads ``ENABLE`` 0. The request
  port closes and the requests already accepted complete.

The minimum lengths are set by the handshake loop. Its toggles must settle
within a reset, so that no round reads a shadow or snapshot that is being
written when the reset ends. The time is counted as follows.

1. The reset forces its side's toggle to 0. ``rst_n`` does so through the
   registered reset, within 3 ``clk`` edges of its fall, and
   ``ahb_hresetn`` at the next ``hclk`` edge.
2. The other side sees the change within 3 edges of its clock and may act
   at the next edge. Under ``rst_n`` the fabric can act twice, once more on
   the acknowledge that it saw before, and the second time is the later.
3. The resulting toggle change is seen by the reset side within 3 edges of
   its clock.

This is at most 6 clk + 4 hclk for ``rst_n`` (13.7 ns at the functional
clocks) and 4 clk + 4 hclk for ``ahb_hresetn`` (11.8 ns). The
synchronizer's release delay is not counted, since ``test_mode`` bypasses
it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length (both clocks running)
     - Why it is enough
   * - ``rst_n``
     - 16 ``clk`` cycles and 8 ``hclk`` cycles
     - the longer of the two is at least 6 clk + 4 hclk for any ratio of the
       clocks (16 clk covers it while hclk is at most 2.5 clk, and 8 hclk
       covers it otherwise)
   * - ``ahb_hresetn``
     - 8 ``hclk`` cycles, and at least 4 clk + 4 hclk high before it is
       asserted again
     - at least 4 clk + 4 hclk while the ``clk`` period is not longer than
       the ``hclk`` period, which holds in both modes. The time high lets
       the compute side answer the round that the release starts (see
       Counters across a compute reset).

At power-up and after a scan shift both are asserted together, for these
lengths.

Counters across a compute reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A compute reset must not leave the fabric's SAMPLES or STALLS holding a word
that is none of the counts, because a driver that reads them while one
cluster is held in reset cannot tell such a word from a count. The interface
specification states the rule at the register. Times are counted in ``hclk``
edges after ``rst_n`` falls (e1 is the first rising edge, e2 the next) and
in ``clk`` edges (E1 is the first rising edge of ``clk`` after the fall).

Four parts of the design serve it.

* The snapshot has no reset, so the assertion never clears it underneath a
  fabric round that copies it.
* The counters, the snapshot, ``cfg_ack`` and the configuration copy see the
  compute reset only through the registered reset, and SAMPLES counts on
  ``out_valid`` and ``ready_q`` without the asynchronous term of
  ``res_valid``. The snapshot, the acknowledge and the configuration copy
  load on one condition, a round due with the registered reset low, and the
  registered reset's clear of ``cfg_ack`` blocks every load.
* The fabric synchronizes ``compute_released`` through ``u_release_sync``
  into ``compute_reset`` and clears its copies while that is high. The clear
  has priority over a round's copy.
* The interlock flag ``counts_stale`` is set while ``compute_reset`` is high.
  The first round after ``compute_reset`` falls clears it and copies
  nothing. Only the next round copies the snapshot again.

The assertion edge. ``rst_n`` falls at any time, and the synchronized reset
rises asynchronously and reaches each register at its own time. A register
whose next state depends on it may take the reset at E1 or only at E2,
independently of its neighbours. The registers that do so are the
registered reset, a single flop that settles to one level within the cycle,
and the pipeline's control state, which stays in the compute domain and is
cleared again at E2. The counters, the snapshot and the acknowledge, whose
values cross to ``hclk``, have next states that depend on registers only.

* At each edge the snapshot either keeps its word or loads both counters as
  they were before that edge, on one condition formed from settled
  registers, so it never holds a mixture.
* The counters are never torn either, since their clear and their count
  also come from registers. A snapshot loaded one edge after E1 therefore
  holds a whole count taken at E1.
* The registered reset samples the synchronized reset, which every path from
  ``rst_n`` reaches within one ``clk`` period, so it is high from E1 or from
  E2. The last snapshot load is at E2, and it holds a count taken no later
  than E1.
* The fabric copies the snapshot only at a round, when ``ack_sync`` shows an
  answer. Every snapshot load comes with an answer at the same edge, since
  a load needs the round due and the registered reset low, and then
  ``cfg_ack`` takes the request level. The registered reset's clear of
  ``cfg_ack`` comes with no load, and no load follows it before the release.
  The copy is made at least two ``hclk`` edges after the change, from a
  word that no longer changes.

Whether the copy or the fabric's clear comes first is left open, and either
is allowed, because every word that the snapshot can hold then is a count
taken no later than E1 or the word from before the reset. The clear comes at
e3, or at e4 when ``compute_released`` falls inside the first stage's
resolution window at e1 or reaches it late. Both paths into that stage, from
``rst_n`` through the reset synchronizer's clear and from the second stage's
clock, are bounded to one ``clk`` period (943 ps) without clock latency, so
the fall reaches it less than one ``hclk`` period after ``rst_n`` falls. A
read whose data phase begins at e4 or later, while ``rst_n`` is low, thus
returns 0.

The release. The second stage of ``u_reset_sync`` rises within 3 ``clk``
edges of the rise of ``rst_n`` and the registered reset one edge later, so a
compute round waiting for the release acts within 5 ``clk`` edges. Its
answer can reach the fabric before the fabric sees the release, since the
acknowledge and the release pass through separate synchronizers, and that
round then copies nothing while ``compute_reset`` is still high. The fabric
sees the release within 3 ``hclk`` edges of the second stage's rise. Two
rounds of at most 4 clk + 4 hclk each follow: the first clears
``counts_stale`` and the second carries the new counts, which a read sees
from the next data phase. With the possible round before the release, this
is within 12 clk + 13 hclk of the rise of ``rst_n``.

The interlock is needed because after the release the snapshot still holds
a count from before the reset until the compute side answers a round, and
because the reset forces ``cfg_ack`` to 0, which can look like an answer.
The first round after ``compute_reset`` falls sees ``cfg_ack`` as it was
after the release and flips ``cfg_req``. The fabric then waits for
``cfg_ack`` to equal the flipped level.

* The flipped level is 1. Only a compute round sets ``cfg_ack`` to 1, and
  that round writes the snapshot after the release.
* The flipped level is 0. The round that flipped saw ``cfg_ack`` at 1 after
  the release, so a compute round after the release had already answered
  and written the snapshot, since both load on one condition. A new reset
  that forces ``cfg_ack`` to 0 leaves that snapshot in place.

Either way the second round copies counts taken after the release.
``counts_stale`` has no fabric reset, so that a fabric reset alone leaves the
counts running. At power-up ``compute_reset`` sets the flag within three
``hclk`` edges, long before the fabric reset ends. A fabric reset that ends
while the flag is still set delays the counts by one round. A fabric reset on
the flag would let a snapshot from before a compute reset through when the
compute side was released during the fabric reset.

* In ``test_mode`` the compute side leaves reset when ``rst_n`` rises and the
  second stage two ``clk`` edges later, so the fabric sees the release later
  than the compute side, which can cost the same extra round.
* After a scan shift the flops of the loop are arbitrary until the next
  ``rst_n``. Until then ``counts_stale`` may hold 1, which only delays the
  counts by one round.

Test
----

Every flip-flop is a scan flop except the two flops of the reset
synchronizer. The flow stitches 17 chains by location without mixing clocks,
chains 0 to 15 on ``clk`` and chain 16 on ``hclk``. The RTL ties ``scan_out``
low and leaves ``scan_in`` unread. Scan shift is a separate mode at 10 ns on
both clocks with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` bypasses the
reset synchronizer so that ``rst_n`` is controlled directly.

All clock gates are ``tfu_clock_gate``, which wraps ``ICGx1_ASAP7_75t_R``
(pins ``CLK``, ``ENA``, ``SE``, ``GCLK``). Its test enable ``SE`` is
``scan_en``, and all gates pass the clock during shift. The synchronizers
are ``tfu_sync`` (two flops, no reset). The banks are not part of any chain,
and shift may write them.

Sizes and margins
-----------------

The figures marked as estimates rest on the SRAM's typical-only model or on
the first cell count, and are replaced by measured ones in the run records.

Outline
~~~~~~~

The outline is the die, which is the block's boundary in its LEF: a 3:2
rectangle with the long side horizontal. The core lies 2.16 um inside each
die edge, a multiple of both the row height and the M4 pitch, and is sized
for 54% starting utilization, the frozen netlist's synthesized cells and
banks over the core's area.

The first plan counted about 48,000 placed cells at about 0.12 um2 each, and
the first synthesis gave 49,465 cells (run record 001). The planned size is
corrected to the measured one at ``LANES`` = 4, the top of the accepted
range: about 29,400 synthesized and 35,600 placed cells. The lerps were
rebuilt to meet the clock (run record 003). They multiply by recoded
weights, sum their partial products in carry-save trees and use the idle
cycle of each beat for a second product, and synthesis maps the adders for
delay. Together these took 40% of the cells out. The design is neither
padded to the first estimate nor cut in function.

With 3,957 um2 of synthesized cells at the frozen netlist, the rule gives

::

   total    3,957 um2 + 2,809 um2 (banks)   =  6,766 um2
   core     6,766 um2 / 0.54                = 12,529 um2
   die      W = 1.5 H, core (W - 4.32) x (H - 4.32) = 12,529 um2
   core     h = 90.72 um (336 rows), w = 1.5 h + 2.16 = 138.24 um (2,560 sites)
   die      142.56 x 95.04 um = 13,549 um2, 53.9% starting utilization

The floorplan check on the final layout holds the die to 3:2 within one site
in width and one row in height, and the starting utilization to 54% within
0.5 points.

Bank block
~~~~~~~~~~

Each row of the bank block is two mirrored pairs, and each pair is two banks
facing a shared vertical channel of 16.2 um. The channel width is set by the
cell rows inside it, which get no well taps below 14 um.

::

   width    4 x 8.36 um + 2 x 16.2 um          = 65.8 um
   height   2 x 42 um + 0.19 um between rows   = 84.2 um

The banks stand on the M4 track grid (0.048 um) rather than on rows, so that
their pins are on tracks. The two rows are four tracks apart, close enough
that no cell row fits between them. The block is centred in the core's
90.72 um, which leaves 3.26 um for each through-bus strip. Less the banks'
1 um row halo, each strip has eight whole rows across the block.

::

   strip    8 rows x 0.27 um x 65.8 um          = 142 um2
   stage    272 scan flops x 0.3645 um2         =  99 um2, 70% of the strip

Left to the global placer, most of the south stage went into the channels
and west of the block (run record 009). Each stage is therefore placed in
its strip before global placement, in eight rows of 34 columns in the order
of the pins above or below, and held there.

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um2)
     - Contents
   * - West of the bank block, 72.4 x 90.7 um
     - 6,570
     - ports, clamp, tables, address logic, rotate, lanes, AHB slave
   * - Two channels, 16.2 x 84.2 um each
     - 2,720
     - fill register, bank input selection, address shadow
   * - Two bus strips, 65.8 x 2.16 um of rows each
     - 284
     - 2 x 272 bus flops

The west region carries most of the 3,957 um2 of cells, at about 55% to 60%
(estimate).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Layers
   * - West
     - 251 (request 71, result 58, AHB 83, clocks and reset 3, test 36)
     - 90.7 um
     - M4 and M6
   * - East
     - 266 (fill)
     - 90.7 um
     - M6
   * - North
     - 272 (``bus_in_*``)
     - 64 um, over the bank block
     - M5 and M7
   * - South
     - 272 (``bus_out_*``)
     - 64 um, over the bank block
     - M5 and M7

The densest edge places a pin per 0.24 um against track pitches of 48 nm
(M5) and 64 nm (M7).

Timing budgets
~~~~~~~~~~~~~~

Port budgets are the share of the period given to the outside as input or
output delay. We keep the rest, less uncertainty.

For a register-to-register path on ``clk`` we count 943 ps, less 28 ps of
setup uncertainty and 47 ps (5% of the period) for OCV, which leaves 868 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Path
     - Budget
     - Margin
   * - SRAM read and rotate
     - 218 ps access taken 10% slower (240 ps, typical-only model) + 40 ps
       wire + 100 ps selection + 30 ps setup = 410 ps
     - about 458 ps of 868 ps (estimate)
   * - Bank inputs
     - setup and hold of 50 ps at the typical view, taken as 55 ps
     - hold buffers expected on the fill data and addresses in the channels
       (estimate)
   * - Lerp stage
     - a subtraction, a multiply of the difference (9 to 13 bits) by the
       weight (8 or 9 bits) and a rounded addition, about 20 to 25 gate
       levels, with about 100 ps for clock-to-output and setup
     - about 30 ps per level in 868 ps at SS (estimate)
   * - Bus pin to stage one, stage two to pin
     - 55% outside, 424 ps inside less uncertainty
     - the stages sit in the strips next to their pins
   * - Bus stage one to stage two
     - a full period over about 94 um on M7
     - 94 um at the kit's 12.5 ohm and 0.147 fF per um gives about 1.2 kohm and
       14 fF, an RC product of about 8 ps distributed. No repeater is
       needed over the banks
   * - Request and result ports
     - 40% outside, 566 ps inside
     - ``req_ready`` and ``res_valid`` are two to four gates from registers
   * - Fill port
     - 50% outside, 472 ps inside
     - the fill register sits in the channels, 10 to 50 um from the pins
   * - AHB
     - 45% of 2 ns outside, 1,100 ps inside
     -
   * - ``ready_q`` broadcast
     - one cycle to tens of clock-gate enables, the bank input selection and
       the control enables
     - ``ready_q`` is duplicated by region

The SRAM access and the rotate stay in one cycle. The lerps are closed in one
cycle each by mapping adders for delay and by SLVT cells. SLVT cells may make
up at most 35% of the cells, and we use them first on the lerp stages and the
read path.

Static IR drop
~~~~~~~~~~~~~~

The drop is measured at the typical corner (0.7 V), where 3% per rail is
21 mV on VDD and 21 mV on VSS. Each bank is counted at 2.5 mW, about 3.6 mA,
so the bank block draws about 29 mA in the east 64 um of the core. We share
the 21 mV of each rail as about 7 mV in the M8 and M9 mesh and its vias, 7 mV
in the M5 and M6 straps, and 7 mV in the M1 and M2 rails or the macro
connections to the banks' M4 pins.

With the M7 to M9 straps 21.6 um apart the drop rose from west to east,
toward the banks and the through-bus strips, and reached 24 mV (run 006).
At 10.8 um it is 11.8 mV on VDD and 11.4 mV on VSS (run 007). Both figures are
estimates, since the banks' power comes from their typical-only model.

Floorplan
---------

The die is 142.56 x 95.04 um and the core 138.24 x 90.72 um. Addresses cross the block
eastward once, texels flow westward through the lanes to the result port, and
the through-bus crosses north to south over the banks, clear of the rotate
and lane wiring.

::

           north edge   bus_in_* (272 pins) over the bank block
   +-------------------------------+----------------------------------+
   | request port, clamp,          |  bus stage one strip             |
   | weight tables                 +----------------------------------+
   |                               | [B0]|ch|[B1]  [B2]|ch|[B3]       |
   |           filter lanes  rotate|                                  | east edge
   |                       texel   |                                  | fill_* (266)
   | result port         register  | [B4]|ch|[B5]  [B6]|ch|[B7]       | on M6
   |                               +----------------------------------+
   | AHB slave, handshake (SW)     |  bus stage two strip             |
   +-------------------------------+----------------------------------+
     west edge                         south edge   bus_out_* (272 pins)

* The eight banks form a block of about 64 x 86 um at the east edge, banks 0
  to 3 in the north row and 4 to 7 in the south row. Each row is two pairs. In
  a pair the left bank is flipped (MY) and the right one is not (R0), and both
  banks' pins face the shared channel.
* The fill register, the bank address and write drivers, and the address
  shadow sit in the two channels next to the banks they serve. Fill pins on
  the east edge reach the channels on M6 over the banks.
* The rotate network and the texel register sit just west of the bank block,
  the filter lanes west of those, and the request port, clamp stage, weight
  tables and result port at the west edge.
* The AHB slave and the handshake loop sit at the south-west corner next to
  their pins. The test pins sit at the south end of the west edge.
* The through-bus pins span the bank block's width on the north and south
  edges, bit i at the same x on both. Stage one sits in the strip north of the
  bank block and stage two in the strip south of it. The wires between them
  cross the banks on M5 and M7, which the banks leave free (their
  obstructions cover M1 to M4).
* Signals route on M1 to M7. M8 and M9 carry only power.

The power grid has four parts.

* M1 and M2 rails on each cell row.
* M5 and M6 straps over the core.
* A macro grid that connects the banks' M4 supply pins to the M5 straps.
* M7 straps that join the M6 straps to an M8 and M9 mesh over the whole
  core, all three at a 10.8 um pitch. The M9 stripes are the block's VDD and
  VSS pins. At a 21.6 um pitch the east of the core, where the banks and the
  through-bus strips draw most current, dropped 3.4%.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Drives
   * - ``clk``
     - 943 ps, setup uncertainty 28 ps
     - 10 ns
     - all compute registers, the banks, the through-bus, ``ready_q``,
       ``req_sync``
   * - ``hclk``
     - 2 ns, setup uncertainty 60 ps
     - 10 ns
     - the AHB slave, its registers, the shadow, the fabric copies,
       ``ack_sync``

Hold uncertainty is 8 ps for both clocks. The two clocks are asynchronous and
share no path except the crossings above. Setup and hold are signed off at SS
(0.63 V, 100 C) and FF (0.77 V, 0 C).

* In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at
  1, set by case analysis in the sign-off constraints. The 1 is set on the
  ``SE`` pins of the scan flops and not on the ``scan_en`` port, because
  OpenSTA disables a clock gate's ``CLK`` to ``GCLK`` arc when its ``SE`` is
  a constant 1, and every register behind a gate would then go untimed. The
  gates' ``SE`` is timed from the port as a test input. The flow's
  constraints leave ``scan_en`` free, so that the chains' hold is repaired
  together with the functional paths.
* The ``clk`` tree reaches the clock gates first and the registers behind
  them. The gates sit next to the registers they serve, one per stage and
  lane group. The gated branches stay short. The ``ready_q`` enable must
  settle before the rising edge at the gate, which comes earlier than at the
  registers by the delay of the gate's branch.
* The banks' clock pins and the through-bus stages are on ungated ``clk``.
  The through-bus has no enable, no reset and no gate.
* The ``hclk`` tree is small and stays in the south-west corner.

Clock tree
~~~~~~~~~~

The tree is built at SS by the flow's tree builder and checked at FF. We set
it up as follows.

* The clock gates form the top of the ``clk`` tree and the free registers
  a second branch, balanced against it by the builder. Gated branches get as
  many buffer levels as free ones.
* The banks leave the clock net while the tree is built, so that they get no
  macro tree of their own. Afterwards each bank gets one buffer of the tree's
  type beside its pins, fed from the net that feeds the nearest free leaf
  buffer. A bank is then clocked with its neighbouring registers, and its
  25 fF clock pin does not load the branch. A gated branch would stop the
  bank during a stall, when the held address must be read again.
* The builder's H-tree stops at the quadrants, and a quadrant buffer can
  drive a dozen or more leaf buffers spread over a quarter of the core. Each
  such branch is split at the median of its loads along its longer side,
  and the far half gets a second buffer of the same type at its centroid,
  fed from the same net. Every leaf keeps its number of buffer levels, and
  the wire to the far leaves, the through-bus strips among them, is halved.
* Once the tree is built, each clock pin gets a buffer of the tree's type
  beside it, which drives the old root net. The chip's driver then sees one
  buffer input, as the Liberty views' lumped pin assumes, instead of a
  73 um port net. The builder does not build behind a buffer that is there
  before it, so the buffer is added afterwards.
* A clock gate more than 20 um from the buffer that feeds it gets a buffer
  of that type beside it, fed from the same net. The fill register's gate
  was fed over 35 um, and its registers were the latest of the tree. A
  buffer whose every load is a far gate is kept as it is, since it already
  sits among its gates. Twins fed from its input put all of their wires on
  one net, and that made three gates up to 30 ps late (run 019).
* Clock wires are estimated on M5 and routed on M5 to M7, which cross the
  banks. On M4 the branches to the through-bus strips had to go round the
  banks, and their wire delay made the strips late at FF.
* Port budgets count from the registers' mean clock arrival, so the SDC is
  read again once the tree exists and the full repair follows.
* Sign-off bounds registers on port paths to 5% of the period (47 ps) from
  the mean arrival at every corner. The through-bus strips, farthest from
  the clock pin, are the registers closest to that bound, 30 ps after the
  mean at FF (run 007).

The chip balances its tree to the insertion delay that our SS and FF
Liberty views carry, at each of the 48 copies. If a later layout moves the
mean insertion delay, every port path of every copy shifts by that amount
until the chip's tree is balanced again. The shift costs setup at the ports
on one side and hold at the other. Hold can be mended with delay in the
chip's wiring, so the setup uncertainty of 28 ps bounds the shift. We hold
the mean insertion delay of ``clk`` within 28 ps of the figures handed off
from run 007 (310, 228 and 182 ps at SS, TT and FF).

The global skew is bounded so that the registers at both ends of the tree
would still meet sign-off's 47 ps from the mean. In a balanced tree each end
lies about half the skew from the mean, but the through-bus strips put the
late end at up to two thirds of it (32 of 51 ps at FF, run 007). We
therefore allow 1.5 x 47 = 70 ps. The same rule gives ``hclk`` 150 ps from
its 2 ns period.

``make flow-check-clock`` measures both in ``func`` on the final SPEF, over
every register and bank clock pin, and fails at any corner outside these
bars.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean insertion
     - ``clk`` global skew
     - ``hclk`` global skew
   * - SS
     - 282 to 338 ps
     - 70 ps
     - 150 ps
   * - TT
     - 200 to 256 ps
     - 70 ps
     - 150 ps
   * - FF
     - 154 to 210 ps
     - 70 ps
     - 150 ps
