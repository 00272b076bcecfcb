===========================
Penticton-NSE specification
===========================

Penticton-NSE is the neural speech enhancer of the headset SoC. Every 4 ms hop the audio DSP sends one frame of
128 INT8 band features, and the block returns an INT8 complex mask for the same 128 bands. The network is 64 wide
and runs an input projection, a GRU, causal two-head attention over the keys and values of the last 64 frames, a
second GRU and an output projection. The block is one flat level on ASAP7 with 16 SRAM macros and about 85,000
cells, clocked at 1.05 GHz.

We finish each frame in at most 1,800 core cycles (1.7 us), so the delay added to the hear-through path is
negligible and the clocks idle for most of every hop.

The ports, the streams and the register behaviour are specified in the interface specification. The reference model
defines every result bit, and this document gives the same arithmetic in words.

Design
======

The datapath is a row of 64 INT8 multiply-accumulate lanes. A weight pass broadcasts one activation per cycle to
every lane together with one column of 64 weights, and lane i accumulates row i. At the end of a pass the
accumulators are copied into a holding register, and 8 shared requantizers turn them into INT8 outputs, 8 rows a
cycle, while the next independent pass runs.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Unit
     - Modules
     - Contents
   * - MAC lanes
     - ``lane_array``, ``mac_lane``, ``requantizer``
     - 64 lanes with 32-bit accumulators, the holding register, 8 requantizers, the per-lane Q register and the two
       32-way score trees
   * - Score and softmax
     - ``score_softmax``
     - score scaling to BF16, running maximum, score buffer (2 x 64 BF16), exponential, FP32 sums, reciprocal
   * - Gate unit
     - ``gate_unit``
     - sigmoid, tanh and the GRU gate products, 8 elements a cycle
   * - Sequencer
     - ``sequencer``
     - the pass table, weight and parameter addresses, stalls, frame cycle counter
   * - Weight store
     - ``weight_store``
     - 12 weight macros, their address and enable registers, write path and read merge
   * - Key and value ring
     - ``kv_store``
     - 4 ring macros, the slot pointer and the count of valid slots
   * - Activations
     - ``activation_store``
     - hidden states (2 x 512 bits), layer outputs and gate pre-activations, in flops
   * - Stream interfaces
     - ``feature_in``, ``mask_out``, ``weight_load``
     - feature buffer (1,024 bits), mask staging register, weight beat assembly
   * - Registers
     - ``apb_regs``, ``register_sync``
     - APB registers in the ``pclk`` domain and the handshakes to the core
   * - Root clock control
     - ``core_clock_control``
     - ``core_clock_on`` with its idle and reset counters, which drive the root gate ``u_core_gate``
   * - Wrappers
     - ``sram_weight``, ``sram_ring``, ``clock_gate``, ``sync_cell``, ``reset_sync``, ``test_clock_mux``
     - every macro, clock gate, synchronizer and test clock mux

``LANES`` is 64. The architecture admits multiples of 8 from 24 to 96, with a frame budget of
100,000 / ``LANES`` + 200 cycles, and a weight realignment buffer is built only if the first synthesis moves
``LANES`` away from 64. Everything below is written for 64 lanes.

Function
========

Features, weights, activations, hidden states, keys and values are INT8 in two's complement. A frame computes, in
this order:

#. ``X = IN(features)``, 64 outputs from 128 bands.
#. GRU 1 on ``X`` with state ``s1``.
#. ``K``, ``V`` and ``Q`` from ``s1``. ``K`` and ``V`` are written to the ring slot of this frame.
#. Two-head attention of ``Q`` over the valid ring slots, giving ``ATT``.
#. ``O = WO(ATT)``.
#. GRU 2 on ``O`` with state ``s2``.
#. Four output passes from ``s2``, giving the 256 mask bytes.

Mask byte n is output row n. Band b's real part is byte 2b and its imaginary part byte 2b + 1.

Pass table
----------

Each weight pass reads one word pair (64 weights) per column. Columns run in the order given, and in the GRU passes
the hidden columns come first so that they overlap the requantization of the layer before.

.. list-table::
   :header-rows: 1

   * - Pass
     - Name
     - Base word pair
     - Columns
     - Column c
     - Result
   * - 0
     - IN
     - 0
     - 128
     - feature band c
     - X
   * - 1
     - G1_R
     - 128
     - 128
     - s1[c] for c < 64, else X[c - 64]
     - R
   * - 2
     - G1_Z
     - 256
     - 128
     - as G1_R
     - Z
   * - 3
     - G1_NH
     - 384
     - 64
     - s1[c]
     - NH
   * - 4
     - G1_NX
     - 448
     - 64
     - X[c]
     - NX
   * -
     - gates
     -
     -
     - s1 = gru(R, Z, NX, NH, s1)
     - s1
   * - 5
     - K
     - 512
     - 64
     - s1[c]
     - ring key of this frame
   * - 6
     - V
     - 576
     - 64
     - s1[c]
     - ring value of this frame
   * - 7
     - Q
     - 640
     - 64
     - s1[c]
     - Q, one element per lane
   * -
     - scores
     -
     - 64 slots
     - Q . K[slot] per head
     - score unit
   * -
     - P x V
     -
     - 64 slots
     - prob[head][slot] x V[slot]
     - ATT
   * - 8
     - WO
     - 704
     - 64
     - ATT[c]
     - O
   * - 9
     - G2_R
     - 768
     - 128
     - s2[c] for c < 64, else O[c - 64]
     - R
   * - 10
     - G2_Z
     - 896
     - 128
     - as G2_R
     - Z
   * - 11
     - G2_NH
     - 1024
     - 64
     - s2[c]
     - NH
   * - 12
     - G2_NX
     - 1088
     - 64
     - O[c]
     - NX
   * -
     - gates
     -
     -
     - s2 = gru(R, Z, NX, NH, s2)
     - s2
   * - 13 to 16
     - OUT0 to OUT3
     - 1152 + 64 (p - 13)
     - 64
     - s2[c]
     - mask bytes 64 (p - 13) + i

Ring and state
--------------

The ring has 64 slots, one frame each. The state of the block between frames is ``s1``, ``s2``, the slot pointer
and the count of valid slots, besides the ring contents and the weights.

* The key and value of the current frame are written to the slot at the pointer before the scores are read.
* The count of valid slots is then raised by one and saturates at 64, so it includes the current frame, which is
  always valid.
