Planted faults: faults-1
=======================

Each own check of the project was run once on a copy of the build with one planted fault, and
once on a clean copy. The faults stand as ``[[fault]]`` entries in ``signoff/bru.toml``, built by
the scripts in ``tests/faults/``, so that every whole sign-off plants them again. The layouts were
those of the working build at commit 12fb597 (base and north, ``placed.def``, and the base
``final.def`` and ``final.v`` with its reports).

Run: ``signoff run signoff/bru.toml --only faults -j 3 --out build/faults-1``, 61 s.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - outcome
   * - the same bank mirrored (FS)
     - floorplan
     - PASS: the command exited with 1 and printed 'FAIL  north row orientations'
   * - a north-row checkpoint bank moved 1 um south
     - floorplan
     - PASS: the command exited with 1 and printed 'FAIL  north row flush with the north core edge'
   * - every fifth standard cell of the north floorplan copied in place
     - floorplan
     - PASS: the command exited with 1 and printed 'FAIL  utilization'
   * - ``west_data[0]`` moved 5 um into the die
     - outline
     - PASS: the command exited with 1 and printed 'FAIL build/flow/base/placed.def: pin edges, layers and spacing'
   * - ``east_data[0]`` of the north floorplan moved up one 0.192 um track
     - pin comparison
     - PASS: the command exited with 1 and printed 'FAIL west, east and south pins at the same places'
   * - every third cell made SLVT
     - SLVT share
     - PASS: the command exited with 1 and printed 'FAIL build/flow/base/placed.def: SLVT'
   * - chain 0 given 6% more flops from the tails of the others
     - floorplan, scan balance
     - PASS: the command exited with 1 and printed 'FAIL  chain lengths'
   * - ``apb_pslverr`` left out of the APB reset (patch)
     - four-state reset simulation
     - PASS: the command exited with 2 and printed 'XCHECK FAIL'
   * - one scan flop of the routed netlist with its clock tied low
     - scan shift simulation
     - PASS: the command exited with 2 and printed 'SCAN FAIL chain'
   * - a -3 ps hold endpoint at FF that ``signoff/pending`` does not list
     - layout-results gate
     - PASS: the command exited with 1 and printed '(no pending row: layout-hold-slack'
   * - an endpoint line with no actual delay appended to a setup report
     - layout-results gate
     - PASS: the command exited with 1 and printed "can't be read"

The verdict line of the run::

    PASS  faults       11 of 11 items passed, 61 s

Every command passed on the clean copy. The scan shift fault is caught by the simulation, not the
chain trace, since the trace follows the scan data pins and the stopped flop keeps them.
