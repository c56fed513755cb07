Release 1.1: macro clock gating
===============================

Release 1.0 (commit 504df1a, run release-3) clocked all 54 macro clock pins in every cycle in
which the core ran, through a ``BUFx8`` each. Of its 348 mW workload power at SS, 161.4 mW was the
macros' clock-pin energy, which the kit's typical macro views charge at every edge whatever the
enables do. Release 1.1 puts a strong clock gate (``ICGx5`` LVT) in front of every macro clock
pin: ``clk`` opens on a read or a write, ``rclk`` on a read and ``wclk`` on a write, with
``scan_en`` on the test pin. Nothing else of the function, the outlines, the pins or the limits
changes. The RTL is commit b223fb7; its function checks and mutant draws are in
``runs/mutants.rst``, and the idle test that watches the 54 pins in ``doc/testbench.rst``.

This record lists the layouts that led to the release's layout inputs, what each one showed and
what the next one changed, the figures that the change was judged by, and the release's figures
against release-3.

Layouts
-------

Every layout ran the whole flow to GDS for both floorplans; slack figures are the layout tool's
own, after extraction, at SS (setup) and FF (hold), in ps. The rows are in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - base setup / TNS / hold
     - north setup / TNS / hold
     - what it showed
   * - layout-11
     - gates in place of the macro buffers, medium synthesis effort (75,867 cells)
     - -11.2 / -17.4 / +13.1
     - -5.8 / -15.7 / +12.9
     - one accumulator's FP32 significand adder came out as a ripple chain, 391 ps past the clock
       in synthesis's estimate, which relaxed the whole clock; the shift repair's hold cells then
       slowed a residual adder's sum path by 31 ps
   * - layout-12
     - functional repair on extracted wires after the shift repair; routed repairs take every gain
     - -3.6 / -6.2 / +13.1
     - -4.5 / -15.0 / +12.9
     - the FP32 adder paths still short; north macro pins up to 35 ps later than in release 1.0
   * - layout-13
     - high synthesis effort (75,059 cells, adder estimate 136 ps past against release 1.0's 168)
     - -2.2 / -8.2 / +12.5
     - +0.8 / 0 / +12.9
     - base 2 to 3 ps short on FP32 adder paths where no regular or low-threshold size gained more;
       north macro-input hold cells 358 to 814
   * - layout-14
     - every trailing macro gate one tree level up
     - -3.2 / -7.1 / +12.1
     - +3.9 / 0 / +13.1
     - gates on the upper nets slowed whole subtrees (one net 130 ps against 40); north 9,181 hold
       cells
   * - layout-16
     - hold margin 5 ps instead of 8; super-low-threshold cells allowed in the last functional repair
     - +0.7 / 0 / +10.7
     - +1.1 / 0 / +10.4
     - timing met; north 7,290 hold cells against release 1.0's 6,347, 3,358 of them on scan
       inputs, because the chains ran across clock leaves
   * - trial-a, trial-b
     - north only, from layout-16's tree in a scratch folder: a gate moves up only past half a
       level; then the tree's skew bound 20 ps instead of 30
     -
     - +5.1 / 0 / +10.5
     - the skew bound changed nothing (same database); the half-level rule kept the subtrees
   * - layout-17
     - scan chains stitched again after the tree by clock leaf; half-level rule
     - +2.2 / 0 / +12.6
     - +7.2 / 0 / +11.2
     - north hold cells 6,593 to 4,458, those on scan inputs 3,358 to 357 (722 hops between
       leaves); sign-off found north's scan enable tree 41 pins 1.2% over the slew limit
   * - layout-18
     - scan enable tree built at placement with a tenth of the slew limit in hand
     - +0.7 / 0 / +12.0
     - +5.7 / 0 / +9.7
     - the flow's design-rule report clean; see the sign-off runs below

The pictures of layout-19 are ``runs/bru_base_floorplan.png``, ``runs/bru_north_floorplan.png``
(macros, standard-cell area and pins, without wiring) and ``runs/bru_<variant>_routed.png``.

Judged at placement and after the tree
--------------------------------------

``make macro-clocks`` reports the clock-gating checks of the 54 macro gates on the placed
database (ideal clocks), after the tree and on the final database, and the macro clock arrival
against the mean of the registers' arrivals once the tree is built. Layout-18, in ps:

.. list-table::
   :header-rows: 1

   * - database
     - base gating setup (SS) / hold (FF)
     - north gating setup (SS) / hold (FF)
   * - placed
     - 298.0 / 55.5
     - 372.9 / 56.0
   * - clock tree
     - 191.0 / 54.3
     - 257.9 / 72.6
   * - final
     - 252.3 / 60.9
     - 264.5 / 68.4

No enable came near the gate's setup, so no enable had to be formed earlier. The macro pins'
arrival minus the register mean on the final databases, low / mean / high:

.. list-table::
   :header-rows: 1

   * - corner
     - base, layout-18
     - base, release-3
     - north, layout-18
     - north, release-3
   * - SS
     - 4.1 / 35.6 / 71.8
     - 10.6 / 30.7 / 76.5
     - 11.5 / 25.0 / 43.9
     - 6.2 / 23.3 / 40.5
   * - FF
     - 1.5 / 23.0 / 40.8
     - 5.8 / 19.3 / 46.1
     - 6.1 / 16.1 / 31.6
     - 0.9 / 16.8 / 33.3

The latest macro pin is earlier than in release 1.0 at both corners on base and at FF on north,
and 3.4 ps later at SS on north. The mean is later than in release 1.0 by 4.9 ps (base) and
1.7 ps (north) at SS: the gate's clock-to-output at SS is larger than the ``BUFx8``'s delay, and
the gates stand on the leaf's feed net, not on an upper level, because gates on the upper nets
slowed whole subtrees in layout-14. This target of the change is met on the latest pin and missed
on the mean by these margins, which is listed as a known weakness.

Hold cells by the kind of pin that each chain ends at (``scripts/check_hold_cells.py`` on the
final netlists; release-3 counted on its databases):

.. list-table::
   :header-rows: 1

   * - pin kind
     - base, layout-18
     - base, release-3
     - north, layout-18
     - north, release-3
   * - register data input
     - 1,990
     - 2,197
     - 1,597
     - 1,666
   * - scan input
     - 236
     - 3,225
     - 225
     - 3,413
   * - output port
     - 822
     - 855
     - 781
     - 784
   * - logic
     - 650
     - 358
     - 616
     - 358
   * - macro input
     - 59
     - 74
     - 53
     - 54
   * - total
     - 3,768
     - 6,794
     - 3,273
     - 6,347

Sign-off of the layouts
-----------------------

Layout-18 (commit a486a7d) failed the sign-off's ``electrical`` check on both floorplans: the SE
pins at the ends of the scan enable tree reached 334 ps (base) and 344 ps (north) at SS against
the 320 ps limit, although its tree had been built at placement with a tenth of the limit in
hand, and although the layout tool's own design-rule report was clean. Both come from one cause:
``scan_en`` is held by case analysis in both modes, and the layout tool stops slews at a
constant, so every repair after placement and the final report saw the tree's nets with an ideal
input slew, while sign-off propagates the slew along the tree's chains of buffers. Freeing the
port in a timing session of the final database reproduced sign-off's figures to the picosecond.
Layout-19 (commit eef2c42) repairs the tree once more on the routed wires with ``scan_en`` freed
(it has no input delay, so no path starts there), with 5% of the limit in hand, and takes the
final design-rule report the same way: one cell resized and one buffer added on base, three
resized and two added on north, setup and hold unchanged, and the worst slew on the tree 293 ps.

Run signoff-full-3 is the whole sign-off of both layout-19 floorplans side by side
(``make signoff-run-base`` and ``signoff-run-north`` with ``RECORD="base north"``, four threads
each), which wrote the figures in ``runs/signoff.csv``. The first try of base was stopped early
when the machine ran out of memory with other runs beside it, and base was started again. On north every check passed but ``faults``, where 18 of the 19 planted faults passed
and the short-reset fault's patch was refused because its first lines did not say that it is a
deliberate fault. The header was corrected (commit 0ed665f) while base was still running, so
base's faults check read the corrected patch and base gave SIGNOFF PASS with 29 checks; north's
faults check was run again alone and passed 19 of 19:

::

  signoff-full-3, base
  PASS  power        4 of 4 items passed, 4585 s
  PASS  mutants      2 of 2 items passed, 5180 s
  PASS  electrical   13 of 13 items passed, 5527 s
  PASS  slack        45 of 45 items passed, 5536 s
  PASS  drc          3 of 3 items passed, 5538 s
  PASS  clocks       13 of 13 items passed, 8496 s
  PASS  ir           2 of 2 items passed, 8974 s
  PASS  faults       19 of 19 items passed, 89 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bru-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

  signoff-full-3, north
  PASS  power        4 of 4 items passed, 2634 s
  PASS  electrical   13 of 13 items passed, 3206 s
  PASS  slack        45 of 45 items passed, 3223 s
  PASS  ir           2 of 2 items passed, 5421 s
  PASS  drc          3 of 3 items passed, 6691 s
  ERROR faults       18 of 19 items passed, 94 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bru-north (not signed off): 28 passed; failed: faults; not applicable: frozen, antenn
      error lane_reset_follows_pin: tests/mutants/lane_reset_bypass_inverted.patch must say in its
            first lines that it is a deliberate test bug

  faults alone on north after the header fix (--only faults --out build/so-faults-north)
  PASS  faults       19 of 19 items passed, 113 s

The release run of commit dd0c692 (run release-5, ``runs/signoff_release_5.rst``) then gave
SIGNOFF PASS on both floorplans at the release bars, with every figure equal to signoff-full-3's.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 figures come from signoff-full-3 and layout-19; release 1.0 figures from run
release-3 and, for the power split and the IR drop of each rail, from run power-release-3, in
which the release 1.0 layouts were rebuilt from commit 504df1a in a separate folder and given
to the sign-off's ``power`` and ``ir`` checks alone (``signoff run signoff/bru.toml --only
power,ir``). Its totals equal release-3's to 0.01 mW. The split is ``scripts/power_split.py`` on
each run's report and per-instance power table.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.0
     - north 1.1
     - north 1.0
   * - workload power at SS
     - 195.3 mW
     - 348.2 mW
     - 194.5 mW
     - 347.7 mW
   * - standard cells
     - 48.1 mW
     - 49.9 mW
     - 47.4 mW
     - 49.4 mW
   * - clock network
     - 8.5 mW
     - 8.9 mW
     - 8.1 mW
     - 8.7 mW
   * - of it, the 54 macro clock gates (1.1) or buffers (1.0)
     - 0.1 mW
     - 0.8 mW
     - 0.1 mW
     - 0.8 mW
   * - macros
     - 147.1 mW
     - 298.3 mW
     - 147.1 mW
     - 298.3 mW
   * - Liberty tables, all
     - 16.1 mW
     - 167.3 mW
     - 16.1 mW
     - 167.3 mW
   * - 256x128 (16 macros)
     - 7.2 mW
     - 49.9 mW
     - 7.2 mW
     - 49.9 mW
   * - 256x64 (22 macros)
     - 4.9 mW
     - 68.5 mW
     - 4.9 mW
     - 68.5 mW
   * - two-port 128x64 (4 macros)
     - 1.6 mW
     - 24.5 mW
     - 1.5 mW
     - 24.4 mW
   * - two-port 64x64 (4 macros)
     - 2.5 mW
     - 24.4 mW
     - 2.5 mW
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
   * - IR drop, VDD
     - 0.94016% (5.92 mV)
     - 2.127% (13.4 mV)
     - 1.111% (7 mV)
     - 2.1892% (13.8 mV)
   * - IR drop, VSS
     - 1.7654% (11.1 mV)
     - 1.9187% (12.1 mV)
     - 1.1156% (7.03 mV)
     - 2.0268% (12.8 mV)
   * - setup slack, func SS (sign-off)
     - +5.9 ps
     - +12.4 ps
     - +12.4 ps
     - +10.7 ps
   * - hold slack, worst of all modes and corners (sign-off)
     - +11.0 ps (FF)
     - +10.4 ps
     - +9.2 ps (FF)
     - +12.5 ps
   * - hold cells (own count on the final netlist)
     - 3,768
     - 6,794
     - 3,273
     - 6,347
   * - standard-cell area (sign-off)
     - 14,538 um2
     - 15,354 um2
     - 14,430 um2
     - 15,190 um2
   * - utilization (sign-off)
     - 58.6%
     - 59.5%
     - 64.3%
     - 65.2%
   * - synthesized cells
     - 75,013
     - 78,080
     - 75,013
     - 78,080
   * - clock skew at SS, all registers / port registers (sign-off)
     - 69.5 / 30.7 ps
     - not recorded
     - 39.6 / 26.2 ps
     - not recorded

