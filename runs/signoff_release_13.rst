Release run: release-13
=======================

``make -k signoff RELEASE=1`` ran in a fresh clone of commit ff6ced7 with the build folder empty,
beside the locked copy, on the 15-core, 47 GB machine under sign-off 1.6d, from 18:25 UTC on
2026-12-25, with nothing else running, the two floorplans signed off one after the other with
eight cores each. Commit ff6ced7 is release 1.4's design with release 1.4's extra cases in its
sign-off configuration (an extra bench and one more planted fault) and the job-server fix of
0c6198e (``runs/signoff_release_12.rst``). The run took 113 minutes and ended with status 0.

It rebuilt the patched copy, synthesized it (76,678 cells), laid out both floorplans and ran the
spare stage on each; both spare DEFs equal, byte for byte, those of eco2-layout-5's working build.
Both hand-off view sets read back with a largest port-slack difference of 0.000 ps and VIEW
CORNERS PASS; both spare netlists were proved EQUIVALENT to the patched RTL and passed SCAN SHIFT.

North: **SIGNOFF PASS**, 30 checks passed (``lock`` included), not applicable ``frozen``,
``antenna``, ``rebuilt`` and ``levels``; ``faults`` 27 of 27 in 168 s.
Base: **SIGNOFF PASS**, 30 checks passed, the same four not applicable; ``faults`` 27 of 27 in
148 s. The project's own layout checks (``make eco2-check-layout``, the target's last step): 0
findings on each spare layout and each routed layout.

The last lines of the two sign-off logs::

  PASS  faults       27 of 27 items passed, 168 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco2-north: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  faults       27 of 27 items passed, 148 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco2-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Figures of release-13 (from each floorplan's report)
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
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - DRC windows drawn, all clean
     - 202 of 1008
     - 180 of 900

The ``record`` check compared every recorded figure with runs/signoff.csv (18 of 18 on each), so
the figures equal release-11's.
