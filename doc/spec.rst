Rigaudon-BRU specification
==========================

Rigaudon-BRU is the tile backward rasterizer of a Gaussian-splatting training engine. For each
16 x 16 pixel tile it renders forward through a depth-sorted list of up to 256 Gaussians,
checkpoints every pixel's transmittance and color every 16 Gaussians, forms the L2 color
gradient against the tile's target pixels, and walks the segments back to front, replaying
each from its checkpoint and differentiating it in reverse. Each Gaussian's nine gradients
(mean, conic, opacity, color) are summed over the tile in FP32 and leave as one record. The
block is one flat ASAP7 partition clocked at 1.11 GHz (0.9 ns). Eight copies sit in the
customer's scene-reconstruction processor.

What the ports and registers show is specified in the interface page (Rigaudon-BRU interface),
which also fixes the number formats and the order of the arithmetic. This page describes how
the block is built, and derives its sizes, budgets and margins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - tile loader
     - ``bru_loader``
     - west handshake, header checks, writes the record and target stores of the free tile buffer
   * - segment sequencer
     - ``bru_sequencer``
     - tile buffer ownership, pass and segment order, record store reads, pair broadcast,
       clock-gate enables
   * - pixel lane (x ``LANES``)
     - ``bru_lane``
     - geometry, alpha, forward blend, replay, backward pair math, bank reads and writes
   * - lane reduction and accumulators
     - ``bru_reduce``
     - cross-lane FP32 sum, tile accumulation, record assembly, east register, non-finite
       record flag
   * - registers
     - ``bru_regs``
     - APB3 slave on ``clk_apb``, configuration and status crossings
   * - wrappers
     - ``bru_sram_*``, ``bru_clock_gate``, ``bru_macro_clock_gate``, ``bru_clock_mux``,
       ``bru_sync``, ``bru_reset_sync``
     - one per SRAM shape, unit and macro clock gates, test clock mux, synchronizers

``LANES`` identical lanes work in lockstep. Lane l owns the pixels p with p mod ``LANES`` = l.
Every pass is Gaussian-major: the sequencer reads a Gaussian's record once and broadcasts it, and
each lane sweeps its 256/``LANES`` pixels with it, one pair per cycle. The pair's control, the
record fields, the Gaussian index and the tile number travel down each lane's pipeline with the
pair, because at a Gaussian boundary a lane holds pairs of two Gaussians, and at a tile boundary
pairs of two tiles. Each lane keeps its own copy of these fields rather than sharing one delay
line, since the lanes sit in different halves of the core and one broadcast at the pipeline
entry is the only bus that has to cross it.

Passes and schedule
-------------------

A tile of N Gaussians has K = ceil(N/16) segments. Segment k holds Gaussians 16k to
16k + 15. The sequencer issues 3N sweeps back to back:

#. Forward, i = 0 to N-1. Each pair updates the pixel's T and C in the checkpoint memory. The
   first Gaussian of segment k reads slot k-1 (the constants T = 1, C = 0 for k = 0), and every
   Gaussian of segment k writes slot k. Slot K-1 ends as the list-end state.
#. For k = K-1 down to 0, replay of segment k in ascending order. The same forward datapath
   restarts from slot k-1, so T is bit-identical to the forward pass, and it writes one replay
   word (T\ :sub:`i`, alpha, G) for each pair.
#. Then backward of segment k in descending order. Each pair reads its replay word, the
   remaining color S, the target pixel and the list-end color from slot K-1, forms the nine
   gradients and writes S back.

The checkpoint slots of segment k are rewritten during its replay with the same values, so the
list-end color in slot K-1 is final again before the first backward sweep reads it.

