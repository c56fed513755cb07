include = "signoff/bru.limits.toml"
name = "bru-spares-$variant"
design = "eco/design.json"
patience = 3

[vars]
variant = "base"

# release 1.3: spare groups in the free sites of the routed release 1.2 layouts; the function is
# release 1.2's, so the patched RTL, testbench and netlist of functional ECO 1 stand
[files]
synth = "build/eco1/synth/bru_top.v"
def = "build/spares/$variant/final.def"
gds = "build/spares/$variant/final.gds"

[frozen]
start = "build/eco1/$variant/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the release 1.2 layout, rebuilt by make and checked against runs/spares_start.sha256 before any spare is placed; the spare groups and their tie nets are the only cells and nets added, on free sites, with inputs tied low and clocks off the tree"

# workload power at SS with every macro clock pin gated by its port's access
[[goal]]
figure = "power_mw"
max = 220

# spares go only onto free sites and only the tie nets are routed
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "cells_added"
max = 1500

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

# extra cases of release 1.2's function, aimed at mutants of its RTL that the generated runs let
# through (tests/extra/README.rst); played by the same testbench, they do not count at a release
[[extra_bench]]
top = "bru_tb"
files = ["build/eco1/src/tb/bru_tb.sv"]
plusargs = { residual_round = "+test=stress +cases=tests/extra/residual_round", product_tie = "+test=stress +cases=tests/extra/product_tie", tile_bits = "+test=backtoback +cases=tests/extra/tile_bits" }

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
from = ["u_regs.config_acknowledge", "u_regs.config_request", "u_regs.config_valid", "u_regs.status_acknowledge", "u_regs.status_request"]
reason = "request and acknowledge levels of the configuration and status handshakes, each through a two-flop synchronizer"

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
build = "python3 tests/faults/damage_def.py build/flow/north/placed.def crowd --every 5"
command = "python3 scripts/check_floorplan.py --def build/flow/north/placed.def --settings flow/settings.tcl --variant north --lanes 1"
says = "FAIL  utilization"
needs = ["build/flow/north/placed.def"]

[[fault]]
name = "macro_off_row"
build = "python3 tests/faults/damage_def.py build/flow/base/placed.def macro gen_ckpt[0].u_ckpt.u_macro --dy -1.0"
command = "python3 scripts/check_floorplan.py --def build/flow/base/placed.def --settings flow/settings.tcl --variant base --lanes 1"
says = "FAIL  north row flush with the north core edge"
needs = ["build/flow/base/placed.def"]

[[fault]]
name = "macro_mirrored"
build = "python3 tests/faults/damage_def.py build/flow/base/placed.def macro gen_ckpt[0].u_ckpt.u_macro --orient FS"
command = "python3 scripts/check_floorplan.py --def build/flow/base/placed.def --settings flow/settings.tcl --variant base --lanes 1"
says = "FAIL  north row orientations"
needs = ["build/flow/base/placed.def"]

[[fault]]
name = "pin_off_side"
build = "python3 tests/faults/damage_def.py build/flow/base/placed.def pin west_data[0] --dx 5"
command = "python3 scripts/check_outline.py --def build/flow/base/placed.def --variant base"
says = "FAIL build/flow/base/placed.def: pin edges, layers and spacing"
needs = ["build/flow/base/placed.def"]

[[fault]]
name = "east_pin_one_track"
build = "python3 tests/faults/damage_def.py build/flow/north/placed.def pin east_data[0] --dy 0.192"
command = "python3 scripts/check_outline.py --compare build/flow/base/placed.def build/flow/north/placed.def"
says = "FAIL west, east and south pins at the same places"
needs = ["build/flow/base/placed.def", "build/flow/north/placed.def"]

[[fault]]
name = "scan_chain_six_percent_longer"
build = "python3 tests/faults/damage_def.py build/flow/base/placed.def chain --percent 6"
command = "python3 scripts/check_floorplan.py --def build/flow/base/placed.def --settings flow/settings.tcl --variant base --lanes 1"
says = "FAIL  chain lengths"
needs = ["build/flow/base/placed.def"]

[[fault]]
name = "slvt_share"
build = "python3 tests/faults/damage_def.py build/flow/base/placed.def flavour --every 3"
command = "python3 scripts/check_slvt.py build/flow/base/placed.def"
says = "FAIL build/flow/base/placed.def: SLVT"
needs = ["build/flow/base/placed.def"]

[[fault]]
name = "layout_results_unlisted_hold_miss"
build = "python3 tests/faults/damage_report.py negative-hold build/spares/base/reports/final_hold_ends_fast.rpt build/spares/base/reports/final_wns.rpt"
command = "python3 scripts/check_layout_results.py --flow-dir build/spares/base --eco-start build/flow/base --spares --name bru-spares --variant base --pending signoff/pending"
says = "(no pending row: layout-hold-slack"
needs = ["build/spares/base/final.def", "build/flow/base/final.def"]

[[fault]]
name = "layout_results_unread_line"
build = "python3 tests/faults/damage_report.py garble build/spares/base/reports/final_setup_ends_slow.rpt"
command = "python3 scripts/check_layout_results.py --flow-dir build/spares/base --eco-start build/flow/base --spares --name bru-spares --variant base --pending signoff/pending"
says = "can't be read"
needs = ["build/spares/base/final.def", "build/flow/base/final.def"]