The standard cells lose 1.8 mW (base) and 2.0 mW (north); 0.4 and 0.6 mW of it is in the clock
network, where 54 gates that are closed most of the time (0.1 mW) stand in place of 54 buffers
that toggled in every cycle (0.8 mW), and the rest in the smaller netlist and its fewer hold
cells. The macros'
own Liberty power falls from 167.3 mW to 16.1 mW: their clock pins now toggle only when
accessed, and their leakage (5.9 mW) stays. The fixed macro power of the specification does not
depend on the activity. The IR drop falls with the current, and its worst point moves from the
remaining-color macros at the west end to the clock tree's upper buffers.

Worst paths
-----------

From the sign-off's own timing reports of signoff-full-3 (``timing/func/SS/setup.rpt`` and
``timing/<mode>/FF/hold.rpt`` of each floorplan, path group ``clk_core``, read with
``scripts/worst_paths.py``). The clock figures are the launch and capture arrivals, the capture
one less the period for setup; both include the 5% derate, so on a shared branch the capture
clock of a setup path reads earlier than the launch and the reconvergence credit (about 40 ps)
gives it back.

Setup, ``func`` mode at SS:

.. list-table::
   :header-rows: 1

   * - floorplan
     - slack
     - start
     - end
     - what limits it
   * - base
     - +5.9 ps
     - ``u_reduce.gen_gradient[8].u_accumulator.fold``
     - ``...gen_gradient[8].u_accumulator.u_accumulate.s1_near_diff[24]``
     - the FP32 accumulator's near path: fold select, significand subtract and its carry, 820 ps
       of logic in about 27 cells; both registers on the reduction's gated subtree
   * - base
     - +6.1 ps
     - ``u_reduce.gen_gradient[4].u_accumulator.restart``
     - ``...gen_gradient[4].u_accumulator.u_accumulate.s1_far_small[1]``
     - the same adder's far path: operand select and the alignment shift
   * - base
     - +6.6 ps
     - ``u_reduce.gen_gradient[8].u_accumulator.fold``
     - ``...gen_gradient[8].u_accumulator.u_accumulate.s1_near_diff[23]``
     - as the first, one bit lower
   * - base
     - +6.7 ps
     - ``u_reduce.gen_gradient[4].u_accumulator.restart``
     - ``...gen_gradient[4].u_accumulator.u_accumulate.s1_near_diff[23]``
     - the near path of gradient 4's accumulator
   * - base
     - +6.9 ps
     - ``gen_lane[0].u_lane.u_geometry.u_dy.s1_subtract``
     - ``gen_lane[0].u_lane.u_geometry.u_dy.sum[29]``
     - the lane's pixel offset dy, from the first stage's subtract flag to the sum
   * - north
     - +12.4 ps
     - ``...u_forward.u_accumulated_term.gen_stages.stage[290]``
     - ``...u_forward.gen_channel[0].u_sum.s1_near_diff[24]``
     - the forward color sum's FP32 near path, 824 ps of logic in about 27 cells; both
       registers on the lane's gated subtree
   * - north
     - +15.4 ps
     - ``...u_forward.u_accumulated_term.gen_stages.stage[290]``
     - ``...u_forward.gen_channel[0].u_sum.s1_near_diff[14]``
     - the same adder, a lower bit
   * - north
     - +15.7 ps
     - ``...u_forward.u_accumulated_term.gen_stages.stage[290]``
     - ``...u_forward.gen_channel[0].u_sum.s1_near_diff[21]``
     - the same adder, a lower bit
   * - north
     - +17.8 ps
     - ``u_reduce.gen_gradient[8].u_accumulator.side[1]``
     - ``...gen_gradient[8].u_accumulator.u_accumulate.s1_near_diff[23]``
     - the FP32 accumulator's near path, from the operand side select
   * - north
     - +18.1 ps
     - ``u_reduce.gen_gradient[3].u_accumulator.u_accumulate.sum[0]``
     - ``...gen_gradient[3].u_accumulator.u_accumulate.s1_near_diff[23]``
     - the accumulator's near path, fed back from its own sum

