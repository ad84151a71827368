set_voltage_domain -name CORE -power $::power_net -ground $::ground_net

# standard cell grid
# met1 rails, met4 straps up through the cell area, met5 straps across the
# whole block and out to the west and east edges, where the supply is fed.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $::met4_strap_width -pitch $::met4_strap_pitch \
    -offset $::met4_strap_offset
add_pdn_stripe -grid core_grid -layer met5 -width $::met5_strap_width -pitch $::met5_strap_pitch \
    -offset $::met5_strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM rings
# The met5 straps cross each SRAM and drop onto its met4 ring. The halo keeps
# the core grid's met4 straps clear of the SRAM's edge pins.
define_pdn_grid -name sram_grid -macro -cells $::sram_master -voltage_domains CORE \
    -halo [list $::sram_strap_halo $::sram_strap_halo $::sram_strap_halo $::sram_strap_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# a block's own additions to the grid, after the kit's generator: a block
# folder's floorplan.tcl may define block_grid_additions
if {[llength [info procs block_grid_additions]] > 0} {
    block_grid_additions
}
