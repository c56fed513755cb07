include = "signoff/bru.limits.toml"
name = "bru-spares-trial-$variant"
design = "eco/design.json"
patience = 3

[vars]
variant = "base"
# the trial's spare flop, as make spares-trial-signoff passes it from the trial's pick
trial_flop = "spare_c11_sdfh_1"

# trial metal-only change on a copy of a spare layout (make spares-trial), against the same
# synthesized netlist; not released
[files]
synth = "build/eco1/synth/bru_top.v"
def = "build/spares_trial/$variant/final.def"
gds = "build/spares_trial/$variant/final.gds"

[frozen]
start = "build/spares/$variant/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["$trial_flop"]
reason = "the spare layout; the change is metal-only, and the trial's spare flop is the one new sink, hung on an existing clock leaf"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3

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