Every one of them is a significand add of an FP32 adder, the kind of path that was short in
layouts 11 to 16; none runs through a macro or a macro clock gate. The worst macro clock gate's
enable has 252 ps (base) and 264 ps (north) of setup slack on the final databases (layout tool,
``make macro-clocks``).

Hold at FF, ``func`` mode. The ``shift`` mode's five worst hold paths at FF, in the same
reports, are the same paths with the same slacks on both floorplans:

.. list-table::
   :header-rows: 1

   * - floorplan
     - slack
     - start
     - end
     - what limits it
   * - base
     - +11.0 ps
     - ``u_reduce.east_data[82]``
     - ``u_reduce.east_data[67]``
     - a short path between two bits of the east record register; capture clock 33 ps after
       the launch
   * - base
     - +11.7 ps
     - ``...u_geometry.u_p_dx.s1_part_high[1]``
     - ``...u_read_color.bank_data[119]``
     - a direct register path with a short hold chain, capture 33 ps after the launch
   * - base
     - +11.8 ps
     - ``...gen_remaining[1].u_update.s1_far_small[2]``
     - ``...u_remaining_sum.gen_stages.stage[35]``
     - the same kind, 32 ps between the clocks
   * - base
     - +12.1 ps
     - ``...gen_gradient[0].u_accumulator.u_accumulate.s1_frac_big[1]``
     - ``...u_accumulate.s1_far_small[9]``
     - inside one accumulator's pipeline, 34 ps between the clocks
   * - base
     - +12.3 ps
     - ``gen_lane[0].u_lane.state_transmittance[15]``
     - ``...u_transmittance_product.gen_stages.stage[4]``
     - a delay line stage, 32 ps between the clocks
   * - north
     - +9.2 ps
     - ``...u_backward.remaining_word[18]``
     - ``gen_color[2].u_color.u_macro``
     - a remaining-color macro's data input, whose gated clock pin arrives 47 ps after the
       launching register, against the macro's own hold requirement
   * - north
     - +11.6 ps
     - ``...u_backward.u_rv.s1_part_high[0]``
     - ``...u_geometry.u_u_square.s1_inf``
     - a direct register path, capture 31 ps after the launch
   * - north
     - +11.9 ps
     - ``u_reduce.east_data[273]``
     - ``u_reduce.grad_registered[137]``
     - the reduction's output register path, 31 ps between the clocks
   * - north
     - +11.9 ps
     - ``...u_read_color.bank_data[68]``
     - ``...u_read_color.bank_data[66]``
     - a bank data shift, 34 ps between the clocks
   * - north
     - +12.7 ps
     - ``...u_backward.remaining_word[0]``
     - ``gen_color[1].u_color.u_macro``
     - another remaining-color macro input, clock pin 40 ps after the launch

Each hold path is a register-to-register hop with hold cells sized by the flow with 5 ps in hand
over the 8 ps uncertainty; where the capture clock stands later, as at the remaining-color
macros of north, more of the hold chain is needed, and those carry the worst figure.
