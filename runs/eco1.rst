Functional ECO 1 (release 1.2): run record
==========================================

Release 1.2 adds ``ERROR`` bit 1 ``gradient_not_finite`` to the routed release 1.1 layouts of
both floorplans by a scripted ECO (``mk/eco.mk``, ``flow/eco_patch.tcl``, ``flow/eco_route.tcl``).
The RTL change is ``eco/rtl.patch``, applied by make to a copy of the frozen sources in
``build/eco1/src``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what was run
   * - eco-start-1
     - e0f8c9b
     - both release 1.1 layouts rebuilt by make; their DEF and GDS checksums written to
       ``runs/eco1_start.sha256``
   * - eco1-layout-1
     - 177ef0f
     - in the working tree, on a replaced machine: both start layouts rebuilt (checksums PASS),
       ``make eco-layout`` on both floorplans, the hand-off views, equivalence, scan shift,
       ``make eco-check-layout``, ``make eco-paths`` and the sign-off checks ``frozen``, ``goals``
       and ``faults``
   * - release-6
     - 25101d5
     - ``make signoff RELEASE=1 RECORD="base north"`` in a fresh clone: synthesis, both start
       layouts (checksums PASS), the ECO on both, hand-off views, equivalence and scan shift all
       passed; sign-off then refused to start, since a release run compares figures with the
       record and does not write it. Its layouts are byte for byte those of eco1-layout-1 (DEF
       checksums equal)
   * - eco1-record-1
     - 25101d5
     - the whole sign-off of both ECO layouts of release-6 with ``--record``, in the same clone
   * - release-7
     - 94bcf54
     - ``make signoff RELEASE=1`` in a fresh clone of the release commit
       (``runs/signoff_release_7.rst``)
   * - release-8
     - e8e2957
     - ``make signoff RELEASE=1`` in a fresh clone, under version 1.6d of the sign-off
       installation, the floorplans one after the other (``runs/signoff_release_8.rst``)

Start layouts
-------------

Every rebuild of the start layouts was compared with ``runs/eco1_start.sha256`` before the patch
(``scripts/eco_start.py``, GDS time stamps zeroed). All passed: on the replaced machine of
eco1-layout-1 and in the fresh clone of release-6, both floorplans were rebuilt bit for bit.
The comparison fails on a damaged copy (a west pin moved by 5 um in a copy of the base DEF), as
the sign-off fault ``start_layout_differs`` also shows::

  damage_def: west_data[0] moved by (5.0, 0.0) um
  FAIL base final.def: 54b02ac4...a7d6 differs from the recorded 51ee7dae...007e
  PASS base final.gds 4d69714f...8cae
  FAIL the start layout of base is not the one recorded

The patch
---------

The patched RTL is synthesized with the release's own script and settings (76,170 cells). Its
register-by-register comparison with the release netlist (``scripts/eco_cones.py``, 1,024
random patterns through Liberty functions) finds three new registers
(``u_reduce.east_not_finite``, ``u_regs.error_gradient_not_finite``,
``u_regs.status_clear_gradient``), one changed (``u_regs.snapshot[1]``) and none removed among
19,779. Their fan-in cones hold 123 gates from 94 inputs, against 12 in the old cone of
``snapshot[1]``.

.. list-table::
   :header-rows: 1

   * - cells
     - base
     - north
   * - cone gates copied
     - 42 (81 inverters of the cones found already on their input nets and reused)
     - 42 (81 reused)
   * - new scan flops (SDFHx1, RVT)
     - 3
     - 3
   * - input buffer under ``apb_pwdata[1]`` (BUFx2, RVT)
     - 1
     - 1
   * - repair buffer (BUFx4, RVT)
     - 1, on the D net of ``status_clear_gradient`` (370 ps of slew at SS without it, limit 320)
     - 0
   * - cells added (sign-off ``frozen``)
     - 47
     - 46
   * - swept (dead) gates
     - 2: ``u_regs._0954_`` (AO32x1), ``u_regs._0953_`` (AO332x1)
     - the same 2
   * - start cells moved or resized
     - 0
     - 0

The cone gates by kind, both floorplans: 9 AND5x1, 9 AND4x1 (one LVT), 6 INVx1, 4 AND2x2, 2
AO331x1, 2 AO32x1, 2 AND3x1, and one each of OR5x1, OR4x1, NOR2x2 (LVT), NOR2x1 (LVT), INVx3
(LVT), AO22x1, AND2x6 (LVT) and BUFx4; no SLVT cell. Fillers were taken out around the new
cells and put back after the route (7,066 and 5,726 removed for room).

