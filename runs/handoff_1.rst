Hand-off views read back: handoff-1
===================================

``make handoff VARIANT=base`` and ``VARIANT=north`` ran on the routed layouts of both floorplans,
built from commit c5d86f0 (whose layout inputs equal those of the signed-off commit a89f359).
Each wrote the GDS, abstract, netlist, timing views and SPEF at SS and FF, and constraints for
both modes at both corners, and then read them back in fresh sessions of the layout tool. Both
passed. The base views took 45 s with four threads.

The first version wrote one constraints file per mode from a session with both corners loaded.
Its read-back check failed: ``scan_out[2]`` and ``scan_out[3]`` timed 11.4 ps worse than in the
project's own session at SS. The two-corner session had picked another register as the
reference pin, nearer the mean at both corners at once, and that register shares less of the
clock tree with the chains' last flops, so the paths lost clock reconvergence credit. The
constraints are now written for each corner in a session of that corner alone, which picks the
pin as the sign-off procedure does.

.. list-table::
   :header-rows: 1

   * - read-back item
     - base
     - north
   * - port slacks against the project's session, func and shift, SS and FF
     - 1,292 (func) and 1,294 (shift) each, largest difference 0.000 ps
     - the same
   * - warnings while the constraints were read
     - none
     - none
   * - pins of the abstract, both timing views and the linked instance against the netlist
     - 682 signal pins, all equal
     - 682, all equal
   * - SPEF, drivers without parasitics
     - 694 (unused remaining-color macro outputs)
     - 674 (the same kind)

Excerpt of ``build/handoff/base/readback.rpt``::

  == views_func_slow
  handoff: reading build/handoff/base/bru_func_SS.sdc
  handoff: read build/handoff/base/bru_func_SS.sdc
  Found 694 unannotated drivers.
  handoff: 1292 slacks compared, largest difference 0.000 ps, 0 beyond 1.0 ps
  == abstract
  handoff: abstract 682 signal pins, netlist 682 ports, linked instance 682 pins
  handoff: abstract, timing views and netlist agree on every pin
  == reference_func_slow
  clock    corner    mean_ps     pin_ps  reference_pin
  clk_apb  slow      256.778    256.189  u_regs.apb_prdata[20]$_DFFE_PP_/CLK
  clk_core slow      351.231    351.231  gen_lane[0].u_lane.u_backward.gen_geometry_grad[0].u_grad.product[9]$_DFF_P_/CLK

The read-back check was seen to fail on three planted faults (``signoff/bru.toml``), run
faults-2: an east output budget moved by 10 ps, an SDC port renamed, and an abstract pin
renamed. Run faults-2 passed 15 of 15 items, each fault failing its check and each check
passing on a clean copy.

Not checked here: the GDS is a copy of the signed-off layout's and is judged by the sign-off
checks ``drc`` and ``lvs``, and the timing views are read and linked but their arcs are not
compared with the flat timing.

The release run release-3 (``runs/signoff_release_3.rst``) wrote the views again from a clean
clone of commit 504df1a and read them back. Both read-back reports equal those of this run line
for line, apart from the file paths, and the planted faults passed again inside that run's
``faults`` check (15 of 15 on each floorplan).
