Top-level testbench
===================

The testbench ``bru_tb`` (``tb/bru_tb.sv``) drives ``bru_top`` through its ports only. It reads a
west stream and the expected east records of one run from ``tests/cases``, which the reference
model writes (``make cases``), and checks every record bit for bit and at the exact core edge at
which the specification places it. A run is chosen with ``+test=NAME`` and passes when its last
line is ``BENCH PASS``. ``make bench`` runs every one of them in the two-state build that
sign-off uses, and ``make bench-sim`` in the four-state simulator.

Release 1.2 adds ``ERROR.gradient_not_finite``. Its testbench is the locked one with the patch
``eco/tb.patch``, and its model and cases come from ``eco/model.patch``. ``make eco-bench``
applies them to a copy in the build folder together with the RTL patch and runs all twelve runs
there. ``make eco-bench-idle``, ``make eco-bench-reset`` and ``make eco-model-test`` do the same
for the idle test, the short core reset test and the model's own test. Without ``+cases`` the
patched testbench reads ``build/eco1/src/tests/cases``, because the sign-off of release 1.2 runs
it with the run names alone. The rows marked release 1.2 below hold for the patched testbench
only.

Three extra runs of release 1.2's function, ``residual_round``, ``product_tie`` and ``tile_bits``,
are aimed at mutants that the twelve runs let through: rounding ties in the far path of the FP32
residual adders and in the forward color products, which reach the records only where they
carry the residual across a TF32 rounding point, and a tile number bit kept in a lane's tag slot
from the wrong record. Their cases are in
``tests/extra`` (``tests/extra/README.rst``), written by ``model/gen_extra_cases.py`` from the
patched model; the patched testbench plays them unchanged, in its ``stress`` and ``backtoback``
modes, with ``+cases=tests/extra/RUN``. ``make eco-extra-bench`` runs all three, and
``make eco-extra-cases-check`` holds the files to their generator. The sign-off configuration of
release 1.3 lists them as an extra bench, which counts for coverage and mutants but not at a
release, where the twelve runs alone bind. Release 1.4 plays the same three runs with cases that
the same generator writes from its own model into ``tests/extra_eco2`` (``make
eco2-extra-cases``, ``eco2-extra-cases-check``, ``eco2-extra-bench``), and its configuration
lists them as a second extra bench.

Checks
------

Every run makes the checks below.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - record contents
     - tile number, Gaussian index and the nine FP32 gradients equal the model's record
   * - record order and time
     - Gaussian N-1 first, each record ``K_REC`` cycles after its last replay read, the tile's
       first pair ``START_DELAY`` cycles after its last target beat or at the end of the
       previous tile, whichever is later
   * - west acceptance
     - every accepted beat is the stream's next beat, and no beat is taken past the stream
   * - ports in reset
     - ``west_ready``, ``east_valid`` and ``apb_pready`` are 0 from the second edge of a reset
       on, and do not change between a reset pin's fall and the next edge
   * - unknown outputs
     - ``east_valid``, ``west_ready`` and ``apb_pready`` are never unknown after reset, nor
       ``east_data`` while ``east_valid`` is 1
   * - APB transfers
     - two cycles for every transfer to a register outside the core, the bus carrying a
       CONTROL write of the opposite data while ``apb_psel`` is low
   * - counters
     - ``RECORDS``, ``TILES`` and ``STATUS`` at the end of the run
   * - ``ERROR`` (release 1.2)
     - both bits at the end of the run equal those set by the records and headers seen since
       the last core reset or clear. A record sets bit 1 when its expected sums have an all-ones
       exponent, a header with N above 256 sets bit 0. The model's ERROR bits of each tile
       (``RUN.error``, one line per tile: number, then the bits at LANES = 1, 2 and 4) must agree
       with the expected records and headers
   * - end
     - no record after the last one, over a quiet spell of four sweeps

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stream and driver
   * - ``small``
     - tiles of N = 0, 1, 16, 17 and 2, then the bench's own tile with infinite targets
   * - ``backtoback``
     - two tiles, the second loading while the first runs, with 30% idle cycles on the west port
   * - ``stress``
     - wide, thin rotated, far vertical, ending and threshold Gaussians
   * - ``endskip``
     - pixels that end inside a segment and pairs skipped near the end
   * - ``boundary``
     - segment boundaries at N = 2, 18 and 5
   * - ``core_reset``
     - core resets while a tile's records, its target beats and its forward pass arrive, and
       with the lanes idle
   * - ``apb_reset``
     - APB resets during a transfer's answer and while a tile loads, the latter with a
       ``CONTROL`` write of 0 still waiting for the tile boundary; the core keeps its
       configuration
   * - ``apb``
     - register map, read-only and unmapped addresses, ``CONTROL.enable``,
       ``ERROR.count_over`` and a STATUS read cut short by a core reset
   * - ``workload``
     - the throughput workload, which prints the figure ``cycles``
   * - ``random``
     - six random tiles with 15% idle cycles on the west port
   * - ``late``
     - twelve tiles of one to four Gaussians, each tile's last target beat held until 28 down
       to 8 cycles before the previous tile's last sweep ends
   * - ``not_finite`` (release 1.2)
     - thirty-seven tiles sent one at a time, with ``ERROR`` read and written between them, two
       core resets, and APB reads in scan mode at the end, as described below

