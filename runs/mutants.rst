Mutant draws with the idle probes
=================================

Both draws ran on commit 0022ecf, with ``signoff run signoff/bru.toml -j 3 --only mutants``
(default seed, ``--out build/mutants-default``) and the same with ``--seed 5``
(``--out build/mutants-seed5``). The arguments for each survivor are in the testbench reference.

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

Six survivors of the seed 5 draw have no test yet and are open.
