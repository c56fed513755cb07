source flow/platform.tcl
puts "--tech $klayout_tech --lef $tech_lef [join $cell_lefs] $eco_lef [join $macro_lefs] --gds [join $cell_gds]"