Because the lanes never stall once a tile has started, the record latency is constant and a
tile takes exactly 768 N / ``LANES`` cycles. The loader fills the second tile buffer while a tile
is processed. Loading takes N + 65 beats against 768 N / ``LANES`` cycles of processing, so a
stream that keeps up leaves no gap between tiles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros (wrapper)
     - organization
   * - record store
     - 6 x fakeram_256x64 (``bru_sram_1rw_256x64``)
     - two tile buffers of three 64-bit slices, loader writes one while the sequencer reads
       the other
   * - checkpoints
     - 16 x fakeram_256x128 (``bru_sram_1rw_256x128``)
     - bank p mod 16, address slot x 16 + p/16
   * - replay words
     - 16 x fakeram_256x64 (``bru_sram_1rw_256x64``)
     - bank p mod 16, address j x 16 + p/16, j = i mod 16
   * - target pixels
     - 4 x fakeregfile_128x64 (``bru_sram_2p_128x64``)
     - bank p mod 4, address buffer x 64 + p/4
   * - remaining color
     - 4 x fakeregfile_64x64 (``bru_sram_2p_64x64``)
     - bank p mod 4, address p/4

Each lane owns 16/``LANES`` checkpoint and replay banks and 4/``LANES`` target and remaining-color
banks, so no bank is shared between lanes. A lane at sweep position k uses local bank
k mod (16/``LANES``). Every read of a pair, in every pass, is sampled at the same lane offset,
and every checkpoint or replay write D cycles after it, with D odd. The bank written in a cycle
then differs from the bank read in it, across pass and tile boundaries too, for any ``LANES``
that divides 16. A pixel returns to its lane every 256/``LANES`` cycles, which bounds D.
The single-port wrappers assert that no bank is read and written in one cycle.

The kit's models of these macros are not used. Each has its own simulation model with the
macro's pins (``models/``). The macro views are typical-only, so the constraints derate them by
10%, and every timing figure that rests on them is an estimate.

Numerics
--------

Pixel math is done with FP16 significands. Its exponent is carried in FP32's range (the TF32
layout) so that no product of a pair overflows or underflows before the FP32 tile sum. A fixed
FP16 exponent range cannot hold the nine gradients of one pair at once. A round Gaussian of
sigma 300 px at dx = 400 gives a conic-a term near 2 x 10\ :sup:`5`, above FP16's 65,504, while
late in training a mean gradient of 10\ :sup:`-7` lies below FP16's normal range. TF32 converts
to FP32 exactly, which is the same as carrying each factor's exponent separately and adding it
in the conversion.

The conic is carried as triangular factors (p, q, r). The exponent is formed as
-0.5 (u\ :sup:`2` + v\ :sup:`2`) with u = p dx + q dy and v = r dy, which cannot become positive.
A conic (a, b, c) rounded to FP16 can have a negative determinant for a long thin Gaussian, and
the exponent then comes out positive far from the centre. The offsets are formed in FP32 from the
FP32 mean and then rounded, so no square of a pixel distance is formed in FP16.

A skipped pair (exponent not finite or below ln(1/255), alpha below 1/255, T already zero) and
a pair at which the pixel ends store alpha = G = 0 in the replay word. The backward pass forces
all nine gradients of such a pair to +0 and keeps S by selection, so an infinite intermediate
value of a skipped pair can never turn into a NaN in the tile sum.

A record can still carry an infinite or NaN sum. An FP16 infinity or NaN in a record's color, or
an infinite opacity, is not a skip condition. The color reaches dL/dalpha through (c - S), and
then S carries it into every Gaussian in front of it in the tile. Finite inputs give a
non-finite sum only when the Gaussian's mean lies far outside the pixel coordinates.

For a pair that is not skipped, u\ :sup:`2` + v\ :sup:`2` is at most 2 ln 255, so u and v stay
within 3.33 in magnitude, and G is at most 1, alpha at most 0.99 and T at most 1. The list-end
color and S are weighted means of FP16 colors, so they stay within 65,504, which bounds dC by
262,016 and c - S by 131,008. A is then at most 1.03 x 10\ :sup:`11` in magnitude, and g at
most 6.7 x 10\ :sup:`15` with an opacity of up to 65,504. With the mean inside the pixel
coordinates (0 to 65,550), dx and dy are within 65,550, and the magnitudes below bound every
intermediate value and tile sum. A record's sums run over the 256 pixels of the tile, and the
other Gaussians of the list enter only through the list-end color and S.