The ``late`` run makes tiles start 0 to 20 cycles after the previous tile's last sweep, while
the previous tile's last records still leave the lanes, so that the start delay and the end of
the previous tile both bound the schedule.

The ``small`` run ends with a tile that the bench writes itself and that the model does not
see. It holds one black Gaussian at (7.25, 7.5) with p = r = 1, q = 0 and opacity 0.05, and
every target pixel is (+inf, -inf, +inf). Each blended pair then has dC = (-inf, +inf, -inf)
and d = 0, so the number rules of the specification give the record without the model: NaN
(``0x7FC00000``) in the six geometry and opacity sums and ``0xFF800000``, ``0x7F800000``,
``0xFF800000`` in the color sums. The Gaussian blends 14 pixels with weights that add up to
well below 1, so the color sums would stay finite if an infinite dC were multiplied as a
large finite number.

In the ``apb_reset`` run the stream stops inside a tile while ``CONTROL`` is written 0 and
the APB domain is reset, and the next header comes 20 cycles after the tile's last beat. The
write is still waiting for the tile boundary when the reset returns the register file to its
defaults, so the core goes on with the enable that it holds and must take that header.

Non-finite records
------------------

In release 1.2 the ``workload`` run reads ``ERROR`` about every 40 APB cycles while its
records leave, and each read must return 0. The reads do not change its cycle count (538,486).
Every run ends with the ``ERROR`` check above, so run ``small`` must end with bit 1 set by its
tile with infinite targets, and run ``apb`` checks bit 1 as 0 beside ``count_over``.

Run ``not_finite`` takes its tiles in this order:

.. list-table::
   :header-rows: 1

   * - tiles
     - contents
     - checks
   * - 130
     - an infinite red color in a Gaussian that blends no pixel
     - finite records, ``ERROR`` reads 0
   * - 131
     - an infinite red color in the third of four Gaussians
     - ``ERROR`` reads 2, and still 2 after writes of 0 and of 1
   * - 132
     - a dropped header
     - 3, then 2 after a write of 1 and 0 after a write of 2
   * - 133, 134
     - a NaN green color in the second of four Gaussians, then a dropped header
     - 2, then 3, then 1 after a write of 2 and 0 after a write of 1
   * - 135
     - a conic-a sum that overflows from finite inputs
     - 2, then 0 after a write of 3 during which the core clock is held low through five
       ``clk_apb`` edges
   * - 136 to 140
     - one Gaussian with an infinite color each, read trials
     - the core edge that takes a request is found
   * - 141 to 143
     - the same, write trials
     - the clear taken one edge after the set, at its edge, and one edge ahead of it
   * - 144
     - the same
     - 2 before the core reset
   * - 145
     - eight finite Gaussians, hit by a core reset in the forward pass
     - the ``ERROR`` read at the first ``clk_apb`` edge after the reset ends with
       ``apb_pslverr`` or reads 0, and later reads give 0
   * - 146
     - two finite Gaussians after the reset
     - records and counters since the reset, and ``ERROR`` reads 0
   * - 147 to 150
     - four Gaussians each: an infinite blue color in the first, a NaN blue color in the last,
       an infinite green color in the second, a NaN red color in the third
     - 2 after each, then 0 after a write of 2
   * - 151
     - four Gaussians, the second with +inf and the third with -inf in all three colors, over
       the same pixels, so that each pixel's color sum meets infinities of both signs and
       becomes NaN
     - 2, then 0 after a write of 2
   * - 152
     - four finite Gaussians, hit by a core reset whose logic reset asserts at the edge that
       loads the east register with the tile's third record
     - the first two records, then ``east_valid`` held at 0 through the reset: the register
       takes the third record at that edge, and only the logic reset's gate keeps it off the
       port
   * - 160 to 173
     - finite tiles at the edges of what the other runs reach: colors from 2 to 1000 (160),
       colors of both signs (161), conics with r = 0 and with subnormal factors (162), and
       tile origins from 2048 to 65535 (163 to 173), so that a pixel coordinate needs 12 to 17
       bits
     - records; ``ERROR`` reads 0 after them
   * - (none)
     - scan mode with ``clk_apb`` held low: an ID read and an ``ERROR`` read driven on core
       clock edges; then eight ID reads with ``clk_apb`` running
     - each read returns its value, and each read with ``clk_apb`` running is answered in as
       many core cycles as the first (2), since the APB domain takes the core clock alone in
       scan mode; after scan mode an ID read on ``clk_apb``

