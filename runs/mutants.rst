Mutant draws
============

Draws on release 1.4
--------------------

Release 1.4's configuration (``signoff/bru_eco2.toml``) mutates the twice-patched RTL in
``build/eco2/src`` and runs its twelve bench runs and the extra bench of its four new runs. The
default draw ran in eco2-record-2 and release-11 (commit 65bf574). Seeds 5, 9, 17 and 23, drawn on
earlier releases, were drawn on release 1.4 with ``signoff run signoff/bru_eco2.toml -D
variant=base --only mutants --seed N -j 4 --out build/so-eco2-mutants-N`` (run eco2-mutants-1),
before release 1.4 had extra cases of its own, on the working trees of 96fe7ef to 9c98a70, which
differ only in documents and the probe's make target. Runs eco2-mutants-2 drew seed 17 and the
default seed again on the working tree committed unchanged as ec45aed, which lists
``tests/extra_eco2`` as a second extra bench (``--out build/so-eco2-xmutants-N``). Every draw passed both bars.

.. list-table::
   :header-rows: 1

   * - draw
     - caught, all modules
     - caught, control
     - survivors
   * - default, eco2-record-2 (both floorplans)
     - 26 of 30
     - 18 of 20 (1 proved equivalent)
     - 6, 12, 15, 24; 90, 92
   * - seed 5, eco2-mutants-1, 474 s
     - 28 of 30 (1 proved equivalent)
     - 14 of 20 (1 proved equivalent)
     - 12, 18; 92, 94, 98, 100, 106, 110
   * - seed 9, eco2-mutants-1, 312 s
     - 27 of 30 (1 proved equivalent)
     - 20 of 20
     - 13, 19, 27
   * - seed 17, eco2-mutants-1, 433 s
     - 26 of 30 (2 proved equivalent, 1 set aside)
     - 19 of 20
     - 5, 9, 11, 25; 102
   * - seed 23, eco2-mutants-1, 452 s
     - 29 of 30 (1 proved equivalent, 2 set aside)
     - 18 of 20 (1 set aside)
     - 0; 96, 110
   * - seed 17 with ``tests/extra_eco2``, eco2-mutants-2, 473 s
     - 27 of 30 (2 proved equivalent, 1 set aside); 26 by the bench alone
     - 19 of 20
     - 5, 9, 25; 102
   * - default with ``tests/extra_eco2``, eco2-mutants-2, 494 s
     - 26 of 30
     - 18 of 20 (1 proved equivalent)
     - 6, 12, 15, 24; 90, 92

The default, seed 9 and seed 17 draws left the survivors of release 1.2's draws with the same
seeds, with the same texts, apart from seed 17's mutant 11 (the sticky bit of the red forward
color product held at 1). Release 1.2 caught it with ``tests/extra/product_tie``, whose records
are release 1.2's and which release 1.4's configuration did not list. ``tests/extra_eco2`` holds
the same three runs written by the same generator from release 1.4's model, which checks each
aimed tile on that model; with it listed, mutant 11 is caught (eco2-mutants-2). Excerpt::

  PASS  mutants      2 of 2 items passed, 473 s
    note: all: 86.7% by the design's own bench alone, which is what binds at a release
    note: survivor 5 (all): .../rtl/bru_lane_forward.sv:104: bit 28 of a constant inverted in 'transmittance_out <= 32'd0;' ...
    note: survivor 9 (all): .../rtl/bru_regs.sv:213: '!status_acknowledge_apb' stuck at 1, in the logic of u_regs.status_clear
    note: survivor 25 (all): .../rtl/bru_clock_gate.sv:8: u_gate_loader.enable stuck at 1 at pin ENA of u_gate_loader.u_cell
    note: survivor 102 (control): .../rtl/bru_sequencer.sv:302: u_sequencer.drain[7] stuck at 0 in 'drain - 1'b1' ...

The draws with seeds 5 and 23 mutate different expressions from release 1.2's, because the
expressions of the changed RTL moved the draw. Each survivor was read against release 1.4's RTL:

* seed 5, 12 (the overflow of dC never taken), 98 (the loader's target write enable outside an
  accepted beat) and 100 (the acknowledge dropped from the take condition); seed 17, 5, 9 and
  102; seed 23, 96: the mutants of release 1.2's draws, whose arguments in the testbench
  reference and above were read again. Mutant 100's and 9's rest on the configuration and status
  handshakes, which release 1.4 changed: ``config_hold`` still changes only at a launch, which
  needs the request and the acknowledge low in the APB domain, and the status request data are
  still read by the core only when it serves a request, so both arguments hold.