.. list-table::
   :header-rows: 1

   * - gradient
     - one pair, at most
     - tile sum, at most
   * - color r, g, b
     - 2.6 x 10\ :sup:`5`
     - 6.6 x 10\ :sup:`7`
   * - opacity
     - 1.0 x 10\ :sup:`11`
     - 2.6 x 10\ :sup:`13`
   * - mean x
     - 1.5 x 10\ :sup:`21`
     - 3.8 x 10\ :sup:`23`
   * - mean y
     - 2.1 x 10\ :sup:`21`
     - 5.3 x 10\ :sup:`23`
   * - conic a, conic c
     - 1.4 x 10\ :sup:`25`
     - 3.7 x 10\ :sup:`27`
   * - conic b
     - 2.9 x 10\ :sup:`25`
     - 7.4 x 10\ :sup:`27`

These bounds are derived from the number rules of the interface page, and rounding is left out of
them. The largest reachable magnitude is therefore at most 7.4 x 10\ :sup:`27`, on the conic-b sum,
a factor of 4.6 x 10\ :sup:`10` below FP32's largest finite value of 3.40 x 10\ :sup:`38`. TF32 has
the same range, so no tile sum overflows from finite inputs in this range.

A mean farther out can overflow a conic sum, though not the mean, opacity or color sums, which stay
below 5.3 x 10\ :sup:`23` for any finite input. Where a conic factor is zero, a pair still blends
far from the mean along the free direction, limited only by the FP32 mean, and where p dx cancels q
dy the offset reaches 5.9 x 10\ :sup:`13`. The run record of the tile sums
(``runs/eco1_overflow.rst``) bounds each sum in this way and gives a case, tile 135 of bench run
``not_finite``. A Gaussian with p = q = 0 and its mean at x = -2\ :sup:`62` has
finite conic-a pair terms of up to 4.97 x 10\ :sup:`37`, and their sum overflows to -inf at every
``LANES``. Release 1.2 flags such records in ``ERROR``.

Record latency
--------------

The record latency ``K_REC`` counts from the edge at which the replay bank samples the address
of a Gaussian's last pixel to the cycle in which ``east_valid`` is high with its record. The
accumulator downstream books its read-modify-write slots on it, so the lane reduction and the FP32
sums take no extra stages.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - replay bank read and bank register
     - 2
   * - lane read mux and transport
     - 1
   * - backward pair math
     - 15
   * - input register, cross-lane sum (2 per level)
     - 1 + 2 log\ :sub:`2` ``LANES``
   * - accumulation of the last position and fold
     - 4
   * - east register
     - 1
   * - total at ``LANES`` = 1
     - 24

Clocks and resets
-----------------

``clk_core`` clocks every register and macro of the datapath. ``clk_apb`` clocks only the APB
side of ``bru_regs``. The two are asynchronous. The configuration is held in the core's own
register, loaded between tiles through a request and acknowledge handshake whose APB-side data
registers the APB reset does not clear, so they stay stable while a transfer is under way.
Status and counters cross back through a second handshake. Every crossing goes through a
two-flop ``bru_sync``.

Each domain has a ``bru_reset_sync``: asynchronous assertion and synchronous release in two
flops, followed by two plain flops. The logic reset, the clock-gate forcing and the port gating
are taken from the last flop, so the reset asserts on a clock edge as well. An asynchronous
assertion that reached ``west_ready`` through a gate could fall just at the binning unit's
sampling edge and leave its flops disagreeing about a beat. Registers take the reset
synchronously, so that every functional flip-flop can become a scan flip-flop (the ASAP7 scan
flop has no asynchronous reset). The enable of every unit clock gate is forced on while its
domain is in reset, so that gated registers see the edges that reset them. ``west_ready``,
``east_valid`` and ``apb_pready`` are ANDed with their domain's logic reset.

