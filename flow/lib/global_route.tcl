source flow/lib/common.tcl
source flow/lib/regions.tcl
source flow/lib/report.tcl
source flow/lib/diodes.tcl
source flow/lib/scan.tcl
source flow/lib/registers.tcl
source $::block_dir/route.tcl

load_stage cts
set ::clock_tree_built 1
read_sdc $::func_sdc
set_dont_use_cells
set_wire_estimates
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_placement_padding -masters $::tie_master -left 1 -right 1

# layer adjustments
# Set here rather than before placement, because the placer reads them too and
# then inflates the cells. The lower layers give up most, since the cell pins
# and the met1 rails crowd them.
foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# a block folder's route.tcl may hold back tracks in regions of its own
if {[llength [info procs block_route_adjustments]] > 0} {
    block_route_adjustments
}

# cell rows over SRAM top edges, cleared again (add_sram_top_strips in the
# regions library); the placement and clock stages keep them clear too
set block [ord::get_db_block]
set strips [add_sram_top_strips]
join_unit_regions
detailed_placement
remove_sram_top_strips $strips
check_or_keep route {
    check_placement -verbose
}

# global route
# Global route runs to its end even with overflow, so that its congestion
# report and picture show where; overflow then stops the stage.
log_step "global route"
set congestion_report $::report_dir/congestion.rpt
file delete -force $congestion_report
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion_report -verbose

# usage and capacity per routing tile
# The routing heat map (gui::dump_heatmap Routing) stays empty without the
# GUI (GUI-0072), so the tiles are read from the gcell grid that global route
# leaves in the database, which is where that heat map takes them from. A
# tile's figures on a layer are those of the router's edge from that tile to
# the next one in the layer's direction.
set tiles_file $::report_dir/congestion_tiles.csv
file delete -force $tiles_file
set grid [[ord::get_db_block] getGCellGrid]
if {$grid eq "NULL"} {
    fail "global route: no gcell grid in the database, so no congestion tiles"
}
set tech [ord::get_db_tech]
set levels {}
foreach name [split $::signal_layers -] {
    lappend levels [[$tech findLayer $name] getRoutingLevel]
}
set tile_layers {}
set header {column row x0 y0 x1 y1}
for {set level [lindex $levels 0]} {$level <= [lindex $levels end]} {incr level} {
    set layer [$tech findRoutingLayer $level]
    lappend tile_layers $layer
    lappend header [$layer getName]_capacity [$layer getName]_usage
}

# tile edges in microns; the last tile runs to the die edge
set die [[ord::get_db_block] getDieArea]
set x_edges {}
foreach x [concat [$grid getGridX] [$die xMax]] {
    lappend x_edges [format %.3f [microns $x]]
}
set y_edges {}
foreach y [concat [$grid getGridY] [$die yMax]] {
    lappend y_edges [format %.3f [microns $y]]
}

set handle [open $tiles_file w]
puts $handle [join $header ,]
set tile_count 0
set total_capacity 0.0
for {set column 0} {$column < [llength $x_edges] - 1} {incr column} {
    for {set row 0} {$row < [llength $y_edges] - 1} {incr row} {
        set fields [list $column $row [lindex $x_edges $column] [lindex $y_edges $row] \
            [lindex $x_edges $column+1] [lindex $y_edges $row+1]]
        foreach layer $tile_layers {
            set capacity [$grid getCapacity $layer $column $row]
            lappend fields $capacity [$grid getUsage $layer $column $row]
            set total_capacity [expr {$total_capacity + $capacity}]
        }
        puts $handle [join $fields ,]
        incr tile_count
    }
}
close $handle
if {![file exists $tiles_file] || $tile_count == 0 || $total_capacity <= 0.0} {
    fail "global route: congestion tiles missing or empty ($tile_count tiles, capacity $total_capacity)"
}
puts "global route: $tile_count routing tiles written to [file tail $tiles_file]"

# congestion picture
if {[catch {exec $::env(KLAYOUT_PYTHON) scripts/congestion_picture.py --tiles $tiles_file \
        --outline $::build_dir/placed_picture.json --out $::report_dir/congestion.png \
        >@ stdout 2>@ stderr} message]} {
    fail "global route: congestion picture not drawn: $message"
}

