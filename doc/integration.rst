Rigaudon-BRU integration notes
==============================

Rigaudon-BRU is delivered as one flat hard block in ASAP7, in two floorplans: ``base`` and
``north``, the second with a strip of the north edge given up to the projection unit. Both have
the same netlist, the same pin order and the same west, east and south pin coordinates.

Views
-----

``make handoff VARIANT=base`` (or ``north``) finishes the layout if needed, writes the hand-off
views into ``build/handoff/<variant>/`` and reads them back. The views are build outputs and are
not kept in the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``bru_top.gds``
   * - abstract
     - ``bru_top.lef``
   * - timing, slow and fast
     - ``bru_top_SS.lib``, ``bru_top_FF.lib``
   * - netlist
     - ``bru_top.v``
   * - parasitics, slow and fast
     - ``bru_top_SS.spef``, ``bru_top_FF.spef``
   * - constraints, functional and shift mode, slow and fast
     - ``bru_func_SS.sdc``, ``bru_func_FF.sdc``, ``bru_shift_SS.sdc``, ``bru_shift_FF.sdc``

Each timing view is written in a session with its corner alone, from constraints without the
driving cells, because a view written with several corners loaded can take the slow corner's
figures at the fast corner and hide hold misses at the top. ``make handoff`` then compares the
two views table by table (``scripts/check_view_corners.py``): every clock-to-output delay and
output transition, the clock insertion and each clock's minimum period must be at most 0.8 of
the slow view's at the same index, and both views must hold the same pins, arcs and tables. On
the ECO layouts of release 1.2 (release-8's views, 2,924 tables a floorplan) the highest ratio
is 0.648 on base and 0.655 on north, both at the latest clock insertion of ``clk_apb``. Written
in a session that holds both corners with ``-corner fast`` named, the fast view of base keeps
every delay and transition but takes the slow minimum periods of both clocks (947.8 ps for
``clk_apb``, 899.6 ps for ``clk_core``, against 479.7 ps and 504.0 ps), and the check fails
on them (planted fault ``handoff_views_both_corners``). Without ``-corner``, such a session
stops with an error that asks for a corner. Setup and hold constraints and pulse widths are
compared for their presence only, since they need not scale with the corner.

Release 1.2 is made as a functional ECO on the routed databases of release 1.1. Its hand-off
views are rebuilt from the ECO layouts of both floorplans (``make eco-handoff VARIANT=base``,
written to ``build/eco1/handoff/VARIANT``) and read back with the same checks: in run
eco1-layout-1, in release-6 (``runs/eco1.rst``) and in the release run release-8
(``runs/signoff_release_8.rst``), each session compared 1,294
functional and 1,296 shift-mode port slacks with the project's own timing of the layout, with a
largest difference of 0.000 ps at both corners on both floorplans. The pins do not change: the
pin comparison regenerated from the ECO layouts shows the 601 west, east and south pins in place
and the 81 north pins in order (``runs/pins_base_north.rst``). The one port whose view changes is
``apb_pwdata[1]``, which drove nothing in release 1.1 and now has an input buffer under its pin,
so the timing views give it the capacitance and input arcs of a read input. Its hold slack in
the views at the fast corner is +109.0 ps (functional) and +82.5 ps (shift) on base, and +61.7
and +35.1 ps on north.

Constraints
-----------

The project's constraints (``constraints/bru_func.sdc`` and ``bru_shift.sdc``) count every port
budget from the mean clock arrival at the block's registers, which a procedure of the sign-off
installation finds in the timing session. The hand-off constraints need no such procedure. Each
is written by ``write_sdc`` from a timing session of the final layout with one corner and its
extracted parasitics, after the project's constraints were read, so every clock, budget, load,
derate and exception is a plain number or object. A port budget names the register clock pin
nearest the mean arrival at that corner as its ``-reference_pin``, which is the pin that the
sign-off procedure picks in its own session of that corner. That is why there is one file for
each corner.

``make handoff`` then checks each file in a fresh session that reads only the kit's views, the
hand-off netlist, the SPEF of the corner and the constraints. A warning while the constraints are
read fails the check, and so does any port whose setup or hold slack differs by more than 1 ps
from the project's own session on the final database. The abstract and both timing views are
linked as one instance in an empty top, and their pins must equal the netlist's ports. In run
handoff-4 (layout-19, commit eef2c42), as in handoff-1, release-3 and handoff-3 before and in the
release run release-5 (commit dd0c692) after, every port slack
of both modes at both corners equalled the project's to 0.001 ps on both floorplans, and the
abstract, timing views and netlist agreed on all 682 signal pins (``runs/handoff_1.rst``). The
SPEF leaves 332 drivers (base) and 504 (north) unannotated, which drive no net, such as the unused
data outputs of the remaining-color macros.

.. list-table:: Mean clock arrival behind the port budgets (run handoff-4)
   :header-rows: 1

   * - clock
     - base SS
     - base FF
     - north SS
     - north FF
   * - ``clk_core``
     - 376.6 ps
     - 228.3 ps
     - 348.0 ps
     - 210.6 ps
   * - ``clk_apb``
     - 291.4 ps
     - 183.6 ps
     - 262.3 ps
     - 167.4 ps

A tool that times the block from its netlist may use the budgets plus these arrivals as plain
input and output delays against the ideal clock, at the matching corner.

Clock insertion
---------------

A register's arrival is taken midway between its early and late clock arrival, and the table
gives the mean over the registers, the earliest early and the latest late arrival, and the skew
(the spread of the midpoints) over the port registers, which are the registers that a functional
port reaches through logic alone. Macros and clock gates are left out. The figures come from run
handoff-4 (``insertion_*.rpt`` in the read-back report), with the functional constraints.

.. list-table::
   :header-rows: 1

   * - clock, registers
     - corner
     - base mean / early / late
     - base skew
     - north mean / early / late
     - north skew
   * - ``clk_core``, all 19,769
     - SS
     - 376.6 / 336.9 / 479.4 ps
     -
     - 348.0 / 312.6 / 418.5 ps
     -
   * - ``clk_core``, 603 port registers
     - SS
     - 377.1 / 341.9 / 428.6 ps
     - 35.1 ps
     - 346.0 / 317.9 / 382.9 ps
     - 18.5 ps
   * - ``clk_core``, all 19,769
     - FF
     - 228.3 / 201.5 / 287.5 ps
     -
     - 210.6 / 190.2 / 259.2 ps
     -
   * - ``clk_core``, 603 port registers
     - FF
     - 230.9 / 201.9 / 259.6 ps
     - 29.1 ps
     - 213.2 / 192.9 / 238.6 ps
     - 16.8 ps
   * - ``clk_apb``, all 56
     - SS
     - 291.4 / 259.3 / 314.8 ps
     -
     - 262.3 / 226.1 / 287.2 ps
     -
   * - ``clk_apb``, 42 port registers
     - SS
     - 293.1 / 264.7 / 314.8 ps
     - 11.4 ps
     - 263.2 / 226.2 / 287.2 ps
     - 24.9 ps
   * - ``clk_apb``, all 56
     - FF
     - 183.6 / 162.0 / 197.8 ps
     -
     - 167.4 / 141.0 / 182.7 ps
     -
   * - ``clk_apb``, 42 port registers
     - FF
     - 184.8 / 164.7 / 197.8 ps
     - 10.4 ps
     - 168.4 / 141.1 / 182.7 ps
     - 20.4 ps

Each of the 54 macro clock pins is driven by a clock gate of its own (``ICGx5`` LVT) placed beside
it, which passes an edge only in a cycle in which that port of the macro is accessed. While the
block is idle no macro clock pin toggles, and the unit gates in front of the lanes, the reduction
and the loader are closed too (idle test, ``make bench-idle``). The macro pins arrive a little
after the register mean, as release 1.0's buffered pins did (run layout-19, ``make macro-clocks``
on the final databases, arrival minus the register mean):