[[fault]]
name = "reset_leaves_pslverr_unknown"
patch = "tests/faults/xcheck_unreset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "scan_flop_without_clock"
build = "python3 tests/faults/damage_netlist.py build/spares/base/final.v"
command = "make spares-scan-shift-only VARIANT=base"
says = "SCAN FAIL chain"
needs = ["build/spares/base/final.v"]

[[fault]]
name = "loader_gate_open_while_idle"
patch = "tests/faults/idle_gate_open.patch"
command = "make bench-idle-small"
says = "active while the block is idle"

[[fault]]
name = "handoff_budget_moved"
build = "python3 tests/faults/damage_views.py build/spares/handoff/base/bru_func_SS.sdc budget"
command = "make handoff-readback-func-slow VARIANT=base HANDOFF_FROM=build/spares/base HANDOFF_DIR=build/spares/handoff/base"
says = "the views' timing differs"
needs = ["build/spares/handoff/base/bru_top.v", "build/spares/handoff/base/bru_top_SS.spef", "build/spares/handoff/base/bru_func_SS.sdc", "build/spares/handoff/base/work/project_func_slow.slack"]

[[fault]]
name = "handoff_port_renamed"
build = "python3 tests/faults/damage_views.py build/spares/handoff/base/bru_func_SS.sdc rename"
command = "make handoff-readback-func-slow VARIANT=base HANDOFF_FROM=build/spares/base HANDOFF_DIR=build/spares/handoff/base"
says = "timed on one side only"
needs = ["build/spares/handoff/base/bru_top.v", "build/spares/handoff/base/bru_top_SS.spef", "build/spares/handoff/base/bru_func_SS.sdc", "build/spares/handoff/base/work/project_func_slow.slack"]

[[fault]]
name = "handoff_abstract_pin_renamed"
build = "python3 tests/faults/damage_views.py build/spares/handoff/base/bru_top.lef abstract-pin"
command = "make handoff-readback VARIANT=base HANDOFF_FROM=build/spares/base HANDOFF_DIR=build/spares/handoff/base"
says = "don't match the netlist"
needs = ["build/spares/handoff/base/bru_top.v", "build/spares/handoff/base/bru_top_SS.spef", "build/spares/handoff/base/bru_top_FF.spef", "build/spares/handoff/base/bru_top.lef", "build/spares/handoff/base/bru_top_SS.lib", "build/spares/handoff/base/bru_top_FF.lib"]

[[fault]]
name = "handoff_views_both_corners"
patch = "tests/faults/handoff_views_both_corners.patch"
command = "make handoff-views-again VARIANT=base HANDOFF_FROM=build/spares/base HANDOFF_DIR=build/spares/handoff/base"
says = "VIEW CORNERS FAIL"
needs = ["build/spares/base/final.odb"]

[[fault]]
name = "macro_gate_open"
patch = "tests/faults/macro_gate_open.patch"
command = "make bench-idle-small"
says = "macro clock edge without an access"

[[fault]]
name = "lane_reset_follows_pin"
patch = "tests/mutants/lane_reset_bypass_inverted.patch"
command = "make bench-reset-1"
says = "SHORT RESET FAIL"

[[fault]]
name = "hold_cells_over_release_1_2"
build = "python3 tests/faults/damage_hold_cells.py build/spares/north/final.v --exceed 3273"
command = "python3 scripts/check_hold_cells.py --netlist build/spares/north/final.v --limit 3273"
says = "FAIL build/spares/north/final.v"
needs = ["build/spares/north/final.v"]

[[fault]]
name = "layout_results_unlisted_slew"
build = "python3 tests/faults/damage_report.py slew build/spares/base/reports/final_checks.rpt"
command = "python3 scripts/check_layout_results.py --flow-dir build/spares/base --eco-start build/flow/base --spares --name bru-spares --variant base --pending signoff/pending"
says = "(no pending row: layout-electrical"
needs = ["build/spares/base/final.def", "build/flow/base/final.def"]

[[fault]]
name = "start_layout_differs"
build = "python3 tests/faults/damage_def.py build/flow/base/final.def pin west_data[0] --dx 5"
command = "python3 scripts/eco_start.py --sums runs/eco1_start.sha256 --name base build/flow/base/final.def build/flow/base/final.gds"
says = "FAIL base final.def"
needs = ["build/flow/base/final.def", "build/flow/base/final.gds"]

[[fault]]
name = "spares_start_layout_differs"
build = "python3 tests/faults/damage_def.py build/eco1/base/final.def pin west_data[0] --dx 5"
command = "python3 scripts/eco_start.py --sums runs/spares_start.sha256 --name base build/eco1/base/final.def build/eco1/base/final.gds"
says = "FAIL base final.def"
needs = ["build/eco1/base/final.def", "build/eco1/base/final.gds"]

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/damage_def.py build/spares/base/final.def spare-group spare_c10"
command = "make spares-check VARIANT=base"
says = "FAIL  reach"
needs = ["build/spares/base/final.def", "build/eco1/base/final.def"]

[[fault]]
name = "extra_case_changed"
patch = "tests/faults/extra_case_changed.patch"
command = "make eco-extra-cases-check"
says = "extra cases differ from their generator"