* Slot j is valid when j is below the count. The pointer advances by one (modulo 64) at the end of the frame.
* A reset of the core (``rst_n``) and the CLEAR_STATE command both zero ``s1``, ``s2``, the pointer and the count.
  Neither clears the ring macros or the weights. Invalid slots are excluded from the maximum and contribute exactly
  0 to the sums and to P x V, whatever the macros hold, including the unknown contents after power-up.

Arithmetic
==========

This section is bit-exact. The reference model implements it with integers, and every RTL result must match the
model.

Weight passes
-------------

Row i of pass p computes a 32-bit two's complement accumulator that wraps modulo 2^32::

   acc = (sext32(bias[i]) << bias_shift[p]) + sum over c of w[i][c] * a[c]

Products are 16-bit signed and are summed in column order. The bias is a signed 16-bit value and the shift is
0 to 31, so a bias of 1.0 fits at any weight scale (a shift of 31 keeps only bit 0 of the bias, at bit 31). The
output is::

   y = sat8((acc * mult[i] + rnd) >>> sh),   rnd = 2^(sh - 1) if sh > 0 else 0

``mult`` is a signed 16-bit value, ``acc * mult`` is exact (48 bits signed), ``>>>`` is an arithmetic shift
(rounding towards minus infinity before the rounding constant is counted), ``sh`` is the pass's output shift
(0 to 63) and ``sat8`` clamps to -128..127. The requantizer takes shifts 0 to 127 because P x V uses it with larger
ones.

Gate functions
--------------

Both functions take an INT8 x and return an INT8 y that stands for y/128. With u = ``|x|`` (0 to 128), s = u >> 4 and
f = u & 15, each interpolates between 9 knots::

   v = K[s] + (((K[s+1] - K[s]) * f + 8) >> 4)      (v = 128 when u = 128)

.. list-table::
   :header-rows: 1

   * - Function
     - Input scale
     - Knots K[0..8]
     - Result
   * - sigmoid
     - x/16
     - 64, 94, 113, 122, 126, 127, 128, 128, 128
     - v for x >= 0, else 128 - v, clamped to 0..127
   * - tanh
     - x/32
     - 0, 59, 97, 116, 123, 126, 127, 128, 128
     - v for x >= 0, else -v, clamped to -127..127

The knots are the exact functions rounded at multiples of 16. Between the knots the error is at most 1.5 LSB for
sigmoid and 3.7 LSB for tanh, against 256-entry tables that would cost about 2,000 cells each.

GRU element
-----------

With the requantized pre-activations ``rp``, ``zp``, ``nx``, ``nh`` and the old state ``h``::

   r    = sigmoid(rp)
   z    = sigmoid(zp)
   npre = sat8(nx + ((r * nh + 64) >>> 7))
   n    = tanh(npre)
   h'   = sat8((z * h + (128 - z) * n + 64) >>> 7)

Hidden states are Q0.7.

Attention
---------

Head 0 is lanes 0 to 31 and head 1 is lanes 32 to 63.

Scores
   ``score[h][j] = sum over lanes i of head h of Q[i] * K_j[i]``, exact, 21 bits signed (the magnitude stays below
   2^20).

Scaling
   ``t = score * scale`` is formed exactly and rounded once to BF16 (8 significant bits) with round to nearest even.
   The scale is a BF16 constant from the image that carries 1/sqrt(32) with the Q and K scales. A score of 0 gives
   +0. A rounded result below 2^-126 is flushed to +0. No generated image comes near either end of the BF16 range.

Maximum
   ``m[h]`` is the largest t over the valid slots, by BF16 compare of finite values. The running maximum takes one
   score per head per cycle.

Difference
   ``d = t - m`` is exact and rounded to BF16 with round to nearest even, so d <= 0.

Exponential
   ``e = exp(d)`` in BF16. For d = 0, e = 1.0. Otherwise write d = -M * 2^(E - 7) with M in 128..255 and E the
   unbiased exponent, and::

      P = M * 47274                         (47274 = round(log2(e) * 2^15))
      Y = P << (E - 6) if E >= 6, else P >> (6 - E)
      e = +0 if E >= 13 or Y >= 2^22
      I = Y >> 16,  F = Y & 0xFFFF,  s = F >> 12,  g = F & 0xFFF
      B[k] = round(2^(-k/16) * 32768), k = 0..16
      val = B[s] - (((B[s] - B[s+1]) * g) >> 12)

   If val = 32768, e = 2^-I. Otherwise val lies in 16384..32767, the significand is val[14:7] rounded to nearest
   even on val[6:0], and the exponent is -1 - I. If the rounding carries out, e = 2^-I. The result is within one
   BF16 unit in the last place of exp(d).

Probability
   ``p[h][j] = min(127, floor(e * 128 + 1/2))`` for a valid slot, and 0 for an invalid one.

Sums
   Each head keeps two FP32 partial sums, because the adder loop takes two cycles. Additions are IEEE single with
   round to nearest even, no denormals (flushed to +0), and in exactly this order::

      even[h] = (((+0 + e[0]) + e[2]) + ...) + e[62]
      odd[h]  = (((+0 + e[1]) + e[3]) + ...) + e[63]
      S[h]    = even[h] + odd[h]

   An invalid slot adds +0. S is at least 1.0, because the current frame is valid and gives e = 1.0 for the
   maximum, and at most 64.

Reciprocal
   Write S = M * 2^(E - 23) with M in 2^23..2^24 - 1 and E in 0..6. Then ``R = floor(2^37 / M)``, which lies in
   8192..16384 and fits 15 bits. ``1/S`` is ``R * 2^-(14 + E)``.

P x V
   ``acc[i] = sum over slots j of p[h(i)][j] * V_j[i]`` in slot order, 32 bits, and
   ``ATT[i] = sat8((acc[i] * R + rnd) >>> sh)`` with ``sh = pv_shift + 14 + E[h(i)]``. With ``pv_shift`` = 7 the
   attention output has the scale of V.

Memories and the weight image
=============================

Weights use 12 ``fakeram7_256x256`` macros as six pairs. Pair p has a low macro (bytes 0 to 31, lanes 0 to 31) and a
high macro (bytes 32 to 63, lanes 32 to 63), and one word pair holds the 64 weights of one column. Word-pair address
a selects pair a / 256 and word a mod 256. Byte i of a word pair is bits 8i + 7 to 8i of its 512 bits, and the low
macro holds bits 255 to 0. Only the pair being read is enabled, and each macro has its own clock gate.