.. list-table::
   :header-rows: 1

   * - corner
     - base low / mean / high
     - north low / mean / high
     - release 1.0 base
     - release 1.0 north
   * - SS
     - 4.1 / 35.6 / 71.8 ps
     - 11.5 / 25.0 / 43.9 ps
     - 10.6 / 30.7 / 76.5 ps
     - 6.2 / 23.3 / 40.5 ps
   * - FF
     - 1.5 / 23.0 / 40.8 ps
     - 6.1 / 16.1 / 31.6 ps
     - 5.8 / 19.3 / 46.1 ps
     - 0.9 / 16.8 / 33.3 ps

In functional mode ``clk_core`` does not reach the 56 APB-domain registers, which it clocks only
through the test clock mux, and the report lists them. The chip balances its own tree to the mean
arrival of the floorplan and corner that it uses. The
timing views already count the insertion into every arc.

Clocks and resets
-----------------

``clk_core`` (0.9 ns) enters at the south edge and is distributed from a root at the centre of
the core. ``clk_apb`` (10 ns) is asynchronous to it, and either clock may start first. Both
resets are active low and may assert at any time, in either order, and both clocks must run while
they are low, because each reset reaches its domain through a synchronizer. At power-up a reset
pin may be low before its clock starts. The domain counts as reset once four edges of its clock
have passed with the pin low.

