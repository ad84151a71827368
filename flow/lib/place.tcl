source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/registers.tcl
source flow/lib/regions.tcl

load_stage floorplan
read_sdc $::func_sdc
set_dont_use_cells
set_wire_estimates
set_routing_layers -signal $::signal_layers -clock $::clock_layers

# The repairs run with the scan and test ports free, so that their nets are
# buffered for the shift mode too; reports hold them as the functional mode does.
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $::tie_master -left 1 -right 1

# tie cells, one for each load, placed with the rest
repair_tie_fanout -separation 2 $::tie_master/HI
repair_tie_fanout -separation 2 $::tie_master/LO

# SRAM read capture registers beside their pins, before the chains are ordered
set captures [place_capture_registers $::capture_pin_pattern $::capture_register_gap]

# the strips above the SRAMs' top edges stay free of cells through placement
set strips [add_sram_top_strips]

# first placement, ports aside, to order the scan chains by location
log_step "global placement without ports"
global_placement -skip_io -density $::place_density

# shadow registers beside their active registers, and the SRAMs' tie cells
# beside their pins, before the chains are ordered by location
set planned [place_shadow_registers $::shadow_register_patterns]
set planned [concat $planned [place_sram_ties $::sram_tie_pins $::sram_tie_gap]]

# A block may place its port registers and the kick stage's last rank before
# the chains are ordered, so that each port register's scan successor is a
# neighbour under the same pins rather than a flop far from the register's
# output, whose wire the port path would then drive.
set ports_first [expr {[info exists ::port_registers_before_chains] && $::port_registers_before_chains}]
if {$ports_first} {
    set planned [concat $planned [place_port_registers $::port_register_ports $::port_register_inset]]
    set planned [concat $planned [place_eco_rank {*}$::eco_rank_units $::eco_zone_x $::eco_rank_depth]]
}
stitch_scan_chains $::scan_chains $::report_dir/scan_chains.txt

# registers placed by plan, held while the rest is placed around them
if {!$ports_first} {
    set planned [concat $planned [place_port_registers $::port_register_ports $::port_register_inset]]
    set planned [concat $planned [place_eco_rank {*}$::eco_rank_units $::eco_zone_x $::eco_rank_depth]]
}
set planned [concat $planned $captures]
report_planned_registers $planned $::report_dir/planned_registers.txt

# full placement with the chains
# Not timing-driven: this placer keeps the repair's buffers from an early
# iteration (overflow 0.63), and the placement then read -19.2 ns at ss.
log_step "global placement"
global_placement -density $::place_density
foreach inst $planned {
    $inst setPlacementStatus PLACED
}

# port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell $::port_buffer
estimate_parasitics -placement
log_step "electrical repair"

# An SRAM's read data arrives half a cycle before its capture, and dout0 can
# drive only 27.6 fF, so a buffer there costs the read its margin. With the
# capture registers beside the pins the nets need none; they are kept from
# every repair, this one and the later ones.
set_dont_touch [sram_read_nets $::capture_pin_pattern]
repair_design -slew_margin 15 -cap_margin 15 -max_wire_length $::max_wire_length
log_step "legal placement"
join_unit_regions
detailed_placement -max_displacement {1000 300}
remove_sram_top_strips $strips
connect_supplies
check_or_keep placed {
    check_placement -verbose
    check_power_grid -net $::power_net
    check_power_grid -net $::ground_net
}

# timing at the slow corner, functional mode as sign-off holds it
set_case_analysis 0 $test_ports
estimate_parasitics -placement
source flow/lib/report.tcl
log_step "reports"
report_stage placed

save_stage placed
log_step "done"
