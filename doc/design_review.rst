Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had only the statement
of work and the plan. Each row gives the failing case they showed, its severity, the fix now in
the specification, and the test or run that covers it. Rows whose cover is still open say so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - T and C fill the 128-bit checkpoint word, so a pixel that ends at T = 1.5e-4 blends again
       in the next segment; a pair below alpha 1/255 stored with its alpha would move S
     - high
     - an ended pixel has T written as zero, and replay stores alpha = G = 0 for skipped and
       ended pairs
     - bench run ``endskip`` (N = 17, a pixel ending in segment 0, pairs either side of 1/255)
   * - R2
     - one broadcast register for a pipeline that holds two Gaussians gives the last pairs of a
       sweep the next Gaussian's fields, and the last record of a tile the next tile's number
     - medium
     - record fields, index and tile number travel with their pairs
     - bench runs ``boundary`` and ``backtoback``
   * - R3
     - the replay word's write delay and the pass boundaries were not covered by the bank rule
     - low
     - every read at one lane offset, every single-port write an odd number of cycles later
     - assertion in each single-port wrapper, live in every bench run (N = 1, 16, 17, 20, 33
       and 256 among them)
   * - R4
     - registers behind a closed clock gate miss a synchronous reset, and a registered ready
       stays high into reset
     - high
     - clock-gate enables forced on in reset; ``west_ready``, ``east_valid`` and ``apb_pready``
       gated by the logic reset
     - bench runs ``core_reset`` and ``apb_reset``; four-state reset simulation
   * - R5
     - dx squared overflows FP16 at 256 px, and 0 x inf turns into NaN in every record
     - high
     - offsets from FP32, exponent without squares of distances, TF32 range for the pair math
     - bench run ``stress`` and the model's float64 comparison
   * - R6
     - a core reset in mid-tile makes the loader take a record for a header
     - medium
     - header marked by bit 255, beats dropped after reset until a header
     - bench run ``core_reset`` (reset at a header, a record and a target beat)
   * - R7
     - per-pair gradients fall below FP16's normal range and flush to zero
     - medium
     - TF32 range for the pair math, exact conversion to FP32
     - bench run ``stress``; model test of small residuals near T = 1e-4
   * - R8
     - an outline sized from the synthesized area leaves the north variant above 66%
     - high
     - outline and strip sized from the routed area of the first full pass
     - floorplan check on both routed layouts (run layout-2 in ``runs/``: 59.2% base, 65.2%
       north)
   * - R9
     - static IR drop above 3% and judged at the wrong corner
     - high
     - IR judged at SS, rails fed at pad footprints on M9 at a 50 um pitch, M8 and M9 pitch
       sized for the north variant
     - sign-off ``ir`` on both routed floorplans (``runs/power_grid.rst``); the first grid failed
       at 4.72% and 6.55% until both rails' bumps reached every edge and M8 and M9 were widened
   * - R10
     - cell estimates below the arithmetic
     - medium
     - one lane and the reduction synthesized first; ``LANES`` chosen from the full synthesis
     - trial synthesis counts in ``runs/sizing_synthesis.rst``: a lane came to 58,000 cells, so
       ``LANES`` = 1 (77,180 cells)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - a conic of sigmas 500 and 1 rounded to FP16 has a negative determinant, and at dx = 303,
       dy = 101 its exponent is +5.5, so alpha clamps to 0.99 where it should be 0.41
     - high
     - the conic is carried as triangular factors, and the exponent is -0.5 (u u + v v)
     - bench run ``stress`` (thin rotated Gaussian); model comparison against the unrounded conic
   * - S2
     - an asynchronously asserting reset gate on ``west_ready`` can fall at the neighbour's
       sampling edge, and the forced clock-gate enables can cut a gated pulse short
     - high
     - two plain flops after each reset synchronizer; logic reset, gate forcing and port gating
       taken from the last
     - bench run ``core_reset`` checks the ports fall on a clock edge; crossings check in
       sign-off
   * - S3
     - one fixed loss scale cannot keep the conic-a term of a large Gaussian (2 x 10\ :sup:`5`)
       and the mean term of a converged one (10\ :sup:`-7`) both in FP16's range
     - high
     - pair math in TF32 (FP16 significands, FP32 exponent range), exact conversion to FP32
     - bench run ``stress``; model test against float64
   * - S4
     - a skipped pair of a thin Gaussian far from it gives 0 x inf = NaN in the mean gradient
     - high
     - gradients forced to +0 and S kept by selection when alpha is zero
     - bench run ``stress`` (sigma 1/16 by 100 px in a far tile)
   * - S5
     - an APB reset in mid-tile changes the configuration under the running tile
     - medium
     - configuration held in the core, loaded between tiles by a handshake whose source registers
       the APB reset does not clear
     - bench run ``apb_reset``

