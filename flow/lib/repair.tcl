source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/report.tcl
source flow/lib/regions.tcl
source flow/lib/diodes.tcl
source $::block_dir/route.tcl
source $::block_dir/clock.tcl
source $::block_dir/repair.tcl

# The same stage serves twice: after detailed routing (detail_route to
# repaired), and as the closing round after the antenna stage (routed to
# closed), where the antenna stage's reroutes had moved setup at ss from the
# repaired +0.05 ns to -0.099 ns (run 16). The closing round takes the
# filler out first and puts it back after routing.
if {[info exists ::env(REPAIR_FROM)]} {
    set from_stage $::env(REPAIR_FROM)
    set to_stage $::env(REPAIR_TO)
} else {
    set from_stage detail_route
    set to_stage repaired
}
# reports of the first round keep the names that the antenna stage reads
set prefix [expr {$to_stage eq "repaired" ? "repair" : $to_stage}]
load_stage $from_stage
set ::clock_tree_built 1
read_sdc $::func_sdc
set_dont_use_cells
set_wire_estimates
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_placement_padding -masters $::tie_master -left 1 -right 1
set block [ord::get_db_block]

# The closing round runs up to three times (REPAIR_ROUND 1 to 3), each on the
# extraction of the round before: in run 18 the first round's repair read
# +0.055 ns of setup at ss on estimates for the nets it touched, and its
# reroute and diode rounds then left ahb_hrdata[7] at -0.008 ns extracted.
# A later round repairs only where the round before left something.
if {[info exists ::env(REPAIR_ROUND)]} {
    set closing_round $::env(REPAIR_ROUND)
} else {
    set closing_round 1
}
set antennas_left 0
if {$closing_round > 1} {
    set antennas_left [check_antennas -report_file $::report_dir/${prefix}_antennas_before.txt]
}

# filler out before the parasitics are read (EST-0104 otherwise, run 17)
set fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::filler_masters [[$inst getMaster] getName]] >= 0} {
        incr fillers
    }
}
if {$fillers > 0} {
    remove_fillers
    puts "repair: $fillers filler cells taken out"
}

# The unit fences came down at global route (release_unit_regions); a
# database from before that change has them released here.
release_unit_regions

# parasitics of the routed wires, extracted in a session of their own
# Placement estimates are set first, so that the nets which the repair creates
# or changes get estimates; every routed net then takes its extracted values.
estimate_parasitics -placement
read_spef -corner ss $::build_dir/$from_stage.ss.spef
read_spef -corner ff $::build_dir/$from_stage.ff.spef
puts "routed timing before repair: setup [format %.3f [worst_slack_at ss max]] ns at ss,\
 hold [format %.3f [worst_slack_at ff min]] ns at ff"
report_check_types -max_slew -max_capacitance -violators > $::report_dir/${prefix}_electrical_before.txt

# pins and places of every net, to find the nets that the repair touches
proc net_signature {net} {
    set entries {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend entries [$bterm getName]
    }
    return [lsort $entries]
}

set signatures [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set signatures [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# electrical and timing repair on the routed parasitics
# No incremental global route runs during the repair: it would trace the
# detailed wires of every net that the repair changes, and stops where a new
# pin is off them (GRT-0703).
# The test ports are left free, as at the clock tree, so that the scan input
# paths get hold repair for the shift mode too.
log_step "repair"
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports

# The functional constraints leave the scan inputs untimed, and the shift mode
# times them from 0 ns at the port against a clock that arrives about 2.6 ns
# later at ss; sign-off found 1.68 ns of hold missing there (run 10). Their
# hold is set here as the shift mode sets it.
foreach {clock chains} $::scan_chains {
    foreach chain $chains {
        set_input_delay -clock $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    }
}

# a later closing round with nothing to repair keeps the database as it was
if {$closing_round > 1} {
    set setup [worst_slack_at ss max]
    set hold [worst_slack_at ff min]
    # slew and capacitance only: the fanout count crashed OpenSTA here
    # (signal 11 in sta::CheckFanouts::check), and no Liberty or SDC limit
    # on fanout applies to this block
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "closing round $closing_round: setup [format %.3f $setup] ns at ss, hold [format %.3f $hold] ns at ff,\
 $electrical electrical violations, $antennas_left nets over the antenna ratio"
    if {$setup >= $::closing_setup_floor_ns && $hold >= $::closing_hold_floor_ns
            && $electrical == 0 && $antennas_left == 0} {
        puts "closing round $closing_round: nothing left to repair; filler back and the database kept"
        filler_placement $::filler_masters
        connect_supplies
        check_or_keep $to_stage {
            check_placement -verbose
        }
        save_stage $to_stage
        log_step "done"
        exit
    }
}

# clock sinks far from their leaf
# Sign-off read 279 ps of clock slew at tt where a clk_fabric leaf reaches the
# first stage of the reset synchroniser, which sits by its reset pin 620 um
# away (run 10). Such sinks get a clock buffer of their own beside them.
set far_sinks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
        # register clock pins only; gates and buffers keep their place in the tree
        if {![$iterm isInputSignal] || ![string match *__*df* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $::clock_sink_reach} {
            lappend far_sinks [list $net $iterm $x $y]
        }
    }
}
set far_count 0
foreach entry $far_sinks {
    lassign $entry net iterm x y
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $::clock_far_sink_buffer -net [get_nets [$net getName]] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name clock_far_sink_$far_count \
        -net_name clock_far_sink_$far_count
    puts "clock sink [[$iterm getInst] getName] on [$net getName]: own buffer"
    incr far_count
}

repair_design -slew_margin $::routed_slew_margin -cap_margin 10
repair_timing -setup -hold -setup_margin $::routed_setup_margin_ns -hold_margin $::hold_margin_ns -repair_tns 100

# legal placement of the new and resized cells only
# Every other cell is locked, so that its wires stay as routed, but for the
# antenna diodes of the global-route stage: a register upsized beside one
# overlapped it, which the legaliser left (DPL-0033, run 14). A diode that
# moves has its net routed again like any touched net.
log_step "legal placement"
join_unit_regions
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
        # the antenna repair leaves its diodes fixed
        $inst setPlacementStatus PLACED
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
check_or_keep repair {
    detailed_placement -max_displacement {1500 300}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
connect_supplies
check_or_keep repair {
    check_placement -verbose
}

# nets whose pins changed or moved lose their wires and are routed again
set touched 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
        continue
    }
    if {![dict exists $signatures $name]} {
        incr new_nets
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
# routed length of a wire, summed over its paths' points
# (the decoder's opcodes: 0 to 3 start a path, 4 and 5 are points, 12 ends)
proc routed_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            set previous {}
        } elseif {$opcode == 4 || $opcode == 5} {
            lassign [$decoder getPoint] x y
            if {$previous ne {}} {
                lassign $previous previous_x previous_y
                incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
            }
            set previous [list $x $y]
        }
    }
    return [microns $length]
}