.. list-table::
   :header-rows: 1

   * - requirement
     - value
   * - domain's logic and ports enter reset
     - together, at the second edge of its clock after the pin falls
   * - domain's logic and ports leave reset
     - together, four edges of its clock after the pin rises
   * - ``west_ready``, ``east_valid`` in core reset
     - low
   * - ``apb_pready`` in APB reset
     - low
   * - first tile after core reset
     - accepted once the core has taken ``CONTROL`` from the APB domain; beats before a header
       are dropped
   * - APB reset alone
     - the register file returns to its defaults; the core keeps its configuration until
       ``CONTROL`` is next written
   * - APB access to a core register that starts during core reset
     - completes with ``apb_pslverr``, without effect

No port changes between edges of its own clock. The full behaviour at the ports is in the
interface description, section Resets.

Port timing
-----------

West inputs arrive 360 ps after the mean clock arrival at the block's registers, and
``west_ready`` is needed 360 ps before it. East outputs are needed 405 ps before it, since the
neighbour on the east side is farther. APB ports have 4 ns each way. Every functional port is
registered inside the block. The record latency ``K_REC`` is constant, which lets the gradient
accumulator book its read-modify-write slots.

Registers
---------

The register map and every field are given in the interface description, section Registers.
Release 1.2 adds one field and changes nothing else in the map.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - field
     - release 1.2
     - release 1.1
   * - ``ERROR`` (0x00C)
     - 1
     - ``gradient_not_finite``
     - set when a record leaves with an infinite or NaN sum, cleared by writing 1
     - reads 0, writes ignored

The gradient accumulator adds every record it receives, so a record with an infinite or NaN sum
spoils the parameter gradients of its batch. Software reads ``ERROR`` after each batch, once the
batch's last record has left, and an ``ERROR`` read that starts after that returns the flag of
every record of the batch. When bit 1 is set, the batch must be discarded. Bit 1 is then cleared
by writing 2 to ``ERROR``, which leaves ``count_over`` as it is (a write of 3 clears both). The
write must complete before the next batch's first record leaves, because a record that leaves
while the clear is under way may or may not stay flagged.

A core reset clears the bit, together with the tile in flight. An APB reset alone leaves it set,
and a clear cut off by an APB reset may be lost, so software that resets the APB domain during a
clear writes the clear again once the reset has ended.

Power
-----

The power of the sustained workload (bench run ``workload``, 0.9 ns, SS corner, activity from a
simulation without cell delays) is 195.3 mW on the base floorplan and 194.5 mW on the
north one (run signoff-full-3), against 348.2 mW and 347.7 mW in release 1.0 (run release-3).
Each macro clock pin now toggles only in a cycle in which its port is accessed, and the macros'
clock-pin energy, which the kit's typical views charge at every edge whatever the enables do,
falls with it. The split comes from ``scripts/power_split.py`` on the sign-off's per-instance
power table; the release 1.0 column from the same script on release 1.0's layouts rebuilt from
commit 504df1a (``runs/macro_gating.rst``).

.. list-table::
   :header-rows: 1

   * - part, workload at SS
     - base 1.1
     - north 1.1
     - base 1.0
     - north 1.0
   * - workload power at SS
     - 195.3 mW
     - 194.5 mW
     - 348.2 mW
     - 347.7 mW
   * - standard cells
     - 48.1 mW
     - 47.4 mW
     - 49.9 mW
     - 49.4 mW
   * - clock network
     - 8.5 mW
     - 8.1 mW
     - 8.9 mW
     - 8.7 mW
   * - of it, the 54 macro clock gates (1.1) or buffers (1.0)
     - 0.1 mW
     - 0.1 mW
     - 0.8 mW
     - 0.8 mW
   * - macros
     - 147.1 mW
     - 147.1 mW
     - 298.3 mW
     - 298.3 mW
   * - Liberty tables, all
     - 16.1 mW
     - 16.1 mW
     - 167.3 mW
     - 167.3 mW
   * - 256x128 (16 macros)
     - 7.2 mW
     - 7.2 mW
     - 49.9 mW
     - 49.9 mW
   * - 256x64 (22 macros)
     - 4.9 mW
     - 4.9 mW
     - 68.5 mW
     - 68.5 mW
   * - two-port 128x64 (4 macros)
     - 1.6 mW
     - 1.5 mW
     - 24.5 mW
     - 24.4 mW
   * - two-port 64x64 (4 macros)
     - 2.5 mW
     - 2.5 mW
     - 24.4 mW
     - 24.4 mW
   * - fixed macro power
     - 131.0 mW
     - 131.0 mW
     - 131.0 mW
     - 131.0 mW
   * - leakage, cells and macros
     - 6.4 mW
     - 6.4 mW
     - 6.4 mW
     - 6.4 mW