Macro clock gating
------------------

The change of release 1.1, a clock gate in front of each macro clock pin, was reviewed against
the statement of work, the plan and the released design. Resets of either domain in mid-tile,
the first access after a reset, scan shift and the test clock mux, a two-port macro read and
written in one cycle, the write D cycles after a read, tile boundaries and idle were worked
through without a fault, because each gate enable is the signal that already qualifies the
macro's own port and is 0 in reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - an ``ICGx1`` into a macro clock pin (about 27 fF with its wire) gives 196 ps and 385 ps of
       slew at SS, which fails the clock-pin slew limit and the macro's 227 ps maximum
       transition, and clocks the macro 146 ps later than the ``BUFx8`` of release 1.0, so about
       4,470 macro input pins lose that much hold margin
     - high
     - a macro gate wrapper on the kit's ``ICGx5`` (LVT), placed beside the pin and hung on the
       net that feeds the nearest registers' leaf, where the macro buffer hung
     - sign-off ``clocks`` and ``electrical`` on both floorplans (run signoff-full-3); macro
       clock arrival against the register mean at SS and FF and the hold-cell count against
       release-3 (layout-19, ``runs/macro_gating.rst``)
   * - G2
     - a macro gate with its enable or test pin stuck at 1 clocks the macro as release 1.0 did,
       and the macro's own enables still qualify every access, so the locked bench cannot catch
       it, and the mutant bar was met exactly by release 1.0's default draw
     - medium
     - the bench stays locked; mutants drawn on the changed RTL before the layout work; a gate
       held open is caught by the idle test, and a survivor gets a written argument
     - sign-off ``mutants`` on the changed RTL with the default seed and seed 9 (both draws
       in ``runs/mutants.rst``); idle test (``make bench-idle``, in CI) with the planted fault
       ``macro_gate_open`` (run signoff-full-3)
   * - G3
     - the plan counted six of 54 pins per cycle, where one lane's backward pair clocks five,
       and the workload averages 3.3; 5.9 mW of the macros' 167.3 mW is leakage, which gating
       keeps
     - low
     - access count and estimate corrected (about 16 mW left in the macros' own tables, about
       197 mW in all), target 220 mW
     - sign-off ``power`` on both floorplans (run signoff-full-3), with the split by macro type
       against release-3 (``runs/macro_gating.rst``)

Non-finite gradient flag
------------------------

