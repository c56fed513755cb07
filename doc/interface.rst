Rigaudon-BRU interface
======================

Rigaudon-BRU takes a stream of tiles on its west port, each a depth-sorted list of up to 256
Gaussians and the tile's target pixels, and sends one gradient record per Gaussian on its east
port. This page specifies what is seen at the ports and in the registers. The testbench is
written from it, and the reference model (``model/bru_model.py``) implements it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 0.9 ns
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``west_valid``
     - in
     - 1
     - ``clk_core``
     - tile stream beat valid
   * - ``west_ready``
     - out
     - 1
     - ``clk_core``
     - beat accepted when both are high at a rising edge
   * - ``west_data``
     - in
     - 256
     - ``clk_core``
     - header, record or target beat
   * - ``east_valid``
     - out
     - 1
     - ``clk_core``
     - one-cycle record strobe, no backpressure
   * - ``east_data``
     - out
     - 320
     - ``clk_core``
     - gradient record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``clk_apb``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``clk_apb``
     - APB3 completion and error
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: ``clk_core`` clocks the APB domain, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - ``clk_core``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``clk_core``
     - eight scan chains

Number formats
--------------

FP32 and FP16 are the IEEE 754 binary32 and binary16 layouts. The pixel math uses TF32, a 19-bit
format with FP16's precision and FP32's exponent range: bit 18 is the sign, bits 17:10 the
exponent with a bias of 127, bits 9:0 the fraction.

Every operation works as follows.

* An input whose exponent field is zero is a zero of its sign (subnormals are flushed).
* The exact result is rounded to the destination precision, to nearest with ties to even, with
  an unbounded exponent. A rounded magnitude below 2\ :sup:`-126` becomes a zero of the
  result's sign, and one above the largest finite value becomes infinity.
* A NaN result is canonical (FP32 ``0x7FC00000``, TF32 ``0x3FE00``). Infinity minus infinity
  and zero times infinity give NaN.
* An exact zero sum is +0, except that (-0) + (-0) is -0. The sign of a product is the
  exclusive OR of the signs.
* TF32 to FP32 is exact. FP32 to TF32 rounds to nearest even. FP16 to TF32 is exact, with
  FP16 subnormals taken as zero. Scaling by 2 or 1/2 and negation are exact.

The constants are the TF32 (or FP32, for ``T_END``) values nearest to the real ones.

.. list-table::
   :header-rows: 1

   * - name
     - value
   * - ``ALPHA_MAX``
     - 0.99
   * - ``ALPHA_MIN``
     - 1/255
   * - ``LN_MIN``
     - ln(1/255)
   * - ``LOG2E``
     - log\ :sub:`2` e
   * - ``T_END`` (FP32)
     - 1e-4
   * - ``EXP_HI[i]``, i = 0 to 31
     - 2\ :sup:`i/32`
   * - ``EXP_LO[j]``, j = 0 to 31
     - 2\ :sup:`j/1024`

The Gaussian weight G = exp(power), for power between ``LN_MIN`` and 0, is formed as
x = power x ``LOG2E`` (TF32 product), X = floor(1024 x) as an integer, n = floor(X / 1024),
f = X - 1024 n, and G = ``EXP_HI[f / 32]`` x ``EXP_LO[f mod 32]`` (TF32 product) scaled by
2\ :sup:`n`.

Tile stream (west)
------------------

A tile is one header beat, N record beats and 64 target beats. Bit 255 is 1 in a header and 0
in every other beat. Fields not listed are zero.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tile number
   * - 31:16
     - tile origin x, pixels
   * - 47:32
     - tile origin y, pixels
   * - 63:48
     - N, the number of Gaussians
   * - 255
     - 1

.. list-table:: Record beat
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0
     - mean x, pixels
     - FP32
   * - 63:32
     - mean y, pixels
     - FP32
   * - 79:64
     - conic factor p
     - FP16
   * - 95:80
     - conic factor q
     - FP16
   * - 111:96
     - conic factor r
     - FP16
   * - 127:112
     - opacity
     - FP16
   * - 175:128
     - color r, g, b (r in 143:128)
     - FP16
   * - 191:176
     - Gaussian index
     - unsigned