The fixed macro power is what the specification adds to the macros' own Liberty tables (4 mW per
256x128 macro, 2.5 mW per 256x64 macro and 1.5 mW per two-port macro); it does not depend on the
activity, so the gating leaves it as it was. The macro figures stand on typical views only, so
all of them are estimates, and a compiled memory whose clock energy follows its enables would
save a different amount.

The supply pins ``VDD`` and ``VSS`` are pieces of the M9 supply straps (2 um wide, 6 um pitch
for each pair) under 16 x 16 um bump footprints. Each rail's footprints are 50 um apart in both
directions, and the two rails share the rows and alternate along them at 25 um, out to the core's
edges. The IR analysis feeds each rail at these pins, and the chip must connect every one of
them. With the workload's power it gives these worst static drops of 0.63 V (run
signoff-full-3; release 1.0 from run release-3 and its rebuilt layouts):

.. list-table::
   :header-rows: 1

   * - rail
     - base 1.1
     - north 1.1
     - base 1.0
     - north 1.0
   * - VDD
     - 0.94% (5.9 mV)
     - 1.11% (7.0 mV)
     - 2.13% (13.4 mV)
     - 2.19% (13.8 mV)
   * - VSS
     - 1.77% (11.1 mV)
     - 1.12% (7.0 mV)
     - 1.92% (12.1 mV)
     - 2.03% (12.8 mV)

The specification allows 3% (18.9 mV) for the block alone. The drops of the chip's grid and the
block's add. If the chip's own drop to the footprints stays within what the block leaves of the
3% (1.23%, or 7.8 mV, on base and 1.88%, or 11.9 mV, on north, against 0.87% and 0.81% in release 1.0), the
sum stays within it. A chip that needs more must allow for the block's measured figure in its own
budget, or feed the block at a finer pitch, which lowers the block's drop.

Test
----

``scan_mode`` and ``scan_en`` are 1 in shift mode, with ``clk_core`` at 10 ns clocking both
domains and both reset synchronizers bypassed, so the reset pins act directly. ``scan_mode`` at 1
with ``scan_en`` at 0 captures. Both must be 0 in functional use. Eight chains run from
``scan_in[n]`` to ``scan_out[n]``. The chains contain the ASAP7 scan flop, whose only output is
inverted, so the data is inverted at every stage. The table gives each chain's polarity from
end to end.

``make scan-shift`` traces each chain in the routed netlist, giving its length and inversion, and
shifts a pattern of 2,600 bits through all eight in simulation. The chains are stitched again by
clock leaf once the tree stands, so their flops differ between the floorplans, while lengths and
polarities are the same (runs scan-shift-base-3 and scan-shift-north-3, layout-19).

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - 2,471
     - inverted
   * - 1 to 7
     - 2,472 each
     - true

Spare cells
-----------

From release 1.3 both floorplans carry spare groups for fixes that change only metal and vias.
In release 1.4 they are placed into the routed layout that the same build makes.
A full cluster holds 2 ``INVx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
``XOR2x1``, ``XNOR2x1``, 2 ``BUFx4``, 2 ``SDFHx1``, a ``TIELOx1`` and a ``TIEHIx1``, and a small
group an ``INVx1``, a ``NAND2x1``, a ``NOR2x1``, a ``BUFx4`` and a ``TIELOx1``. Instances are
named ``spare_cNN_TYPE_K`` (clusters) and ``spare_sNNN_TYPE_K`` (small groups), and each group's
TIELO drives the net ``spare_cNN_lo`` or ``spare_sNNN_lo``. Every input of a spare, the flops'
clock, D, SI and SE included, is on that net, every output is open, and the spares and tie nets
are marked don't-touch. The spare flops are on no scan chain and no clock leaf.