The change of release 1.2, ``ERROR.gradient_not_finite`` made as a functional ECO on the routed
databases of release 1.1, was reviewed against the statement of work, the plan and the released
design. Records with an FP16 infinity in a color or an infinite opacity, a set and a clear in
one cycle (the pulse lags the record by one cycle, so the set wins), either reset alone and in
mid-record, an APB reset while a clear is pending, the first access after each reset, a
four-state start, the crossing, the growth of the scan chains (at most 2,475 flops, 0.2%), the
timing of the new paths (about 400 ps over a 420 um run) and the cell and net budgets were worked
through without a fault in the new logic. The faults found lie in the ECO's method. Their
covering runs are eco1-layout-1, release-6 and eco1-record-1 (``runs/eco1.rst``), the whole
sign-off of both ECO layouts, which passed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - with only the netlist and the frozen set changed, the ECO's sign-off still names
       ``rtl/`` and the locked testbench. ``rtl`` would compare the ECO netlist with an RTL
       whose ERROR snapshot has bit 1 at 0 and which lacks the pulse, sticky and clear
       registers, and the random cycles behind its undecided points almost never meet a
       non-finite record. The locked bench masks ERROR reads with 0x1, so bench, coverage,
       mutants and gatesim never exercise bit 1
     - high
     - the ECO sign-off has a design description of its own (``eco/design.json``) naming the
       patched RTL and the patched testbench
     - ECO sign-off ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``
       and ``rtl`` on both floorplans, all passed in eco1-record-1. The bench case that reads
       bit 1 set and then cleared is run ``not_finite``, which passes on the patched RTL
       (``make eco-bench``)
   * - E2
     - ``apb_pwdata[1]`` is unread in release 1.1, so the flow's input buffering skipped it, and the
       copied cone of the new clear register leaves the port driving a gate directly. The
       port-buffer item of ``electrical`` fails on both floorplans, and buffering the ports
       again would put a second buffer on every other input, move start cells and break the
       200-cell budget
     - medium
     - the ECO inserts one input buffer on ``apb_pwdata[1]`` alone, under its pin, counted in
       the added cells, and the ECO configuration drops the port from the unread-input list
     - ECO sign-off ``electrical`` and ``frozen`` on both floorplans, passed in eco1-record-1
   * - E3
     - the ECO plan kept every start cell in place but let resized cells move. Repair on the
       exponent nets of the east record flops could upsize a start cell, ASAP7 sizes differ in
       width, and legalization would then move it, so ``frozen`` placement fails
     - low
     - every start cell locked and kept at its size, changed nets repaired with new buffers
       only, and a start cell that must be resized anyway listed as a frozen exception with its
       reason
     - ECO sign-off ``frozen`` (placement) and its ``cells_moved`` figure on both floorplans:
       passed with 0 start cells moved and 0 resized in eco1-record-1
   * - E4
     - widening ``status_clear`` to two bits renames the start register
       ``u_regs.status_clear``. Matched by name, it has no partner, so the patch would remove a
       start flop, leave a gap in its scan chain and remove a clock sink
     - low
     - ``status_clear`` keeps its name and width, and the clear of bit 1 is a one-bit register
       of its own (``u_regs.status_clear_gradient``)
     - the register comparison of the patched netlist with the release netlist by name (3
       added, 1 changed, 0 removed), ECO sign-off ``frozen`` (clock_tree and placement, passed
       in eco1-record-1) and the scan shift simulation of both ECO layouts (passed)
   * - E5
     - routed databases are not committed, and release-5 did not compare its DEFs with those
       of layout-19, so the rebuilt start database had nothing to be compared against, and a
       check that can't run fails
     - low
     - checksums of each start DEF and GDS committed with the run that first builds them
       (``runs/eco1_start.sha256``, run eco-start-1), and every later rebuild, the release run
       included, compared with them before the patch, failing on a mismatch
     - the ECO stage's start comparison, which passed on every rebuild (eco1-layout-1 on a
       replaced machine, release-6 in a fresh clone), and its planted fault
       ``start_layout_differs``, which made it fail

Spare cells
-----------

The spare-cell release was reviewed against the statement of work and its plan. Utilization
(about 115 um\ :sup:`2` of spares, base 58.6% to about 58.7% and north 64.3% to about 64.4%),
power, the SLVT share and the tied pins in timing analysis (a TIELO output is a constant, so a
tied pin starts no path) were recomputed without a fault. The spare layouts of both floorplans
come from the spare stage on the rebuilt release 1.2 layouts (``runs/spares.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - the plan held the release to every release 1.2 target, and ECO 1 allows at most 200
       added cells. About 57 clusters of 16 cells (1% of 91,800) add about 900, so
       ``cells_added`` fails on both floorplans
     - high
     - the release has its own bound: cells added equal to the spare map's count, at most 1,500
       per floorplan. The 200 cells were ECO 1's own bound
     - spare sign-off ``frozen`` and its ``cells_added`` goal on both floorplans (1,290 and 1,160,
       which leave out the TIEHI cells, passed in spares-record-1), and the spare check (``make
       spares-check``), which finds the cells added equal to the spare map's count (1,338 base,
       1,202 north)
   * - P2
     - placing spares into routed layouts disturbs live wiring, and nothing can repair it. The
       router also moves neighbours and clock trunks whatever their wire type. At SS a detour
       costs about 0.9 ps per um, so 7 um on one critical net uses base's +5.9 ps of setup,
       and a moved trunk eats north's +9.2 ps of hold at FF. Start cells may not be resized, so
       such a miss can't be closed
     - high
     - only the tie nets are routed, in a scratch session from the DEF with every start net
       held as special wiring, and their wiring is copied back. Sites need free M1 and M2 pin
       access, nets rerouted is 0, and the top routing layer stays M7
     - the spare check, which found the connections and wiring of every start net unchanged on
       both floorplans, and slack in both modes at SS and FF against release 1.2's, equal on both
       (spares-record-1, ``runs/spares.rst``). The sign-off's ``nets_rerouted`` counts the new tie
       nets too (162 and 148), so its goal of 0 is pending with a ``tool:`` reason and the spare
       check stands in for it
   * - P3
     - a spare 40 um from the net adds about 80 um of wire: about 35 ps on the live driver,
       45 ps in the spare and 9 ps of wire at SS, roughly 90 ps, against about 15 ps for a spare
       beside the net. The choice of flavour moves only 5 to 10 ps
     - medium
     - small groups (INV, NAND2, NOR2, BUF of drive 4 and TIELO) within 20 um of every
       standard cell, full clusters within 40 um, for at most about 450 um\ :sup:`2` more
     - the spare check's reach per cell type on both spare layouts, which fails on a layout
       with one group removed (planted fault ``spare_group_removed``)
   * - P4
     - a metal-only trial judged by ``frozen`` alone compares only cells and places. A live net
       left shorted to a TIELO by an old tie wire, a spare pin left unrouted, or an extra load
       that breaks the 5.9 ps path would all be recorded as a success
     - medium
     - the trial changes no function, so it is judged by the sign-off's logic, timing, layout
       and decks groups against the same netlist, with the base layers kept and the new clock
       sink listed, and the slack of the touched paths and the nets rerouted are recorded
     - the trial's sign-off run on a copy of each floorplan (``make spares-trial-signoff``), in
       ``runs/spares.rst``
   * - P5
     - a later metal-only release that inherits every target of this one uses one gate of the
       only cluster that covers some cells, so reach to a complete cluster fails
     - low
     - reach is a figure delivered with this release, per cell type to the nearest unused
       spare. A later release reports it again from its own spare map and does not hold it
     - the spare map (``doc/spare_map.rst``) and the reach report of the spare check, which
       counts only spares whose inputs are all tied and outputs open

