Spare cells (release 1.3): run record
=====================================

Release 1.3 places spare groups into the free sites of the routed release 1.2 layouts of both
floorplans by a scripted stage (``mk/spares.mk``, ``flow/spare_place.tcl``,
``flow/spare_route.tcl``, ``flow/spare_fill.tcl``, with the plan of ``scripts/spare_plan.py``).
The plan and its figures are in the specification (section Floorplan, Spare cells), and the
spare map is in the integration notes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was run
   * - spares-start-1
     - 97e7e3c
     - both release 1.1 layouts and ECO 1 rebuilt by make (``make layout``, ``eco-layout``); the
       ECO 1 start checksums passed, the ECO 1 final DEFs equal release-8's, and the final DEF
       and GDS checksums of both were written to ``runs/spares_start.sha256``
   * - spares-layout-0
     - before 4dbcc53
     - the first spare placement on both floorplans, with free rows and M1 and M2 pin access
       alone; the scratch route stopped the stage on router markers (section Placement and
       ties)
   * - spares-layout-1
     - 4dbcc53 to e32e855
     - ``make spares`` on both floorplans, the spare checks (``make spares-check-layout``),
       equivalence (``make spares-equiv``), scan shift (``make spares-scan-shift``), hand-off
       views (``make spares-handoff``), pin comparison and pictures. The layouts were built with
       the scripts as they stood before their commits; rebuilt from e32e855 in a separate
       worktree, both final DEFs came out equal byte for byte
   * - spares-record-1
     - e32e855, with ``signoff/pending`` of this record
     - the whole sign-off of both spare layouts of spares-layout-1 with ``--record``, one after
       the other, eight jobs each
   * - spares-trial-1
     - 5276933
     - ``make spares-trial`` and ``make spares-trial-paths`` on both floorplans, then
       ``make spares-trial-signoff`` (base at 5276933, north at 05c9336 on the same trial layout)
   * - spares-drc-31
     - e32e855
     - ``signoff run signoff/bru_spares.toml -D variant=base --only drc --seed 31`` on the
       layout of spares-layout-1
   * - spares-drc-2
     - 05c9336 and eb7c64c (seeds 67, 71 and 73), the layouts of spares-layout-1 throughout
     - the same with seeds 43, 47, 53, 59, 61, 67 and 71 on base and 37, 41, 59, 67 and 73 on
       north, two jobs each, three side by side
   * - spares-tool-retry-1
     - 5afaf7f
     - ``signoff run signoff/bru_spares.toml -D variant=base --only frozen`` on the layout of
       spares-layout-1 under sign-off 1.6d
   * - spares-tool-retry-2
     - c577aba
     - the same, once more
   * - spares-tool-retry-3
     - 6d4a779, in a clean clone, its base spare layout rebuilt from the committed files by
       ``make VARIANT=base spares`` (13 min 25 s, 8 threads)
     - ``signoff run signoff/bru_spares.toml -D variant=base --only frozen -j 8`` on that layout
   * - spares-drc-3
     - b895b25 to ab59437, the layouts of spares-layout-1
     - ``--only drc`` with seeds 79, 83 and 89 on base and 43, 47 and 53 on north
   * - release-9
     - 05c9336
     - ``make -k signoff RELEASE=1`` in a clean clone (``runs/signoff_release_9.rst``)
   * - release-10
     - b895b25
     - the same, with the locked copy beside the clone (``runs/signoff_release_10.rst``)

Start layouts
-------------

The ECO 1 layouts of both floorplans were rebuilt from the committed flow and compared with
``runs/spares_start.sha256`` before any spare was placed (``make spares-start``,
``scripts/eco_start.py``, GDS time stamps zeroed). The final DEFs of spares-start-1 equal those
of release-8 (base 7e51a340...51ef, north ea7f209b...d831). The comparison fails on a damaged copy
(a west pin moved by 5 um in a copy of the base DEF), as the planted fault
``spares_start_layout_differs`` also shows::

  damage_def: west_data[0] moved by (5.0, 0.0) um
  FAIL base final.def: de9c2bc6...4b4f differs from the recorded 7e51a340...51ef
  PASS base final.gds ba680c63...b04e
  FAIL the start layout of base is not the one recorded