The records of tiles 131, 133, 135, 147 to 152 and 160 to 173 are checked against the model like any
other. Tiles 147 to 151 give each color channel an infinity and a NaN, and each channel's color sum
a NaN from infinities of opposite sign; they were added after mutant 26 of a seed 17 draw (the
infinity test of the blue color sum's second operand held false) survived the first seventeen tiles
(Mutant draws, section Draws on release 1.2). Tiles 152 and 160 to 173 and the scan mode reads were
added after a draw with seed 23 for the same reason. Sign-off accepts twelve bench runs at most, and
the locked bench has eleven, so the new cases of release 1.2 are all in run ``not_finite``. The case
of tile 135 is derived in the run record of the FP32 tile sums from finite inputs.

The two clocks are asynchronous, so the core may take a status request many ``clk_apb`` cycles
after it is raised. The write of 3 after tile 135 holds the core clock low from the first
``clk_apb`` edge of the access through five more, leaving out whole core periods so that the
bench's core-edge count stays on its grid, and the bit must still clear. The request data
registers must therefore keep the write data until the core has taken it, and not for one
``clk_apb`` cycle only, which every other access of the bench would allow.

A set and a clear meet only if the record sets the bit at the core edge that takes the write's
request, which the ports do not show. The run finds that edge with reads. Let P be the
``clk_apb`` edge that raises a request and e(P) the first core edge after it. For each trial
the bench chooses P, holds the last target beat of a one-Gaussian tile until the edge that
makes its record set the bit at e(P) + k, and starts an ``ERROR`` access whose setup phase
begins just after P - 2. Five reads with k = 0 to 4 return bit 1 set for every k below some K
and clear from K on, because a read samples the bit at the edge that takes it, before the set
of that edge. The RTL gives K = 2. Writes of 2 at k = K - 1, K and K + 1 must then leave
bit 1 at 0, 1 and 1, so the second one is the set in the cycle of its clear. The run fails when
the reads are not of this form or K exceeds 3, which the specification's four core cycles
allow.

Between tiles 143 and 144 the APB domain is reset twice, each time with the pin falling
between two ``clk_apb`` edges Q and Q + 1 while an ``ERROR`` write of 2 is under way. The
first write is taken at Q + 2, when the domain has entered reset, so its request is never
raised, and ``ERROR`` reads 2 after the reset. The second is taken at Q + 1 and raises its
request at Q + 2, so the clear reaches the core, and ``ERROR`` reads 0. The bench drops both
writes during the reset, and neither completes.

Each of these checks was seen to fail on at least one planted fault of ``tests/faults``
(``make eco-fault FAULT=tests/faults/eco1_NAME.patch``):

.. list-table::
   :header-rows: 1

   * - fault
     - first failing check of run ``not_finite``
   * - ``eco1_set_loses_to_clear``
     - the write taken at the edge of the set
   * - ``eco1_flag_kept_in_core_reset``
     - the reads after the core reset
   * - ``eco1_wait_for_core_keep_flag``
     - the read at the first ``clk_apb`` edge after the core reset
   * - ``eco1_request_at_take_edge``
     - the write taken one core edge after the set, and the first APB reset
   * - ``eco1_clear_without_data``
     - the write of 0
   * - ``eco1_clear_from_bit_0``
     - the write of 1, and the read trials
   * - ``eco1_flag_never_set``
     - tiles 131, 133 and 135
   * - ``eco1_flag_on_nan_only``
     - tile 135
   * - ``eco1_flag_on_every_record``
     - tile 130, and every read of the ``workload`` run
   * - ``eco1_flag_without_valid``
     - the write of 2 after tile 132
   * - ``eco1_clear_not_held``
     - the write of 3 with the core clock held

Release 1.4 runs
----------------

Release 1.4's testbench is release 1.2's with the patch in ``eco2/``, and its case files come
from the patched model. Four runs of its own check the mends. Sign-off accepts twelve bench runs,
and release 1.2 has twelve, so these four stand as an extra bench of the release 1.4
configuration. The planted faults of release 1.4 run them on a clean copy too, so a release still
requires them to pass. Each case file holds its tiles once, and the bench sends the stream again
after each core reset or case.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - fails on release 1.2 at
   * - ``control_reset``
     - four cases. ``CONTROL`` = 1 in force, the core reset (idle core, then in a tile's forward
       pass), ``CONTROL`` = 0 written during the reset and read back, the header of a tile of
       one Gaussian offered from then on: it must be refused for 2,000 cycles after the core
       leaves reset, and taken within twelve ``clk_apb`` cycles of a later write of 1. Then a
       reset of four edges with ``CONTROL`` = 1 kept, after which the waiting header must be
       taken within twelve ``clk_apb`` cycles of the domain leaving reset. Last, both domains
       reset and only the core held while ``CONTROL`` is written 1 and then 0
     - the header taken two core cycles after the core leaves reset, in the first two cases
   * - ``control_boundary``
     - tile A (N = 2) stops after its first record beat for 2,500 cycles, ``CONTROL`` is written
       (a) 1 and then 0 or (b) 0 alone in that gap, A's other beats follow every cycle and tile
       B's header is offered 0 to 3 cycles after A's last target beat. B must be refused at
       every offset, then taken within twelve ``clk_apb`` cycles of a write of 1
     - B taken in six of the eight cases: (a) at every offset, (b) at offsets 0 and 1
   * - ``status_reset``
     - with ``TILES`` = 2 and ``ERROR.count_over`` = 1, 42 reads of ``ERROR`` or ``TILES`` whose
       request is raised at ``clk_apb`` edge k while the core reset pin falls 4 to 34 core
       cycles after it and stays low for 4 to 48 edges (36 reads), plus six with the core
       entering reset one edge either side of the first core edge after k. Each read must
       return 1 or 2 without ``apb_pslverr``, or complete with ``apb_pslverr``
     - 24 of the 36 reads return 0 without ``apb_pslverr``
   * - ``remain``
     - one tile of 256 Gaussians with p = r = 1/2000, q = 0, the mean at the tile centre and
       opacity 0.00415, so that every pixel blends 256 layers just above ``ALPHA_MIN``; records
       checked bit for bit against the patched model, whose own test holds the tile to the
       accuracy bound (0.070 of the tolerance, against 2.79 with 1 - alpha in TF32)
     - records that differ from the patched model's, as in every other run

The six reads beyond the grid of 36 were added because the grid let the planted fault
``eco2_snapshot_in_reset`` through. Each run was seen to fail on at least one planted fault
(``make eco2-fault FAULT=tests/faults/NAME.patch RUNS=...``):

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - ``eco2_header_while_owed`` (the loader ignores the owed copy)
     - ``control_reset``, ``control_boundary``
   * - ``eco2_owed_ends_at_acknowledge`` (a write behind a transfer in flight is not owed)
     - ``control_reset``, ``control_boundary``
   * - ``eco2_status_acknowledge_reset`` (the core reset clears the acknowledge again)
     - ``status_reset``
   * - ``eco2_snapshot_in_reset`` (``snapshot`` reloads during the core reset)
     - ``status_reset``
   * - ``eco2_remain_rounded`` (1 - alpha rounded to TF32)
     - ``remain``

West handshake measurement
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-west-probe`` measures two figures of the interface page that no run asserts. It
applies ``tests/probes/west_bounds.patch`` to a copy of the release 1.4 bench and runs every run
at ``LANES`` 1 and 4. The patch adds four ``control_boundary`` cases whose last write in the load
gap is 1 (0 and then 1, or 1 alone, at offsets 0 to 3), and prints the ``clk_apb`` cycles from the
edge that accepts tile A's last target beat to the edge that accepts tile B's header. It also
counts, in every run, the header offers during which the header can be accepted at every edge
(``CONTROL.enable`` 1 in the core, no copy owed, the next buffer free), by the edge of the offer
that accepts the header. The figures are FIGURE lines; the probe has no verdict of its own, and a
run's verdict stays the bench's. With ``PROBE_FAULT=tests/faults/NAME.patch`` it measures a copy
of the RTL with that planted fault applied, in a build folder of its own.

Mutant survivors
----------------

The bench observes the block at its ports alone. The idle test (``make bench-idle``) builds the
same bench with the probes of ``tests/idle`` added and repeats the plain runs that end in an idle
spell. The probes are bound into the kit's clock-gate cells (``ICGx1`` of the unit gates,
``ICGx5`` of the macro gates) and into the macro models. A run fails on either of two events:

* a gated-clock edge or a macro enable during the idle spell of two sweeps after the last record,
  as the clock-gating section of the specification requires
* at any time in the run, an edge at a macro clock pin (``clk``, ``rclk`` or ``wclk``) in a cycle
  in which that pin's port is not accessed, which is to say with ``ce_in``, ``ren_in`` or
  ``wen_in`` low at the edge

Each of the 54 macro clock pins has a probe of its own. The probes count themselves at time zero,
and a run with any other count fails at its first core edge. The second check holds from time zero. The bench asserts ``rst_core_n``
before the first core edge, and a macro gate's enable is the macro's own enable, so no edge has to
be excused before the reset takes effect.

A macro gate held open is invisible at the ports, and the idle spell misses it when the gate
hangs behind a lane gate, which is closed then. The planted faults ``loader_gate_open_while_idle``
(the loader's clock gate held open by its test enable) and ``macro_gate_open`` (the gate of replay
bank 3 held open in the same way) each fail the idle test.

Sign-off draws mutants from the RTL and runs every bench run on each, without the idle probes.
The survivors below were left by the draws of the default seed and of seeds 5 and 9, and on
release 1.4 by those of the default seed and seeds 5, 9, 17 and 23 (``runs/mutants.rst``). For
each survivor, the effect at the ports was traced through the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - ``index_slot`` written in every cycle, not only at a Gaussian's first sweep position
       (``bru_lane``)
     - no input can show it. The pair register takes a new record only at sweep position 0,
       and while the lanes are idle it takes the record that the last fetch left, which is
       that of the Gaussian in the pipeline. A tile that starts in a gap fetches its first
       record so that the pair register changes in the cycle in which its first pair is
       valid, which is a Gaussian's first sweep position. A scratch copy of the RTL with this
       change passed the ``late`` run, whose tiles start 0 to 20 cycles after the previous
       tile, with the slot's value printed in every cycle.
   * - an FP16 infinity in the record's Q factor converted to NaN (``fp16_to_tf32``)
     - no input can show it. A pair with Q infinite is always skipped: u is infinite or NaN,
       so the power is -inf or NaN. A NaN Q gives NaN and the same skip, and a skipped pair has
       alpha = G = 0 and nine +0 gradients. Q is read nowhere else.
   * - the sign branch of the T < ``T_END`` compare (``bru_lane_forward``) using a wrong bit
       of a negative T'
     - no input can show it. The compare matters only for a pair that is not skipped, where
       alpha lies between ``ALPHA_MIN`` and ``ALPHA_MAX`` and T is positive, so
       T' = T (1 - alpha) is never negative.
   * - the chip enable of a replay bank held at 1 (``bru_sram_1rw_256x64``)
     - no input can show it at the ports. The bank then reads in every cycle without a write,
       but its read data are used only in the cycle after a requested read, because every
       read of a pair is sampled at the same lane offset. Only power shows the extra reads.
       The idle probes can't see it either, because the lane's clock gate stops the bank's
       clock while the block is idle, so the held enable makes no access then.
   * - the test enable of the loader's clock gate held at 1 (``bru_top``)
     - no check at the ports can tell it from the design. The loader's registered ready is
       then loaded at every edge while the loader waits, not only at the edges that the gate
       passes, so a header that the design accepts at the second edge of its offer is
       accepted at the first, and the interface page allows either (section Tile stream). The
       loader's other registers hold their values or stay at 0 while their enables are low, and
       its input register is read only with an enable. Power shows the extra edges. The idle
       test catches it (planted fault ``loader_gate_open_while_idle``).
   * - the CONTROL write taken in every state of the APB access, not only in the idle state
       (``bru_regs``)
     - no input that keeps to the APB protocol can show it. The extra write happens in the
       answering cycle of the same CONTROL write, whose ``apb_pwdata`` is stable by the
       protocol, and core-register transfers never carry the CONTROL address.
   * - the overflow of dC to infinity never taken in ``tf32_double_of_fp32``
       (``bru_lane_backward``)
     - no input can show it. The branch needs a finite residual C - target of at least
       2\ :sup:`127`. A finite target is FP16, below 2\ :sup:`16` in magnitude. C adds
       color x (T alpha) over the pixel's list with FP16 colors and with weights whose sum
       stays close to 1 - T, so it is below 2\ :sup:`16` as well, and the residual below
       2\ :sup:`17`. An infinite or NaN color or target gives an infinite or NaN residual,
       which the exponent-255 branch ahead of the compare returns.
   * - the read enable of remaining-color bank 2 inverted (``bru_sram_2p_64x64``)
     - no input can show it. At one lane, bank 2 holds pixel 4a + 2 at address a and is
       read at sweep position 4a + 2. Inverted, the enable reads it at position 4a + 1,
       whose address is also a, and skips the requested read, so the bank register holds the
       word of one cycle earlier. A backward sweep writes the pixel's word 11 cycles after
       its read, and the next read comes at least one sweep (256 cycles) later, so no write
       falls between the two reads and the word is the same. The read mux ignores the bank
       at every other position, so the extra reads show only in power.
   * - the loader's target write enable raised in every cycle of a tile's target beats, not
       only on an accepted beat (``bru_loader``)
     - no input can show it. In a cycle without a beat, the extra write puts the idle bus
       into the word of the next target beat, in the buffer being loaded. That buffer is
       free, and the extra write comes no earlier than the beat itself could, so it meets no
       lane read. The beat overwrites the word before the buffer is marked full. A tile with
       N = 0 writes no targets either way.
   * - the acknowledge's own value dropped from the condition under which the core takes
       the configuration (``bru_regs``)
     - no input at the specified clocks can show it. The core then copies ``config_hold``
       into its enable in every cycle between tiles while the synchronized request is high,
       not only in the first, and sets the acknowledge in the same cycles as before.
       ``config_hold`` changes only at a launch, which needs the request low in the APB
       domain and comes at least one APB cycle (10 ns) after the request fell or an APB reset
       began. The synchronized request follows a fall within three core cycles (2.7 ns), so
       it is low at every launch, and every copy carries the value of the first.
   * - the write enable held at 1 in the clock-gate enable of checkpoint bank 0
       (``bru_sram_1rw_256x128``)
     - no input can show it at the ports. The gate then passes every edge of the lane clock to
       the bank, but the macro's chip enable is still ``read_en | write_en``, so an edge without
       an access neither writes nor changes the read data, which the macro holds until its next
       read. Only power shows the extra edges. The idle test catches it: each of its runs fails
       at the first core edge, in reset, where the lane clock runs and the bank is not accessed.
   * - the test for a zero T that counts a pair as skipped (``bru_lane_forward``) comparing the
       exponent with 8, not 0
     - no input can show it. A stored T is 1, 0 for an ended pixel, or at least ``T_END``
       (biased exponent 113), so only T = 0 is affected, and such a pair is no longer counted
       as skipped unless its alpha is. It then forms T' = 0 x (1 - alpha) = 0, which is below
       ``T_END``, so the end branch writes T = 0, keeps C and puts alpha = G = 0 into the replay
       word, which is what the skip writes.
   * - the flush to zero of a difference below the smallest normal never taken in the tile
       accumulator of the blue color gradient (``bru_fp32_add`` in ``bru_reduce_accumulator``)
     - no input can show it. Colors and targets are FP16 normals or zero, because subnormals
       are read as zero, so they are at least 2\ :sup:`-14` in magnitude. Alpha is at least
       2\ :sup:`-8` and T at least ``T_END``, above 2\ :sup:`-14`. A nonzero forward color term is
       an FP32 value of at least 2\ :sup:`-36`, which is a multiple of 2\ :sup:`-59`, and so are
       C and the residual C - target. dC is 0 or at least 2\ :sup:`-58`, the weight alpha T at
       least 2\ :sup:`-22`, and a nonzero pair gradient a TF32 value of at least 2\ :sup:`-80`,
       which is a multiple of 2\ :sup:`-90`. FP32 sums of multiples of 2\ :sup:`-90` stay
       multiples of it, so a difference in the accumulator is 0 or at least 2\ :sup:`-90` and
       never reaches the flush range below 2\ :sup:`-126`. Infinite and NaN operands take the
       branches ahead of the test.
   * - the lane clock inverted at the clock pin of checkpoint bank 6's gate
       (``bru_macro_clock_gate``, release 1.4, seed 5)
     - no input can show it in a simulation without cell delays. The gate then passes a rising
       edge at the falling edge of the lane clock, so the bank samples the enables, address
       and data that its registers set half a cycle before, which are those it would sample at
       the next rising edge, and writes the same words. A read puts its word on the bank's
       output half a cycle early, and the output holds it until the bank's next access. The
       bank holds the pixels of one sweep position in 16 (bank = position mod 16 at one lane),
       so its next access comes 16 cycles later, and its bank register samples the same word
       at every edge at which the read mux selects it. Only timing shows the half-cycle paths.
   * - the acknowledge term of ``config_owed`` inverted (``bru_regs``, release 1.4, seed 23)
     - no input can show it within the behaviour that the interface page allows. The level then
       falls one ``clk_apb`` edge after a launch, while the request waits, and is high again for
       one ``clk_apb`` cycle when the acknowledge returns. From about three core cycles after
       the launch until the core takes the copy, the copy waiting in the core (the synchronized
       request high, the acknowledge low) keeps the loader from a header whatever the level,
       and the level keeps it before that, so no header starts under an older value. A waiting header
       is accepted soon after the take, up to about three ``clk_apb`` cycles before the design
       accepts it, and a header offered in the cycle of the second rise waits one ``clk_apb``
       cycle longer; both stay within the bounds of section Registers in a simulation without
       a late synchronizer resolution.