Crossing and pair-math mends
----------------------------

The change of release 1.4 was reviewed against the statement of work and its plan, before its
layout was signed off. The reviewer worked the exactness of 1 - alpha over every TF32 alpha
between ``ALPHA_MIN`` and ``ALPHA_MAX``, the unchanged record latency, a single ``CONTROL`` write
with the loader idle, a write racing a header, a core reset after the core served a read, an APB
reset in mid-handshake and both power-up orders without a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - a core reset of four edges passes between two ``clk_apb`` edges, so the APB domain never
       relaunches ``CONTROL`` and the loader, whose copy was reset to 0, refuses every header
     - high, as the plan was written
     - none in the design: the core holds ``config_valid`` low from the reset until its next
       take, a level that the APB domain cannot miss, and relaunches on it. The plan now
       describes that level
     - the short reset test (``make bench-reset``, one to three edges, with headers after the
       pulse) and run ``control_reset`` (a reset of four edges with ``CONTROL`` = 1 kept)
   * - C2
     - a read request that reaches the core during a core reset is acknowledged without being
       served, so the read returns the previous read's value without ``apb_pslverr``
     - high, as the plan was written
     - none in the design: the acknowledge is set only when the core serves a request, which it
       does only out of reset. The plan said the acknowledge followed the request alone and
       now says this
     - run ``status_reset`` (42 reads across core resets) and the planted faults
       ``eco2_status_acknowledge_reset`` and ``eco2_snapshot_in_reset``
   * - C3
     - the end of a write's blocking window was an internal event, and the interface page's
       "second edge while these conditions hold" could not be checked against it
     - medium
     - the interface page bounds the header instead: at most twelve ``clk_apb`` cycles after
       the write completes, derived in the plan
     - runs ``control_reset`` and ``control_boundary``, which hold every admitted header to
       that bound
   * - C4
     - back-to-back writes: a launch at the edge of a write carries the value before it, which
       the nine-cycle figure did not allow for, and a write whose dirty flag a launch clears at
       the same edge would be lost
     - medium
     - the write wins over the launch's clear, so it stays owed and goes with the next transfer.
       The plan derives the worst case (a launch at the write's own edge): taken within eight
       and a header within twelve ``clk_apb`` cycles of completion
     - run ``control_boundary`` case (a), writes of 1 and then 0 in one gap
   * - C5
     - the outcome of an access in the first cycle after a core reset ends, and the first
       header after it, were left open
     - medium
     - the interface page gives both: ``apb_pslverr`` possible up to the third ``clk_apb``
       edge after the domain leaves reset, and the first header within twelve ``clk_apb``
       cycles
     - run ``control_reset`` (first header after a reset of four edges). The ``apb_pslverr``
       window is derived, not run
   * - C6
     - the blocking window cannot start before the fourth ``clk_core`` edge after the write's
       setup edge when the first synchronizer stage resolves late
     - low
     - the interface page says fourth. The write completes about eleven core edges after its
       setup edge, so the collision rule holds either way
     - run ``control_boundary`` (writes a full load gap before the header)
   * - C7
     - an APB reset while a copy waits in the core, and a header dropped for N above 256, were
       not said to end or keep the wait
     - low
     - the plan says the loader counts as between tiles whenever it waits for a header, a dropped
       one included, and the interface page keeps its rule that an APB reset discards a write
       that the core has not taken
     - reading of the RTL; not run
