Clean rebuild and whole sign-off: release-2
===========================================

``make signoff RECORD=north`` ran in a fresh clone of commit a89f359, with the build folder
empty. It synthesized the RTL, laid out the base and then the north floorplan to GDS, and started
the whole sign-off of both side by side, four threads each (``-j 4``). Synthesis and the two
layouts took about 15 minutes.

North: SIGNOFF PASS, 28 checks passed, ``record`` not applicable because this run wrote the
north rows of ``runs/signoff.csv``. Its figures equal those of the earlier north run
(signoff-full-north-1, layout from 208368c) to the last digit, so the layout is reproduced
exactly from committed files on another machine.

::

  PASS  slack        45 of 45 items passed, 2312 s
  PASS  ir           2 of 2 items passed, 4373 s
  PASS  mutants      2 of 2 items passed, 4680 s
  PASS  drc          3 of 3 items passed, 4732 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bru-north: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - north, release-2
     - north, signoff-full-north-1
   * - setup slack
     - +10.693 ps
     - +10.7 ps
   * - hold slack
     - +12.547 ps
     - +12.5 ps
   * - power on the workload
     - 347.681 mW
     - 347.7 mW
   * - die area
     - 86,793 um2
     - 86,793 um2

Base: SIGNOFF PASS, 29 checks passed, with ``record`` 18 of 18 items within 2% of the base rows
that the earlier base run (signoff-full-2, layout from 208368c) wrote. The whole run took about
two hours beside the north run.

::

  PASS  drc          3 of 3 items passed, 4166 s
  PASS  slack        45 of 45 items passed, 4166 s
  PASS  ir           2 of 2 items passed, 6911 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own layout checks (floorplan, outline and pin comparison, SLVT share) then passed on
both final layouts, and the run ended with::

  make signoff: both floorplans signed off from commit a89f3594d6865335a1667cbe97e76e2a54241c34

The commit a89f359 carries no ``[[fault]]`` entries and not the testbench's idle probes, which
came later (runs faults-1 and the mutant draws in ``runs/mutants.rst``).
