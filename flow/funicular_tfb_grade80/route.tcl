# The grade's routing settings: the compact's, with the changes below.
source flow/funicular_tfb_compact/route.tcl

# Global routing uses every met3 track (the base holds back 10%). With them
# held back, the grade's first global route on the mended RTL was one track
# over in 10 tiles (met3 11 of 10 in the north spine, met2 16 of 15 along
# u_dl1's top edge, 24 more at SRAM edges), and the repair's incremental
# routes then made no progress in 35 minutes; with them freed the same
# placement routed with no tile over and setup read -2.740 ns before the
# repair, against -3.363.
set route_layer_adjustments {met1 0.5 met2 0.0 met3 0.0 met4 0.0}

# East channel beside u_fir.g_hist[1]
# The nets from NOTCH in the south spine to the FIR in the north spine go
# round g_hist[1] by the east channel, and the shortest detours all hug the
# SRAM's west edge. At its north-west corner met2 is full, so global routing
# put whole runs on met4 there, one over in 35 tiles of one column, while the
# rest of the channel was nearly empty (the grade's first global route). The
# two routing tiles beside that edge keep half their met2 and met4 tracks, so
# that the detours spread into the channel.
set east_channel_edge_width 13.8
set east_channel_edge_reach 70.0
set east_channel_edge_adjustment 0.5

proc block_route_adjustments {} {
    set box ""
    foreach inst [instances_of_master $::sram_master] {
        if {[string match u_fir.*hist*1* [$inst getName]]} {
            set box [$inst getBBox]
        }
    }
    if {$box eq ""} {
        fail "route adjustments: no SRAM u_fir.*hist*1*"
    }
    set x1 [microns [$box xMin]]
    set x0 [expr {$x1 - $::east_channel_edge_width}]
    set y0 [expr {[microns [$box yMin]] - $::east_channel_edge_reach}]
    set y1 [expr {[microns [$box yMax]] + $::east_channel_edge_reach}]
    foreach layer {met2 met4} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer \
            -adjustment $::east_channel_edge_adjustment
    }
    puts "route adjustments: met2 and met4 at [expr {1 - $::east_channel_edge_adjustment}] of their tracks\
        in x [format %.1f $x0] to [format %.1f $x1], y [format %.1f $y0] to [format %.1f $y1]"
}
