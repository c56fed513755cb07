Release run: release-11
=======================

``make -k signoff RELEASE=1 SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_RUN_JOBS=7`` ran in a fresh clone of
commit 65bf574 with the build folder empty, placed beside the locked copy so that the sign-off's
``lock`` check could run, on a 15-core machine with 47 GB of memory and no swap, under version
1.6d of the sign-off installation, from 12:50 UTC on 2026-12-25. A CI run of the same commit, in
another clone, ran beside it for its first 27 minutes.

In order, the run applied the patches of ``eco/`` and ``eco2/`` to a copy of the frozen sources,
synthesized it (76,678 cells by the sign-off's count), laid out both floorplans, ran the spare
stage on each (1,333 spares on base, 1,229 on north), wrote and read back the hand-off views of
both spare layouts (VIEW CORNERS PASS on each; every mode and corner with a largest port-slack
difference of 0.000 ps), proved each spare netlist equivalent to the patched RTL and shifted its
chains in simulation (SCAN SHIFT PASS on each), all by 13:02, and then signed off both floorplans
side by side at the release bars. Both spare DEFs are byte for byte those of eco2-layout-5.

North: **SIGNOFF PASS**, 30 checks passed (``lock`` included), not applicable ``frozen``,
``antenna``, ``rebuilt`` and ``levels``. Its ``faults`` check took 1,493 s, because the bench
build of one planted fault (``eco2_owed_ends_at_acknowledge``) stalled for 23 minutes in the
simulator's own build: its compile step waited on a pipe that no process would write again, with
no CPU used. A line was written into that pipe by hand, the build went on, the run failed with
``BENCH FAIL`` as it must, and all 26 faults were caught. Nothing of the check was changed. The
cause was found in release-12 (``runs/signoff_release_12.rst``): the sign-off ran the fault's make
command with the job-server settings of the calling ``make -j 2``, and the pipe was that make's
job-token pipe; commit 0c6198e takes those settings out of the sign-off's environment.

Base: the first sign-off was killed by the kernel for want of memory at 13:28, after its gatesim check,
while the CI run held memory beside both sign-offs. A second base sign-off was started alone in the same clone on the same build at 13:29
(``make signoff-run-base RELEASE=1``): **SIGNOFF PASS**, 30 checks passed, ``lock`` included.

The last lines of the north sign-off log::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       26 of 26 items passed, 1493 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco2-north: 30 passed; not applicable: frozen, antenna, rebuilt, levels

of the second base sign-off::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       26 of 26 items passed, 136 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco2-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Figures of release-11 (from each floorplan's report)
   :header-rows: 1

   * - figure
     - base
     - north
   * - setup slack, worst of modes and corners
     - +13.899 ps
     - +5.283 ps
   * - hold slack
     - +10.138 ps
     - +11.383 ps
   * - power (goal at most 220 mW)
     - 194.94 mW
     - 194.91 mW
   * - IR drop, worst rail
     - 1.38%
     - 1.40%
   * - mutants, default seed, design's own bench (all, control)
     - 86.7%, 85%
     - 86.7%, 85%
   * - DRC windows drawn, all clean
     - 202 of 1008
     - 180 of 900

The project's own layout checks (``make eco2-check-layout``), the make target's last step, which
``-k`` did not reach after the killed base sign-off, were run by hand in the same clone: status 0,
109 PASS lines and no FAIL, and ``check_layout_results`` with 0 findings on each layout.
