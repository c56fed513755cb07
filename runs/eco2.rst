Release 1.4: run record
=======================

Release 1.4 mends four faults of release 1.2's function with the patches of ``eco2/`` and lays the
patched RTL out anew in both floorplans by the release 1.1 flow, with the release 1.3 spare stage
on the routed result (``mk/eco2.mk``). The plan is in the specification (section Releases), and
the port behaviour in the interface page.

Faults and tests
----------------

Each fault was first shown on release 1.2's RTL by a new testbench run, then mended.

.. list-table::
   :header-rows: 1

   * - fault
     - run, on release 1.2
     - mend
   * - a header taken after a core reset with the enable held before it
     - ``control_reset``: ``header of tile 200 taken at core edge 602, the core out of reset at
       edge 600, with CONTROL written 0 during a core reset of the idle core``
     - ``config_owed`` in the APB domain, set by a write or the relaunch after a core reset and
       cleared by the acknowledge of a transfer with no later write; the loader takes no header
       while it or a waiting copy is pending
   * - a ``CONTROL`` write made while a tile loads not in force for the next header
     - ``control_boundary``: B taken in six of eight cases, for example ``header of tile 211
       taken at core edge 22892, the last beat of tile 210 at edge 22891``
     - the same
   * - a read that the core took before a core reset returning the reset value
     - ``status_reset``: ``24 of 42 reads returned another value without apb_pslverr``
     - the acknowledge set only by a serve out of reset and not cleared by the reset, and
       ``snapshot`` loaded only by a serve
   * - 1 - alpha rounded to TF32
     - ``remain`` and every other run against the patched model; the model's own test on the
       tile of 256 equal layers: 2.79 of the tolerance (list-end colors 1.18)
     - an FP32 adder of the same latency, its whole result into the FP32 product: 0.070 (colors
       0.024); the worst ratio over the ordinary runs stays 0.374

The model change moves two end or skip decisions (workload tile 101 ends 121 pixels in place of
122, stress tile 34 skips 131 pairs in place of 130) and nearly every record, so every case file
was regenerated. Five planted faults undo the mends one at a time and are each caught by the runs
named in the testbench reference (``make eco2-fault``). A review of the plan's release 1.4 section
found seven failing cases, recorded in the design review. Two of them rested on wording of the
plan, not on the design, and the others were answered by bounds now in the interface page and
checked by the runs.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - result
   * - eco2-layout-1
     - first synthesis (76,492 cells by unit) and layout of the patched RTL
     - layout tool setup +7.1 / +0.5 ps, hold +11.4 / +12.4 ps (base / north); the spare tie
       route on base left four corner-spacing and end-of-line markers between a spare flop and
       a start net's via pad on the next track
   * - eco2-layout-2
     - the owed logic written so that an unknown acknowledge holds request and dirty (a four-state
       simulation with ``clk_core`` not yet running had kept them unknown); the spare planner
       checks the next tracks with a 30 nm margin in place of 27 nm
     - setup +2.1 / +1.2 ps; tie routes clean. Sign-off's logic, timing and layout groups
       (eco2-lt-1): equiv and rtl failed on one register each (checkpoint read ``data[7]`` on
       base, ``data[18]`` on north), and so did the workload on the final netlist; north's port
       skew 56.7 ps at ``u_sequencer.record_read_en[3]``, against 45
   * - eco2-layout-3
     - the restitch by clock leaf moves only the scan_out buffer whose input serves nothing else
     - equivalence proved on both; whole sign-off with ``--record`` (eco2-record-1), stopped
       once the cause below was found: base passed the 18 checks that it had reached, north 25
       of the 26, all but clocks (port skew 54.3 ps at the same register, the first flop of a
       chain); faults, goals and record were not reached on either
   * - eco2-layout-4
     - each chain starts at the leaf group that puts both its ends nearest the mean clock arrival
     - base's chain 0 started on an APB register, and scan_in to it failed the 900 ps crossing
       bound by 154 ps at the layout tool; stopped
   * - eco2-layout-5
     - no chain starts or ends on an APB register
     - layout tool setup +8.2 / +1.2 ps, hold +10.8 / +11.6 ps; spares 1,333 / 1,229 with clean tie
       routes; equivalence proved and chains shifted on both spare netlists

The equivalence failure came from the restitch by clock leaf in the clock tree stage. It walked
back from each ``scan_out`` port to the chain's last flop and moved the first buffer behind the flop
to the new chain end. On the patched netlist, placement repair had given the last flop of chain 7
(``u_read_ckpt.bank_data[903]`` on base) one inverter pair for its functional load and its way to
``scan_out``, so the functional load followed the chain to ``bank_data[1917]``. The walk now stops at
the first buffer whose input net has another load. The release 1.1 layouts had no such shared
buffer and are not affected.

The port-skew failure came from the same restitch. A chain's first and last flops are port
registers of the scan ports, and sign-off holds every port register's clock to within 45 ps of their
mean. The order by leaf left north's chain 0 starting on a leaf 54 ps late. Each chain now starts at
the leaf group, in its own cyclic order, that puts both of its ends nearest the mean clk_core
arrival of the scan flops (within 2.2 ps on both floorplans), and never on a flop of the APB domain.

Sign-off
--------

Run eco2-record-2 was the whole sign-off of both spare layouts of eco2-layout-5 with ``--record``,
side by side with seven jobs each, at commit a8de8d9 with the working tree of the next three
commits. Each floorplan passed 28 checks and failed ``faults``:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - north
   * - setup, worst of both modes and corners
     - +13.9 ps
     - +5.3 ps
   * - hold
     - +10.1 ps
     - +11.4 ps
   * - port skew, func SS, ``clk_core``
     - 27.0 ps (at most 45)
     - 14.3 ps
   * - workload power at SS
     - 194.9 mW
     - 194.9 mW
   * - static IR drop, worst rail
     - 1.38% (8.7 mV)
     - 1.40% (8.8 mV)
   * - synthesized cells
     - 76,678
     - 76,678
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - ``rtl`` points on random cycles
     - 931 of 64,956
     - 929 of 64,956
   * - DRC windows drawn, all clean
     - 202 of 1,008
     - 180 of 900

North's ``faults`` failed on the four planted faults that patch the frozen RTL (the APB error flag
without reset, the loader and macro gates held open, the lane reset bypass inverted). The release
1.4 copy hashed only the release 1.2 copy's file list, which such a patch leaves as it is, so the
fault never reached ``build/eco2/src`` (mended in 14499a3). Base's ``faults`` ran later, with that
mend in the working tree, and failed on the five ECO 2 faults instead. The sign-off copies the
project before it plants a fault, ``find`` listed the copy's files in another order, and the copy
was made again over the planted fault (mended in 65bf574). Every other fault was caught on both
floorplans.

The release run is in runs/signoff_release_11.rst.