Keys and values use 4 ``fakeram7_64x256`` macros (K low, K high, V low, V high). Slot s is address s. Both kinds of
macro read in one cycle, and their contents survive both resets.

The image is written by the reference model and carried by the weight load stream.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word pairs
     - Content
   * - 0 to 1407
     - weights, pass by pass at the bases of the pass table. Word pair base + c holds column c, and byte i is the
       weight of row i.
   * - 1408 + 4p + k
     - row parameters of weight pass p (0 to 16). Byte i holds, for k = 0 to 3: bias[i][7:0], bias[i][15:8],
       mult[i][7:0], mult[i][15:8].
   * - 1476
     - constants: byte 2p is bias_shift of pass p (0 to 31), byte 2p + 1 is out_shift of pass p (0 to 63), for
       p = 0 to 16. Byte 34 is pv_shift (0 to 63). Bytes 36 and 37 are the score scale (BF16, low byte first).
       Every other byte is 0.
   * - 1477 to 1535
     - unused, 0

The image has 1,536 word pairs (96 KB, 88 KB of it weights). A full load is 6,144 beats.

Registers
=========

The register map, with every field and its reset value, is given in the interface description,
section Registers.

Schedule and cycle budget
=========================

The lanes run one pass at a time. Scores multiply lane i's Q element by byte i of a key and feed both 32-way trees,
one slot per cycle. P x V broadcasts one probability per head to the lanes of that head.

.. list-table::
   :header-rows: 1

   * - Phase
     - MAC cycles
     - Overhead cycles
   * - input projection
     - 128
     - 11
   * - GRU 1
     - 384
     - 47
   * - Q, K, V and the ring write
     - 192
     - 29
   * - scores
     - 64
     - 7
   * - softmax and P x V
     - 64
     - 22
   * - W_o
     - 64
     - 11
   * - GRU 2
     - 384
     - 47
   * - output projection
     - 256
     - 31
   * - frame start and end
     -
     - 10
   * - total
     - 1,536
     - 215

The overhead is made of parameter reads (4 cycles a pass), a pipeline fill of about 7 cycles at each dependency,
8 cycles of requantization where the next pass needs the result, and gate work. The order K, V, Q hides the K and V
requantization under later passes.

The plan is 1,751 cycles a frame. The limit is 100,000 / 64 + 200 = 1,762 cycles, and no frame may ever take more
than 1,800. The margin is 11 cycles, so the testbench measures every run: it offers frames back to back with
``mask_tready`` high and prints ``FIGURE frame_cycles N``, the largest interval between the last mask beats of
consecutive frames.

Pipeline
--------

* The weight address is registered in each macro row, the macro is read, and the merged read data are registered
  at the lane input.
* The lanes register the product, then accumulate (2 cycles). The activation reaches the lanes through replicated
  broadcast registers, one per 8 lanes. The replicas and the macro-row address registers are kept by name through
  synthesis and listed for the equivalence check.
* The score trees take 2 cycles, the scale and the BF16 rounding 2 more, and the maximum loop 1 cycle.
* The exponential takes 2 cycles, and each head's sums alternate between the two partial sums.
* The reciprocals are computed while P x V runs and are ready before its requantization.

Resets
======

Each domain has one reset pin, ``rst_n`` for ``clk`` and ``presetn`` for ``pclk``, both active low and asynchronous
to every clock. Each pin is sampled by its own two-flop ``reset_sync`` on the free-running clock of its domain, so
both the assertion and the release of the internal reset are synchronous, 2 to 3 cycles after the pin changes. A
synchronized assertion keeps a weight write from seeing its address and data change at different times, and keeps
the clock gates free of glitches. In ``scan_mode`` the pin also asserts the internal reset directly, so a tester
controls it without the synchronizer's delay, and release still passes through the synchronizer. The pin reaches the
internal reset only through a gate that ``scan_mode`` = 0 blocks.

* Every flop takes the synchronized reset of its domain synchronously. No flop has an asynchronous reset, because
  the ASAP7 scan flops have none.
* Every ready and valid output is ANDed with the inverse of the synchronized reset, so the ports and the logic enter
  reset on the same clock edge.
* Every clock gate is held open while its domain's reset is asserted, so that the reset reaches flops behind gates
  that were closed between frames. The root gate of the core clock opens one cycle after either reset is seen in
  ``clk`` and stays open for 16 cycles after both have ended (section Always-on part and core). The gate of the
  status snapshot is the exception. Its register has no reset, and the gate stays closed while either reset is seen in
  ``clk``, so that a read completing then still finds a stable snapshot.
* Each pin is also carried to the other domain through a ``sync_cell`` whose first stage samples the raw pin.
* No reset writes a macro, so weights and ring contents survive.

Core reset alone
   ``rst_n`` clears the sequencer, both hidden states, the ring pointer and count, the feature buffer, the mask
   staging register, the weight load state and its arming, the stream handshakes, the counters, the core's copies of
   the control values with the control and clear toggles and their acknowledges, and the core ends of all
   handshakes. When it is released the core sets ``config_pending``, and ``feat_tready`` and ``wload_tready`` stay
   low until the register side has resent ENABLE and WLOAD_ADDR. The resend does not arm a load.

Register reset alone
   ``presetn`` clears CTRL, WLOAD_ADDR and ERRORS and the ``pclk`` ends of every handshake. The core sees it through
   its ``sync_cell`` and then drops its copy of ENABLE (a frame in progress finishes and no new one starts), clears
   its ends of the handshakes and the load arming, and sets ``config_pending`` until the resend. A load that is
   already open runs on to its ``wload_tlast``. The root gate opens as for ``rst_n``, but the control and clear
   toggles keep their values.

Both resets
   Each does its own part, in either order and with any overlap. The register side resends the control values
   once it sees both domains out of reset.

Minimum length
--------------

The slower clock sets the minimum length of both resets (interface specification, section Resets). At the rated
clocks that is ``pclk``:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - the other domain's two-stage synchronizer sees the pin, up to 3 ``pclk`` cycles
     - 30 ns
   * - one ``pclk`` cycle with the reset seen, to clear that domain's end of each handshake
     - 10 ns
   * - margin for input skew and for the clock gates opening, 2 cycles
     - 20 ns
   * - minimum assertion of ``rst_n`` and of ``presetn``
     - 60 ns

The core's own chain needs 3 ``clk`` cycles (2.9 ns). The root gate opens one cycle after the synchronized reset
asserts, and every core flop then clears in one cycle with the gates open, so the ``clk`` side needs 5 cycles
(4.8 ns) and is covered many times over.