Groups and reach
----------------

The plan puts clusters on a diamond lattice of 33 um and small groups on one of 15 um over the
central band, and levels every 58 um and 22 um up the channels. Groups that added no reach were
taken out again (35 on base, 29 on north), and fill-in groups were added where a start cell was
still out of reach (19 on base, 22 on north, most at the ends of the channels beside the smaller
macros). No lattice point was left without a site.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - north
   * - full clusters
     - 48
     - 42
   * - small groups
     - 114
     - 106
   * - cells: INVx1, NAND2x1, NOR2x1, BUFx4 (each)
     - 210
     - 190
   * - cells: AOI22x1, OAI22x1, XOR2x1, XNOR2x1, TIEHIx1 (each)
     - 48
     - 42
   * - cells: SDFHx1
     - 96
     - 84
   * - cells: TIELOx1
     - 162
     - 148
   * - cells in all (spare map and spare check)
     - 1,338
     - 1,202
   * - flavour (cells)
     - 1,116 RVT, 222 LVT
     - 1,037 RVT, 165 LVT
   * - spare area
     - 142.3 um\ :sup:`2`
     - 126.8 um\ :sup:`2`
   * - utilization with spares (release 1.2)
     - 58.8% (58.6%)
     - 64.5% (64.3%)
   * - design area, layout tool (release 1.2)
     - 55,049 um\ :sup:`2` (54,907)
     - 54,903 um\ :sup:`2` (54,776)

Reach from every start cell to the nearest unused spare, Manhattan between cell centres
(``make spares-check``), against 20 um for the small types and 40 um for the rest:

.. list-table::
   :header-rows: 1

   * - type
     - base
     - north
   * - INV, NAND2, NOR2
     - 19.7, 19.7, 19.7 um
     - 19.8, 19.7, 19.7 um
   * - BUF, TIELO
     - 19.8, 19.9 um
     - 19.8, 19.8 um
   * - AOI22, OAI22
     - 38.6, 39.7 um
     - 38.2, 38.1 um
   * - XOR2, XNOR2
     - 39.1, 38.8 um
     - 38.7, 38.4 um
   * - SDFH, TIEHI
     - 39.4, 38.8 um
     - 38.9, 38.2 um

Every group is needed: with one cluster taken out of a copy of the base DEF (planted fault
``spare_group_removed``, group ``spare_c10``), the check fails::

  FAIL  reach aoi22   62.7 um at most 40 (47 unused; farthest cell gen_lane[0].u_lane.u_backward.u_g._0528_)
  FAIL  reach sdfh    62.2 um at most 40 (94 unused; farthest cell ...s1_part_high[10]$_DFF_P_)
  FAIL  spare map lists 1338 cells in 162 groups for base, the layout adds 1322 in 161

Placement and ties
------------------