Reach is given per cell type as the largest Manhattan distance from a start cell's centre to the
centre of the nearest unused spare of that type (``make eco2-spares-check``, run eco2-layout-5):

.. list-table::
   :header-rows: 1

   * - type
     - target
     - base
     - north
   * - ``INVx1``, ``NAND2x1``, ``NOR2x1``
     - 20 um
     - 19.9 um
     - 19.7 um
   * - ``BUFx4``
     - 20 um
     - 19.8 um
     - 19.9 um
   * - ``TIELOx1``
     - 20 um
     - 19.9 um
     - 19.9 um
   * - ``AOI22x1``, ``OAI22x1``
     - 40 um
     - 39.4 um
     - 37.5 um
   * - ``XOR2x1``, ``XNOR2x1``
     - 40 um
     - 39.2 um
     - 37.0 um
   * - ``SDFHx1``
     - 40 um
     - 38.3 um
     - 36.2 um
   * - ``TIEHIx1``
     - 40 um
     - 39.1 um
     - 37.9 um

A spare counts as unused only while its inputs are all on its group's tie net and its outputs
are open. A release that uses spares reports the reach again from its own spare map, and does
not hold these figures.

A metal-only change uses the spares as the trial of release 1.3 did (``make spares-trial``):

#. Take the nearest unused spare of the type the fix needs from the map below.
#. In a copy of the routed database, clear the don't-touch mark of the spare and of its tie net,
   move the used pins from the tie net to their live nets, and remove the wires of every net
   whose pins changed (the tie net included, so that no old tie wire is left on a used pin).
#. Route those nets alone in a session read from the DEF, with every other net held as special
   wiring (``flow/spare_route.tcl`` with the list of nets), and copy their wiring back.
#. Write the final database and GDS, and judge the result with the sign-off's logic, timing,
   layout and decks groups against the netlist of the change, with the base layers frozen and
   any new clock sink listed as an exception.

The trial hung a NAND2 on a live net and a spare flop on a clock leaf on each floorplan, and
rerouted three nets each (``runs/spares.rst``).

The hand-off views of release 1.4 are written from the spare layouts (``make eco2-spares-handoff
VARIANT=base``, written to ``build/eco2/spares/handoff/VARIANT``) and read back with the checks
above. In run eco2-layout-5 every session compared 1,294 functional and 1,296 shift-mode port
slacks with a largest difference of 0.000 ps on both floorplans, and the fast timing view's highest
ratio to the slow one is 0.661 on base and 0.683 on north. The spares add no port, and the pin
comparison regenerated from the spare layouts shows the 601 west, east and south pins in place
and the 81 north pins in order.

Spare map
~~~~~~~~~

The places are the centres of each group's cells, in um from the die's lower left corner.

.. include:: spare_map.rst

North floorplan
---------------

The north floorplan keeps the width and gives up a 24.300 um strip along the north edge: its die
is 351.702 x 246.780 um against the base's 351.702 x 271.080 um. The north macro row and the APB
pins move down with the edge. Of the 682 signal pins, the 258 west, 321 east and 22 south pins
keep their coordinates exactly, and the 81 north pins move down by 24.300 um, each keeping its x
and the order along the edge. ``make handoff-pins`` writes the comparison of both routed layouts
to ``runs/pins_base_north.rst``.

Equivalence
-----------

Both floorplans are laid out from one synthesized netlist. The north netlist is shown equal to
the base's through that netlist, since no proof compares the two final netlists directly.

.. list-table::
   :header-rows: 1

   * - proof
     - check
     - complete
   * - synthesized netlist against the RTL
     - ``make equiv-synth`` (functional mode, ``scan_en`` at 0)
     - yes, no open compare point (run equiv-synth-3, on the netlist of the high synthesis effort)
   * - each final netlist against the synthesized one
     - sign-off check ``equiv``, in which an undecided point fails
     - yes (run signoff-full-3)
   * - each final netlist against the RTL
     - sign-off check ``rtl``, and ``make equiv VARIANT=base`` or ``north``
     - the sign-off check rests some 900 of its 64,782 compare points on random cycles. The own
       proof is complete, with no open compare point (runs equiv-base-3 and equiv-north-3,
       layout-19).

The scan chains are compared in functional mode, with ``scan_en`` held at 0 and ``scan_out``
left out, and shift mode is tested by ``make scan-shift``.
