Checks behind the integration notes
===================================

These runs took the routed layouts of both floorplans built from commit c5d86f0, whose layout
inputs equal those of the signed-off commit a89f359, in a build folder of their own.

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - equiv-synth-1
     - ``make equiv-synth``
     - EQUIVALENT, 5,399 compare points, none open, with ``scan_en`` held at 0
   * - equiv-base-1
     - ``make equiv VARIANT=base``
     - EQUIVALENT, 5,399 compare points, none open
   * - equiv-north-1
     - ``make equiv VARIANT=north``
     - EQUIVALENT, 5,399 compare points, none open
   * - scan-shift-base-1
     - ``make scan-shift VARIANT=base``
     - SCAN SHIFT PASS; chain 0 of 2,471 flops inverted, chains 1 to 7 of 2,472 true
   * - scan-shift-north-1
     - ``make scan-shift VARIANT=north``
     - SCAN SHIFT PASS; the same lengths and polarities
   * - power-base-1
     - ``signoff run signoff/bru.toml --only power -j 2``
     - PASS, 348.2 mW, the same as release-2

Power of the base layout on the workload, summed by cell from the check's instance table::

  standard cells        1299333   internal 31.47  switching 17.96  leakage 0.47  total  49.90 mW
  fakeram_256x128            16   internal 47.76  switching  0.10  leakage 2.06  total  49.92 mW
  fakeram_256x64             22   internal 65.66  switching  0.01  leakage 2.84  total  68.50 mW
  fakeregfile_128x64          4   internal 23.92  switching  0.01  leakage 0.52  total  24.45 mW
  fakeregfile_64x64           4   internal 23.87  switching  0.01  leakage 0.52  total  24.39 mW

The table sums to 217.2 mW. The check's total of 348.2 mW adds the 131 mW of the
specification's macro powers, and its figure ``macro_power_mw`` is 298.3 mW. The cell count
includes fillers and taps. The power check was not run on the north layout alone, and its
split there is not known beyond the release-2 total of 347.7 mW.
