set block [ord::get_db_block]
set sram_width 683.1
set sram_height 416.54

# channels
# Three columns of three SRAMs leave about 514 um across and 444 um up the
# core. The west channel carries the control pins of six SRAMs, the AHB-Lite
# front end at its south mouth, the kick port registers at its north mouth
# and the clock trunk; the east channel the control pins of three.
set west_channel 280.0
set east_channel_min 200.0
set spine_min 200.0
set north_spine_plan 222.0
set macro_row_halo 2.0

# rows under 14 um beside a macro get no taps
set tap_free_sliver 14.0

# A top edge at 0.8 um above a multiple of 6.9 um routed clean in the base;
# other offsets overflowed.
proc snap_top_edge {top} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc snap_top_edge_up {top} {
    return [expr {ceil(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

# columns: west and east flush with the core's edges
set west_x $core_llx
set centre_x [expr {$west_x + $sram_width + $west_channel}]
set east_x [expr {$core_urx - $sram_width}]
set west_channel_llx [expr {$west_x + $sram_width}]
set west_channel_urx $centre_x
set east_channel_llx [expr {$centre_x + $sram_width}]
set east_channel_urx $east_x
set east_channel [expr {$east_channel_urx - $east_channel_llx}]
if {$east_channel < $east_channel_min} {
    fail "east channel is only [format %.1f $east_channel] um wide; the floorplan must change"
}

# rows: north flush with the core's top, south just clear of the tap sliver
# with its top edge on the routing grid, middle below the north spine
set north_y [expr {$core_ury - $sram_height}]
set south_top [snap_top_edge_up [expr {$core_lly + $tap_free_sliver + $sram_height}]]
set south_y [expr {$south_top - $sram_height}]
set middle_top [snap_top_edge [expr {$north_y - $north_spine_plan}]]
set middle_y [expr {$middle_top - $sram_height}]
set north_spine [expr {$north_y - $middle_top}]
set south_spine [expr {$middle_y - $south_top}]
if {$north_spine < $spine_min || $south_spine < $spine_min} {
    fail "spines of [format %.1f $south_spine] and [format %.1f $north_spine] um; the floorplan must change"
}

# The delay lines face the south spine from the west and centre columns,
# with NOTCH at its east end; the FIR histories face the north spine in the
# order of the history chain, ending by the kick stage's corner. Port-0 data
# pins lie on the LEF's bottom edge and the control pins on its west edge, so
# every macro turns both toward a spine and a channel: the west column
# mirrors in y, and the rows below a spine mirror in x.
set placements [list \
    u_dl0.*         $west_x   $middle_y MY \
    u_dl1.*         $centre_x $middle_y R0 \
    u_dl2.*         $west_x   $south_y  R180 \
    u_dl3.*         $centre_x $south_y  MX \
    u_notch.*       $east_x   $south_y  MX \
    u_fir.*hist*1*  $east_x   $middle_y MX \
    u_fir.*hist*2*  $east_x   $north_y  R0 \
    u_fir.*hist*3*  $centre_x $north_y  R0 \
    u_fir.*hist*4*  $west_x   $north_y  MY \
]
place_srams $placements
puts "floorplan: channels [format %.1f $west_channel] and [format %.1f $east_channel] um,\
    spines [format %.1f $south_spine] and [format %.1f $north_spine] um"

# pins
# Pickups and the turn marker on the west edge at the south spine, where the
# delay lines' write pins are; AHB-Lite, clocks, resets and scan on the south
# edge at the west channel's mouth; kick words and interlock on the north
# edge over the west channel's mouth, evenly in the pin-order file's order.
proc bits {bus from to} {
    set names {}
    set step [expr {$from > $to ? -1 : 1}]
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "${bus}\[$bit\]"
    }
    return $names
}
set pin_size {0.28 2.0}
set kick_pins {}
set order_file [open $::kick_pin_order]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend kick_pins $line
    }
}
close $order_file
lassign $::eco_zone_x zone_low zone_high
if {$zone_low < $west_channel_llx || $zone_high > $west_channel_urx} {
    fail "the kick pin zone $::eco_zone_x leaves the west channel's mouth"
}
set kick_pitch [expr {($zone_high - $zone_low) / [llength $kick_pins]}]
set die_top [expr {$core_ury + $::core_margin_y}]
set index 0
foreach name $kick_pins {
    set x [expr {$zone_low + ($index + 0.5) * $kick_pitch}]
    place_pin -pin_name $name -layer met2 -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
    incr index
}

set west_pins [concat [bits pu_pos0 15 0] [bits pu_pos1 15 0] pu_plane turn_mark \
    [bits pu_pos2 15 0] [bits pu_pos3 15 0]]
set south_pins [concat [bits scan_in 0 7] ahb_hsel ahb_hwrite ahb_hready [bits ahb_htrans 0 1] \
    [bits ahb_hsize 0 2] [bits ahb_haddr 0 11] [bits ahb_hwdata 0 31] \
    rst_fabric_n clk_fabric clk_core rst_core_n scan_en test_mode \
    ahb_hreadyout ahb_hresp [bits ahb_hrdata 0 31] [bits scan_out 0 7]]
set pin_pitch 2.0
set pin_edge_margin 10.0
set_io_pin_constraint -group -order -pin_names $west_pins \
    -region left:[expr {$south_top + $pin_edge_margin}]-[expr {$middle_y - $pin_edge_margin}]
set_io_pin_constraint -group -order -pin_names $south_pins \
    -region bottom:[expr {$west_channel_llx + $pin_edge_margin}]-[expr {$west_channel_urx - $pin_edge_margin}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance $pin_pitch -corner_avoidance 50

# channel blockages
# Strips beside the SRAM edges that carry control pins are kept clear of
# cells, so that the pins keep their access. With the whole channel width
# kept clear beside the pins (run 23b), the kick stage and the FIR crowded the
# north spine at the west channel's junction, and global routing overflowed
# there; the channels carry a few hundred wires across the rows against
# about 900 tracks, so the rest of their width takes cells.
set control_reach 200.0
set control_strip 40.0
proc control_band {row_y data_on_top} {
    if {$data_on_top} {
        set top [expr {$row_y + $::sram_height}]
        return [list [expr {$top - $::control_reach}] $top]
    }
    return [list $row_y [expr {$row_y + $::control_reach}]]
}

# the west channel has control pins on both sides, the east channel on its
# east side only (the centre column's east edge carries the tied port-1 pins)
set channel_boxes {}
foreach {row_y data_on_top} [list $north_y 0 $middle_y 0 $south_y 1] {
    lassign [control_band $row_y $data_on_top] lly ury
    lappend channel_boxes $west_channel_llx $lly [expr {$west_channel_llx + $control_strip}] $ury
    lappend channel_boxes [expr {$west_channel_urx - $control_strip}] $lly $west_channel_urx $ury
}
foreach {row_y data_on_top} [list $north_y 0 $middle_y 1 $south_y 1] {
    lassign [control_band $row_y $data_on_top] lly ury
    lappend channel_boxes [expr {$east_channel_urx - $control_strip}] $lly $east_channel_urx $ury
}
foreach {llx lly urx ury} $channel_boxes {
    set blockage [odb::dbBlockage_create $block [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
    $blockage setSoft
}

# The strip under the south row has no met5 strap of one rail over it, and
# its met4 straps end at the SRAMs above, so rails there would be fed only
# from the channels, up to 845 um away. Its rows are kept only where they
# lie in a channel's mouth.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [dbu $south_y]} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach {llx urx} [list $west_channel_llx $west_channel_urx $east_channel_llx $east_channel_urx] {
        set origin [expr {[dbu $core_llx] + int(ceil(double([dbu $llx] - [dbu $core_llx]) / $site_width)) * $site_width}]
        set sites [expr {([dbu $urx] - $origin) / $site_width}]
        odb::dbRow_create $block ${name}_$part $site $origin $row_y $orient HORIZONTAL $sites $site_width
        incr part
    }
    incr strip_rows
}
puts "floorplan: $strip_rows rows under the south row kept in the channels only"

# unit regions
# None. The placer counts every blockage and tap of the core into a region's
# fixed area, so a fence smaller than the channel blockages (about 350,000
# um2) has no free area and diverges (GPL-0304, with the front end fenced
# into the west channel's south mouth). The AHB-Lite front end, which holds
# the registers on the south pins' nets, settles under them unfenced; the
# placement report gives its distance from the pins. The shadow bank is placed
# by plan beside the active registers in the placement stage, and the read
# multiplexer and write enables are left free.
set region_report [open $::report_dir/unit_regions.txt w]
puts $region_report "no unit regions"
close $region_report