* seed 5, 92 and 106: the pair register's ``record_start`` condition stuck at 1 for
  ``neg_mean_y_slot`` and inverted for ``r_slot``, the class argued for ``index_slot`` (default
  90). Inverted, the slot takes the record one cycle after the record start, from the pair
  register, which still holds it, and before the slot is read.
* seed 5, 94 and 110, and seed 23, 0: the clock-gate enable of replay bank 7 or checkpoint bank
  11 held at 1, the class of default 12: only power and the idle test's macro probes show it.
* seed 17, 25: the loader's clock gate held open through its enable, the change of default 24
  through the other pin; the corrected argument of default 24 holds (run west-probe-2).
* seed 5, 18: the lane clock inverted at the clock pin of checkpoint bank 6's gate. New; argued
  in the testbench reference (each bank is accessed once in 16 cycles, so a macro clocked half a
  cycle early with the same inputs gives the same words at every edge at which its bank
  register samples it).
* seed 23, 110: the acknowledge term of ``config_owed`` inverted, in release 1.4's new logic. New;
  argued in the testbench reference (the level then falls once the transfer is launched, and the
  copy waiting in the core keeps the loader from a header until the core holds the value, so
  only the acceptance comes earlier, within the interface page's bounds).

Neither new survivor has a test: no port sequence can show either within the behaviour that the
interface page allows. Gate-level simulation with delays, which would show mutant 18, was not
run on mutants.

Draw on release 1.3 (spare layouts)
-----------------------------------

The spare configuration names release 1.2's design description, patched RTL and testbench, so
its draws mutate the same RTL as the ECO draws below. Seed 29, not drawn before, ran on commit
d54178a with ``signoff run signoff/bru_spares.toml -D variant=base --only mutants --seed 29 -j 8
--out build/signoff/spares-mutants-29``: PASS, 2 of 2 items, 324 s; all 28 of 30 caught (1 more
proved equivalent), control 19 of 20 (mutant 98 set aside by rule and redrawn). Its survivors:

* 28: the sticky bit of the far path of lane 0's residual adder for channel 0 held at 0
  (``bru_fp32_add.sv`` line 70). It changes a residual only where rounding meets a tie that the
  bits shifted out would have broken, and the residual reaches the gradients only after rounding
  to TF32, so the unit must also cross a TF32 rounding point.
* 30: bit 19 of the constant from which the lost-bit mask of channel 1's residual adder is
  shifted, inverted (line 68). For shifts of 0 to 7 the sticky bit then also takes significand
  bit 16 + shift of the smaller operand, which breaks exact ties that should round to even.
* 97 (control): the write enable of bit 6 of lane 0's tile tag slot held at 1 (``bru_lane.sv``
  line 193), so that the slot to be written next takes bit 6 of the incoming tile number every
  cycle. It shows only where consecutive tiles differ in bit 6; no generated run has two such
  tiles in a row.

