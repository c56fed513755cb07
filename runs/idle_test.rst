Idle test moved out of the sign-off bench
=========================================

CI failed on commit a3cf3f6 (exit 2 after 1537 s). Every step passed but the sign-off's function
checks, whose design check found the idle probes bound into the design from the bench::

  FAIL  design       13 of 14 items passed, 8 s
          fail bench/inside: 5 places where the bench reaches inside the design:
          tb/bru_tb.sv:1104 bind ICGx1_ASAP7_75t_R, tb/bru_tb.sv:1105 bind fakeram_256x64, ...

The sign-off bench may observe the block at its ports only. The probes now stand in
``tests/idle/bru_idle_probes.sv``, which only ``make bench-idle`` compiles with the bench, and the
bench keeps its idle spell at the end of each plain run. ``make bench-idle`` is a CI step.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - design check alone (``--only lock,design``), commit 7ad2c10
     - PASS, 14 of 14
   * - ``make bench-idle``, commit 7ad2c10
     - 7 runs, all PASS
   * - idle test with the loader's clock gate held open by its test pin
     - fails run ``small``: ``Assertion failed in bru_tb.dut.u_gate_loader.u_cell.u_idle_probe``;
       kept as the planted fault ``loader_gate_open_while_idle`` (runs faults-2, faults-3 and
       release-3)
   * - ``make ci`` in a clean clone of 8e494ba with an empty HOME
     - 17 of 17 steps passed in 14 minutes

The cost is that the sign-off's mutant draw no longer sees the probes, so the mutant that holds
the loader's clock gate open (survivor 23 of the default draw) survives there again. The idle test
catches it.
