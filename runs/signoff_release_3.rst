Release run: release-3
======================

``make signoff RELEASE=1`` ran in a fresh clone of commit 504df1a, the release commit of
Release 1.0, with the build folder empty. It synthesized the RTL, laid out the base and then the
north floorplan to GDS, wrote and read back the hand-off views of both, ran the whole sign-off of
both side by side at the release bars (``--release``, four threads each), and then the project's
own layout checks. It took 97 minutes. Both floorplans gave SIGNOFF PASS with 30 checks passed,
nothing open, and ``record`` 18 of 18 items within 2% of ``runs/signoff.csv``.

::

  PASS  mutants      2 of 2 items passed, 2542 s
  PASS  drc          3 of 3 items passed, 2878 s
  PASS  faults       15 of 15 items passed, 35 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  faults       15 of 15 items passed, 66 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-north: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  make signoff: both floorplans signed off from commit 504df1a1f19d4905261b25b60ac09c42cde5eba6

The base and north DEFs are byte for byte those of the layouts built earlier in another folder,
and every figure equals release-2 (commit a89f359) to the digits recorded, so the layouts are
reproduced exactly from committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - north
   * - setup slack
     - +12.431 ps
     - +10.693 ps
   * - hold slack
     - +10.413 ps
     - +12.547 ps
   * - power on the workload (cells, macros)
     - 348.16 mW (49.90, 298.26)
     - 347.68 mW (49.42, 298.26)
   * - static IR drop, worst rail
     - 2.13% (13.4 mV)
     - 2.19% (13.8 mV)
   * - die area, utilization
     - 95,339 um2, 59.5%
     - 86,793 um2, 65.2%
   * - DRC windows, markers judged
     - 202 of 1008, 0
     - 180 of 900, 0

Against release-2, this run adds the ``faults`` check with 15 planted faults (each failed its
check, and each check passed on a clean copy), the hand-off views and their read-back (the same
result as ``runs/handoff_1.rst``), the testbench's new cases, and the release bars. The mutant
draw of the default seed left the same six survivors as in ``runs/mutants.rst``. The ``rtl``
check again rests 901 of 64,728 compare points on random cycles on each floorplan.

The project's own checks of both layouts then passed: utilization (59.5% and 65.2%), chain
lengths 2,471 to 2,472, outline and pins (601 pins in place, 81 north pins in order on the
lowered edge) and the SLVT share (0 of 101,081 and 0 of 99,258 cells).
