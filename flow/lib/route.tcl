source flow/lib/common.tcl
source $::block_dir/route.tcl

# detailed routing follows the guides of the global route stage
load_stage global_route
set ::clock_tree_built 1
read_sdc $::func_sdc
set_dont_use_cells
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_placement_padding -masters $::tie_master -left 1 -right 1
read_guides $::build_dir/route.guide

# detailed route
log_step "detailed route"
detailed_route -output_drc $::report_dir/route_drc.rpt -droute_end_iter $::route_iterations -verbose 1
save_stage detail_route
log_step "done"