# SRAM read nets that the router took far round
# The capture registers sit within 40 um of their dout pins, yet four u_dl3
# read nets routed 298 to 943 um in run 10 (DR-9 allows 100 um); their wires
# go, so that the router lays them out again on the settled routes.
set detours 0
foreach sram [instances_of_master $::sram_master] {
    foreach iterm [$sram getITerms] {
        if {![string match $::capture_pin_pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set length [routed_length $wire]
        if {$length > $::sram_read_route_limit} {
            puts "sram read net [$net getName]: [format %.1f $length] um routed, wires removed"
            odb::dbWire_destroy $wire
            incr detours
        }
    }
}

# Nets that the router took far round
# A block may set route_detour_ratio: a signal net routed longer than that
# many times its pins' half perimeter, and longer than route_detour_min um,
# loses its wires like the SRAM read nets above. The repair buffers by the
# placement's estimate of a net, so it never saw such a detour: in the grade
# two FINE_DELAY shadow nets routed 2,671 and 2,274 um between pins about
# 570 um apart, and their far pins' slew reached 1.60 ns at ss (run 27).
proc pins_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} {
        return 0.0
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [microns [expr {$width + $height}]]
}

set net_detours 0
if {[info exists ::route_detour_ratio]} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set length [routed_length $wire]
        if {$length <= $::route_detour_min} {
            continue
        }
        set span [pins_half_perimeter $net]
        if {$length > $::route_detour_ratio * $span} {
            puts "detour: [$net getName] routed [format %.1f $length] um between pins\
                [format %.1f $span] um apart, wires removed"
            odb::dbWire_destroy $wire
            incr net_detours
        }
    }
}

set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "repair: $added cells added, $resized resized, $touched nets to route again ($new_nets new), $detours SRAM read nets rerouted"
if {[info exists ::route_detour_ratio]} {
    puts "repair: $net_detours nets routed over $::route_detour_ratio times their pins' half perimeter rerouted"
}

# reports on estimates for the touched nets, before they are routed
set_case_analysis 0 $test_ports
report_stage $prefix

# route the touched nets
# A whole global route gives them guides, with the stage's layer adjustments;
# the detailed router keeps the wires of the other nets.
log_step "global route"
foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion -verbose
log_step "detailed route"
detailed_route_round -output_drc $::report_dir/${prefix}_drc.rpt -droute_end_iter $::route_iterations -verbose 1

# the closing round: antennas on the nets it routed again, then filler
# Up to three diode rounds: a round's own reroute can put a net just over
# the ratio (401.8 against 400 in run 17), and an SRAM address pin on met4
# needed more than one diode (ratio 9,647 against 5,747 with one).
if {$fillers > 0} {
    for {set round 1} {$round <= 3} {incr round} {
        set report $::report_dir/${prefix}_antennas_round$round.txt
        set violations [check_antennas -report_file $report]
        puts "repair: $violations nets over the antenna ratio after routing again (round $round)"
        if {$violations == 0} {
            break
        }
        set all_gates [expr {$round >= 2}]
        lassign [buffer_pins_at_violations $to_stage $report $::diode_reach $all_gates] buffered buffer_nets
        set reroute [concat $buffer_nets \
            [insert_diodes_at_violations $to_stage $report $::diode_reach $buffered]]
        foreach net $reroute {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -congestion_iterations 50 -allow_congestion -verbose
        detailed_route_round -output_drc $::report_dir/${prefix}_drc.rpt -droute_end_iter $::route_iterations -verbose 1
    }
    filler_placement $::filler_masters
    connect_supplies
    check_or_keep $to_stage {
        check_placement -verbose
    }
}

save_stage $to_stage
log_step "done"