The conic is carried as its triangular factors, with a = p\ :sup:`2`, b = pq and
c = q\ :sup:`2` + r\ :sup:`2`. The binning unit forms them from the conic (p = sqrt(a),
q = b / p, r = sqrt(c - q\ :sup:`2`)). The quadratic form is then never indefinite, which a
conic rounded to FP16 can be for a long thin Gaussian.

A target beat carries four pixels, pixel 4 x beat + s in bits 64s+63:64s, with r, g and b in
FP16 in bits 15:0, 31:16 and 47:32 of the pixel. Pixel p (0 to 255) lies at
x = origin x + (p mod 16) and y = origin y + floor(p / 16). Pixel centres are at integer
coordinates.

Beats are taken as follows.

* After reset, and after a dropped header, beats are dropped until a header arrives.
* A header with N = 0 is taken with its 64 target beats and produces nothing.
* A header with N above 256 sets ``ERROR.count_over``. It and every beat up to the next header
  are dropped, and the tile produces nothing.
* A header is accepted only while ``CONTROL.enable`` is 1 in the core, the core holds the
  value of the last ``CONTROL`` write (section Registers) and a tile buffer is free. Two tile buffers exist,
  so a tile can load while the previous one is processed. Tiles with N of 1 to 256 are loaded
  into buffers 0 and 1 in turn, starting with buffer 0 after a core reset.
* ``west_ready`` is low while a header waits. A header that is offered while it can be accepted
  is accepted at the first or the second ``clk_core`` edge of the offer. A header that waits only
  for a buffer is accepted at the second ``clk_core`` edge after the buffer is freed.
* The beat after a header is refused for one cycle while the header is decoded. The tile's
  later record and target beats are accepted every cycle.
* ``west_valid`` may fall, and ``west_data`` change, before a beat is accepted.

Gradient records (east)
-----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - dL/d mean x
   * - 63:32
     - dL/d mean y
   * - 95:64
     - dL/d conic a
   * - 127:96
     - dL/d conic b
   * - 159:128
     - dL/d conic c
   * - 191:160
     - dL/d opacity
   * - 287:192
     - dL/d color r, g, b (r in 223:192)
   * - 303:288
     - Gaussian index
   * - 319:304
     - tile number

All nine sums are FP32. The records of a tile leave in reverse depth order, Gaussian N-1
first, one per Gaussian. The loss is the sum of squared color errors over the tile, with a
black background. A sum can be infinite or NaN. Such a record leaves like any other, and from
release 1.2 it sets ``ERROR.gradient_not_finite``.

Tile computation
----------------

The block renders the tile forward, keeps a checkpoint of every pixel's transmittance T and
color C (FP32) after every 16 Gaussians, and then walks the segments back to front. Each
segment is replayed from its checkpoint and differentiated in reverse order with a remaining
color S (the color seen behind Gaussian i, starting at zero), so that nothing divides by
1 - alpha. The order of operations below is part of the specification.

For each pair of Gaussian i and pixel p, with P, Q, R, O and the colors converted to TF32:

#. dx = TF32(x - mean x) and dy = TF32(y - mean y), with the difference in FP32.
#. u = P dx + Q dy, v = R dy, power = -0.5 (u u + v v).
#. The pair is skipped if power is NaN or below ``LN_MIN``, or if T is zero.
#. Otherwise G = exp(power), alpha = min(``ALPHA_MAX``, O G), and the pair is skipped if
   alpha is NaN or below ``ALPHA_MIN``.
#. For a pair that is not skipped, T' = T x (1 - alpha), with 1 - alpha (exact) and the
   product in FP32. If T' is below ``T_END`` the pixel ends: T is written as +0, C is left
   unchanged and the pair counts as skipped. Otherwise C = C + color x (T x alpha) per channel
   (FP32) and T = T'.

The backward pass takes, for each pair, T\ :sub:`i` (T before the pair), alpha and G as the
replay stored them (alpha = G = 0 for a skipped pair), the list-end color C, the target color
and S (+0 for Gaussian N-1).

#. If alpha is zero, all nine gradients are +0 and S is unchanged.
#. dC = 2 TF32(C - target) per channel, with the difference in FP32, and d = color - S per
   channel.