The first placement found sites by free rows and M1 and M2 pin access alone. The scratch router
then left 31 markers on base (23 shorts, 2 metal spacing, 4 end-of-line keep-out, 2 end-of-line
spacing), all at clusters: the flops and XOR gates carry M2 of their own (pins and obstructions),
and start M2 wires ran over it. The plan now also holds each spare cell's own M2 shapes 36 nm
clear of start M2, and the next run routed the 162 tie nets of base and the 148 of north with no
marker (the router's last pass reports 0 violations, and its report file is empty).

In the scratch session the 99,555 start nets of base (97,816 of north) were turned into special
wiring, 1,829,168 shapes on base. Global routing of the ties took under a second, detailed
routing 9 s. The ties were copied back into the placement database by ``scripts/spare_ties.py``
and ``flow/spare_fill.tcl``, fill was put back, and the final stage ran as in the flow. The stage
takes about 90 s from the start comparison to the final database on each floorplan, and about
2 minutes more for the GDS (spares-layout-1, rebuilt in the separate worktree: 87 s and 215 s on
base).

Frozen figures and own checks
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base
     - north
     - from
   * - start cells moved, removed, resized
     - 0
     - 0, 0, 0
     - 0, 0, 0
     - spares-record-1 ``frozen``, spare check
   * - start nets with changed wiring
     - 0
     - 0 of 99,555
     - 0 of 97,816
     - spare check
   * - ``nets_rerouted`` (sign-off)
     - 0 (goal)
     - 162, the tie nets
     - 148, the tie nets
     - spares-record-1, pending with a ``tool:`` reason
   * - cells added (spare check, spare map)
     - the map's count, at most 1,500
     - 1,338
     - 1,202
     - spare check
   * - ``cells_added`` (sign-off)
     - at most 1,500
     - 1,290
     - 1,160
     - spares-record-1
   * - hold cells
     - at most 3,768 and 3,273
     - 3,768
     - 3,273
     - own check
   * - SLVT share
     - at most 25%
     - 0.01% (5 of 93,146)
     - 0.00% (2 of 91,475)
     - own check
   * - scan chains
     - 8, within 5%
     - 2,472 to 2,473, 96 spare flops on none, shifted
     - 2,472 to 2,473, 84 spare flops on none, shifted
     - own checks
   * - equivalence against the patched RTL
     - proved
     - EQUIVALENT
     - EQUIVALENT
     - ``make spares-equiv``

The sign-off's ``cells_added`` is 1,290 on base and 1,160 on north, the spare map's 1,338 and
1,202 less the 48 and 42 TIEHI cells, whose pins have no net. The spare check counts every instance that the spare layout holds and the
release 1.2 layout does not, and that count equals the map's. The sign-off's ``nets_rerouted``
counts the tie nets, which are new, and the frozen exception that names them does not take them
out of it. No start net is rerouted, which the spare check shows for every start net by comparing
its connections and wiring with the release 1.2 DEF. That goal stays in ``signoff/pending`` with a
``tool:`` reason, and the spare check stands in for it. Run spares-tool-retry-1 read the
spares-layout-1 base layout again with ``--only frozen`` under sign-off 1.6d: the seven frozen
items passed and ``nets_rerouted`` was again 162 (232 s). Run spares-tool-retry-2, at commit
c577aba under the same version 1.6d (installed before the first retry; no later version is on
the machine), read the same layout once more: 7 of 7 frozen items, ``nets_rerouted`` 162 (271 s).
Run spares-tool-retry-3, still under 1.6d, read the base spare layout that a clean clone of commit
6d4a779 rebuilt from its committed files (the ECO 1 layout matched the spare start checksums):
7 of 7 frozen items, ``cells_added`` 1,290, ``cells_moved`` 0, ``nets_rerouted`` again 162
(229 s). The row stays pending.

Timing against release 1.2
--------------------------

The layout tool's reports of the spare layouts equal those of the release 1.2 layouts that
spares-start-1 rebuilt, at every corner and in both modes, to the 0.01 ps:

.. list-table::
   :header-rows: 1

   * - layout tool, worst slack
     - base 1.3
     - base 1.2
     - north 1.3
     - north 1.2
   * - setup, func SS / FF
     - +0.44 / +240.83 ps
     - +0.44 / +240.83 ps
     - +5.66 / +253.63 ps
     - +5.66 / +253.63 ps
   * - hold, func SS / FF
     - +35.47 / +11.95 ps
     - +35.47 / +11.95 ps
     - +34.55 / +9.68 ps
     - +34.55 / +9.68 ps
   * - hold, shift SS / FF
     - +35.47 / +11.95 ps
     - +35.47 / +11.95 ps
     - +34.55 / +9.68 ps
     - +34.55 / +9.68 ps

The sign-off of spares-record-1 gives the release 1.2 figures that release-8 recorded (setup at
SS, hold at FF, power and IR). Release-8's figures at the other corners were not kept, so those
rows have no release 1.2 column from the sign-off.

.. list-table::
   :header-rows: 1

   * - sign-off
     - base 1.3
     - base 1.2 (release-8)
     - north 1.3
     - north 1.2 (release-8)
   * - setup, func SS / FF
     - +5.851 / +257.0 ps
     - +5.851 ps at SS
     - +12.370 / +262.1 ps
     - +12.370 ps at SS
   * - hold, func SS / FF
     - +33.8 / +11.018 ps
     - +11.018 ps at FF
     - +33.0 / +9.208 ps
     - +9.208 ps at FF
   * - hold, shift SS / FF
     - +33.8 / +11.018 ps
     -
     - +33.0 / +9.208 ps
     -
   * - workload power at SS
     - 195.26 mW
     - 195.26 mW
     - 194.52 mW
     - 194.52 mW
   * - IR drop, VDD / VSS
     - 0.94% / 1.77%
     - 1.77%
     - 1.11% / 1.12%
     - 1.12%

Verdicts of spares-record-1: base FAIL on ``goals`` alone (``nets_rerouted`` 162), run before
the pending row was written; north OPEN on the same goal (148), with the row in place. Every
other check passed on both: 29 passed, with antenna, rebuilt and levels not applicable and the
record written (16 figures each). Base took 78 minutes and north 46::

  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 162 (at most 0)
  PASS  faults       23 of 23 items passed, 181 s
  SIGNOFF FAIL bru-spares-base (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, record
  SIGNOFF OPEN bru-spares-north (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, record

Trial metal-only change
-----------------------

On a copy of each spare layout, ``make spares-trial`` took the cluster with the most start cells
within 10 um (base ``spare_c11``, 1,593 cells; north ``spare_c08``, 1,807), moved its NAND2's
input A from the tie net to the output net of the nearest start cell, and moved its first flop's
clock pin to the nearest clock leaf. The old tie net, the live net and the leaf lost their wires
and were routed again in the scratch session with every other net held, so three nets were
rerouted on each floorplan.

.. list-table::
   :header-rows: 1

   * - floorplan
     - live net (driver)
     - clock leaf (registers)
   * - base
     - ``net7891`` (``rebuffer7891/Y``)
     - ``clknet_leaf_137__5516_`` (14)
   * - north
     - ``gen_lane[0].u_lane._00805_`` (``...u_read_target.data[28]$_DFF_P_/QN``)
     - ``clknet_leaf_163__5517_`` (46)

Worst slack of the touched paths, functional mode, before and after, in ps (``make
spares-trial-paths``, one corner a session on extracted wires):

.. list-table::
   :header-rows: 1

   * - paths
     - base SS setup
     - base SS hold
     - base FF setup
     - base FF hold
   * - through the live net
     - 303.08 to 298.63
     - 309.53 to 313.83
     - 601.63 to 600.57
     - 147.73 to 150.52
   * - from the leaf's registers
     - 88.94 to 86.45
     - 39.95 to 39.24
     - 338.04 to 336.84
     - 14.27 to 14.02
   * - to the leaf's registers
     - 31.78 to 34.07
     - 39.95 to 39.24
     - 422.67 to 423.72
     - 14.27 to 14.02

.. list-table::
   :header-rows: 1

   * - paths
     - north SS setup
     - north SS hold
     - north FF setup
     - north FF hold
   * - through the live net
     - 424.75 to 420.73
     - 105.73 to 106.13
     - 664.10 to 661.98
     - 43.67 to 45.09
   * - from the leaf's registers
     - 25.37 to 20.70
     - 40.24 to 38.82
     - 415.12 to 411.38
     - 15.14 to 14.41
   * - to the leaf's registers
     - 17.92 to 19.56
     - 40.24 to 38.82
     - 412.91 to 413.62
     - 15.14 to 14.41

The rerouted leaf moves the clock arrival at its registers by a few ps, which costs north's
paths from that leaf 4.7 ps of setup and gives others some back. The worst slack of the layout
does not change (the layout tool reports +0.44 and +5.66 ps of setup and +11.95 and +9.68 ps of
hold on the trial layouts, as before).

The trial of base was judged by ``make spares-trial-signoff`` (the sign-off's logic, timing,
layout and decks groups against the same synthesized netlist, with ``base_layers``, ports, pins,
pin order, outline and clock tree frozen and ``spare_c11_sdfh_1`` listed as the new sink): all 22
checks passed, with antenna not applicable, in 77 minutes. Frozen figures: 0 cells added, moved,
removed or resized, 3 nets rerouted, 0 changes to the base layers. Setup at func SS +5.845 ps
(+5.851 before), hold at FF +11.018 ps, power 195.26 mW::

  SIGNOFF PARTIAL bru-spares-trial-base (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The trial of north (``spare_c08_nand2_1`` on ``gen_lane[0].u_lane._00805_``, ``spare_c08_sdfh_1``
on ``clknet_leaf_163__5517_``) was judged the same way at commit 05c9336: all 22 checks passed,
with antenna not applicable, in 41 minutes. Frozen figures: 0 cells added, moved, removed or
resized, 3 nets rerouted, 0 changes to the base layers, ``spare_c08_sdfh_1`` the one listed clock
tree change. Setup at func SS +12.372 ps (+12.370 before), hold at FF +9.208 ps, power
194.52 mW, IR drop 1.12%::

  SIGNOFF PARTIAL bru-spares-trial-north (not signed off): 22 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

DRC windows
-----------

The sign-off's deck runs on a sample of windows, weighted to the dense middle of the die. The
record run drew its default sample on each floorplan; seed 31 was drawn on base beside it
(spares-drc-31), run spares-drc-2 drew seeds 43, 47, 53, 59, 61, 67 and 71 on base and 37, 41,
59, 67 and 73 on north, and run spares-drc-3 (commits b895b25 to ab59437, the same layouts, two
jobs each beside the release run release-10) drew seeds 79, 83 and 89 on base and 43, 47 and 53
on north. Every draw passed with no judged marker (each 38 to 55 minutes at two jobs). Two more
draws of spares-drc-3 (base 97, north 61) were stopped unfinished to free disk space for the
release run, and count for nothing. ``scripts/drc_windows.py --groups`` lists the groups that no
drawn window holds whole. Together the twelve base draws cover 618 of 1,008 windows and hold 149
of the 162 groups whole; the nine north draws cover 510 of 900 windows and hold 139 of the 148
groups. The router's own check of the whole die (``drt::check_drc`` in the final stage, and the
sign-off's routing check) found no marker on either floorplan. Groups left unchecked by the
deck on base (13)::

  spare_c16 spare_c21 spare_c25 spare_c39 spare_s001 spare_s010 spare_s022 spare_s059 spare_s084
  spare_s106 spare_s116 spare_s131 spare_s132

and on north (9)::

  spare_c02 spare_c33 spare_c35 spare_s048 spare_s050 spare_s077 spare_s093 spare_s117 spare_s133

Not run or unchecked
--------------------

* The release runs (release-9 from a clean clone of 05c9336, release-10 of b895b25) ended in
  SIGNOFF FAIL on both floorplans on the ``tool:`` row for ``nets_rerouted`` alone
  (``runs/signoff_release_9.rst``, ``runs/signoff_release_10.rst``); release 1.3 is not signed
  off.
* Seeds 29 and 17 were drawn on the spare configuration besides the default draw
  (``runs/mutants.rst``); the survivors that the extra runs catch are caught only by them, which
  do not count at a release.
* The DRC deck has not been run on the groups listed above (13 on base, 9 on north): each draw
  adds few (the three base draws of spares-drc-3 added 5 groups, the three north draws 11).