Clock domain crossings
======================

Every crossing is a level or a toggle that passes through a ``sync_cell`` (two flops). The data word of a toggle
crosses without a synchronizer and is held stable until the toggle is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Channel
     - Direction
     - Scheme
   * - resets
     - both
     - each raw pin through one ``sync_cell`` into the other domain
   * - control
     - ``pclk`` to ``clk``
     - one request at a time. The register side holds {kind, value} and toggles a request. The core applies it and
       toggles the acknowledge. Kinds: CTRL (ENABLE), COMMAND (CLEAR_STATE event), WLOAD_ADDR (address, arms a
       load) and RESEND (ENABLE in value bit 16 and WLOAD_ADDR in value bits 10 to 0, no arming).
   * - status
     - ``clk`` to ``pclk``
     - a read of STATUS, FRAME_COUNT, WLOAD_WORDS or FRAME_CYCLES toggles a snapshot request. The core captures all
       status into a holding register and acknowledges, and the register side returns the held value.
   * - errors
     - ``clk`` to ``pclk``
     - the core ORs error events into four pending bits. When the channel is idle and a bit is pending, the core
       moves the pending bits into a held word, clears them and toggles a request. The register side ORs the held
       word into ERRORS and acknowledges.

Because a control write completes only after its acknowledge and every status read takes a fresh snapshot, a read
always sees the effect of every completed write. Pending bits keep any number of events between two transfers, so
no event is lost outside a reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup and hold uncertainty
   * - ``clk``
     - ``func``
     - 0.952 ns (1.05 GHz)
     - 30 ps, 8 ps
   * - ``pclk``
     - ``func``
     - 10 ns, asynchronous to ``clk``
     - 30 ps, 8 ps
   * - ``clk``
     - ``shift``
     - 10 ns (100 MHz), every flop
     - 30 ps, 8 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and extracted parasitics. The two functional
clocks are asynchronous. Every path between them ends at a ``sync_cell`` or at a word held by its handshake, and is
bounded by one core period with no hold check. The port budgets are listed with the ports in the interface
specification.

We size every stage for about 10 to 12 gate levels at SS. A 32-bit adder fits one cycle, an 8 x 8 multiplier with its
register fits one cycle, and a 32 x 16 multiply and a BF16 add take two.

Always-on part and core
=======================

Release 1.2 stops the core clock between frames. A frame takes 1,727 cycles of a 4 ms hop. In release 1.1 every
unit gate was closed for the rest of the hop, yet the trunk of ``clk`` up to the gates and the 344 registers that no
gate stops drew 1.27 mW of the 3.52 mW idle power (record Idle power of release 1.1). A root gate,
``u_core_gate``, now stops the clock of everything that has no work between frames, so that only a small always-on
part of the tree runs then.

Both parts run on ``clk`` from one tree. The rest of this document and the interface specification use "core" for
the whole ``clk`` domain, as in the core reset and the core's copies of the control values. In this section the
core is only the part behind the root gate.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Part
     - Clock
     - Units
   * - always-on
     - ``clk``
     - ``u_core_reset_sync`` and ``u_apb_alive_sync``, the ``clk`` side of ``register_sync`` (the three handshakes
       with their synchronizers, the copies of ENABLE, CONFIG_PENDING and the load arming, the control and clear
       toggles and the error channel), ``feature_in`` with the feature buffer, ``weight_load`` with its beat banks,
       and ``u_core_clock_control``
   * - core
     - ``core_clk``, from ``u_core_gate``
     - ``u_datapath`` (sequencer, weight store, key and value ring, activation and hidden-state registers, lanes,
       score unit and gate unit, with the 16 macros) and ``u_mask_out``

The unit and bank gates of release 1.1 keep their places, behind the root gate in the core and on ``clk`` in the
always-on part. The ``pclk`` domain is unchanged.

Root gate and its controller
----------------------------

``u_core_gate`` is a ``clock_gate`` with ``clk`` on its clock input, ``core_clock_on`` on its enable and ``scan_en``
on its test enable, and its output is ``core_clk``. ``core_clock_on`` is a register of ``u_core_clock_control``. Any
active wake source sets it, and it clears after ``CORE_IDLE_CYCLES`` (8, in ``penticton_pkg``) consecutive cycles
with no source active.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Wake source
     - Active while
   * - reset
     - either reset is seen in ``clk``, and for ``CORE_RESET_CYCLES`` (16) cycles after both have ended
   * - feature beats
     - ``feature_in`` holds beats of a partial frame or a complete frame, and a frame can start. That needs the
       core's ENABLE copy at 1, CONFIG_PENDING at 0 and no weight load open.
   * - weight load
     - a load is open, or a word pair is being written (``wl_wr_en``)
   * - control value
     - ``control_toggle`` differs from its acknowledge ``control_seen``
   * - error word
     - an error event is pending on the ``clk`` side, or the error word waits for its acknowledge from ``pclk``
   * - core busy
     - ``core_busy`` is 1

``core_busy`` is a core register that holds the OR of a frame in progress, a pending clear, a mask frame staged
and not yet sent, a key or value write to the ring, and the enables of the frame gate and of the lanes, score and
gate-unit gates. It keeps its last value while the core is stopped, and that value is 0, because the gate closes
only after eight quiet cycles in which the core ran.

Beats held while no frame can start do not count. Otherwise ENABLE cleared after beat 3 of a frame, a complete frame
left waiting after ENABLE is cleared or after ``presetn`` alone, or a frame held during a load would keep the core
clock running for as long as the block stays that way. For the same reason a stored control value and the load
arming are not sources. An armed load wakes the core only once its packet opens.

Control values reach the core as toggles. ``register_sync`` flips ``control_toggle`` on every control value that it
applies (CTRL, COMMAND, WLOAD_ADDR and the resend) and ``clear_toggle`` on every CLEAR_STATE. The core copies them
into ``control_seen`` and ``clear_seen`` on its next clock edge, and the sequencer takes a clear in the one core
cycle in which ``clear_toggle`` and ``clear_seen`` differ. Only ``rst_n`` clears the toggles and their
acknowledges, because a toggle cleared by ``presetn`` alone would read as a new CLEAR_STATE.

The controller has one cycle of delay to ``core_clock_on`` and the gate one more:

* A source that is active in cycle t sets ``core_clock_on`` at the end of t. The ICG latches its enable while
  ``clk`` is low, so the core's first clock edge is the one that ends cycle t + 1.
