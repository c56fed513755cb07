Release run: release-7
======================

``make signoff RELEASE=1 SIGNOFF_SIDE_BY_SIDE=1`` ran in a fresh clone of commit 94bcf54, the
release commit of release 1.2, with the build folder empty, on a 15-core machine with 47 GB of
memory and 32 GB of swap. It synthesized the frozen RTL and rebuilt both release 1.1 layouts (7
minutes), compared each start DEF and GDS with ``runs/eco1_start.sha256`` (all four PASS),
synthesized the patched RTL, applied functional ECO 1 to both floorplans (5 minutes from the
patched netlist to both GDS), wrote and read back the hand-off views of both ECO layouts,
proved each ECO netlist equivalent to the patched RTL and shifted its chains in simulation, ran
the whole sign-off of both ECO layouts side by side at the release bars (eight cores each; north
61 minutes, base 90 minutes), and then the project's own layout checks. It took 104 minutes in
all and ended with status 0. The ECO DEFs are byte for byte those of eco1-layout-1 and
release-6.

The last lines of the make log and of each floorplan's sign-off log::

  PASS base final.def 51ee7dae...007e      (and base final.gds, north final.def, north final.gds)
  Verdict: EQUIVALENT (exit 0)             (each ECO netlist against the patched RTL)
  SCAN SHIFT PASS                          (each ECO netlist)

  PASS  faults       20 of 20 items passed
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco1-north: 31 passed; not applicable: antenna, rebuilt, levels

  PASS  sdc          21 of 21 items passed, 4839 s
  PASS  faults       20 of 20 items passed, 115 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bru-eco1-base: 31 passed; not applicable: antenna, rebuilt, levels

  PASS build/eco1/base/final.v: 3768 hold cells (at most 3768)
  PASS build/eco1/north/final.v: 3273 hold cells (at most 3273)
  check_layout_results: 0 findings, 0 of them pending, 0 failures
  make signoff: both ECO 1 floorplans signed off from commit 94bcf546123967d8a95053f02368cbdb409996d5

Not applicable on both: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no rebuilt
view is listed) and ``levels`` (no macro is a hardened block with a GDS and no netlist). Every
figure equals that of the whole sign-off with ``--record``, run eco1-record-1
(``runs/eco1.rst``): setup +5.851 / +12.370 ps, hold +11.018 / +9.208 ps, power 195.26 /
194.52 mW on base / north.

The side-by-side option was used because the run had to end within the session; each sign-off
held about 21 GB, and the machine swapped up to 11 GB. Without the option, ``make signoff``
signs the two floorplans off one after the other.
