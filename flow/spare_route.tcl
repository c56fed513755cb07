source flow/settings.tcl

# Scratch session for the spare ties, or for the nets of a metal-only change. Every other net is
# turned into special wiring with its own shapes, so that the router sees it as fixed and can
# neither move nor repair it, and only the named nets are routed. Their wiring is then copied into
# the database of the stage before. The session starts from the DEF, because the router stops on a
# database read back from an .odb.
foreach lef [concat [list $tech_lef] $cell_lefs [list $eco_lef] $macro_lefs] {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
set routed_names {}
if {[info exists ::env(ROUTE_NETS)]} {
    set names_file [open $::env(ROUTE_NETS)]
    set routed_names [split [string trim [read $names_file]] "\n"]
    close $names_file
}

set block [ord::get_db_block]
set report_dir $stage_dir/reports
file mkdir $report_dir

# start nets held as special wiring
set shape [odb::dbShape]
set held 0
set held_shapes 0
set ties {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set routed [expr {[llength $routed_names] ? [$net getName] in $routed_names : [string match spare_* [$net getName]]}]
    if {$routed} {
        lappend ties $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held $held nets ($held_shapes shapes) as special wiring; [llength $ties] nets to route"
if {[llength $routed_names] && [llength $ties] != [llength $routed_names]} {
    error "[llength $ties] of the [llength $routed_names] nets to route are in the design"
}

set_routing_layers -signal $route_layers -clock $route_clock_layers
# the scratch session has no timing views, so no net is routed as critical
global_route -critical_nets_percentage 0 -congestion_report_file $report_dir/spare_congestion.rpt -verbose
detailed_route -output_drc $report_dir/$::env(ROUTE_REPORT) -verbose 1

# every tie net routed, and nothing else
set unrouted {}
foreach net $ties {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "nets left unrouted: $unrouted"
}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $ties && [$net getWire] ne "NULL"} {
        error "the router wired the held net [$net getName]"
    }
}

write_def $::env(ROUTE_OUT)
