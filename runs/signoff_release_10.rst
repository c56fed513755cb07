Release run: release-10
=======================

``make -k signoff RELEASE=1`` ran in a fresh clone of commit b895b25 with the build folder empty,
placed beside the locked copy so that the sign-off's ``lock`` check could run, on a 15-core
machine with 47 GB of memory and no swap, under version 1.6d of the sign-off installation, from
21:10 to 23:50 UTC on 2026-12-24 (160 minutes, status 2). ``-k`` lets the base sign-off run after
the north sign-off has failed. The two floorplans were signed off one after the other, eight cores
each, at the release bars. A CI run of the same commit (in another clone) and six DRC draws on
other seeds ran beside it.

In order, the run synthesized the frozen RTL, rebuilt both release 1.1 layouts and compared their
DEF and GDS with ``runs/eco1_start.sha256`` (four PASS), synthesized the patched RTL and applied
functional ECO 1 to both floorplans, compared both ECO 1 layouts' DEF and GDS with
``runs/spares_start.sha256`` (four PASS), placed the spare groups and routed their tie nets on
both floorplans, wrote and read back the hand-off views of both spare layouts (VIEW CORNERS PASS
on each; every mode and corner with a largest port-slack difference of 0.000 ps), proved each
spare netlist equivalent to the patched RTL and shifted its chains in simulation (SCAN SHIFT
PASS on each), all by 21:31, then signed off north (49 minutes) and base (89 minutes).

North: SIGNOFF FAIL on the goal ``nets_rerouted`` alone, with 30 checks passed, ``lock``
included, and 24 of 24 planted faults caught (the new ``extra_case_changed`` among them).

Base, first sign-off: SIGNOFF FAIL on the same goal and on ``faults``, whose 24 items all ended in
ERROR because the disk filled while the sign-off copied the project for them ("No space left on
device"; the finished CI clone and the DRC draws' folders beside it held about 40 GB). That
verdict says nothing of the faults. Those folders were removed (the draws' window coverage had
been taken first), and the base
sign-off was run again in the same clone on the same build, alone, with
``make signoff-run-base RELEASE=1``, from 00:01 to 01:45 UTC on 2026-12-25 (104 minutes; a
mutant draw ran beside it for ten minutes): SIGNOFF FAIL on the goal ``nets_rerouted`` alone,
with 30 checks passed, ``lock`` included, and 24 of 24 planted faults caught.

At the release bars nothing may be open, and ``nets_rerouted`` is the pending ``tool:`` row of
``signoff/pending``: the figure counts the new tie nets (162 on base, 148 on north), all of them
routed for the first time by the spare stage. **Release 1.3 is therefore not signed off; release
1.2 (commit e8e2957, run release-8) remains the signed-off release.**

The project's own layout checks (``make spares-check-layout``), the make target's last step,
which ``-k`` did not reach after the failed sign-off, were run by hand in the same clone while
the base sign-off ran again: status 0, 109 PASS lines and no FAIL, and ``check_layout_results``
with 0 findings.

The spare layouts of release-10 are equal to those of spares-layout-1 and release-9: the same
DEF bytes on both floorplans, and the same GDS once the library and structure time stamps are
left out (the digest of ``scripts/eco_start.py``). The checksums of the rebuilt ECO 1 layouts (``runs/spares_start.sha256``)
matched before the spares were placed.

The last lines of the north sign-off log::

  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 148 (at most 0) [open: tool: ...]
  PASS  faults       24 of 24 items passed, 326 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL bru-spares-north (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

of the second base sign-off::

  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 162 (at most 0) [open: tool: ...]
  PASS  faults       24 of 24 items passed, 316 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL bru-spares-base (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

and of the first base sign-off::

  ERROR faults       0 of 24 items passed, 65 s
          error layout_results_unlisted_hold_miss: the project could not be copied: [Errno 28] No space left on device: ...
  SIGNOFF FAIL bru-spares-base (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, levels

.. list-table:: Figures of release-10 (from each floorplan's report)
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
   * - setup slack, shift SS
     - +1,377.958 ps
     - +1,382.048 ps
   * - power (goal at most 220 mW)
     - 195.26 mW
     - 194.52 mW
   * - IR drop
     - 1.77%
     - 1.12%
   * - utilization, spares counted
     - 58.8%
     - 64.5%
   * - placed cells
     - 93,146
     - 91,475
   * - cells added (at most 1,500), removed, moved, resized (each 0)
     - 1,290, 0, 0, 0
     - 1,160, 0, 0, 0
   * - nets rerouted (goal 0; pending ``tool:`` row)
     - 162, all of them new tie nets
     - 148, all of them new tie nets
   * - mutants, default seed, design's own bench (all, control)
     - 86.7%, 90%
     - 86.7%, 90%

Both base sign-offs gave the same figures. The sign-off's
``cells_added`` leaves out the TIEHI cells, whose pins have no net; the spare check counts 1,338
added instances on base and 1,202 on north, equal to the spare map.