* A feature frame wakes the core from the cycle after its first beat is taken. The core runs well before the frame
  is complete, and the frame starts in the same cycle as in release 1.1.
* A load is open from the cycle after its first beat, so ``core_clock_on`` is 1 from the second cycle after that
  beat. The first write strobe follows the fourth beat, two cycles later at the earliest.
* ``core_clock_on`` clears at the end of the eighth consecutive cycle with no source active. The core takes an edge
  at the end of each of those cycles, which covers the one cycle by which ``core_busy`` lags the core.

Signals between the two parts
-----------------------------

Both parts run on one clock from one tree, so no signal between them needs a synchronizer. The core, though, misses
every edge while its clock is stopped, and its registers then hold their values.

* Into the core go levels (the ENABLE copy, CONFIG_PENDING, the open load, the feature buffer with its frame-ready
  flag, the weight address and data) and the two toggles, which stay until the core has acknowledged them.
* The weight write strobe ``wl_wr_en`` is the one single-cycle signal into the core. It is made only in cycles with
  ``core_clock_on`` at 1, as the timing above gives, and a formal proof of the controller shows it (section
  Verification).
* Out of the core come levels that the always-on part may read at any time, such as ``frame_busy``,
  ``core_busy``, ``control_seen`` and the status fields. A single-cycle pulse from the core is read only together
  with ``core_clock_was_on``, which is ``core_clock_on`` delayed by one cycle and so is 1 when the core took an edge
  at the start of the cycle. The frame release ``feat_release``, which frees the feature buffer, is the one such
  pulse.
* A status read needs no wake. The snapshot is taken on ``clk``, and the core registers that it reads are static
  while the core is stopped.
* The mask stream is driven from the core. ``core_busy`` keeps the core awake while a mask frame is staged or being
  sent, so ``mask_tvalid`` is low whenever the core clock is stopped.

No port or register shows whether the core clock runs. A stream beat offered while it is stopped is taken by the
always-on part, as at any other time.

Reset and scan
--------------

* Either reset as seen in ``clk`` (the synchronized ``rst_n``, or ``presetn`` through its ``sync_cell``) sets
  ``core_clock_on`` and loads the reset counter with 16. The root gate opens from the second cycle of the reset,
  so the core's synchronous resets act with the unit gates held open. The counter is a wake source for 16 cycles
  after both resets have ended, so the gate stays open for at least 24 cycles after the reset.
* ``core_clock_was_on`` needs no reset, since it only follows ``core_clock_on``.
* In ``shift``, ``scan_en`` opens the root gate as it opens the other gates. The controller's registers are ordinary
  scan flops on the chains, and the 16 chains stay within 10% of each other.

Budgets
-------

The root gate must bring the idle power down without slowing the frame, and release 1.3 takes it further down
through the cells' leakage and the always-on tree. The power figures are at TT on the routed layout, from
``make power`` (section Verification).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (run X)
     - Release 1.3 target
   * - idle power
     - 2.50 mW
     - at most 2.43 mW
   * - macros' leakage, idle
     - 2.062 mW
     - 2.062 mW, as their views give it
   * - idle power other than leakage
     - 0.257 mW
     - at most 0.27 mW
   * - always-on clock tree, idle
     - 0.174 mW
     - at most 0.19 mW
   * - standard cells' leakage, idle
     - 0.178 mW
     - at most 0.10 mW
   * - registers on ``clk`` whose clock pins toggle in idle
     - 52
     - at most 80
   * - hold cells
     - 6,438
     - at most 4,700
   * - frame cycles
     - 1,727
     - 1,727, unchanged, and at most 1,800

The idle target is the sum of the macros' 2.062 mW, which no change of the layout lowers, 0.27 mW other than
leakage and 0.10 mW of cell leakage. The 0.27 mW holds the always-on tree's 0.19 mW, the clock pins of the
ungated registers with the always-on logic (about 0.07 mW in run X) and the ``pclk`` domain (0.01 mW). The cells'
target assumes that half of their leakage moves to RVT at a tenth of its LVT value, 0.178 x (0.5 + 0.5 x 0.10) =
0.098 mW. The clock tree and the scan-enable trees, which stay LVT (section Threshold voltages), are outside that
half, and the share that can move is measured at the first placement.

Release 1.2 has 6,438 hold cells, 3,482 of them on the macros' write data, where the 50 ps hold requirement asks
for several cells an input. RVT hold cells give more delay each, and an always-on branch that no longer runs ahead
of the core at FF takes skew out of the hold paths, so the target returns to about the 4,635 of release 1.1.

The limit of 80 counts registers with no gate on their clock path, since only their clock pins toggle in idle. The
feature buffer and the load's beat banks sit behind gates of their own and do not count. The RTL leaves 52 such
registers on ``clk``: 26 on the ``clk`` side of ``register_sync`` and in the two reset synchronizers, 16 in
``feature_in`` and ``weight_load``, and 10 in the controller.

Test and clock gating
=====================

* Every flop becomes an SDFH scan flop. Chains invert because SDFH has only QN.
* The four ``reset_sync`` flops are left out of the chains. In ``scan_mode`` the reset pins assert the resets around them.
* There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. The longest is at most 10% above the shortest, and no
  chain ends on the first stage of a synchronizer.
* The 232 flops of the spare modules stay off the chains, with their inputs and clock pins tied (section Spare cells).
* The chains are stitched by location after global placement, so that placement sees short scan wires, and again
  by clock leaf once the tree is built. Leaves are taken along a serpentine of their centres and each leaf's flops
  by a nearest-neighbour walk, so only about one hop in 35 joins flops on different leaves. A hop within a leaf
  has almost no skew and needs no hold cell. Stitched by location alone, 60% of the hops crossed leaves and took
  17,459 hold cells at 10,878 hops (run N).
* In ``shift`` (``scan_mode`` = 1, ``scan_en`` = 1) the ``pclk`` flops take ``clk`` through ``test_clock_mux``, so
  every chain runs on one clock and needs no lockup latch.
* Clock gates are ICG cells behind ``clock_gate`` with the test enable on ``scan_en``. The root gate ``u_core_gate``
  stops the whole core between frames (section Always-on part and core). Behind it a frame gate stops the datapath
  between frames, and unit gates stop the lanes, the score unit, the gate unit and each macro when idle.
* Register banks of 8 bits or more with an enable are clock-gated rather than muxed, because SDFH has no enable and a
  hold mux would double the cells of every bank.

Floorplan
=========

