include = "signoff/bru.limits.toml"
name = "bru-eco2-$variant"
design = "eco2/design.json"
patience = 3

[vars]
variant = "base"

# release 1.4: a new layout of the RTL with the patches of functional ECOs 1 and 2, in the release
# 1.1 floorplans, with the spare groups of release 1.3 placed into its free sites
[files]
synth = "build/eco2/synth/bru_top.v"
def = "build/eco2/spares/$variant/final.def"
gds = "build/eco2/spares/$variant/final.gds"

# workload power at SS with every macro clock pin gated by its port's access
[[goal]]
figure = "power_mw"
max = 220

[[mode]]
name = "func"
sdc = ["constraints/bru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bru_shift.sdc"]

# the specification names no driver or load: a BUFx4 and 4 fF stand for the neighbours
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "west_ready"
modes = ["func"]
output_ns = [0.0, 0.36]

# scan ports carry no functional data; half a core period each way
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# runs of release 1.4's mends, beyond the twelve that the bench may have; the planted ECO 2
# faults run them on a clean copy too, so a release still requires them to pass
[[extra_bench]]
top = "bru_tb"
files = ["build/eco2/src/tb/bru_tb.sv"]
plusargs = { control_reset = "+test=control_reset", control_boundary = "+test=control_boundary", status_reset = "+test=status_reset", remain = "+test=remain" }

# extra cases of release 1.4's function, aimed at mutants that the generated runs let through
# (tests/extra_eco2/README.rst); played by the same testbench, they do not count at a release
[[extra_bench]]
top = "bru_tb"
files = ["build/eco2/src/tb/bru_tb.sv"]
plusargs = { residual_round = "+test=stress +cases=tests/extra_eco2/residual_round", product_tie = "+test=stress +cases=tests/extra_eco2/product_tie", tile_bits = "+test=backtoback +cases=tests/extra_eco2/tile_bits" }

# own models with the macros' pins and plain writes
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# the registers hold one bit each, and an access starts on apb_psel alone
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL holds bit 0 and ERROR bits 1:0 only, so the other write-data bits have no register; an access is taken on apb_psel in either phase, so that one whose setup phase fell inside the APB reset still completes, and apb_penable adds nothing"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.release_stage"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_apb_n"]
to = ["u_reset_apb.release_stage"]
modes = ["func"]
reason = "the APB reset pin asserts asynchronously into its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_acknowledge", "u_regs.config_request", "u_regs.config_valid", "u_regs.config_owed", "u_regs.status_acknowledge", "u_regs.status_request"]
reason = "request, acknowledge and owed levels of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.unit_stage"]
reason = "the core's logic reset, sampled in the APB domain so that core registers answer with an error while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_select", "u_regs.status_clear", "u_regs.status_clear_gradient", "u_regs.config_hold"]
reason = "held by the APB side from the request until the acknowledge returns, and taken by the core only in the cycle after the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot"]
reason = "held by the core from the acknowledge until the request falls, and taken by the APB side only when the synchronized acknowledge arrives"

# own checks, each seen to fail on one planted fault

[[fault]]
name = "north_core_over_utilization"
build = "python3 tests/faults/damage_def.py build/eco2/flow/north/placed.def crowd --every 5"
command = "python3 scripts/check_floorplan.py --def build/eco2/flow/north/placed.def --settings flow/settings.tcl --variant north --lanes 1"
says = "FAIL  utilization"
needs = ["build/eco2/flow/north/placed.def"]

[[fault]]
name = "macro_off_row"
build = "python3 tests/faults/damage_def.py build/eco2/flow/base/placed.def macro gen_ckpt[0].u_ckpt.u_macro --dy -1.0"
command = "python3 scripts/check_floorplan.py --def build/eco2/flow/base/placed.def --settings flow/settings.tcl --variant base --lanes 1"
says = "FAIL  north row flush with the north core edge"
needs = ["build/eco2/flow/base/placed.def"]

[[fault]]
name = "macro_mirrored"
build = "python3 tests/faults/damage_def.py build/eco2/flow/base/placed.def macro gen_ckpt[0].u_ckpt.u_macro --orient FS"
command = "python3 scripts/check_floorplan.py --def build/eco2/flow/base/placed.def --settings flow/settings.tcl --variant base --lanes 1"
says = "FAIL  north row orientations"
needs = ["build/eco2/flow/base/placed.def"]