Extra cases for the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit b895b25 adds three runs, written by ``model/gen_extra_cases.py`` into ``tests/extra``
(``tests/extra/README.rst``) and played by the locked testbench unchanged with ``+cases``:
``residual_round`` (per channel a tie in the residual adder's far path that only the sticky bit
breaks, and one that a spurious sticky bit would break, each carried across a TF32 rounding
point by the tile's target), ``product_tie`` (per channel a forward color product that ends
exactly half way, for survivor 11 of seed 17 below) and ``tile_bits`` (32 short tiles whose
numbers differ from the one before in every bit in turn). The generator checks each tile on the
model with the mutant in place. The sign-off's mutant build of each draw was then run by hand
on the new cases (``bench0/obj/bench +test=MODE +cases=tests/extra/RUN +signoff_mutant=N``, from
the draw's folder):

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - run
     - result
   * - seed 29, none
     - residual_round, tile_bits
     - BENCH PASS (38 and 88 records)
   * - seed 29, 28
     - residual_round
     - BENCH FAIL, tile 200 Gaussian 9: d mean x is c9fe36c0, expected c9fe36b0
   * - seed 29, 30
     - residual_round
     - BENCH FAIL, tile 203 Gaussian 0: d opacity is c2baf042, expected c2bb1042
   * - seed 29, 97
     - tile_bits
     - BENCH FAIL, record 13: tile number 71, expected 7
   * - seed 17, none
     - product_tie
     - BENCH PASS (48 records)
   * - seed 17, 11
     - product_tie
     - BENCH FAIL, tile 210 Gaussian 0: d color r is 3f0c8d18, expected 3f0c8d17

``signoff/bru_spares.toml`` lists the three runs as an extra bench, which counts for coverage and
mutants but not at a release. Seed 29 drawn again on b895b25 with ``residual_round`` and
``tile_bits`` listed (``--out build/signoff/spares-mutants-29x``): PASS, 2 of 2 items, 278 s;
all 30 of 30 caught, control 20 of 20 (98 again set aside by rule); the design's own bench alone
catches 93.3% and 95.0%, which is what binds at a release.

Seed 17 drawn on the spare configuration at b895b25, with all three extra runs listed
(``--seed 17 -j 4 --out build/signoff/spares-mutants-17x``): PASS, 2 of 2 items, 538 s; all 27
of 30 caught (21 set aside by rule and redrawn), control 19 of 20. Survivor 11 of the earlier
seed 17 draws is caught now; the survivors are 5, 9 and 25 (all) and 102 (control), each
answered below under the draws on release 1.2 (25 by the idle test, 102 by a probe, 5 and 9 by
argument). The design's own bench alone catches 86.7% and 95.0%.

The default seed drawn on the spare configuration at d7d0afa with the three extra runs listed
(``-j 4 --out build/signoff/spares-mutants-default-x``): PASS, 616 s; its survivors are those of
the default draws below (6, 12, 15, 24; 90, 92), which the extra runs do not reach either.

Draws on release 1.2 (functional ECO 1)
---------------------------------------

The draws ran with the ECO configuration, ``signoff run signoff/bru_eco1.toml -j 3 --only
mutants``, whose design description names the patched RTL and testbench that make writes to
``build/eco1/src``. The default seed was drawn with ``--out build/so-eco-mutants`` and seed 17,
not drawn before, with ``--seed 17 --out build/so-eco-mutants-17``. The first pair ran on commit
d5a36d9 with the ECO configuration not yet committed (committed in 28bb5b9 with other faults,
the same for this check). Its default draw failed its bar (25 of 30 caught over all modules): survivor 8 held the
new clear register ``u_regs.status_clear_gradient`` for one ``clk_apb`` cycle only, which the
bench could not see because its core always takes the request within a ``clk_apb`` cycle.
Commit 833589f gives run ``not_finite`` a clear written while the core clock is held low through
five ``clk_apb`` edges, and the planted fault ``tests/faults/eco1_clear_not_held.patch`` of the
same change then fails it. The second pair ran on commit 833589f (no RTL change since 66fc7c4).

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - caught
     - survivors
   * - default seed, d5a36d9
     - FAIL, 1 of 2 items, 584 s
     - all 25 of 30, control 18 of 20 (1 more proved equivalent)
     - 6, 8, 12, 15, 24; 90, 92
   * - default seed, 833589f
     - PASS, 2 of 2 items, 524 s
     - all 26 of 30 (mutant 8 caught by ``not_finite``), control 18 of 20 (1 more proved
       equivalent)
     - 6, 12, 15, 24; 90, 92
   * - seed 17, d5a36d9
     - FAIL, 1 of 2 items, 537 s
     - all 25 of 30 (2 more proved equivalent, 1 set aside by rule), control 19 of 20
     - 5, 9, 11, 25, 26; 102
   * - seed 17, 833589f
     - FAIL, 1 of 2 items, 555 s
     - all 25 of 30 (2 more proved equivalent, 1 set aside by rule), control 19 of 20
     - 5, 9, 11, 25, 26; 102
   * - seed 17, 7e8e01d
     - PASS, 2 of 2 items, 538 s
     - all 26 of 30 (mutant 26 caught by ``not_finite``; 2 more proved equivalent, 1 set aside
       by rule), control 19 of 20
     - 5, 9, 11, 25; 102
   * - seed 17, 5fb3988
     - PASS, 2 of 2 items, 498 s
     - all 26 of 30 (2 more proved equivalent, 1 set aside by rule), control 19 of 20
     - 5, 9, 11, 25; 102

The default draw's survivors are those of release 1.1's default draw (6, 12, 15, 24, 90 and
92), each argued below. No survivor of any draw lies in the new logic (the reduction's pulse,
the sticky bit, the clear register and snapshot bit 1). On 833589f the seed 17 draw missed its
bar over all modules by one mutant. Survivor 26 showed a gap in run ``not_finite``: it put
infinities in channel 0 and a NaN in channel 1 only. Commit 7e8e01d adds five tiles to the run
(an infinity and a NaN in channel 2, an infinity in channel 1, a NaN in channel 0, and a tile
whose color sums meet +inf and then -inf in every channel), each checked record by record and
with ERROR bit 1 set and cleared. A first version with the four single-channel tiles alone
was drawn with seed 17 (working tree, not committed) and mutant 26 survived it: read from the
adder's code, the mutated test takes an infinite second operand as the finite value
2\ :sup:`128`, which overflows to the same infinity, while the sum of infinities of both signs,
NaN, becomes +inf under the mutant. The default seed drawn on that first version passed with the
same survivors as before (6, 12, 15, 24; 90, 92). The draw with seed 17 was then run again with ``--seed 17 --out build/so-eco-mutants-17``
on the working tree of 7e8e01d (the same ``eco/`` patches, before the commit) and passed. Its
survivors are in release 1.1 logic:

* 5: bit 28 of the zero written as an ended pixel's transmittance set, which stores about
  2.5e-29 in place of 0. The bench compares records bit for bit, but every later product with
  this transmittance lies far below half a unit in the last place of the sums that it enters,
  so rounding absorbs it unless such a sum is exactly 0. Argued, not tested.
* 9: ``!status_acknowledge_apb`` dropped from the launch condition of the status request data.
  The request rises only once the acknowledge is low, and the core samples the data only when
  the synchronized request rises, so a load while the acknowledge is still high writes the same
  access's data. Argued as unobservable at the ports, not proved.
* 11: the sticky bit of the red forward color product's multiplier held at 1, which rounds an
  exact tie up in place of to even, so the product moves by one unit in the last place in about
  one product of 2\ :sup:`11`. The bench compares records bit for bit, but the color sum
  reaches the gradients only through the residual, which is rounded to TF32 (13 bits fewer)
  before the backward pass uses it, so the change shows only where it carries the residual
  across a TF32 rounding boundary. The extra run ``product_tie`` (b895b25) builds such tiles and
  catches it (section Draw on release 1.3).
* 25: the loader's clock gate enable held at 1. The idle test (``make bench-idle``, run in CI)
  catches it; the sign-off's draw runs the bench alone.
* 102: bit 7 of the drain counter's decrement held at 0. The counter loads 320 (one sweep of
  256 cycles and 64 more) with each pair and the unit gates of the lanes and the reduction stay
  open while it is above 1; with the mutant it steps from 256 to 127, so the gates close 191
  cycles after the last pair in place of 319. The mutant is ``tests/mutants/drain_bit7_held.patch``
  and the probe ``tests/mutants/drain_probe.sv`` measures, in the idle test's bench, how many
  core cycles after the last pair a lane still reads or writes a macro and a record still
  leaves. Both were run on 7e8e01d's patched copy (``make bench-idle IDLE_PROBES="tests/idle/bru_idle_probes.sv
  tests/mutants/drain_probe.sv"`` with a folder of its own for each tree):

  .. list-table::
     :header-rows: 1

     * - tree
       - idle test
       - last lane macro access
       - last record
     * - patched copy
       - 7 of 7 PASS
       - 33 cycles after the last pair
       - 47 cycles after the last pair
     * - patched copy with mutant 102
       - 7 of 7 PASS
       - 33 cycles after the last pair
       - 47 cycles after the last pair

  The figures are the same in all seven runs: they follow the depth of the pipelines, not the
  data. Every access and record ends well inside the 191 cycles that the mutant leaves, so its
  gates close on pipelines that are already empty, and the mutant only shortens the idle spell
  in which the unit clocks still run. No test at the ports or the macros can see it; a test
  would have to count the lane clock's edges. The RTL's comment on the drain period gives a
  looser bound (less than one sweep and the read offset) than the measured 47 cycles; the
  margin is kept as designed.