The outline comes from the macro area, the synthesized cell area, 62% utilization (cells and macros over the core)
and an aspect ratio of about 1.4:1. It is fixed at RTL freeze with the figures below, from the synthesis of the
frozen RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area (um2)
   * - 12 ``fakeram7_256x256``
     - 33.25 x 84.0 um
     - 33,516
   * - 4 ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - 6,224
   * - standard cells, 85,463 synthesized
     -
     - 12,870
   * - total
     -
     - 52,611
   * - core, 6,387 sites by 912 rows (62.0%, 1.40:1)
     - 344.898 x 246.240 um
     - 84,927
   * - die, with a margin of 2.16 um
     - 349.218 x 250.560 um
     - 87,500

The RTL is frozen with this outline. A later RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in runs/ with that reason.

Release 1.1 changed the frozen RTL once. The base layers of release 1.0 had no spare logic and no field that a
metal-only change could set, so the low byte of the ID register now comes from eight tie pairs (interface
specification, section Identification). The change adds 16 tie cells and 22 gates of read logic (85,485 cells
synthesized, against 85,447), and the outline stays as above.

Release 1.2 changes the frozen RTL a second time. It stops the core clock between frames (section Always-on part
and core), for the idle power of record Idle power of release 1.1. The synthesized cell count must stay within 1%
of the 85,485 of release 1.1, so the outline stays as above.

Release 1.3 keeps the RTL of release 1.2 and changes only the layout (section Threshold voltages) and the REVISION
value, so the outline, the pins, the macros and the places of the spare modules stay as they are.

The macros fill 47% of the core. Clock tree, hold and repair cells add about 5 points of utilization after
synthesis, and taps and padding are not counted.
Padding is not counted in the utilization but is planned into the density of the lane region.

::

    north: apb_*, clk, pclk, resets (M5)
    +--------------------------------------------------------------------+
    | W0lo |ch| W1lo  W2lo |ch| W3lo | corridor | Klo |ch| Vlo  W4lo |ch| W5lo |
    |--------------------------------------------------------------------|
    | feat_*, wload_*  feature buffer   lanes 0-31         mask staging  |
    |   (west, M4)     sequencer, score unit, gate unit     mask_* (east) |
    |                                   lanes 32-63                      |
    |--------------------------------------------------------------------|
    | W0hi |ch| W1hi  W2hi |ch| W3hi | corridor | Khi |ch| Vhi  W4hi |ch| W5hi |
    +--------------------------------------------------------------------+
    south: scan_* (M5)

* Low macros sit in the north row and high macros in the south row, so the 256 read bits of each macro only travel
  to its own half of the lanes, and each head's score tree stays in one half.
* A row holds 8 macros (266 um), 4 channels of about 10 um between the pin edges of mirrored couples (40 um) and the
  corridor of about 20 um, 326 um in all, so the 336 um width leaves 10 um for the edge keep-outs.
* The two rows of 84 um leave a band of 72 um for the lanes, the score unit, the gate unit and the sequencer. The
  K and V macros are 37 um shorter than the weight macros, and that space beside the corridor takes the score trees.
* Read data merge along each row, first within each couple at its channel mouth and then within the west and east
  groups. The plan counted 256 read wires across any vertical cut of a half band for that merge. Flat synthesis
  folds the couple merges into AND-OR cells that mix macros of different couples, so about 740 to 770 read nets
  span the worst cut, and 411 (north) and 467 (south) read wires are routed across it (run O).
* A vertical cut of a 39 um half band offers 2,287 horizontal tracks on M2, M4 and M6 (the reserved M6 tracks left
  out), about 1,600 of them once global routing holds back its layer adjustments. We allow the read wires half of
  those, 800 at any cut. At the worst cut of run O all wires take 940 of the 2,287 tracks (41%), global routing
  had no overflow, and the weight read paths keep over 240 ps of setup slack at SS (sign-off run N), so the merge
  order costs neither routing nor timing.
* North macros keep their read pins toward the band, and south macros are flipped so theirs do too. Macros block M1
  to M4 only, so signals may leave a channel over the macros on M5 to M7.