Clock gating is done at two levels. Unit gates (the kit's ``ICGx1`` behind ``bru_clock_gate``)
stop each idle lane, the reduction and the loader. Their enables come from the sequencer's
always-on logic and cover every pair still in a pipeline. Behind them, each of the 54 macro
clock pins has a gate of its own inside its SRAM wrapper (``bru_macro_clock_gate``), so that a
macro is clocked only in a cycle in which its port is accessed.

.. list-table::
   :header-rows: 1

   * - macros
     - clock pin
     - gate enable
     - gate clock
   * - record store (6), checkpoint (16), replay (16)
     - ``clk``
     - ``read_en | write_en`` of the wrapper
     - ``clk_core`` (record store), lane clock (checkpoint, replay)
   * - target pixels (4)
     - ``rclk``, ``wclk``
     - ``read_en``, ``write_en``
     - ``clk_core``
   * - remaining color (4)
     - ``rclk``, ``wclk``
     - ``read_en``, ``write_en``
     - lane clock

The macro gate drives the macro pin directly, so it is the kit's ``ICGx5`` in the low threshold
flavour (about 57 ps at SS into the 27 fF of a macro clock pin and its wire). The unit gates'
``ICGx1`` would give 385 ps of slew there, beyond the macro's 227 ps maximum transition. The
macros need no clock edge in reset, so the macro gates take the port enables alone, which are 0
in reset. Only the unit gates are forced on in reset. With one lane, a backward pair clocks five
macro pins, a forward pair two and a replay pair three, and the workload averages 3.3 of the 54
pins per cycle.

Once the last record of the last tile has left and no beat is offered, every gate is closed and
no macro is enabled. The clock tree is built from a root at the centre of the core. Each macro
gate is placed beside its macro's clock pin and hung on the net that feeds the nearest
registers' leaf, so that the macro pins are balanced with the registers that talk to them.

Test
----

``scan_mode`` selects ``clk_core`` for the APB domain through ``bru_clock_mux`` and bypasses both
reset synchronizers, so the shift mode has one clock. Eight chains are stitched by location after
global placement, with lengths within 5% of each other, and stitched again over the same strips
once the clock tree stands, with the flops of each clock leaf next to each other on their chain,
so that few scan hops cross between leaves and need hold cells. Unit and macro clock gates take
``scan_en`` on their test enable, so every macro is clocked while the chains shift. In the functional mode ``scan_mode`` and ``scan_en`` are 0 by case analysis, and in
the shift mode both are 1.

Timing budgets
--------------

The targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk_core``
     - 0.9 ns (func), 10 ns (shift)
   * - ``clk_apb``
     - 10 ns, asynchronous
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - west inputs, ``west_ready``
     - 360 ps input and output delay
   * - east outputs
     - 405 ps output delay
   * - APB
     - 4 ns each way
   * - derates
     - 5% early and late on cells and nets, 10% on the macros

Port delays count from the mean clock arrival at the registers. Every west input and east output
is registered at the pins, so a port path is one wire and one register.

Floorplan
---------

The outline is a rectangle 1.3 wide by 1 high at 60% utilization, counting standard cells and
macros over the core area. The macros take 39,981 um\ :sup:`2`
(16 x 1,404.5 + 22 x 702.2 + 4 x 280.9 + 4 x 234.1). The cell area is taken from the routed
area of the first full pass, which includes scan flops, hold buffers at the macro inputs, taps,
the clock tree and repair. With about 13,000 um\ :sup:`2` of routed cells the core is about
88,300 um\ :sup:`2`, or 339 by 261 um. The outline is fixed at RTL freeze from the measured
figure.

The north variant keeps the width and gives up a strip along the north edge so that the same
cells and macros fill 66% of the smaller core, about 24 um at the figures above. It is
re-implemented from the same netlist.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - north row, along the north edge
     - lane 0's checkpoint and replay banks (replay banks stacked in pairs to the 84 um of a
       checkpoint bank), target and remaining-color banks; columns paired so that their pins
       face a shared channel holding the bank registers
   * - south row, along the south edge
     - lane 1, mirrored
   * - central band
     - lane datapaths (lane 0 above the centre line, lane 1 below), record broadcast running
       west to east
   * - west end
     - tile loader and record store, west pins
   * - east end
     - lane reduction, accumulators, east register, east pins
   * - north edge, west end
     - APB pins and ``bru_regs``

The macros sit flush with the north or south core edge so that no short rows are left, and the
north row is placed relative to the north edge, so the north variant moves it down with the edge.
West and east pins lie at fixed coordinates inside the part of the edge that both outlines share,
centred on the band, and south pins at fixed coordinates, so the north variant keeps them
exactly. North pins keep their order and move with the edge.

Spare cells
~~~~~~~~~~~

