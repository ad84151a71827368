source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/regions.tcl
source flow/lib/macros.tcl
source $::build_dir/core.tcl

read_db $::build_dir/netlist.odb
read_corners

# outline from the measured netlist
set core_llx $::core_margin_x
set core_lly $::core_margin_y
set core_urx [expr {$core_llx + $::core_width}]
set core_ury [expr {$core_lly + $::core_height}]
set die_urx [expr {$core_urx + $::core_margin_x}]
set die_ury [expr {$core_ury + $::core_margin_y}]
initialize_floorplan -site $::site \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
make_tracks

# macros, pins, blockages and regions
source $::block_dir/floorplan.tcl

# rows and taps
cut_rows -halo_width_x $::macro_row_halo -halo_width_y $::macro_row_halo
tapcell -tapcell_master $::tap_master -distance $::tap_distance

# scan flops
swap_scan_flops

# power grid
connect_supplies
source flow/lib/pdn.tcl
check_or_keep floorplan {
    check_power_grid -net $::power_net -floorplanning
    check_power_grid -net $::ground_net -floorplanning
}

save_stage floorplan
