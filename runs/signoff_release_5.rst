Release run: release-5
======================

``make signoff RELEASE=1`` ran in a fresh clone of commit dd0c692, the release commit of
Release 1.1, with the build folder empty, on a 15-core machine with nothing else running. It
synthesized the RTL, laid out both floorplans side by side to GDS, each followed by its hand-off
views and their read-back (10 minutes), ran the whole sign-off of both floorplans side by side
at the release bars (``--release``, four threads each; north 85 minutes, base 129 minutes), and
then the project's own layout checks. It took 142 minutes in all. Both floorplans gave SIGNOFF
PASS with 30 checks passed, nothing open, and ``record`` 18 of 18 items within 2% of
``runs/signoff.csv``; ``make signoff`` ended with status 0.

The last lines of each floorplan's sign-off log and of the make log:

::

  PASS  sdc          21 of 21 items passed, 7654 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       19 of 19 items passed, 93 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-base: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  PASS  drc          3 of 3 items passed, 5004 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       19 of 19 items passed, 106 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-north: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  make signoff: both floorplans signed off from commit dd0c6922b0c3045e816f62ddf03a3083e46e0d65

Not applicable on both: ``frozen`` (the configuration freezes nothing), ``antenna`` (the kit has
no antenna rules), ``rebuilt`` (no rebuilt view is listed) and ``levels`` (no macro is a
hardened block with a GDS and no netlist).

The layout tool's own figures after extraction equal those of layout-19 (commit eef2c42): setup
+0.74 ps and hold +11.96 ps on base, +5.66 ps and +9.67 ps on north. Every figure of the
sign-off equals that of run signoff-full-3 in ``runs/signoff.csv`` to the digits recorded. The
DEFs of layout-19 were built on another machine and were not at hand, so this run's DEFs were
not compared with them byte for byte; run release-4 had found them byte for byte equal.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - north
   * - setup slack
     - +5.857 ps
     - +12.370 ps
   * - hold slack
     - +11.02 ps
     - +9.208 ps
   * - power on the workload at SS (goal at most 220 mW)
     - 195.26 mW
     - 194.52 mW
   * - die area, standard-cell area
     - 95,339 um2, 14,538 um2
     - 86,793 um2, 14,430 um2
   * - synthesized cells, timed endpoints
     - 75,013, 88,120
     - 75,013, 88,120
   * - bench cycles (ideal), throughput efficiency
     - 538,486 (538,368), 0.99978
     - 538,486 (538,368), 0.99978
   * - DRC windows
     - 202 of 1008
     - 180 of 900
   * - ``rtl`` compare points on random cycles
     - 900 of 64,782
     - 900 of 64,782

The mutant draw of the default seed left the same six survivors as ``runs/mutants.rst`` records
for it (6, 12, 15, 24, 90 and 92), on both floorplans. The hand-off read-back compared 1,292 and
1,294 port slacks in each mode and corner, with a largest difference of 0.000 ps on both
floorplans.

The project's own checks of both layouts then passed (``make check-layout``): utilization 58.6%
(limit 60%) and 64.3% (limit 66%), eight chains of 2,471 to 2,472 flops each holding all 19,775
scan flops, outline and pins (west, east and south pins at their fixed places, north pins in
port order), the SLVT share (5 of 91,763 and 2 of 90,229 cells), and the hold cells:

::

  PASS build/flow/base/final.v: 3768 hold cells (at most 6794)
  PASS build/flow/north/final.v: 3273 hold cells (at most 6347)

The layouts are those pictured after layout-19 (``runs/bru_base_routed.png``,
``runs/bru_north_routed.png``, ``runs/bru_base_floorplan.png``, ``runs/bru_north_floorplan.png``,
drawn by ``make flow-picture``); since every figure is equal, they were not drawn again.