Both floorplans carry spare cells for fixes that change only metal and vias. They are placed
into the free sites of the routed layout by the spare stage, so no cell or wire of the routed
layout moves. There are two kinds of group.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - reach
   * - full cluster
     - 2 ``INVx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``,
       ``XNOR2x1``, 2 ``BUFx4``, 2 ``SDFHx1``, ``TIELOx1``, ``TIEHIx1`` (16 cells)
     - within 40 um of every standard cell
   * - small group
     - ``INVx1``, ``NAND2x1``, ``NOR2x1``, ``BUFx4``, ``TIELOx1`` (5 cells)
     - within 20 um of every standard cell

Reach is the Manhattan distance between cell centres, from each start cell to the nearest
unused spare of each type, where a cluster's inverters, gates and buffers count for the small
types too. A spare wired in from 40 um away adds about 80 um of wire, out and back, which costs
about 35 ps on the live driver, 45 ps in the spare and 9 ps of wire at SS, or roughly 90 ps,
against about 15 ps for a spare beside the net. The cells most fixes need (inverters, 2-input
gates and buffers) are therefore kept within 20 um, and the rest within 40 um. The drive is the
smallest one the layout allows, except the buffers, whose drive of 4 can repair a slow net.

The mix follows the function histogram of the patched netlist (76,124 cells).

.. list-table::
   :header-rows: 1

   * - function
     - share of cells
     - spares that build it
   * - flops
     - 26.0%
     - ``SDFHx1`` (a lost or added register)
   * - inverters
     - 19.1%
     - ``INVx1``
   * - AND-OR and OR-AND gates (AO32, AO21, AO22, OA21, OA22 and larger)
     - 26.9%
     - ``AOI22x1`` and ``OAI22x1`` with an inverter, an input tied for the 21 forms, or
       ``NAND2x1`` and ``NOR2x1`` in two levels
   * - AND and OR gates, 2 to 5 inputs
     - 12.8%
     - ``NAND2x1`` and ``NOR2x1`` with an inverter
   * - full adders, majority, XOR and XNOR
     - 8.6%
     - ``XOR2x1`` and ``XNOR2x1``
   * - NAND, NOR, AOI and OAI
     - 6.2%
     - ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``
   * - buffers
     - 0.3% (hold and repair buffers come later, in the layout)
     - ``BUFx4``

Clock gates and tie cells make up the last 0.1%. The mix is kept as planned.

Each group takes the threshold flavour (RVT or LVT) that most start cells within 10 um of its
place use. SLVT is kept for the last repair of the routed design and is never used for spares.

Groups sit on regular grids over the areas where standard cells are placed. The central band is
the widest stretch of the core that no macro row crosses. It carries two diamond lattices, with
rows R apart and points 2R apart, alternate rows offset by R, which leave no point farther than R
from a lattice point: R is 15 um for small groups and 33 um for clusters. That leaves 5 to 7 um
for the spread of a group (its cells lie within 5 um of its first cell) and for the move from a
lattice point to free sites. The channels between the macro columns and the areas beside the
smaller macros carry levels counted from the core edge inwards, every 22 um for small groups
and every 58 um for clusters, with one group in each gap at a level, or several 2R apart where a
gap is wider. A group that adds no reach is taken out again, and a group is added where a start
cell is still beyond reach.

A group uses free sites only, outside the macro halos (the rows are cut 1 um around each macro)
and off the tap cells and their column in the rows above and below. The block has no pin
placement blockages. No start M1 wire may lie over a spare cell, each spare pin needs at least
two M2 tracks free of start wiring over it, and the M2 shapes of the flops and XOR gates must
stand 36 nm clear of start M2 on their own and the neighbouring tracks, so that the ties and
later fixes can reach the pins.

Every spare input, the flops' D, SI, SE and clock pins included, is tied low by its group's
TIELO, so every spare output is a known constant. The cluster's TIEHI is left for fixes that
need a 1, and every output is left open. Spare flops are therefore no clock sinks and no chain
members: their clock pins are held low off the tree and their scan inputs are tied, so the clock
tree and the 8 chains are unchanged. Only the tie nets are routed. The routing session reads the
placed layout from its DEF, turns every other net into special wiring with its own shapes so
that the router can neither move nor repair it, routes the tie nets and copies their wiring
back into the database. The top routing layer stays M7. Every spare and tie net is marked
don't-touch.