The draw with seed 5 left nine survivors. Three are of the classes argued above: the pair
register's ``record_start`` condition stuck or inverted for ``neg_mean_y_slot`` and ``r_slot``,
and a replay bank's read enable held at 1. Four more have rows above. The other two are caught
by runs that were extended for them:

.. list-table::
   :header-rows: 1

   * - mutant
     - test
   * - the TF32 multiplier of the red color gradient testing its dC operand for infinity
       against exponent 223, not 255 (``bru_tf32_mul``)
     - run ``small``, tile with infinite targets. With the mutant the red color sum is
       ``0xFE909400``, a finite number, where ``0xFF800000`` is expected.
   * - the synchronized request dropped from the condition under which the core takes the
       configuration (``bru_regs``)
     - run ``apb_reset``. With the mutant the core takes ``config_hold`` whenever the loader
       is between tiles, so the ``CONTROL`` write of 0 that the APB reset should discard
       reaches it, and the next tile is not taken.

Both were seen to fail their runs in a build of the seed 5 draw's mutated netlist with this
bench, and the draws recorded in ``runs/mutants.rst`` count them as caught.

The default draw and the draw with seed 9 on the RTL with macro clock gating left nine
survivors. Five had rows above already. One of them is the loader's clock gate held open by its
test enable, which the draw's note names through another net of ``scan_en``. Three have new rows
above: checkpoint bank 0's gate held open by its enable, the zero-T test and the accumulator's
flush. The last one is caught only by a core reset shorter than any that the bench applies:

.. list-table::
   :header-rows: 1

   * - mutant
     - test
   * - the scan-mode select inverted at the reset bypass of lane 0 in the core reset
       synchronizer (``bru_reset_sync``)
     - a core reset whose pin is low over at most two core edges, two edges after the last pair
       of a backward sweep, with the stream going on (short core reset test, ``make bench-reset``). Lane
       0 is then in reset only while the pin is low as well, so it never samples its reset. The
       Gaussian's last pairs wait behind the closed lane gate until the next tile starts and
       leave as an extra record ahead of that tile's records. The bench holds the pin low over
       12 edges or more, and then the mutant only releases the lane four edges early, while
       the sequencer is still in reset and offers no pair.

The specification sets no shortest core reset, so the short pulse is a legal input. The test
stands outside the bench, which is locked for this release, and runs in CI. It passes
on the design with the pin low over 1, 2, 3 and 12 edges and fails with the mutant at 1 and 2
edges.

Draws on release 1.2's RTL (the ECO and spare configurations) left four survivors that the extra
runs of ``tests/extra`` now catch, each seen to fail in the sign-off's build of its draw
(``runs/mutants.rst``, section Draw on release 1.3):

.. list-table::
   :header-rows: 1

   * - mutant
     - test
   * - the far-path sticky bit of lane 0's channel 0 residual adder held at 0 (seed 29, 28)
     - ``residual_round``: a target whose bits fall below the end color's guard position, so that
       only the sticky bit breaks the tie, on a residual one unit from a TF32 rounding point
   * - bit 19 of the lost-bit mask constant of channel 1's residual adder inverted (seed 29, 30)
     - ``residual_round``: a single Gaussian centred on a pixel, whose end color (opacity times
       color) is the smaller operand and ends exactly on a tie that a spurious sticky bit breaks
   * - the write enable of bit 6 of lane 0's tile tag slot held at 1 (seed 29, 97)
     - ``tile_bits``: consecutive tiles whose numbers differ in every bit in turn
   * - the sticky bit of the red forward color product held at 1 (seed 17, 11)
     - ``product_tie``: a color product ending exactly half way, carried by the target across a
       TF32 rounding point of the residual

These runs count for the sign-off's mutant check in the release 1.3 configuration but not at a
release, where the locked runs alone bind and leave these four.