Seed 23, drawn after release-8 was started, and the cases it added
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third seed, 23, was drawn with ``--seed 23 --out build/so-eco-mutants-23`` (``-j 3``, later
``-j 2``). Its first draw failed its bar with seven survivors, all in release 1.1 logic. Each
got a test where one could be written, and the draw was repeated after each step. Sign-off's
design check accepts twelve bench runs and fails thirteen (seen on e8c9ce7, whose separate run
``extreme`` made the thirteenth), so commit 5fb3988 puts every new case at the end of run
``not_finite``. One draw was left out of this record: the patched copy in the build folder was
rebuilt under it while it ran, so its runs did not all read one testbench.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - caught
     - survivors
   * - seed 23, 1e32896
     - FAIL, 1 of 2 items
     - all 23 of 30 (1 more proved equivalent, 2 set aside by rule), control 19 of 20
     - 0, 5, 11, 19, 22, 27, 29; 96
   * - seed 23, working tree with a first run ``extreme`` (origins up to 65520) and no tile 152
     - PASS, 2 of 2 items
     - all 26 of 30, control 19 of 20
     - 0, 11, 19, 22; 96
   * - seed 23, working tree with origins up to 65535 and tile 152
     - PASS, 2 of 2 items
     - all 28 of 30, control 19 of 20
     - 0, 22; 96
   * - seed 23, e8c9ce7 (scan mode reads added)
     - PASS, 2 of 2 items, 750 s
     - survivors 0 and 96 alone (the report was overwritten by the next draw)
     - 0; 96
   * - seed 23, 5fb3988
     - PASS, 2 of 2 items, 655 s
     - all 29 of 30 (1 more proved equivalent, 2 set aside by rule), control 19 of 20
       (1 more proved equivalent, 1 set aside)
     - 0; 96
   * - default seed, 5fb3988 (with lock, design, bench and coverage, ``--out
       build/so-eco-function``)
     - PASS: lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 2 of 2
       (785 s)
     - all 26 of 30, control 18 of 20 (1 more proved equivalent)
     - 6, 12, 15, 24; 90, 92