#. A = (dC\ :sub:`r` d\ :sub:`r` + dC\ :sub:`g` d\ :sub:`g`) + dC\ :sub:`b` d\ :sub:`b`,
   dalpha = TF32(T\ :sub:`i`) A.
#. dL/d color = (alpha TF32(T\ :sub:`i`)) dC, dL/d opacity = G dalpha, and
   g = (G O) dalpha.
#. dL/d mean x = g (P u), dL/d mean y = g (Q u + R v), dL/d conic a = g (-0.5 (dx dx)),
   dL/d conic b = g (-dx dy), dL/d conic c = g (-0.5 (dy dy)).
#. S = S + alpha d per channel.

Every operation in the pair math is TF32 unless marked FP32. The clamp of alpha at
``ALPHA_MAX`` is not differentiated.

The tile sum of each gradient is formed in FP32 in a fixed order. At sweep position k (0 to
S - 1, S = 256/``LANES``) lane l holds pixel k ``LANES`` + l. The lanes' values are converted
to FP32 and added as l0 + l1 for two lanes and (l0 + l1) + (l2 + l3) for four. Two partial sums,
starting at +0, take the even and the odd sweep positions in order, and the record carries
their sum.

Accuracy
--------

The bit-exact results are compared with a float64 evaluation of the same rasterization, which
takes the same skip and end decisions and forms the conic from the factors without rounding
(``make model-test``). Each FP32 sum of a record lies within 2\ :sup:`-6` M of the float64 sum.
M adds the tile's pair terms of that gradient with every inner sum taken over absolute values
(color - S as \|color\| + \|S\|, u as \|p dx\| + \|q dy\|), each pair weighted by
1 + kappa/16 with kappa = \|u\| (\|p dx\| + \|q dy\|) + v\ :sup:`2`. A sum whose M is zero is
exactly zero. The float64 backward takes dL/dC from the block's own list-end color, each channel
of which lies within 2\ :sup:`-6` M\ :sub:`C` of the float64 color. M\ :sub:`C` adds
T\ :sub:`i` alpha\ :sub:`i` (\|color\ :sub:`i`\| + \|S\ :sub:`i`\|) (1 + kappa\ :sub:`i`/16)
over the pixel's pairs. The float64 gradients are checked against finite differences.

Timing
------

The block processes a tile in 3N sweeps of S = 256/``LANES`` cycles: a forward sweep for each
Gaussian, then for each segment of 16 Gaussians from the last to the first, a replay sweep for
each of its Gaussians in order and a backward sweep for each in reverse order. Sweeps follow one
another with no gap, and the next tile follows the last sweep of a tile with no gap once it is
loaded. A tile of N Gaussians therefore takes 768 N / ``LANES`` cycles.

.. list-table::
   :header-rows: 1

   * - constant
     - cycles
     - meaning
   * - ``START_DELAY``
     - 28
     - from the edge that accepts a tile's last target beat to the edge at which the banks
       sample the tile's first pair, when the lanes are free
   * - ``K_REC``
     - 24 + 2 log\ :sub:`2` ``LANES`` (24 at one lane)
     - from the edge at which the replay bank samples the address of a Gaussian's last pixel
       to the edge that puts its record on the port (``east_valid`` is high in the cycle after
       it, and the record is sampled at the port at the next edge); at most 32

The banks sample the pairs of a tile's sweep s (counting every sweep from 0) at edges
t\ :sub:`0` + s S to t\ :sub:`0` + s S + S - 1, where t\ :sub:`0` is the edge at which they
sample the tile's first pair. The tile's last sweep is therefore followed by edge
t\ :sub:`0` + 3 N S. t\ :sub:`0` is ``START_DELAY`` cycles after the edge that accepts the
tile's last target beat, or the edge that follows the previous tile's last sweep, whichever is
later. The record of the backward sweep s is put on the port at edge
t\ :sub:`0` + s S + S - 1 + K\ :sub:`REC` and sampled at the port at the edge after. Records
therefore leave with a fixed latency, and the accumulator downstream can book its slots on it.

Registers
---------