# overflow: one marker in the report for each overflowing tile
# A tile that an SRAM edge cuts, or the last one inside the SRAM, counts as
# blocked, or nearly so, for the whole layer, though most of its tracks are
# free; an overflow of one there is left to the detailed router and reported.
# Any other overflow stops the stage.
set edge_tiles 0
set overflow 0
set sram_boxes {}
foreach inst [instances_of_master $::sram_master] {
    lappend sram_boxes [$inst getBBox]
}
if {[file exists $congestion_report]} {
    set handle [open $congestion_report r]
    set text [read $handle]
    close $handle
    set pattern {capacity:(\d+) usage:(\d+) overflow:(\d+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
    foreach {match capacity usage excess x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        set at_edge 0
        foreach box $sram_boxes {
            set llx [microns [$box xMin]]
            set lly [microns [$box yMin]]
            set urx [microns [$box xMax]]
            set ury [microns [$box yMax]]
            if {$x1 < $llx || $x0 > $urx || $y1 < $lly || $y0 > $ury} {
                continue
            }
            set tile [expr {$x1 - $x0}]
            set near_x [expr {abs($x0 - $llx) <= $tile || abs($x1 - $urx) <= $tile}]
            set near_y [expr {abs($y0 - $lly) <= $tile || abs($y1 - $ury) <= $tile}]
            if {$near_x || $near_y} {
                set at_edge 1
            }
        }
        if {$excess == 1 && $at_edge} {
            incr edge_tiles
        } else {
            incr overflow
        }
    }
}
puts "global route: $overflow overflowing tiles, $edge_tiles more at SRAM edges"
if {$overflow > $::route_overflow_limit} {
    write_db $::build_dir/global_route.failed.odb
    fail "global route: $overflow tiles overflow; see congestion.rpt and congestion.png"
}

# The edge tiles stay one over, so every incremental route after a repair
# would run all its rounds against them; a few rounds serve there.
grt::set_congestion_iterations 3

# timing and electrical repair on the global routes
# With the register file's shadow bank beside the units the router has no
# overflow, and an incremental route after the repair takes seconds (run 13:
# 178 cells resized, 11 buffers, 40 more resized for setup). Setup keeps a
# margin for the difference between these parasitics and extraction. The
# test ports are left free, as at the clock tree, and the scan inputs get the
# shift mode's hold constraint, which the functional constraints leave out
# (run 10: 1.68 ns of hold missing at scan_in[7]).
source $::block_dir/clock.tcl
estimate_parasitics -global_routing
puts "timing at global route before repair: setup [format %.3f [worst_slack_at ss max]] ns at ss,\
 hold [format %.3f [worst_slack_at ff min]] ns at ff"
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
foreach {clock chains} $::scan_chains {
    foreach chain $chains {
        set_input_delay -clock $clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    }
}
log_step "repair at global route"
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -hold -setup_margin $::route_setup_margin_ns -hold_margin $::hold_margin_ns -repair_tns 100
join_unit_regions
set strips [add_sram_top_strips]
check_or_keep route {
    detailed_placement -max_displacement {500 100}
}
remove_sram_top_strips $strips
global_route -end_incremental

# antenna repair on the global routes, with margin; the nets that still
# break the rule on the routed wires are repaired in the antenna stage
# The fences come down here: the repair's legalisation had put the diodes
# of the fenced kick band outside the fence, 400 to 600 um from their gates,
# and the long wires to them broke the slew limit (run 14: 1.82 ns).
release_unit_regions
log_step "antenna repair at global route"
# A repair that stops on the legaliser leaves its later iterations undone,
# so it is called again, up to three times, while violations remain.
# The SRAM read nets, which carry no buffer (DR-9), are kept from every
# repair as dont_touch. repair_antennas stops on such a net (ODB-0373) where
# the global route of one ran long (run 23c: u_dl2's dout0[23], 13 um between
# its pins, with 701 against 400 on met3), so they are freed for the repair,
# any diode that it puts on them is taken off again, and the detailed route
# and the antenna stage judge their real wires.
set read_nets [sram_read_nets $::capture_pin_pattern]
unset_dont_touch $read_nets
set strips [add_sram_top_strips]
set diode_misses {}
for {set round 1} {$round <= 3} {incr round} {
    set diode_misses [concat $diode_misses [repair_antennas_placed route 5 30]]
    set remaining [check_antennas -report_file $::report_dir/global_route_antennas.txt]
    puts "antenna repair at global route, round $round: $remaining nets over the ratio with margin"
    if {$remaining == 0} {
        break
    }
}
remove_sram_top_strips $strips
puts "antenna repair at global route: [remove_diodes_on_nets $read_nets] diodes taken off SRAM read nets"
set_dont_touch $read_nets
connect_supplies
check_or_keep route {
    check_placement -verbose
}

# timing at global route, both corners, both modes
# The shift mode's constraints are read over the functional ones, the test
# ports freed first; what the functional file adds and the shift file does
# not override (the crossing bounds) stays, so these shift figures are a
# guide, and sign-off's shift mode is the measure.
estimate_parasitics -global_routing
set_case_analysis 0 $test_ports
set setup_slack [worst_slack_at ss max]
set hold_slack [worst_slack_at ff min]
report_stage global_route
unset_case_analysis $test_ports
read_sdc $::shift_sdc
set shift_setup [worst_slack_at ss max]
set shift_hold [worst_slack_at ff min]
report_worst_paths max ss $::report_dir/global_route_shift_setup_worst10.txt
report_worst_paths min ff $::report_dir/global_route_shift_hold_worst10.txt
puts "timing at global route: func setup [format %.3f $setup_slack] ns at ss, hold [format %.3f $hold_slack] ns at ff;\
 shift setup [format %.3f $shift_setup] ns at ss, hold [format %.3f $shift_hold] ns at ff"
set handle [open $::report_dir/global_route_summary.txt a]
puts $handle "shift_setup_wns_ss_ns [format %.3f $shift_setup]"
puts $handle "shift_hold_wns_ff_ns [format %.3f $shift_hold]"
close $handle

# The guides for detailed routing are written last, from the routes that
# the incremental rounds of the repairs left: a net that the timing repair
# removes (an unbuffered net) must not stay in them, and the nets that the
# repairs added or changed need theirs.
write_guides $::build_dir/route.guide

connect_supplies
save_stage global_route
log_step "done"
