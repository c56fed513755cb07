source flow/settings.tcl

open_stage 14_func_repair
filler_placement $filler_masters
global_connect
check_placement -verbose

save_stage 15_fill