The register file is a 32-bit APB3 slave on ``clk_apb``. Accesses take two cycles, plus wait
states for the registers marked core, which are read or written through a handshake with the
core clock domain. An access completes at the ``clk_apb`` edge after the one that samples its
setup phase (``apb_psel`` high, ``apb_penable`` low), or at the fifth edge after it for a core
register, unless the core is in reset or the handshake of an earlier core-register access is
still returning.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4252_5501
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``enable``: the loader accepts tile headers
   * - 0x008
     - ``STATUS``
     - RO, core
     - 0
     - bit 0 ``busy``, bit 1 buffer 0 full, bit 2 buffer 1 full (see STATUS fields)
   * - 0x00C
     - ``ERROR``
     - RW1C, core
     - 0
     - bit 0 ``count_over``, bit 1 ``gradient_not_finite`` (release 1.2)
   * - 0x010
     - ``TILES``
     - RO, core
     - 0
     - tiles with N of 1 to 256 completed, wrapping
   * - 0x014
     - ``RECORDS``
     - RO, core
     - 0
     - records sent, wrapping
   * - 0x018
     - ``LANES``
     - RO
     - ``LANES``
     - number of pixel lanes

Other addresses read 0 and complete with ``apb_pslverr``. A write to a read-only register
(``ID``, ``STATUS``, ``TILES``, ``RECORDS``, ``LANES``) completes without ``apb_pslverr`` and has
no effect. Write-data bits outside a register's fields are ignored. A read of ``CONTROL``
returns the value last written.

A write of ``CONTROL`` is held in the APB domain and copied to the core's own register, so a
tile always finishes with the configuration it started with. The core takes the copy only while
its loader waits for a header: from a core reset, and from the second ``clk_core`` edge after the
edge that accepts a tile's last target beat or a beat that the loader drops (the third after a
header with N above 256), up to the edge that accepts the next beat. A header offered after the
core takes the write is judged by the written value. From the fourth ``clk_core`` edge after the
edge that samples the write's setup phase, the loader accepts no header until the core holds the
written value. The core takes the last write, and a waiting header is accepted if
``CONTROL.enable`` is then 1 and a tile buffer is free, within these bounds:

.. list-table::
   :header-rows: 1

   * - the last write completes
     - write taken within
     - waiting header accepted within
   * - while the loader waits for a header, at least three ``clk_core`` edges after the edge
       that accepts the last beat since a core reset, if there is one
     - eight ``clk_apb`` cycles of the completion
     - twelve ``clk_apb`` cycles of the completion
   * - while a tile loads, or less than three ``clk_core`` edges after the edge that accepts
       the tile's last target beat or a dropped beat
     - ten ``clk_apb`` cycles of the edge that accepts that last target beat or dropped beat
     - thirteen ``clk_apb`` cycles of that edge

.. list-table:: STATUS fields
   :header-rows: 1

   * - bit
     - field
     - 1 while
   * - 0
     - ``busy``
     - from the second ``clk_core`` edge after the edge that accepts the last target beat of a
       tile with N of 1 to 256, until S + 41 edges after the edge that follows the last sweep of
       the last such tile (section Timing)
   * - 1
     - buffer 0 full
     - from the edge after the one that accepts the last target beat of a tile loaded into
       buffer 0 until the buffer is freed at edge t\ :sub:`0` + 3 N S - 23 of that tile, 23
       edges before the edge that follows its last sweep
   * - 2
     - buffer 1 full
     - the same for buffer 1
   * - 31:3
     -
     - never, read 0

``TILES`` counts a tile at the edge at which its buffer is freed, and ``RECORDS`` counts a record
at the edge at which it is sampled at the port.

.. list-table:: ERROR fields
   :header-rows: 1

   * - bit
     - field
     - set when
     - since
   * - 0
     - ``count_over``
     - a header with N above 256 is dropped
     - release 1.0
   * - 1
     - ``gradient_not_finite``
     - a record leaves on the east port with an all-ones exponent field (infinity or NaN) in
       any of its nine sums
     - release 1.2
   * - 31:2
     -
     - never, read 0
     -

Both bits are sticky and are held in the core domain. A bit is cleared by writing 1 to it, and
writing 0 leaves it as it is, so a write of 1 clears ``count_over`` alone, 2 clears
``gradient_not_finite`` alone and 3 clears both. In releases 1.0 and 1.1 bit 1 reads 0 and
write-data bit 1 is ignored.