Placement of the new flops: each takes the clock leaf, scan enable and chain place of the
candidate flop whose clock pin arrives first on the late side at the fast corner, and sits beside
it. The candidates are the same unit's flops within 60 um on the core clock, and the whole APB
domain (57 flops) on the 10 ns APB clock, where a path from an input has no launch leaf to
cancel the capture latency.

.. list-table::
   :header-rows: 1

   * - new flop
     - base: leaf, chain place
     - north: leaf, chain place
   * - ``u_reduce.east_not_finite``
     - ``clknet_leaf_3__5516_``, ahead of ``east_data[311]``
     - ``clknet_leaf_3__5516_``, ahead of ``east_data[298]``
   * - ``u_regs.error_gradient_not_finite``
     - ``clknet_leaf_22_clk_core_root20971``, ahead of ``u_sync_config_request.stable``
     - ``clknet_leaf_4_clk_core_root24059``, ahead of ``tiles[14]``
   * - ``u_regs.status_clear_gradient``
     - ``clknet_leaf_8__5515_``, ahead of ``u_reset_apb.logic_stage``, 235 um from its cone
     - ``clknet_leaf_8__5515_``, ahead of ``u_sync_core_up.meta``, 101 um from its cone

Three attempts placed the clear register on base. Its nearest leaf gave -0.36 ps of functional
hold; the earliest leaf within 60 um, beside its sinks, gave +29.7 ps functional but -2.98 ps
in shift mode at FF; the earliest leaf of the whole APB domain gave the margins below, at the
cost of one repair buffer for the longer D net. No hold cell was added: the hold margin of the
new input path comes from the leaf, and the repair buffer, though it serves a distance chosen
for hold, is counted as an added cell and not as a hold cell.

Routing: incremental global route, the wires of the changed nets destroyed, detailed route,
fill. The layout tool changed 154 nets on base and 153 on north; sign-off's ``frozen`` counts
165 and 162 nets rerouted. The router ended with 0 violations and 0 antenna violations on both.

Frozen figures (sign-off ``frozen``, eco1-layout-1 and eco1-record-1): 7 of 7 items passed on
both floorplans, with the two swept gates (placement) and the three new flops (clock tree) as
the only exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - base
     - north
   * - cells_added
     - at most 200
     - 47
     - 46
   * - cells_removed
     -
     - 2
     - 2
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_resized
     -
     - 0
     - 0
   * - nets_rerouted
     - at most 1,000
     - 165
     - 162

Timing
------

Slack of the new paths, one corner a session on the layout tool's extraction (``make
eco-paths``; setup at SS, hold at FF, functional mode), in ps:

.. list-table::
   :header-rows: 1

   * - path
     - base setup
     - base hold
     - north setup
     - north hold
   * - into ``east_not_finite`` (D; SI)
     - +222.1; +769.6
     - +71.7; +16.1
     - +230.1; +631.7
     - +85.2; +33.7
   * - into ``error_gradient_not_finite`` (D; SI)
     - +421.0; +768.7
     - +80.2; +15.8
     - +450.8; +758.0
     - +88.9; +20.9
   * - into ``status_clear_gradient`` (D, from ``apb_pwdata[1]``; SI)
     - +5,382.4; +695.5
     - +109.9; (SI: no path timed)
     - +5,570.7; +724.4
     - +60.1; (SI: no path timed)
   * - into ``snapshot[1]`` (D; SI)
     - +425.3; +750.3
     - +56.1; +25.5
     - +425.0; +781.6
     - +52.3; +16.0
   * - out of the new flops (worst)
     - +421.0
     - +36.7
     - +450.8
     - +38.6

Worst paths of the whole layout, before (release 1.1 start layout) and after the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - north before
     - north after
   * - setup, layout tool, func SS
     - +0.74 ps
     - +0.44 ps
     - +5.66 ps
     - +5.66 ps
   * - hold, layout tool, func FF
     - +11.96 ps
     - +11.95 ps
     - +9.67 ps
     - +9.68 ps
   * - shift-mode hold at FF, one corner a session
     -
     - +11.95 ps
     -
     - +9.68 ps
   * - setup, sign-off
     - +5.857 ps (release-5)
     - +5.851 ps
     - +12.370 ps (release-5)
     - +12.370 ps
   * - hold, sign-off
     - +11.02 ps (release-5)
     - +11.018 ps
     - +9.208 ps (release-5)
     - +9.208 ps