With the spares counted, utilization rises by about 0.2 points on each floorplan (142 um\ :sup:`2`
of spares on base, 127 um\ :sup:`2` on north). The spare map of each floorplan, with the
groups' places and cells, is in the integration notes.

Power
-----

Signal routing is limited to M1 to M7. M8 and M9 carry the block's supply mesh, with the supply
pins on M9. The rails are M1 followpins, M5 and M6 straps (over the macros too, reaching their
M4 supply pins) and the M8 and M9 mesh.

The IR analysis feeds each rail at pad footprints on the M9 pins at a 50 um pitch, which the
integration notes give to chip integration as the connection the block needs. It runs at the
slow corner, where fixed macro power draws the most current, with the macro powers of the
statement of work: 4 mW per 256x128 macro, 2.5 mW per 256x64 and 1.5 mW per two-port macro, or
131 mW in all. That is about 1.5 W/mm\ :sup:`2` over the base core and 1.6 W/mm\ :sup:`2` over
the north core. The budget is 3% of 0.63 V, or 18.9 mV, per rail. The M8 and M9 pitch is sized
for the north variant.

Sizing
------

``LANES`` (1, 2 or 4) is set from the first full synthesis to the value whose cell count comes
nearest 80,000, within the 110,000 cells that one sign-off run fits. A lane synthesized to about
58,000 cells, twice the first estimate, because its 57 arithmetic pipelines alone take about 41,000.
The block then counts 77,180 cells at ``LANES`` = 1 and 145,305 at ``LANES`` = 2, so ``LANES`` is 1
(``runs/sizing_synthesis.rst``). A tile of N Gaussians takes 768 N cycles.

With one lane, that lane owns all 16 checkpoint and replay banks and all four target and
remaining-color banks, so the north and south macro rows both belong to it, and its datapath lies
along the centre of the band.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - change
     - commit, sign-off run
   * - 1.0
     - first release
     - 504df1a, release-3
   * - 1.1
     - a clock gate in front of each of the 54 macro clock pins
     - dd0c692, release-5
   * - 1.2
     - ``ERROR.gradient_not_finite``, made as a functional ECO on the routed databases of 1.1
     - e8e2957, release-8 (first 94bcf54, release-7, with the same layouts)
   * - 1.3
     - spare cells for metal-only changes, placed into the routed layouts of 1.2
     - not signed off: candidate b895b25, release-10 (SIGNOFF FAIL on one pending goal; see the README)
   * - 1.4
     - ``CONTROL`` taken before the next header, core-register reads across a core reset, 1 - alpha
       exact in FP32, made as a new layout with the spare cells of 1.3
     - 65bf574, release-11; again at ff6ced7, release-13, with its extra cases in the sign-off
       configuration

Release 1.2 lets software see that a record with an infinite or NaN sum has left. The
accumulator downstream adds such a record into the parameter gradients like any other, so a
sticky bit is kept from which a batch can be discarded. The port behaviour is given in the
interface page (sections Registers, Resets and Collisions). Ports, record format, record latency
(24 cycles), throughput and every other register stay as in release 1.1.

In the reduction, one register forms a pulse from the east record register and its valid, with
an AND over each of the nine 8-bit exponent fields and an OR over the nine. It is a stage of its
own beside the record path, so the record and its latency are untouched, and the pulse is high
in the cycle after the record is on the port. The reduction's clock gate stays open for the drain
period after the last pair, so the pulse register returns to 0 after the record and cannot set
the bit again after a clear. In the register file the sticky bit ``error_gradient_not_finite``
sits beside ``error_count_over`` and is set in the cycle after the pulse. Its clear is held in
``status_clear_gradient``, a one-bit APB-side register loaded with write-data bit 1 where
``status_clear`` is loaded with bit 0. ``status_clear`` keeps its name and width, because the ECO
matches start registers by name. The clear travels with the existing status handshake, whose
request is synchronized and whose data is held while it is pending, so no new crossing is
formed. ``apb_pwdata[1]`` is read for the first time. The change adds three registers and an
estimated 40 to 70 gates before buffering.