``count_over`` is set at the second ``clk_core`` edge after the edge that accepts the dropped
header, and ``gradient_not_finite`` at the second ``clk_core`` edge after the edge that puts the
record on the port. An access to a core register reaches the core as a request, which is raised
at the ``clk_apb`` edge after the one that samples its setup phase, or later while the handshake
of an earlier core-register access is still returning. The core takes the request within four
``clk_core`` cycles of that edge. A clear takes effect, and a read samples the bits, at the
``clk_core`` edge that takes the request.

Resets
------

Each domain has its own reset. Assertion is asynchronous at the pin and reaches the logic, the
clock-gate enables and the port gating through a synchronizer that also asserts on a clock edge,
so a neighbour never sees a port change between edges. The logic and the ports of a domain enter
reset together, at the second edge after the pin falls, and leave it together, four edges after
the pin rises. In shift mode (``scan_mode`` = 1) the pins act directly.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core reset alone
     - ``west_ready`` and ``east_valid`` are low from the second ``clk_core`` edge after the pin
       falls, together with the logic behind them, and stay low until release. The tile in
       flight, any loaded tile and any partial records are discarded. After release the loader
       drops beats until a header, and the core takes ``CONTROL`` again from the APB domain
       before it accepts one. With ``CONTROL.enable`` at 1 and no write since, a header offered
       from release is accepted at most twelve ``clk_apb`` cycles after the domain leaves reset.
       Core registers answer APB accesses with ``apb_pslverr`` meanwhile, and an access whose
       setup phase is sampled at one of the first three ``clk_apb`` edges after the domain
       leaves reset may still be answered so. Both ``ERROR`` bits, ``TILES`` and ``RECORDS``
       return to 0.
   * - APB reset alone
     - ``apb_pready`` is low from the second ``clk_apb`` edge after the pin falls. The register
       file returns to its defaults, so ``CONTROL`` reads 0, and a ``CONTROL`` write that the
       core has not yet taken is discarded. The core keeps the configuration it holds,
       finishes its tile and goes on with it until ``CONTROL`` is next written. An
       access whose setup phase falls inside the reset completes once the reset ends.
       ``ERROR``, ``TILES`` and ``RECORDS`` are held in the core and keep their values, a set
       ``gradient_not_finite`` included.
   * - APB reset alone while a write that clears an ``ERROR`` bit waits for the core
     - The clear is discarded, and the bit stays set, if the APB domain entered reset at an
       earlier ``clk_apb`` edge than the one that would raise the write's request. Otherwise
       the request reaches the core and the clear is applied. A discarded write completes only
       if the requester still holds it when the reset ends, as a new access.
   * - both
     - all state returns to reset values.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write of ``CONTROL`` and a header
     - a header accepted before the write completes is judged by the previous value, and one
       accepted after it by the written value
   * - an ``ERROR`` bit set in the ``clk_core`` cycle in which the core takes a write that
       clears it
     - the set wins and the bit stays 1, for ``count_over`` and ``gradient_not_finite`` alike
   * - write of 3 to ``ERROR``
     - both bits are cleared, except a bit that is set in the same cycle
   * - one ``ERROR`` bit set while a write clears the other
     - the bits are independent: the set bit stays 1 and the other is cleared
   * - a record with a non-finite sum leaves while a write of 2 to ``ERROR`` is under way
     - ``gradient_not_finite`` is cleared if the record was put on the port before the
       ``clk_apb`` edge that raises the write's request, and stays 1 if it was put on the port
       two or more ``clk_core`` cycles after that edge. In between, the order is free.
   * - loader and sequencer on the tile buffers
     - never meet: the loader fills only a free buffer, and a buffer is freed after the
       sequencer's last read of it
   * - read and write of one single-port bank in one cycle
     - never happens by construction (odd write-back distance), and an assertion in the bank
       wrapper fails if it does
   * - APB access to a core register during core reset
     - completes with ``apb_pslverr``, without effect. An access that the core took before the
       reset completes normally (a read with the value that the core sampled) or with
       ``apb_pslverr``, whichever of the core's answer and the reset reaches the APB domain first
   * - header with N above 256
     - dropped with the beats up to the next header, ``ERROR.count_over`` set