The survivors of the first seed 23 draw and what answers each:

* 5: the magnitude compare of the red color difference c - S (``bru_tf32_add``, operand a's
  exponent bit 7 held at 0). No locked case has a color of 2 or more. Tile 160 (colors from 2 to
  1000) fails it.
* 11: ``east_valid`` not gated by the core's logic reset in the reduction. The logic reset
  asserts on a clock edge, so the east register can take a record at the edge at which the
  reset arrives; the locked bench's resets never meet a record. Tile 152 drops the reset pin so
  that the logic reset meets the edge that loads its third record, and the bench's check of
  ``east_valid`` during a core reset fails on a copy of the RTL with the gate removed. A first
  timing, one edge earlier, let the reset clear the register first and did not show it.
* 19: the leading-one position of a pixel's y coordinate gives a wrong constant for one bit
  position. The locked cases reach y coordinates below 2048 (x up to 4111). Tiles 163 to 173
  put origins from 2048 to 65535; the first version, up to 65520, kept every y below 65536 and
  left the mutant alive, so its position is bit 16, which origins of 65535 reach.
* 22: the APB clock mux's select held at 0 at its inverter. In scan mode the APB domain then
  takes ``clk_core`` ORed with ``clk_apb``. The bench held ``scan_mode`` at 0 throughout. The
  scan mode reads at the end of run ``not_finite`` fail on a copy of the RTL with the mutant:
  with ``clk_apb`` running, a read was answered after 1 or 5 core cycles in place of 2.
* 27: the zero test of the FP16 exponent of the conic factor r, held false for one bit. No
  locked case has r = 0 or a subnormal r. Tile 162 (r = 0, r subnormal, p subnormal) fails it.
* 29: the far path's exponent decrement in the green color sum, bit 0 held at 0. It is used only
  when a sum subtracts, and the locked cases have no negative color. Tile 161 (colors from -4 to
  4) fails it.
* 0: the clock gate enable of checkpoint bank 11 held at 1. Like survivor 12 of the default
  draw, the bench sees only the ports, and the idle test catches it: ``make bench-idle`` on the
  patched copy with ``tests/mutants/ckpt_gate_enable_held.patch`` applied and its bank changed
  from 0 to 11 failed 7 of 7 runs at core edge 0 (``macro clock edge without an access on its
  port``).
* 96 (control): the sequencer's ``start_stage`` not cleared by the core's logic reset. During a
  reset the record buffers are emptied at its first edge, so the start condition is 0 from then on
  and the two-bit stage clears itself within three cycles of the logic reset; every core reset of
  the bench holds the logic reset longer. Argued, not tested; only a logic reset of one cycle at a
  tile's start could show it, and the short reset test (pin low over 1 to 3 edges) does not time its
  pulse to a tile's start.

Seed 17 was drawn again on 5fb3988 with the same result as on 7e8e01d (table above).

Excerpt of the seed 17 draw on 7e8e01d::

  PASS  mutants      2 of 2 items passed, 538 s
    all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  26,all,caught,test=not_finite,".../rtl/bru_fp32_add.sv:36: 'b[FRAC-1:0] == '0' stuck at 0 in 'exp_b == 8'hff && b[FRAC-1:0] == '0', in the logic of gen_lane[0].u_lane.u_forward.gen_channel[2].u_sum.inf_b"

Excerpt of the second pair::

  PASS  mutants      2 of 2 items passed, 524 s
    note: survivor 6 (all): .../rtl/bru_pkg.sv:54: u_sequencer.pair_record[88] stuck at 1 in 'half[9:0] != 10'd0' ...
  FAIL  mutants      1 of 2 items passed, 555 s
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  8,all,caught,test=not_finite,".../rtl/bru_regs.sv:204: u_regs.status_clear_gradient stuck at 0 in 'if (access == LAUNCH ..."