[[fault]]
name = "pin_off_side"
build = "python3 tests/faults/damage_def.py build/eco2/flow/base/placed.def pin west_data[0] --dx 5"
command = "python3 scripts/check_outline.py --def build/eco2/flow/base/placed.def --variant base"
says = "FAIL build/eco2/flow/base/placed.def: pin edges, layers and spacing"
needs = ["build/eco2/flow/base/placed.def"]

[[fault]]
name = "east_pin_one_track"
build = "python3 tests/faults/damage_def.py build/eco2/flow/north/placed.def pin east_data[0] --dy 0.192"
command = "python3 scripts/check_outline.py --compare build/eco2/flow/base/placed.def build/eco2/flow/north/placed.def"
says = "FAIL west, east and south pins at the same places"
needs = ["build/eco2/flow/base/placed.def", "build/eco2/flow/north/placed.def"]

[[fault]]
name = "scan_chain_six_percent_longer"
build = "python3 tests/faults/damage_def.py build/eco2/flow/base/placed.def chain --percent 6"
command = "python3 scripts/check_floorplan.py --def build/eco2/flow/base/placed.def --settings flow/settings.tcl --variant base --lanes 1"
says = "FAIL  chain lengths"
needs = ["build/eco2/flow/base/placed.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage_def.py build/eco2/flow/base/placed.def flavour --every 3"
command = "python3 scripts/check_slvt.py build/eco2/flow/base/placed.def"
says = "FAIL build/eco2/flow/base/placed.def: SLVT"
needs = ["build/eco2/flow/base/placed.def"]

[[fault]]
name = "layout_results_unlisted_hold_miss"
build = "python3 tests/faults/damage_report.py negative-hold build/eco2/spares/base/reports/final_hold_ends_fast.rpt build/eco2/spares/base/reports/final_wns.rpt"
command = "python3 scripts/check_layout_results.py --flow-dir build/eco2/spares/base --eco-start build/eco2/flow/base --spares --name bru-eco2 --variant base --pending signoff/pending"
says = "(no pending row: layout-hold-slack"
needs = ["build/eco2/spares/base/final.def", "build/eco2/flow/base/final.def"]

[[fault]]
name = "layout_results_unread_line"
build = "python3 tests/faults/damage_report.py garble build/eco2/spares/base/reports/final_setup_ends_slow.rpt"
command = "python3 scripts/check_layout_results.py --flow-dir build/eco2/spares/base --eco-start build/eco2/flow/base --spares --name bru-eco2 --variant base --pending signoff/pending"
says = "can't be read"
needs = ["build/eco2/spares/base/final.def", "build/eco2/flow/base/final.def"]

[[fault]]
name = "reset_leaves_pslverr_unknown"
patch = "tests/faults/xcheck_unreset.patch"
command = "make eco2-xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "scan_flop_without_clock"
build = "python3 tests/faults/damage_netlist.py build/eco2/spares/base/final.v"
command = "make eco2-spares-scan-shift-only VARIANT=base"
says = "SCAN FAIL chain"
needs = ["build/eco2/spares/base/final.v"]

[[fault]]
name = "loader_gate_open_while_idle"
patch = "tests/faults/idle_gate_open.patch"
command = "make eco2-bench-idle-small"
says = "active while the block is idle"

[[fault]]
name = "handoff_budget_moved"
build = "python3 tests/faults/damage_views.py build/eco2/spares/handoff/base/bru_func_SS.sdc budget"
command = "make handoff-readback-func-slow VARIANT=base HANDOFF_FROM=build/eco2/spares/base HANDOFF_DIR=build/eco2/spares/handoff/base"
says = "the views' timing differs"
needs = ["build/eco2/spares/handoff/base/bru_top.v", "build/eco2/spares/handoff/base/bru_top_SS.spef", "build/eco2/spares/handoff/base/bru_func_SS.sdc", "build/eco2/spares/handoff/base/work/project_func_slow.slack"]

[[fault]]
name = "handoff_port_renamed"
build = "python3 tests/faults/damage_views.py build/eco2/spares/handoff/base/bru_func_SS.sdc rename"
command = "make handoff-readback-func-slow VARIANT=base HANDOFF_FROM=build/eco2/spares/base HANDOFF_DIR=build/eco2/spares/handoff/base"
says = "timed on one side only"
needs = ["build/eco2/spares/handoff/base/bru_top.v", "build/eco2/spares/handoff/base/bru_top_SS.spef", "build/eco2/spares/handoff/base/bru_func_SS.sdc", "build/eco2/spares/handoff/base/work/project_func_slow.slack"]

[[fault]]
name = "handoff_abstract_pin_renamed"
build = "python3 tests/faults/damage_views.py build/eco2/spares/handoff/base/bru_top.lef abstract-pin"
command = "make handoff-readback VARIANT=base HANDOFF_FROM=build/eco2/spares/base HANDOFF_DIR=build/eco2/spares/handoff/base"
says = "don't match the netlist"
needs = ["build/eco2/spares/handoff/base/bru_top.v", "build/eco2/spares/handoff/base/bru_top_SS.spef", "build/eco2/spares/handoff/base/bru_top_FF.spef", "build/eco2/spares/handoff/base/bru_top.lef", "build/eco2/spares/handoff/base/bru_top_SS.lib", "build/eco2/spares/handoff/base/bru_top_FF.lib"]

[[fault]]
name = "handoff_views_both_corners"
patch = "tests/faults/handoff_views_both_corners.patch"
command = "make handoff-views-again VARIANT=base HANDOFF_FROM=build/eco2/spares/base HANDOFF_DIR=build/eco2/spares/handoff/base"
says = "VIEW CORNERS FAIL"
needs = ["build/eco2/spares/base/final.odb"]

[[fault]]
name = "macro_gate_open"
patch = "tests/faults/macro_gate_open.patch"
command = "make eco2-bench-idle-small"
says = "macro clock edge without an access"

[[fault]]
name = "lane_reset_follows_pin"
patch = "tests/mutants/lane_reset_bypass_inverted.patch"
command = "make eco2-bench-reset-1"
says = "SHORT RESET FAIL"

[[fault]]
name = "hold_cells_over_release_1_0"
build = "python3 tests/faults/damage_hold_cells.py build/eco2/spares/north/final.v --exceed 6347"
command = "python3 scripts/check_hold_cells.py --netlist build/eco2/spares/north/final.v --limit 6347"
says = "FAIL build/eco2/spares/north/final.v"
needs = ["build/eco2/spares/north/final.v"]

[[fault]]
name = "layout_results_unlisted_slew"
build = "python3 tests/faults/damage_report.py slew build/eco2/spares/base/reports/final_checks.rpt"
command = "python3 scripts/check_layout_results.py --flow-dir build/eco2/spares/base --eco-start build/eco2/flow/base --spares --name bru-eco2 --variant base --pending signoff/pending"
says = "(no pending row: layout-electrical"
needs = ["build/eco2/spares/base/final.def", "build/eco2/flow/base/final.def"]

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/damage_def.py build/eco2/spares/base/final.def spare-group spare_c10"
command = "make eco2-spares-check VARIANT=base"
says = "FAIL  reach"
needs = ["build/eco2/spares/base/final.def", "build/eco2/flow/base/final.def"]

# release 1.4's extra cases held to their generator
[[fault]]
name = "eco2_extra_case_changed"
patch = "tests/faults/eco2_extra_case_changed.patch"
command = "make eco2-extra-cases-check"
says = "extra cases differ from their generator"

# the mends of functional ECO 2, each undone in a copy of the patched sources

[[fault]]
name = "eco2_header_while_owed"
patch = "tests/faults/eco2_header_while_owed.patch"
command = "make -k eco2-planted-control_reset eco2-planted-control_boundary"
says = "BENCH FAIL"

[[fault]]
name = "eco2_owed_ends_at_acknowledge"
patch = "tests/faults/eco2_owed_ends_at_acknowledge.patch"
command = "make -k eco2-planted-control_reset eco2-planted-control_boundary"
says = "BENCH FAIL"

[[fault]]
name = "eco2_status_acknowledge_reset"
patch = "tests/faults/eco2_status_acknowledge_reset.patch"
command = "make -k eco2-planted-status_reset"
says = "BENCH FAIL"

[[fault]]
name = "eco2_snapshot_in_reset"
patch = "tests/faults/eco2_snapshot_in_reset.patch"
command = "make -k eco2-planted-status_reset"
says = "BENCH FAIL"

[[fault]]
name = "eco2_remain_rounded"
patch = "tests/faults/eco2_remain_rounded.patch"
command = "make -k eco2-planted-remain"
says = "BENCH FAIL"