The release 1.1 RTL, testbench and flow scripts stay as they are, so make still rebuilds the
release 1.1 routed databases, which are the start of the ECO. The RTL and testbench changes are
patches in ``eco/`` that make applies to a copy of the frozen sources in the build folder
(``make eco-src``). The patched RTL is synthesized with the release's own settings, and a
scripted ECO stage copies the fan-in cones of the changed and new registers into each
floorplan's routed database, matching registers by name, and sweeps the gates left dead. Before
the patch, each rebuilt start DEF and GDS is compared with checksums committed by the run that
first built them, and a mismatch stops the stage.

Every start cell is locked at its place and size, so only new cells are placed. A changed net
that needs repair gets new buffers. The three new flops are scan flops, each stitched into the chain
whose flops lie nearest and hung on an existing leaf of its clock. The longest chain then has
at most 2,475 flops against the shortest's 2,471, 0.2% apart where 5% is allowed. ``apb_pwdata[1]`` gets one input buffer
under its pin, as every other read input has. The wires of the changed nets are removed and
routed again, followed by fill, extraction and repair limited to the new and changed nets. The
new path from the pulse register at the east end to the sticky bit at the west end of the north
edge runs about 420 um, which is estimated at about 400 ps at SS against the 0.9 ns cycle.

The ECO layouts of both floorplans are signed off by a configuration of their own, with the
locked limits and a design description that names the patched RTL and testbench. Its frozen set is the start
database's ports, pins, pin order, outline, placement and clock tree, with the swept gates and
the added clock sinks as the listed exceptions.

.. list-table::
   :header-rows: 1

   * - release 1.2 target
     - limit, each floorplan
   * - start cells moved
     - none
   * - cells added
     - at most 200
   * - nets rerouted
     - at most 1,000
   * - hold cells
     - no more than release 1.1 (3,768 base, 3,273 north)
   * - workload power at SS
     - at most 220 mW
   * - every other target
     - as for release 1.1

Release 1.3 adds the spare cells described in the floorplan section (Spare cells) to the routed
release 1.2 layouts of both floorplans. Function, ports, record format and latency, registers,
scan chains and the clock tree stay as in release 1.2. The release 1.1 flow and the ECO 1 stage
stay as they are, so make rebuilds the release 1.2 layouts, and each rebuilt final DEF and GDS
is compared with the checksums recorded by the run that first built them
(``runs/spares_start.sha256``, run spares-start-1) before any spare is placed.

The spare layouts are signed off by a configuration of their own with the locked limits, release
1.2's design description and its patched netlist. Its frozen set is the release 1.2 layout's
ports, pins, pin order, outline, placement and clock tree, with the spare cells and tie nets as
the only exceptions.

.. list-table::
   :header-rows: 1

   * - release 1.3 target
     - limit, each floorplan
   * - start cells moved, removed or resized
     - none
   * - nets rerouted
     - none
   * - cells added
     - the spare map's count, at most 1,500
   * - reach to the nearest unused spare
     - 20 um for INV, NAND2, NOR2, BUF and TIELO, 40 um for the rest
   * - utilization with the spares
     - at most 60% base, 66% north
   * - hold cells
     - no more than release 1.2 (3,768 base, 3,273 north)
   * - workload power at SS
     - at most 220 mW
   * - setup and hold in both modes at SS and FF, IR drop, pins, chains
     - as for release 1.2

Release 1.4 has the core take a ``CONTROL`` write before it accepts the next header, keeps a
core-register read that the core took before a core reset, and forms 1 - alpha exactly in FP32.
The port behaviour is given in the interface page (sections Tile stream, Tile computation,
Registers and Collisions). Ports, record format, record latency (24 cycles), throughput, the
other registers and the spare cells stay as in release 1.3.

The configuration crossing is a four-phase handshake. The APB side launches a transfer of
``CONTROL`` after a write, or whenever the core reports through its ``config_valid`` level that
it holds no copy, which it does from a core reset until its next take. A level held that long
cannot be missed by a short core reset. A write made while a transfer is on its way is sent by
the next one. Release 1.4 adds a third level, ``config_owed``, which is set in the APB domain at
the edge that samples a ``CONTROL`` write's setup phase, or by the launch that follows a core
reset, and falls when the acknowledge of a transfer with no later write returns. A launch at the
edge of a write carries the value before it, and the write stays owed. The level crosses through
a two-flop synchronizer. The loader accepts no header while the synchronized level is high or a
copy waits in the core, so no tile starts under a value older than a write that completed before
its header was accepted. The loader counts as between tiles whenever it waits for a header,
after a dropped header too.

