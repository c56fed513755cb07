Release run: release-9
======================

``make -k signoff RELEASE=1`` ran in a fresh clone of commit 05c9336 with the build folder empty,
on a 15-core machine with 47 GB of memory and no swap, under version 1.6d of the sign-off
installation, from 15:19 to 18:05 UTC (166 minutes, status 2). ``-k`` lets the base sign-off run
after the north sign-off has failed. The two floorplans were signed off one after the other, eight
cores each, at the release bars.

In order, the run synthesized the frozen RTL, rebuilt both release 1.1 layouts and compared their
DEF and GDS with ``runs/eco1_start.sha256`` (four PASS), synthesized the patched RTL and applied
functional ECO 1 to both floorplans, compared both ECO 1 layouts' DEF and GDS with
``runs/spares_start.sha256`` (four PASS), placed the spare groups and routed their tie nets on
both floorplans, wrote and read back the hand-off views of both spare layouts, proved each spare
netlist equivalent to the patched RTL and shifted its chains in simulation (all by 15:36, 17
minutes after the start), then signed off north (47 minutes) and base (99 minutes; six DRC draws
on other seeds ran beside it).

Verdict: SIGNOFF FAIL on both floorplans, on the goal ``nets_rerouted`` alone. At the release
bars nothing may be open, and that goal is the pending ``tool:`` row of ``signoff/pending``: the
figure counts the new tie nets (162 on base, 148 on north), all of them routed for the first time
by the spare stage. Every other check passed or had nothing to judge. **Release 1.3 is therefore
not signed off; release 1.2 (commit e8e2957, run release-8) remains the signed-off release.**

The sign-off's ``lock`` check read N/A in the clone, since the folder above the clone holds no
locked copy to compare with. It was run at the same commit in the working checkout
(``--only lock --out build/signoff/rel9-lock``): PASS, 2 of 2; ``signoff lock`` there: 0 of 90
locked files missing or changed, LOCK PASS.

The last lines of the make log and of each floorplan's sign-off log::

  PASS north final.def ea7f209b...d831     (and north final.gds, base final.def, base final.gds,
                                            against runs/spares_start.sha256)
  Verdict: EQUIVALENT (exit 0)             (each spare netlist against the patched RTL)
  SCAN SHIFT PASS                          (each spare netlist)
  handoff: 1294 slacks compared, largest difference 0.000 ps, 0 beyond 1.0 ps   (each mode,
                                            corner and floorplan; VIEW CORNERS PASS on each)

  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 148 (at most 0) [open: tool: ...]
  PASS  faults       23 of 23 items passed, 262 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL bru-spares-north (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels

  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 162 (at most 0) [open: tool: ...]
  PASS  faults       23 of 23 items passed, 236 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL bru-spares-base (not signed off): 29 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels

The make target stopped at the failed sign-off, so its last step, the project's layout checks
(``make spares-check-layout``), was run by hand in the same clone right after: status 0, 109
PASS lines and no FAIL (spare contents, ties, unloaded outputs, reach per type, map count, every
start cell and start net unchanged, utilization, chains, outline, pins, SLVT share, hold cells,
layout results).

The spare layouts of release-9 are equal to those of spares-layout-1: the same DEF bytes on both
floorplans, and the same GDS once the library and structure time stamps are left out (the
digest of ``scripts/eco_start.py``).

.. list-table:: Figures of release-9 (from each floorplan's report)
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
   * - die area
     - 95,339 um2
     - 86,793 um2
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
   * - router markers; DRC markers judged (default draw)
     - 0; 0
     - 0; 0
   * - mutants, default seed (all, control)
     - 86.7%, 90%
     - 86.7%, 90%
   * - workload cycles
     - 538,486
     - 538,486

The sign-off's ``cells_added`` leaves out the TIEHI cells, whose pins have no net; the spare
check counts 1,338 added instances on base and 1,202 on north, equal to the spare map.