The worst setup path of base is the same before and after: ``gen_gradient[4]``'s accumulator,
from its ``restart`` flop to ``s1_far_small[1]``. It lost 0.3 ps because its launch clock
arrives 0.2 ps later and its data 0.1 ps later; ``east_not_finite`` hangs on a leaf of the same
gated reduction clock. The worst hold endpoints are unchanged (``east_data[67]``/SI on base, a
color macro's write data on north).

The flow's own shift-mode report of the release reads both corners in one session. Behind the
test clock mux the shift clock then takes the slow corner's latency to the mux at FF too, and
the new input path read -35.77 ps there on the second attempt's layout against -2.98 ps with
one corner loaded. The ECO's shift-mode hold is therefore reported one corner a session
(``flow/eco_shift_report.tcl``), as sign-off times it.

Sign-off
--------

Run eco1-record-1 signed off both ECO layouts with ``signoff run signoff/bru_eco1.toml -D
variant=NAME --record`` in the clone of release-6 (north with seven cores, 50 minutes; base with
eight, 82 minutes, one after the other). Two earlier attempts to run both side by side were
stopped by the machine running out of memory (each run holds about 21 GB), which is why ``make
signoff`` now signs the two off one after the other unless ``SIGNOFF_SIDE_BY_SIDE=1`` is given.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - north
   * - verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 30 checks passed
   * - setup slack, worst mode and corner
     - +5.851 ps (release-5: +5.857)
     - +12.370 ps (release-5: +12.370)
   * - hold slack
     - +11.018 ps (release-5: +11.02)
     - +9.208 ps (release-5: +9.208)
   * - power on the workload at SS (goal at most 220 mW)
     - 195.26 mW, 48.12 mW of it outside the macros (release-5: 195.26)
     - 194.52 mW, 47.39 mW outside the macros (release-5: 194.52)
   * - static IR drop, worst rail (limit 3%)
     - 1.77%, 11.1 mV on VSS (VDD 0.94%)
     - 1.12%, 7.03 mV on VSS (VDD 1.11%)
   * - DRC
     - 0 violations on 202 of 1,008 windows
     - 0 violations on 180 of 900 windows
   * - LVS, gatesim, equiv, rtl
     - passed (rtl: 901 of 64,791 compare points on random cycles)
     - passed (the same)
   * - frozen: added, removed, moved, resized, rerouted
     - 47, 2, 0, 0, 165
     - 46, 2, 0, 0, 162
   * - cell area, synthesized cells, timed endpoints
     - 14,543 um2, 76,124, 88,132
     - 14,435 um2, 76,124, 88,132

Every sign-off figure of the ECO layouts equals release-5's to the digits shown but the setup
slack of base (0.006 ps less), the cell area (+5 um2 on each) and the counts that the new
logic adds.

Hold cells, pins, chains and checks
-----------------------------------

* Hold cells (``scripts/check_hold_cells.py``): 3,768 on base and 3,273 on north, equal to
  release 1.1's and within its limits.
* Pins: 682 signal pins, 601 in place and 81 north pins in order between the two ECO layouts
  (``runs/pins_base_north.rst``, regenerated from the ECO DEFs).
* Scan: 8 chains of 2,472 and 2,473 flops on both floorplans (spread 0.04%), the three new flops
  each on the chain of its leaf's flop; shifted through in simulation (``make eco-scan-shift``,
  SCAN SHIFT PASS on both). The chain check takes the new flops' names from
  ``eco/new_flops.txt``. It failed on a list naming a flop that does not exist; a list that
  names the wrong existing flop can still pass when the chain shares come out equal, which is a
  weakness of the check.
* Equivalence of each ECO netlist against the patched RTL (``make eco-equiv``): EQUIVALENT on
  both floorplans, 31 s each.
* ``make eco-check-layout``: floorplan, outline, pins, SLVT, hold cells and the layout results
  (timing, electrical, router, overflow, grid and constraints) of both ECO layouts passed, with
  no pending row.
* Hand-off views rebuilt from both ECO layouts and read back: 1,294 functional and 1,296
  shift-mode port slacks at each corner, largest difference 0.000 ps.

Time
----

In release-6, on 15 cores: synthesis of the patched RTL 66 s and the register comparison 11 s,
then on both floorplans side by side the start comparison, patch (12 s), detailed route (11 s),
final stage (8 s), GDS (2 min) and shift-mode reports (10 s): 3 minutes from the start
comparison to the last report. The hand-off views took one more minute, equivalence and scan
shift under a minute each.