In the worst case a write is sampled at the ``clk_apb`` edge W at which a transfer of the old
value is launched. That transfer's acknowledge is seen at W + 2 and its request falls at W + 3,
the acknowledge is seen low at W + 5, the write's own transfer is launched at W + 6 and taken by
the core before W + 7, and ``config_owed`` falls at W + 9. Each of the three synchronizer
crossings into the APB domain can resolve one edge late, and the loader sees the level fall
about three ``clk_core`` cycles later. The write completes at W + 1, so the core takes it at most
eight ``clk_apb`` cycles and a waiting header is accepted at most twelve ``clk_apb`` cycles after
the write completes.

A write that completes while a tile loads waits for the loader. Let T be the ``clk_core`` edge that
accepts the tile's last target beat, or a beat that the loader drops, and t the edge at which the
core can next take a copy: the second edge after T, or the third after a header with N above 256,
so t is at most 2.7 ns after T. In the worst case a transfer of an older value is waiting and the
write is not yet sent. The core takes that transfer at t, and the chain above runs from the last
``clk_apb`` edge at or before t in place of W: with each crossing late, the write is taken less
than 90 ns after t, ``config_owed`` falls at most 120 ns after t, and a waiting header is accepted
at most four ``clk_core`` edges (3.6 ns) after that. Counted from T, the core takes the write
within 92.7 ns, ten ``clk_apb`` cycles, and a waiting header is accepted within 126.3 ns, thirteen
``clk_apb`` cycles. A write that completes less than three edges after T may complete before the
core takes the waiting transfer, which the chain from W assumes, and the chain from t bounds it
too. ``CONTROL`` is written between batches, so this costs no throughput.

In the status crossing the core sets the acknowledge only when it serves a request, which it
does only out of reset, and clears it only when the request falls. The core reset does not clear
it. ``snapshot`` is therefore loaded once for each request and held from the acknowledge until
the request falls, across a core reset too, which its qualified crossing and the 900 ps bound of
the constraints rely on. A read that the core took before a reset returns the sampled value, or
``apb_pslverr`` when the APB domain sees the reset first. A request that arrives while the core
is in reset is served after it, or dropped with ``apb_pslverr`` once the APB domain sees the
reset.

The forward unit forms 1 - alpha with an FP32 adder of the same two-cycle latency, and its whole
result feeds the FP32 transmittance product. alpha is a TF32 value of at least ``ALPHA_MIN``,
above 2\ :sup:`-8`, so its last bit weighs at least 2\ :sup:`-18` and 1 - alpha is exact in
FP32. A TF32 1 - alpha carries a relative error of up to 2\ :sup:`-12` into every layer, and a
pixel that blends 256 layers just above ``ALPHA_MIN`` then misses the accuracy bound of the
interface page by a factor of about three.

The wider multiplier operand changes most of the transmittance multiplier, which a functional ECO
on the routed layouts could only place into scattered free sites. Release 1.4 is therefore a new
layout of the RTL with the patches of ``eco/`` and ``eco2/`` applied, made by the release 1.1
flow scripts and floorplans unchanged, with the release 1.3 spare stage run on the routed
result. The ECO 1 stage and the start checksums of releases 1.2 and 1.3 are not part of its
build. The layouts are signed off by a configuration of their own with the locked limits and the
design description of the twice-patched RTL. It has no frozen set, because a new layout has no
signed-off start, and the spare stage's own check compares each spare layout with the routed
layout that the same build made.

.. list-table::
   :header-rows: 1

   * - release 1.4 target
     - limit, each floorplan
   * - setup and hold in both modes at SS and FF, IR drop, pins, chains, utilization, SLVT share
     - as for release 1.1
   * - hold cells
     - no more than release 1.0 (6,794 base, 6,347 north), as for release 1.1
   * - workload power at SS
     - at most 220 mW
   * - spare cells
     - as for release 1.3, against the routed layout before the spare stage
   * - record latency and throughput
     - as for release 1.2