Draws on the macro clock gating RTL
-----------------------------------

Both draws ran on commit b223fb7, which puts a clock gate in front of each of the 54 macro clock
pins inside the SRAM wrappers. Later commits change no RTL. The default seed was drawn as part
of the function checks, with ``signoff run signoff/bru.toml -j 3 --only
lock,design,bench,coverage,mutants --out build/so-func-11``, and seed 9, not drawn before, alone
with ``signoff run signoff/bru.toml -j 3 --only mutants --seed 9 --out build/so-mut-seed9``. The
other function checks of the first run passed: lock 3 of 3, design 14 of 14, bench 15 of 15 and
coverage 3 of 3.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - caught
     - survivors
   * - default seed
     - PASS, 2 of 2 items, 538 s
     - all 26 of 30, control 18 of 20 (1 more proved equivalent)
     - 6, 12, 15, 24, 90, 92
   * - seed 9
     - PASS, 2 of 2 items, 389 s
     - all 27 of 30 (1 more proved equivalent), control 20 of 20
     - 13, 19, 27

The default draw meets its bar exactly: 26 of 30 caught over all modules is the least that is
accepted. Two of its survivors hold a clock gate open, and both pass the locked bench, as the
design review's finding G2 expected. Excerpt of the two runs' logs and reports::

  PASS  bench        15 of 15 items passed, 110 s
  PASS  mutants      2 of 2 items passed, 538 s
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: survivor 12 (all): rtl/bru_sram_1rw_256x128.sv:20: gen_ckpt[0].u_ckpt.write_en stuck at 1 in 'read_en | write_en', in the logic of gen_ckpt[0].u_ckpt.u_clock_gate.enable
    note: survivor 24 (all): rtl/bru_clock_gate.sv:8: gen_ckpt[0].u_ckpt.u_clock_gate.test_enable stuck at 1 at pin SE of u_gate_loader.u_cell
  PASS  mutants      2 of 2 items passed, 389 s
    all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    note: survivor 13 (all): rtl/bru_lane_forward.sv:74: gen_lane[0].u_lane.u_forward.transmittance[26] inverted in 'transmittance[30:23] == 8'd0', ...
    note: survivor 19 (all): rtl/bru_reset_sync.sv:46: u_clock_mux_apb.select inverted at pin A2 of u_reset_core.gen_bypass[4].u_bypass
    note: survivor 27 (all): rtl/bru_fp32_add.sv:179: 'near_exp[9] || near_exp == 10'd0' stuck at 0, in the logic of u_reduce.gen_gradient[8].u_accumulator.u_accumulate.result

Mutant 24 is not a macro gate. Its note names the net by one of the names of ``scan_en``, but the
pin is the test enable of the loader's clock gate, and in the draw's mutated netlist the mutant's
select reaches that pin alone::

  assign _07760_ = scan_en | _07901_[24];
  ICGx1_ASAP7_75t_R \u_gate_loader.u_cell  ( ... .SE(_07760_) );

It is survivor 23 of the earlier default draws, whose note reached the same pin through
``gen_lane[0].u_gate_lane.test_enable``. Survivors 6, 15, 90 and 92 carry the same text as
survivors 6, 13, 90 and 92 of those draws.

.. list-table::
   :header-rows: 1

   * - survivor
     - mutant
     - covered by
   * - default 6
     - an FP16 infinity in the record's Q factor converted to NaN
     - argument in the testbench reference, as before
   * - default 12
     - the write enable held at 1 in the clock-gate enable of checkpoint bank 0
     - new argument, and the idle test fails every run at core edge 0
   * - default 15
     - the sign branch of the T < ``T_END`` compare using a wrong bit of a negative T'
     - argument, as before
   * - default 24
     - the test enable of the loader's clock gate held at 1
     - argument, as before, and the idle test fails every run in its idle spell
   * - default 90
     - ``index_slot`` written in every cycle
     - argument, as before
   * - default 92
     - the CONTROL write taken in every state of the APB access
     - argument, as before
   * - seed 9 13
     - the zero-T test that counts a pair as skipped comparing the exponent with 8
     - new argument
   * - seed 9 19
     - the scan-mode select inverted at the reset bypass of lane 0
     - a core reset shorter than three edges, in a testbench outside the locked bench
   * - seed 9 27
     - the near-path flush never taken in the blue color gradient's tile accumulator
     - new argument

