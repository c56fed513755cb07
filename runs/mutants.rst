Mutant draws
============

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
