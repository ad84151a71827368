source flow/lib/common.tcl
source flow/lib/regions.tcl
source flow/lib/scan.tcl
source flow/lib/clock_report.tcl
source flow/lib/clock_tree.tcl
source $::block_dir/clock.tcl

load_stage placed
read_sdc $::func_sdc
set_dont_use_cells
set_wire_estimates
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_placement_padding -masters $::tie_master -left 1 -right 1
set block [ord::get_db_block]

# eco rank: registers of the kick stage that feed the output registers
# Repair has put buffers on the long wires to the east pins, so the search
# follows buffers; the scan chain's links are not the data path.
set rank {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![string match "[lindex $::eco_rank_units 0].*" [$inst getName]]} {
        continue
    }
    set queue [list [[$inst findITerm Q] getNet]]
    set feeds 0
    while {[llength $queue] > 0 && !$feeds} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || $load eq $inst} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin ne "SCD" && [string match "[lindex $::eco_rank_units 1].*" [$load getName]]} {
                set feeds 1
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$load getMaster] getName]]} {
                lappend queue [[$load findITerm X] getNet]
            }
        }
    }
    if {$feeds} {
        lappend rank $inst
    }
}
if {[llength $rank] == 0} {
    fail "no eco rank registers found"
}
puts "eco rank: [llength $rank] registers"

# clk_core sinks: the eco rank, clock gates, and the ungated registers and SRAMs
set core_net [[$block findBTerm clk_core] getNet]
set gates {}
set ungated {}
set idle {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $rank $inst] >= 0} {
        continue
    }
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $::clock_idle_macro_pins} {
        lappend idle [pin_entry $iterm]
    } else {
        lappend ungated [pin_entry $iterm]
    }
}
puts "clk_core: [llength $gates] clock gates, [llength $ungated] ungated clock pins, [llength $idle] idle SRAM clock pins"

# eco leaves: the rank in columns, one leaf buffer at each group's centre
log_step "eco leaves"
set by_x {}
foreach inst $rank {
    lappend by_x [concat [pin_point [$inst findITerm CLK]] [list [$inst findITerm CLK]]]
}
set by_x [lsort -integer -index 0 $by_x]
set group_size [expr {int(ceil(double([llength $rank]) / $::eco_leaf_count))}]
set eco_groups {}
for {set leaf 0} {$leaf < $::eco_leaf_count} {incr leaf} {
    lappend eco_groups [lrange $by_x [expr {$leaf * $group_size}] [expr {($leaf + 1) * $group_size - 1}]]
}
set eco_inputs [drive_clusters $eco_groups $::eco_leaf_buffer eco_leaf_buffer]
set leaf_buffers {}
foreach entry $eco_inputs {
    lappend leaf_buffers [[lindex $entry 2] getInst]
}

# clk_core tree
# Every register is clocked through the same number of stages: the pin
# buffer, then inverters at the trunk, spine, branch and region levels, then
# an ungated group buffer or a clock gate, then a leaf buffer. The four
# inverters restore the clock's polarity ahead of the gates. An inverter of
# the same size switches a long wire about 0.2 ns sooner than a buffer, so the
# levels that drive the long wires are inverters. A gate takes the place of a
# group buffer, so gated registers are clocked with the rest rather than a
# gate's delay later. The tree is built from the leaves up. The eco leaves
# hang one stage higher, on the regions, so that they are clocked ahead of
# the mean.
log_step "clk_core tree"

# ungated leaves and groups
set leaves [drive_clusters [gather_clusters $ungated $::clock_leaf_max_sinks $::clock_leaf_max_span] \
    $::clock_leaf_buffer clk_core_leaf]
set region_pins [drive_clusters [gather_clusters $leaves $::clock_group_max_leaves $::clock_group_max_span] \
    $::clock_group_buffer clk_core_group]

# gated leaves, and the gates split by groups of leaves
foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [pin_entry $iterm]
        }
    }
    set clusters [gather_clusters $sinks $::clock_leaf_max_sinks $::clock_leaf_max_span]
    set region_pins [concat $region_pins [split_clock_gate $gate $clusters]]
}

# regions over the groups, gates and eco leaves
set region_pins [concat $region_pins $eco_inputs]
set branch_pins [drive_clusters [gather_clusters $region_pins $::clock_region_max_pins $::clock_region_max_span] \
    $::clock_region_inverter clk_core_region]