Each of mutants 12, 24 and 19 was applied as an RTL change to a scratch worktree of HEAD
(cdb7eb7, with ``git worktree add``, then ``git apply``) and built in a folder of its own under
``/var/cache``. Mutant 12 is ``tests/mutants/ckpt_gate_enable_held.patch``. The wrapper cannot
tell its instances apart, so the patch gives it a parameter that ``bru_top`` sets for bank 0
alone, and the gate's enable becomes ``read_en | (write_en | 1)`` there, as in the mutated
netlist, while the macro's chip enable stays as it is. Mutant 24 is the change of the planted
fault ``loader_gate_open_while_idle`` (``tests/faults/idle_gate_open.patch``). Mutant 19 is
``tests/mutants/lane_reset_bypass_inverted.patch``. The test enable of checkpoint bank 0's gate
tied to 1, the other case of finding G2, was run the same way, though no draw holds it.

.. list-table::
   :header-rows: 1

   * - tree
     - ``make bench-idle``
     - ``make bench``
   * - HEAD
     - 7 of 7 PASS
     - not run here (the sign-off bench passed 15 of 15)
   * - mutant 12
     - 7 of 7 FAIL, each at core edge 0
     - 11 of 11 PASS, 538,486 cycles
   * - mutant 24
     - 7 of 7 FAIL, in each run's idle spell
     - 11 of 11 PASS, 538,486 cycles
   * - checkpoint bank 0's gate test enable at 1
     - 7 of 7 FAIL, each at core edge 0
     - 11 of 11 PASS, 538,486 cycles
   * - mutant 19
     - not run
     - 11 of 11 PASS, 538,486 cycles

The failing lines of run ``small``::

  mutant 12:  BENCH FAIL bru_tb.dut.gen_ckpt[0].u_ckpt.u_macro.u_clock_probe: macro clock edge without an access on its port (test small, core edge 0)
  mutant 24:  BENCH FAIL bru_tb.dut.u_gate_loader.u_cell.u_idle_probe active while the block is idle (test small, core edge 30067)

Core edge 0 falls in reset, where the lane gate is forced open and no bank is accessed, so the
bank's open gate shows at once. The loader's gate held open shows only once the block is idle.

Mutant 19 lets lane 0 leave reset when the pin rises, four edges before the rest of the core,
which the bench cannot see, because its resets hold the pin low over 12 edges or more. A shorter reset leaves the lane out of reset
altogether. The short core reset test (``tests/reset/bru_short_reset_tb.sv``, first run as
``tests/mutants/short_reset_tb.sv``) streams run ``small``, drops the core reset pin two edges
after the third backward sweep ends and then requires exactly the expected records of the tiles
announced after the pulse. It was first built with the bench's rule and run with
``+low_edges=N``:

.. list-table::
   :header-rows: 1

   * - pin low over
     - HEAD
     - mutant 19
   * - 1 or 2 edges
     - PASS, 2 records after the pulse
     - FAIL, 3 records after the pulse, 2 expected
   * - 3 or 12 edges
     - PASS
     - PASS

::

  SHORT RESET FAIL record 0 after the pulse is 000ebbe03fd11f57..., expected 000ebbe1c12be22a...
  SHORT RESET FAIL 3 records after the pulse, 2 expected

The extra record leaves when the next tile opens the lane gate again and the Gaussian's last
pairs, held in lane 0 since the pulse, reach the reduction. The test now runs in CI as
``make bench-reset`` (pin low over 1, 2 and 3 edges), outside the locked bench, and the mutant's
patch is the planted fault ``lane_reset_follows_pin``, which fails ``bench-reset-1`` with the
lines above. The sign-off's mutant check runs the locked bench alone, so its draw still counts
mutant 19 as a survivor. The arguments for mutants 13 and 27 of seed 9 rest on tracing
the RTL, and the sign-off's proof replaced none of the survivors. Gate-level simulation was not
run, and the scratch worktrees were removed afterwards.

Draws with the seed 5 tests
---------------------------

Both draws ran on commit c5d86f0 with the testbench changes below in the working tree on top of
it, committed unchanged as a104860, with ``signoff run signoff/bru.toml -j 3 --only mutants`` for
the default seed and the same with ``--seed 5``, each with its own output folder. The two draws
partly overlapped, and a function check (lock, design, bench and coverage) passed on the same
tree.

The draw with seed 5 had left six survivors without a test or an argument. Two now have tests:

* run ``small`` ends with a tile that the bench writes itself, one faint black Gaussian with
  infinite targets, whose record the number rules fix (mutant 29, the infinity test of the red
  color gradient's multiplier);
* run ``apb_reset`` writes ``CONTROL`` to 0 while a tile loads, resets the APB domain before
  the tile boundary, and offers the next header after a gap, which the core must take with the
  enable it holds (mutant 104, the configuration taken without the synchronized request).

The other four (12, 23, 96 and 98) have written arguments in the testbench reference. Before
the draws, mutants 29 and 104 were each seen to fail their run in a build of the seed 5 draw's
mutated netlist with the new bench, and both runs passed with no mutant selected.

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - caught
     - survivors
   * - default seed
     - PASS, 2 of 2 items, 551 s
     - all 26 of 30, control 18 of 20 (1 more proved equivalent)
     - 6, 13, 19, 23, 90, 92
   * - seed 5
     - PASS, 2 of 2 items, 515 s
     - all 28 of 30, control 15 of 20 (1 more proved equivalent in each)
     - 12, 23, 92, 96, 98, 103, 108

Excerpt of the draws::

  PASS  mutants      2 of 2 items passed, 515 s
    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control pass 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)
  PASS  mutants      2 of 2 items passed, 551 s
    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    note: survivor 23 (all): rtl/bru_clock_gate.sv:8: gen_lane[0].u_gate_lane.test_enable stuck at 1 at pin SE of u_gate_loader.u_cell

and of the seed 5 draw's mutant list and run logs::

  29,all,caught,test=small,"rtl/bru_tf32_mul.sv:32: bit 5 of a constant inverted in 'exp_b == 8'hff' ..."
  104,control,caught,test=apb_reset,"rtl/bru_regs.sv:246: u_regs.config_request_core stuck at 1 ..."
  BENCH FAIL tile 15 Gaussian 0 (record 36): d color r is fe909400, expected ff800000 (test small, ...)
  BENCH FAIL tile 71 was not taken after the APB reset, though the core keeps its configuration (test apb_reset, ...)

Every survivor of both draws has an argument in the testbench reference. Mutant 23 of the
default draw, the loader's clock gate held open, was caught at commit 0022ecf because the idle
probes were then part of the bench. Since they moved to the idle test it survives the draw
(a build with the committed bench also passes runs ``boundary`` and ``small`` with it), and the
idle test catches it. The default draw's group over all modules is therefore exactly at its
bar (26 of 30 caught). Gate-level simulation and other seeds were not run.

.. list-table::
   :header-rows: 1

   * - seed 5 survivor
     - before
     - after
   * - 12, overflow of dC never taken
     - open
     - argued
   * - 23, remaining-color bank 2 read enable inverted
     - open
     - argued
   * - 29, infinity test of the red color gradient's multiplier
     - open
     - caught by ``small``
   * - 96, target write enable outside an accepted beat
     - open
     - argued
   * - 98, acknowledge dropped from the configuration condition
     - open
     - argued
   * - 104, request dropped from the configuration condition
     - open
     - caught by ``apb_reset``

The release run release-3 (commit 504df1a, ``runs/signoff_release_3.rst``) drew the default seed
again on each floorplan, and the draw left the same survivors: 6, 13, 19, 23, 90 and 92.

Draws with the idle probes
--------------------------

Both draws ran on commit 0022ecf, with ``signoff run signoff/bru.toml -j 3 --only mutants``
(default seed, ``--out build/mutants-default``) and the same with ``--seed 5``
(``--out build/mutants-seed5``).

.. list-table::
   :header-rows: 1

   * - draw
     - verdict
     - survivors
   * - default seed
     - PASS, 2 of 2 items, 639 s; 45 caught, 1 equivalent, 5 survived
     - 6, 13, 19, 90, 92 (23, the loader's clock gate held open, is now caught by run ``boundary``)
   * - seed 5
     - PASS, 2 of 2 items, 755 s
     - 12, 23, 29, 92, 96, 98, 103, 104, 108

Excerpt of the seed 5 draw::

  note: survivor 12 (all): rtl/bru_lane_backward.sv:95: 'magnitude >= 19'h3fc00' stuck at 0 ...
  note: survivor 23 (all): rtl/bru_sram_2p_64x64.sv:11: gen_lane[0].u_lane.color_read_en[2] inverted ...
  note: survivor 29 (all): rtl/bru_tf32_mul.sv:32: bit 5 of a constant inverted in 'exp_b == 8'hff' ...
  note: survivor 96 (control): rtl/bru_loader.sv:114: the value after 'if (accept) begin' stuck at 1 ...
  note: survivor 98 (control): rtl/bru_regs.sv:246: u_regs.config_acknowledge stuck at 0 ...
  note: survivor 104 (control): rtl/bru_regs.sv:246: u_regs.config_request_core stuck at 1 ...

Six survivors of the seed 5 draw had no test then.
