source flow/lib/common.tcl
source flow/lib/regions.tcl
source flow/lib/report.tcl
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

# cell rows over SRAM top edges
# An SRAM's top edge lies 0.8 um inside a routing tile, which then has no
# vertical tracks, so each pin of a cell in that tile overflows. Cells are
# moved out of the strip above every SRAM that has rows above it, by blockages
# that the legaliser sees; they are removed again, since the fixed taps in the
# strip would break them.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set strips {}
foreach inst [instances_of_master $::sram_master] {
    set box [$inst getBBox]
    if {[$box yMax] >= $core_top - [dbu 10.0]} {
        continue
    }
    lappend strips [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] \
        [expr {[$box yMax] + [dbu $::sram_top_strip]}]]
}
join_unit_regions
detailed_placement
foreach strip $strips {
    odb::dbBlockage_destroy $strip
}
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
write_guides $::build_dir/route.guide

# congestion picture
set adjustment_arguments {}
foreach {layer adjustment} $::route_layer_adjustments {
    lappend adjustment_arguments $layer=$adjustment
}
exec $::env(KLAYOUT_PYTHON) scripts/congestion_picture.py --guides $::build_dir/route.guide \
    --outline $::build_dir/placed_picture.json --adjustment {*}$adjustment_arguments \
    --out $::report_dir/congestion.png >@ stdout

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

# timing at global route, both corners
# No repair here: on the global routes every buffer that the repair inserts
# sends the router back through its congestion rounds (updateDirtyRoutes
# under makeRepeater), and the electrical repair ran 25 minutes without
# finishing a pass. Misses at this point go to the ECO stage, which repairs on
# the routed database with extracted parasitics.
estimate_parasitics -global_routing
set setup_slack [worst_slack_at ss max]
set hold_slack [worst_slack_at ff min]
puts "timing at global route: setup [format %.3f $setup_slack] ns at ss, hold [format %.3f $hold_slack] ns at ff"
report_stage global_route

connect_supplies
save_stage global_route
log_step "done"
