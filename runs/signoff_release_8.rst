Release run: release-8
======================

``make signoff RELEASE=1`` ran in a fresh clone of commit e8e2957 with the build folder empty, on
a 15-core machine with 47 GB of memory and no swap, under version 1.6d of the sign-off
installation. Without ``SIGNOFF_SIDE_BY_SIDE`` it signs the two floorplans off one after the
other, eight cores each. It synthesized the frozen RTL and rebuilt both release 1.1 layouts,
compared each start DEF and GDS with ``runs/eco1_start.sha256`` (all four PASS), synthesized the
patched RTL, applied functional ECO 1 to both floorplans, wrote and read back the hand-off views
of both ECO layouts, proved each ECO netlist equivalent to the patched RTL and shifted its
chains in simulation (all by 03:59, 14 minutes after the start), signed off north (46 minutes)
and then base (88 minutes) at the release bars, and ran the project's own layout checks. It
took 148 minutes in all and ended with status 0. Mutant draws, DRC draws with other seeds and
a run of CI ran on the same machine beside it, which lengthened the base
sign-off.

Commit e8e2957 is release 1.2's commit of 94bcf54 (release-7) with the five tiles that run
``not_finite`` gained for mutant 26 of the seed 17 draw, the drain probe and mutant patch of
survivor 102, and no change to RTL, flow, constraints or limits. Every sign-off figure equals
release-7's and eco1-record-1's.

The last lines of the make log and of each floorplan's sign-off log::

  PASS north final.def 80626125...a2f      (and north final.gds, base final.def, base final.gds)
  Verdict: EQUIVALENT (exit 0)             (each ECO netlist against the patched RTL)
  SCAN SHIFT PASS                          (each ECO netlist)

  PASS  faults       20 of 20 items passed, 173 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco1-north: 31 passed; not applicable: antenna, rebuilt, levels

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco1-base: 31 passed; not applicable: antenna, rebuilt, levels

  PASS build/eco1/base/final.v: 3768 hold cells (at most 3768)
  PASS build/eco1/north/final.v: 3273 hold cells (at most 3273)
  check_layout_results: 0 findings, 0 of them pending, 0 failures
  make signoff: both ECO 1 floorplans signed off from commit e8e29578cfd122b589bf4d6f30129b7367addb50

.. list-table:: Figures of release-8 (from each floorplan's report)
   :header-rows: 1

   * - figure
     - base
     - north
   * - setup slack, func SS
     - +5.851 ps
     - +12.370 ps
   * - hold slack, func FF
     - +11.018 ps
     - +9.208 ps
   * - power (goal at most 220 mW)
     - 195.26 mW
     - 194.52 mW
   * - IR drop
     - 1.77%
     - 1.12%
   * - die area
     - 95,339 um2
     - 86,793 um2
   * - utilization
     - 58.6%
     - 64.3%
   * - synthesized cells
     - 76,124
     - 76,124
   * - cells added (at most 200), removed, moved (0), resized
     - 47, 2, 0, 0
     - 46, 2, 0, 0
   * - nets rerouted (at most 1,000)
     - 165
     - 162
   * - DRC markers judged (default seed)
     - 0
     - 0
   * - mutants, default seed (all, control)
     - 86.7%, 90%
     - 86.7%, 90%
   * - workload cycles
     - 538,486
     - 538,486

The hand-off views of both ECO layouts were read back: in each of the eight sessions (two modes,
two corners, two floorplans) 1,294 functional or 1,296 shift-mode port slacks agreed with the
project's own timing with a largest difference of 0.000 ps. The comparison of the fast view
with the slow one (``scripts/check_view_corners.py``, committed after e8e2957) was run on these
views: 2,924 tables per floorplan, highest fast-to-slow ratio 0.648 on base and 0.655 on north,
VIEW CORNERS PASS.

Checksums of the ECO layouts that release-8 built (SHA-256 of ``build/eco1/VARIANT/final.def``):
base ``7e51a3409482dffc7b4bc86caf0aa36e564b27772bc372f5b2c0f4e8118551ef``, north
``ea7f209bef59bdaf7d481baf8ca14d2ea97c995164b7ebcb8d7546ab86e6d831``. Earlier runs recorded no
checksum of the ECO layouts, so these are not compared with release-7's.

Checks run again after the release commit
-----------------------------------------

Later commits add cases to run ``not_finite`` (tiles 152 and 160 to 173 and the scan mode
reads), the comparison of the hand-off views' corners with its planted fault, and a CI step.
They change no RTL, layout stage, constraint or limit, so the layouts are those of release-8. The
checks whose inputs they change were run again, each with an output folder of its own:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - checks
     - result
   * - ``--only lock,design,bench,coverage,mutants --out build/so-eco-function``
     - 5fb3988
     - function checks of the ECO configuration, default seed
     - PASS: lock 2 of 2, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 26 of 30
       and 18 of 20
   * - ``--only mutants --seed 23`` and ``--seed 17``
     - 5fb3988
     - further draws
     - PASS, 29 of 30 and 26 of 30 (``runs/mutants.rst``)
   * - ``-D variant=north --only gatesim,faults --out build/so-head-north``
     - 5523db7, with release-8's build folder linked in
     - gate-level simulation of the north ECO netlist with the new cases, and every planted
       fault, the new ``handoff_views_both_corners`` among them
     - PASS: gatesim 24 of 24 (606 s), faults 21 of 21 (207 s)
   * - ``-D variant=base --only gatesim,faults --out build/so-head-base``
     - 5523db7, the same way
     - the same on base
     - PASS: gatesim 24 of 24 (521 s), faults 21 of 21 (124 s)