* Hold at the macro inputs (50 ps in the macro's Liberty) is met on the shared write-data and address nets before
  they fan out, so each net carries its delay cells once rather than at 16 macros. The ring's write data cannot
  share them: each of its 1,024 bits comes from its own register (the GRU gate registers hold the key and value
  words), and the 50 ps hold exceeds the register's clock-to-output of about 28 ps at FF plus the 8 ps
  uncertainty, so every ring write-data pin takes one or two delay cells.

Spare cells
===========

A metal-only change after tape-out needs gates already in the base layers, close to the logic that it repairs. We
place 116 spare modules on a grid over every region that holds standard cells. Each module is one row of 16 cells,
8.046 um wide with its padding:

.. list-table::
   :header-rows: 1

   * - Cells
     - Use in an ECO
   * - ``INVx1``, ``INVx2``
     - invert a condition or an enable
   * - 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``
     - add or remove a term
   * - ``AO22x1``
     - the 2:1 mux, with one of the inverters on a select input (the kit has no mux cell)
   * - ``XOR2x2``
     - compare or flip a bit
   * - ``BUFx2``, ``BUFx4``
     - drive a long wire to a spare or split a load
   * - 2 ``SDFHx1``
     - add a state bit, with the design's own scan flop
   * - ``TIEHIx1``, ``TIELOx1``
     - the module's own ties

Every input is on one of the module's two ties, every output is open and the flops' clock pins are on the low tie.
The cells are placed fixed before the timing-driven placement and marked dont_touch, so the spares take no part in
timing, the clock tree, hold repair or scan stitching. They follow the padding rule like every other cell, and
they are LVT (section Threshold voltages). An ECO takes a spare's input off its tie and wires it to the logic, so
no new tie is needed.

Each area below is cut into equal grid cells of at most 20 um each way, with one module at the centre of each. A
module may stand up to 4 um from its point, to clear taps and halos.

.. list-table::
   :header-rows: 1

   * - Region
     - Areas
     - Modules
   * - lane band
     - the lanes west and east of the sequencer
     - 32
   * - score unit
     - the band west of the lanes
     - 20
   * - gate unit
     - the band east of the lanes
     - 20
   * - sequencer
     - the band between the lane halves, under the corridor
     - 8
   * - channels along the macro rows
     - the corridor, south and north, and the strips beside the K and V macros
     - 32
   * - register side
     - the top of the north corridor, at the APB pins
     - 4

Every other standard cell then lies within 25 um (Manhattan) of a module of its own area, half a grid cell each way
plus the shift with some margin. The floorplan check measures it on the placed design. A 25 um wire on M2 to M4 adds
a few picoseconds at SS, so a spare can join a path that keeps its usual setup margin. The modules hold 235 um2 of
cells, 1.4% of the standard-cell area after routing. That is within the usual 1% to 2%, enough for about a hundred
small fixes anywhere on the block, and it raises utilization by 0.3 points.

Spare flops stay off every chain. Full scan still holds, since every functional flop is chained, and the 16 chains
keep 1,385 to 1,386 flops each. The scan check fails on a spare flop in a chain. A flop taken into use by an ECO is
clocked from the nearest leaf of the tree and stays unscanned unless the ECO also splices it into the chain at
that place, which lengthens one chain by one flop and keeps the balance well within 10%.

The eight revision tie pairs (interface specification, section Identification) are fixed as abutting pairs in
one row next to the gate that reads them, so that a metal change moves the read wire by less than a micron.

Clock tree and the product rules
================================

``clk`` enters at the north corridor. The root gate ``u_core_gate`` sits at the clock entry with ``core_clock_on``
placed beside it, and the always-on sinks take ``clk`` from ahead of it. The core's trunk runs on M7 down the
corridor and on M6 along the band centre, with taps toward the macro channels and the lane groups, and the clock
gates sit at the taps. The product limits insertion delay to 380 ps and skew to 60 ps over every register and
macro clock pin, behind the root gate or not, at SS, TT and FF, and release 1.3 tightens the skew (below).
The root gate's own delay counts, so the always-on sinks are balanced with the core's. The root gate is an ICGx5
and drives the wire down the corridor itself.

The always-on branch toggles in every idle cycle, so it is built from small cells for power rather than speed.
Small buffers speed up more than the core's tree from SS to FF. The branch of release 1.2 was balanced at SS
alone, so at FF its sinks came about 19 ps ahead of the core and the skew reached 52.4 ps. In release 1.3 the
branch must track the core over the corners:

* the mean arrival of the always-on sinks within 10 ps of the core's mean at SS and at FF,
* the always-on tree at most 0.19 mW in idle at TT (section Budgets),
* insertion delay at most 380 ps and skew at most 45 ps over every register and macro clock pin at every corner.

The means come from the project's own clock report. The branch gets its tracking from delay that scales like the
core's, not from core-sized buffers. Wire delay is the same at SS and FF, while every cell of the kit slows down
by 1.7 times or more from FF to SS, and small buffers on heavy loads by about 2.1 times against the core's 1.65. We
therefore upsize the branch's top buffer to a BUFx8, which gives up delay with a high ratio, and move it down
from the pin in steps of 2.5 um, which lengthens the trunk wire above it. BUFx2 delay cells at the pin fill in.
For each count of delay cells, fewest first, the top buffer steps down until the gaps to the core's mean at SS
and FF add up to zero or more, and of that step and the one before we keep the one with the smaller larger gap.
Routing then moves both gaps by about -3 ps at SS and -1.5 ps at FF.

The tree builder runs without timing. Timed, it delayed the branches of the near-critical registers that the
threshold-voltage swap leaves, and took the core's mean about 11 ps later, past what the insertion limit allows.
The two BUFx24 that it puts in a row behind the root gate are removed. The macros' clock pins, at the far end of
their channels, then come out ahead of every register, and each such macro gets one to three copies of the buffer
that drives it, about 24 ps each at SS once routed, as many as bring it just past the earliest register.

The path from ``core_clock_on`` to the root gate's enable is timed as a clock gating check in ``func`` at every
corner, with no exception. The gate's clock pin is near the root and the register's clock pin is balanced with the
other sinks, up to 380 ps later, so the path keeps about half of the 952 ps period and nothing but wire may lie
between them.

Each macro's clock pin is reached through its own gate and one buffer, against four to six stages for a register,
so after routing the macros come out up to 25 ps early. The route stage gives every macro that is earlier than all
registers at SS a copy of the buffer that drives it, routes those nets, and only then repairs hold. The trunk nets
are found by tracing from ``clk`` through buffers and clock gates, because gated nets carry no clock type in the
database, and each is held to M6 and M7.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - How the block meets it
   * - clock trunks
     - every core-clock net that drives only buffers or clock gates, the root gate's output net and the always-on
       trunk included, routes on M6 and M7 with double spacing, apart from pin access
   * - padding
     - one placement site on each side of every scan flop, every clock gate and every cell with five or more signal
       pins (such as FAx1), set before global placement
   * - reserved tracks
     - one track in every four on M6 and on M7, across the whole block, carries no signal or clock wiring. The
       routing tracks are made without them. Power vias may cross them.

The rule report on the routed database gives the clock-trunk wire length by layer, the signal and clock shapes on
reserved tracks and the padded cells that touch a neighbour. Everything outside the rules must count zero.

Signals use M1 to M7, and M8 and M9 carry power. The cells' threshold voltages follow section Threshold voltages.

Threshold voltages
==================

Synthesis and placement use LVT cells only. One swap stage after placement, before the clock tree, moves cells to
RVT where their paths allow, and every later stage reads both flavours. RVT cells leak about a tenth of their LVT
twins, as INVx2 at TT shows:

.. list-table::
   :header-rows: 1

   * - INVx2 at TT, input state
     - RVT leakage
     - LVT leakage
   * - A high
     - 98.0 pW
     - 971.5 pW
   * - A low
     - 106.7 pW
     - 1,040.9 pW

SLVT stays unused. The product allows it on at most 32% of the cells.

Swap rule
---------

RVT cells are slower at SS, from 24% for INVx2 to 38% for FAx1 among the cells below, and the lanes are built
mostly from the slower end of that range. The swap stage takes each cell type's delay ratio (RVT over LVT) from the
SS Liberty of both flavours, as the largest ratio over the type's delay arcs at the middle of each table. For flops
it also takes the growth of the setup time, the largest over the setup arcs.

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay ratio at SS
   * - INVx2
     - 1.24
   * - BUFx2
     - 1.29
   * - FAx1
     - 1.38
   * - XOR2xp5
     - 1.34
   * - AOI22xp5
     - 1.35
   * - SDFHx1, clock to output
     - 1.35, with setup 14 ps longer

The rule is judged at SS on the placed design with ideal clocks, with a margin of 40 ps. The margin covers what
the clock tree's skew and the routed wires take later. Release 1.2 read -36.7 ps at placement and +37.4 ps at
sign-off after repair.

* The cells are tried one at a time, the one with the most setup slack through it first. A cell's growth is its
  type's (ratio - 1) times its own delay on its latest arc. A cell whose slack less that growth is under the margin
  stays LVT untried. For a flop the slack at its data pin, less the setup growth, must keep the margin too.
* A tried cell is timed again at once. It stays RVT only if the slack through it, and for a flop at its data pin,
  still keeps the margin. Because every cell is timed after its own move, the ratios of the cells around it are
  already in its slack.
* Once every cell has been tried, the design is timed again. An endpoint that has fallen below the smaller of its
  old slack and the margin gets cells of its worst path back to LVT, those with the largest growth first, until
  their growth covers the shortfall. Where no swapped cell lies on the path, the drivers of its cells' other inputs
  go back, since the timer carries their slower slews into the path. The rounds repeat until no endpoint is short.
  An endpoint that met timing before the swap must still meet it. A tolerance of 1 ps covers the slews merged
  from further off the path.
* A swapped driver whose slew passes 80% of the 320 ps limit goes back to LVT. Repair with LVT cells then keeps
  slew and capacitance at least 10% inside their limits, and the timing after the swap runs once more.

Cells that stay LVT
-------------------

* Every cell of the clock tree: the root gate, the unit and bank gates, the core's tree, the always-on branch and
  the test clock mux.
* The repeater trees of ``scan_en`` and ``scan_mode``. Case analysis holds both constant in both modes, so these
  trees show no setup slack, and their worst slew at SS is already 0.290 ns against 0.32 ns. RVT repeaters are
  about 1.22 times slower in slew and would take it past the limit.
* The revision ties.
* The spare modules. The ECOs that they serve are repairs of setup or of logic, where the faster flavour serves. A
  spare taken into use then joins a path with its usual setup margin (section Spare cells). The 1,856 spare cells
  leak about 2.4 uW at TT in LVT, from the Liberty's leakage averaged over input states, against the cells' budget
  of 0.10 mW. RVT would save about 2.1 uW of it.

Hold cells are RVT. Hold repair after the clock tree takes RVT delay cells (HB1xp67 to HB4xp67) and buffers, which
give 20% to 23% more delay each at FF than their LVT twins, so fewer are needed (section Budgets).

Figures: see the record of the first mixed placement.

Power grid and IR drop
======================

The grid has rails on M1 and M2, M5 straps over the whole block that join the macros' M4 power pins, via stacks
through M6 and M7 only, M8 and M9 straps, and the block's power pins on M9. The stacks keep to four rows of cuts,
so their M6 pads stay under the kit's greatest M6 width of 0.64 um.

Static IR drop is at most 3% per rail. The block is one level, and the SoC grid above its M9 pins has its own share
of the chip budget, because the drops of the levels add. We split the 3% in the block as follows, as a planning
budget to be replaced by the analysis:

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Budget
   * - M8 and M9 straps from the pins
     - 1.0%
   * - via stacks and M5 straps
     - 1.0%
   * - M1 and M2 rails into the cells
     - 1.0%

The analysis uses 6 mW for each ``fakeram7_256x256`` and 3 mW for each ``fakeram7_64x256`` (84 mW for the 16
macros, all active, which is pessimistic because only one weight pair reads at a time), with the logic power taken
from the workload's activity.

Verification
============

The reference model is Python with NumPy and defines every bit of the result. It builds the weight image from the
weights, biases, multipliers, shifts and the score scale, and it generates the testbench cases. Its own tests check
it against independent computations: requantization against exact rationals, the gate functions within the error
above, the exponential within one BF16 unit, FP32 additions against IEEE single, and the frame against a second
implementation that reads every operand from image addresses. The RTL's FP32 adder is also run alone against
the model's additions over its whole operand range, +0 and normal numbers whose sum stays finite, because the
block's exponential sums reach only part of it (``make check-fp32-adder``).

The generated weights are random INT8 with per-row multipliers and per-pass shifts calibrated on synthetic frames,
so that gate inputs fall in the useful range of each function. On the 72-frame workload case no pass saturates more
than 2.3% of its outputs, and the masks have a spread of 44 LSB with 0.3% at each rail.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - State zeroed before frame
     - Purpose
   * - workload
     - 72
     - 0
     - sustained throughput and power activity, ring wrap
   * - short
     - 3
     - 0
     - quick run
   * - clear
     - 74
     - 0, 8
     - CLEAR_STATE or ``rst_n`` between two feature sequences, then 66 frames so the ring wraps
   * - reset
     - 20
     - 0, 5, 12
     - ``rst_n`` alone between frames
   * - large_bias
     - 8
     - 0
     - biases that only fit through the bias shift, gates driven to their limits, an accumulator that wraps, and
       exponentials that underflow

The APB reset is also run against a core-bound write that is still crossing to the core (``make
check-apb-reset``). A WLOAD_ADDR write is followed after 0 to 63 ``clk`` cycles by a weight packet of 2 word pairs,
and ``presetn`` falls as the packet is taken. A CTRL write of ENABLE = 1 meets a feature frame that waits at the
port in the same way. Each point must end in one of the outcomes that the interface specification gives (section
Resets, APB reset), with the weight macros compared word for word against their contents before the point, and
each sweep must reach both outcomes. The check runs on two faults of the weight load as well and must fail on
each (tests/cases/apb_reset).

Root clock gate
---------------

The testbench of release 1.1 is frozen for releases 1.2 and 1.3 and must pass unchanged. It reads the expected ID from
``penticton_pkg``, so the new REVISION needs no change to it. The root gate and its controller are covered by the
runs below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it must show
   * - ``make formal-clock-control``
     - a complete proof, not a bounded run, of two properties of the controller in the block. ``wl_wr_en`` is 1
       only while ``core_clock_on`` is 1, and ``core_clock_on`` is 0 after ``CORE_IDLE_CYCLES`` consecutive cycles
       with no wake source active.
   * - ``make power``, idle window
     - the root gate closed, the figures of section Budgets with ``clk`` apart from the ``pclk`` domain, and the
       list of registers on ``clk`` whose clock pins toggle
   * - ``make power``, idle windows with ENABLE cleared while a partial frame is held, while a whole frame waits, and
       with a load armed but unused
     - the root gate closed in each window
   * - ``make check-gating``, the same windows on the RTL
     - no root gate edge in any idle window, and 1,472 accumulator clock edges a frame (the 1,536 MAC cycles less
       the 64 score cycles)
