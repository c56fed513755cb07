Release run: release-4 (not finished)
=====================================

``make signoff RELEASE=1`` ran in a fresh clone of commit 347d1cb, which carries the figures of
run signoff-full-3, with the build folder empty. It synthesized the RTL, laid out both
floorplans side by side to GDS, each followed by its hand-off views and their read-back, in 17
minutes, and started the whole sign-off of both floorplans side by side at the release bars
(``--release``, four threads each). The run was stopped after more than 90 minutes of sign-off, before
either floorplan had finished, so it gave no verdict and the project's own layout checks did not
run. The checks that had finished had all passed:

::

  base (18 checks finished)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 116 s
  PASS  design       14 of 14 items passed, 121 s
  PASS  structure    7 of 7 items passed, 128 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 248 s
  PASS  coverage     3 of 3 items passed, 277 s
  PASS  equiv        6 of 6 items passed, 354 s
  PASS  placement    4 of 4 items passed, 937 s
  PASS  lvs          7 of 7 items passed, 1355 s
  PASS  gatesim      22 of 22 items passed, 2577 s
  PASS  grid         7 of 7 items passed, 3392 s
  PASS  rtl          7 of 7 items passed, 3859 s
  PASS  power        4 of 4 items passed, 3975 s
  PASS  mutants      2 of 2 items passed, 5135 s
  PASS  ir           2 of 2 items passed, 5413 s

  north (20 checks finished)
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 110 s
  PASS  design       14 of 14 items passed, 122 s
  PASS  structure    7 of 7 items passed, 123 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     3 of 3 items passed, 353 s
  PASS  crossings    8 of 8 items passed, 416 s
  PASS  bench        15 of 15 items passed, 420 s
  PASS  equiv        6 of 6 items passed, 550 s
  PASS  placement    4 of 4 items passed, 593 s
  PASS  grid         7 of 7 items passed, 647 s
  PASS  lvs          7 of 7 items passed, 1313 s
  PASS  electrical   13 of 13 items passed, 3478 s
  PASS  parasitics   3 of 3 items passed, 3486 s
  PASS  corners      11 of 11 items passed, 3501 s
  PASS  slack        45 of 45 items passed, 3502 s
  PASS  rtl          7 of 7 items passed, 3740 s
  PASS  gatesim      22 of 22 items passed, 4223 s

The base and north DEFs of this run are byte for byte those of layout-19 (commit eef2c42), built
earlier in another folder, and its flow's own figures equal layout-19's (setup +0.74 and +5.66 ps,
hold +11.96 and +9.67 ps), so the layouts are reproduced exactly from committed files. The checks
still to come were, on base, ``clocks``, ``constrained``, ``corners``, ``crossings``, ``drc``,
``electrical``, ``exceptions``, ``faults``, ``goals``, ``levels``, ``macros``, ``parasitics``,
``routing``, ``sdc``, ``slack``; on north, ``clocks``, ``constrained``, ``drc``, ``exceptions``,
``faults``, ``goals``, ``ir``, ``levels``, ``macros``, ``mutants``, ``power``, ``routing``, ``sdc``,
and on both the record comparison. Run signoff-full-3 had passed each of them on the same
layouts, or found nothing to judge (``levels``), north's faults after a patch header fix.