# idle SRAM clock pins
# Port 1 of each SRAM is held idle, and its clock pin sits at the macro's far
# corner, away from every register. Each gets a group and a leaf buffer of
# its own, driven from the nearest region, rather than a branch of its own.
# The group buffer sits beside the region inverter, so that the region's
# other pins are not slowed, and the leaf buffer near the pin. Where the
# SRAM lies between the two, the group buffer drives the wire around it.
foreach entry $idle {
    lassign $entry x y iterm
    set nearest ""
    set nearest_distance 0
    foreach region $branch_pins {
        set distance [expr {abs([lindex $region 0] - $x) + abs([lindex $region 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest [[lindex $region 2] getInst]
            set nearest_point [lrange $region 0 1]
            set nearest_distance $distance
        }
    }
    set point [point_toward [list $x $y] $nearest_point [dbu $::clock_idle_leaf_reach]]
    set leaf [drive_clusters [list [list $entry]] $::clock_leaf_buffer clk_core_leaf $point]
    set group [drive_clusters [list $leaf] $::clock_group_buffer clk_core_group $nearest_point]
    move_pins $group [[signal_iterm $nearest output] getNet]
    puts "[$iterm getName]: group and leaf buffers on [$nearest getName], [format %.0f [microns $nearest_distance]] um away"
}

# branches, spine and trunk
# The trunk runs up the centre corridor from the pin to the height of the
# regions' centre, where the spine inverters sit, each driving the wires out
# to a few branch inverters. A branch inverter sits between its regions and
# the trunk's top, as far toward the top as its wire limit allows. The trunk
# inverters sit part way up, at the block's trunk height; since the spine
# inverters all sit at the top, only their number limits a trunk inverter's
# load.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[[$block getCoreArea] yMin] + [dbu 3.0]}]
set top [list $pin_x [lindex [centroid $branch_pins] 1]]
set spine_pins {}
foreach cluster [gather_clusters $branch_pins $::clock_branch_max_regions $::clock_branch_max_span] {
    set point [driver_point $cluster $top $::clock_branch_max_span]
    set spine_pins [concat $spine_pins [drive_clusters [list $cluster] $::clock_branch_inverter clk_core_branch $point]]
}
set trunk_pins [drive_clusters [gather_clusters $spine_pins $::clock_spine_max_branches $::clock_spine_max_span $top] \
    $::clock_spine_inverter clk_core_spine $top]
set middle [list $pin_x [expr {round($pin_y + ([lindex $top 1] - $pin_y) * $::clock_trunk_height)}]]
set trunk_pins [drive_clusters [gather_clusters $trunk_pins $::clock_trunk_max_spines $::clock_spine_max_span] \
    $::clock_trunk_inverter clk_core_trunk $middle]

# root buffer at the clk_core pin
# The port's driver would take the trunk's wire slowly, so a buffer at the pin
# sharpens the edge. It is a buffer rather than an inverter, whose input
# would load the port five times as much.
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] clk_core_pin_buffer]
place_centred $pin_buffer $pin_x $pin_y
set pin_net [odb::dbNet_create $block clk_core_pin]
$pin_net setSigType CLOCK
[$pin_buffer findITerm X] connect $pin_net
[$pin_buffer findITerm A] connect $core_net
move_pins $trunk_pins $pin_net
connect_supplies
puts "clk_core tree: [array get ::clock_tree_count]"

# clk_fabric tree, by the tree builder
# Only the clk_fabric nets are listed, so the clk_core tree above is kept; a
# net behind a clock gate gets a tree only if it is listed. The builder reads
# the list as names separated by spaces, with the database's escapes.
# The tree's non-default rules are left off: repair after the tree stops on
# them (ODB-0445), and global routing fails on them (GRT-0183).
log_step "clk_fabric tree"
set fabric_net [[$block findBTerm clk_fabric] getNet]
set fabric_nets [list [$fabric_net getName]]
foreach iterm [$fabric_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend fabric_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers -clk_nets [join $fabric_nets " "] \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# root buffer at the clk_fabric pin
# The port's driver takes the wire to the tree's root slowly, so a buffer at
# the pin sharpens the edge. The tree builder skips a net that already has a
# clock buffer, so it is added after the tree.
set pin_box [[lindex [[$block findBTerm clk_fabric] getBPins] 0] getBBox]
set fabric_pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set fabric_pin_y [microns [expr {[[$block getCoreArea] yMin] + [dbu 3.0]}]]
insert_buffer -buffer_cell $::clock_root_buffer -net [get_nets [$fabric_net getName]] \
    -location [list $fabric_pin_x $fabric_pin_y] -buffer_name clk_fabric_pin_buffer -net_name clk_fabric_pin

# propagated clocks from here on
set ::clock_tree_built 1
read_sdc $::func_sdc
set_wire_estimates
estimate_parasitics -placement
foreach buffer $leaf_buffers {
    puts "eco leaf [$buffer getName]: mean arrival [leaf_mean_arrival [[signal_iterm $buffer output] getNet]] ns, clock mean [mean_clock_arrival clk_core] ns"
}

# timing repair at both corners
# The test ports are left free, as in placement, so that shift paths get hold repair.
log_step "timing repair"
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -hold -hold_margin $::hold_margin_ns -repair_tns 100

# legal placement
log_step "legal placement"
join_unit_regions
check_or_keep cts {
    detailed_placement -max_displacement {500 100}
}
connect_supplies
check_or_keep cts {
    check_placement -verbose
}

# reports in the functional mode
log_step "reports"
set_case_analysis 0 $test_ports
estimate_parasitics -placement
source flow/lib/report.tcl
report_stage cts
report_clock_trees $::report_dir/cts_clocks.txt
report_eco_leaves $rank $leaf_buffers $::report_dir/cts_eco_leaves.txt

save_stage cts
log_step "done"
