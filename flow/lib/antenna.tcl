source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/registers.tcl
source flow/lib/regions.tcl
source flow/lib/diodes.tcl
source $::block_dir/route.tcl

load_stage repaired
set ::clock_tree_built 1
read_sdc $::func_sdc
set_dont_use_cells
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_placement_padding -masters $::tie_master -left 1 -right 1

# The unit fences came down at global route (release_unit_regions); a
# database from before that change has them released here.
release_unit_regions

# antennas, judged and repaired on the routed wires
# The global-route stage repairs with margin on the global routes; the pins
# that the detailed routes still put over the ratio (285 nets in run 14) get
# a diode each here, and the router then finishes the touched nets.
# The SRAM read nets were kept from every repair, which also refuses a diode
# (ODB-0373); a diode adds no stage, so they are released for it.
# The idle SRAM port-1 pins were once taken off their tie nets here, since
# their diodes could not be placed by the core's edge; each now has a tie
# cell beside it. OpenROAD's repair_antennas crashed on the routed database
# with or without them (signal 11 in grt::RepairAntennas::setDiodeLoc, run
# 14), so the diodes are placed by the flow (insert_diodes_at_violations).
log_step "antenna repair"
set block [ord::get_db_block]
unset_dont_touch [sram_read_nets $::capture_pin_pattern]
foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the nets of the shorts that the repair stage's routing left
set shorts {}
set handle [open $::report_dir/repair_drc.rpt r]
foreach line [split [read $handle] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            fail "antenna: net $name of the repair stage's violations is not in the database"
        }
        lappend shorts $net
    }
}
close $handle

# Up to two rounds: diodes at the pins over the ratio, then the nets that
# gained one (and the shorts' nets) lose their wires and are routed again on
# new guides, since the detailed router takes a net with wires as done and
# the diode stayed unconnected (run 11b).
for {set round 1} {$round <= 2} {incr round} {
    set report $::report_dir/route_antennas_round$round.txt
    set violations [check_antennas -report_file $report]
    puts "antenna round $round: $violations nets over the ratio on the routed wires"
    if {$violations == 0 && ($round > 1 || [llength $shorts] == 0)} {
        break
    }
    lassign [buffer_pins_at_violations antenna $report $::diode_reach 0] buffered buffer_nets
    set reroute [concat $buffer_nets \
        [insert_diodes_at_violations antenna $report $::diode_reach $buffered] $shorts]
    set shorts {}
    connect_supplies
    check_or_keep antenna {
        check_placement -verbose
    }
    set reroute [lsort -unique $reroute]
    foreach net $reroute {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "antenna round $round: [llength $reroute] nets routed again"
    global_route -congestion_iterations 50 -allow_congestion -verbose
    detailed_route_round -output_drc $::report_dir/route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
}
check_antennas -report_file $::report_dir/route_antennas.txt

# filler cells over every free site
log_step "filler"
filler_placement $::filler_masters
connect_supplies
check_or_keep routed {
    check_placement -verbose
}

save_stage routed
log_step "done"
