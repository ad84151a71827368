set block [ord::get_db_block]
set sram_width 683.1
set sram_height 416.54

# spacing between macros
# Mirrored pairs put their port-0 control pins into one shared gap.
set pair_gap 60.0
set notch_channel 140.0
set spine_height 400.0
set macro_row_halo 2.0

# A top edge at 0.8 um above a multiple of 6.9 um routed clean; other offsets overflowed.
proc snap_top_edge {top} {
    return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}

# columns: DL pairs flush west, FIR pairs flush east, corridor between
set west_x $core_llx
set east_x [expr {$core_urx - $sram_width}]
set dl0_x $west_x
set dl1_x [expr {$west_x + $sram_width + $pair_gap}]
set fir2_x $east_x
set fir1_x [expr {$east_x - $sram_width - $pair_gap}]
set corridor_llx [expr {$dl1_x + $sram_width}]
set corridor_urx $fir1_x
set corridor_width [expr {$corridor_urx - $corridor_llx}]
if {$corridor_width < 150.0} {
    fail "centre corridor is only [format %.1f $corridor_width] um wide; the floorplan must change"
}

# rows: NOTCH flush north, north row below the notch channel, south row below the spine
set notch_y [expr {$core_ury - $sram_height}]
set north_top [snap_top_edge [expr {$notch_y - $notch_channel}]]
set north_y [expr {$north_top - $sram_height}]
set south_top [snap_top_edge [expr {$north_y - $spine_height}]]
set south_y [expr {$south_top - $sram_height}]
set south_band [expr {$south_y - $core_lly}]
if {$south_band < 150.0} {
    fail "south band is only [format %.1f $south_band] um tall; the floorplan must change"
}

# Pins face the spine: the north row uses R0 and MY, the south row R180 and MX.
set placements [list \
    u_dl0.*       $dl0_x  $north_y MY \
    u_dl1.*       $dl1_x  $north_y R0 \
    u_fir.*hist*1*  $fir1_x $north_y MY \
    u_fir.*hist*2*  $fir2_x $north_y R0 \
    u_dl2.*       $dl0_x  $south_y R180 \
    u_dl3.*       $dl1_x  $south_y MX \
    u_fir.*hist*3*  $fir1_x $south_y R180 \
    u_fir.*hist*4*  $fir2_x $south_y MX \
    u_notch.*     $fir1_x $notch_y R0 \
]

# a sixth tap's history SRAM goes beside NOTCH
set sram_names {}
foreach inst [instances_of_master $::sram_master] {
    lappend sram_names [$inst getName]
}
if {[lsearch -glob $sram_names "u_fir.*hist*5*"] >= 0} {
    lappend placements u_fir.*hist*5* $fir2_x $notch_y R0
}
place_srams $placements
puts "floorplan: corridor [format %.1f $corridor_width] um, spine [format %.1f [expr {$north_y - $south_top}]] um, south band [format %.1f $south_band] um"

# pins
# Pickups and the turn marker go west, kick words and interlock east, both
# across the spine; clocks, resets, AHB-Lite and scan sit at the south centre.
set spine_lly $south_top
set spine_ury $north_y
set spine_middle [expr {($spine_lly + $spine_ury) / 2.0}]
proc bits {bus from to} {
    set names {}
    set step [expr {$from > $to ? -1 : 1}]
    for {set bit $from} {$bit != $to + $step} {incr bit $step} {
        lappend names "${bus}\[$bit\]"
    }
    return $names
}
set west_pins [concat [bits pu_pos0 15 0] [bits pu_pos1 15 0] pu_plane turn_mark \
    [bits pu_pos2 15 0] [bits pu_pos3 15 0]]
set east_pins [concat [bits kick_word0 15 0] [bits kick_word1 15 0] kick_plane kick_valid \
    [bits ilk_ret 3 0] [bits kick_word2 15 0] [bits kick_word3 15 0]]
set south_pins [concat [bits scan_in 0 7] ahb_hsel ahb_hwrite ahb_hready [bits ahb_htrans 0 1] \
    [bits ahb_hsize 0 2] [bits ahb_haddr 0 11] [bits ahb_hwdata 0 31] \
    rst_fabric_n clk_fabric clk_core rst_core_n scan_en test_mode \
    ahb_hreadyout ahb_hresp [bits ahb_hrdata 0 31] [bits scan_out 0 7]]

set pin_pitch 4.08
set west_span [expr {[llength $west_pins] * $pin_pitch * 0.6}]
set east_span [expr {[llength $east_pins] * $pin_pitch * 0.6}]
set south_span [expr {[llength $south_pins] * $pin_pitch * 0.6}]
set corridor_middle [expr {($corridor_llx + $corridor_urx) / 2.0}]
set_io_pin_constraint -group -order -pin_names $west_pins \
    -region left:[expr {$spine_middle - $west_span}]-[expr {$spine_middle + $west_span}]
set_io_pin_constraint -group -order -pin_names $east_pins \
    -region right:[expr {$spine_middle - $east_span}]-[expr {$spine_middle + $east_span}]
set_io_pin_constraint -group -order -pin_names $south_pins \
    -region bottom:[expr {$corridor_middle - $south_span}]-[expr {$corridor_middle + $south_span}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance $pin_pitch -corner_avoidance 50

# channel blockages
# The gaps between mirrored pairs carry the control pins' wires; cells kept out
# of them leave their mouths to routing. The corridor beside the SRAM rows is
# the only way between the south band and the core, and the placer filled its
# south part with control logic (1,840 cells), so that global routing spilled
# over the SRAMs on both sides; it is kept clear as well.
set gap_boxes [list \
    [expr {$dl0_x + $sram_width}] $north_y $dl1_x $north_top \
    [expr {$dl0_x + $sram_width}] $south_y $dl1_x $south_top \
    [expr {$fir1_x + $sram_width}] $north_y $fir2_x $north_top \
    [expr {$fir1_x + $sram_width}] $south_y $fir2_x $south_top \
    $corridor_llx $north_y $corridor_urx $north_top \
    $corridor_llx $south_y $corridor_urx $south_top \
]
foreach {llx lly urx ury} $gap_boxes {
    set blockage [odb::dbBlockage_create $block [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]]
    $blockage setSoft
}

# unit regions
# Cells cover about a tenth of the free core. The kick stage is fenced into
# the north-west band under the eco pin zone, with the shadow registers of the
# kick gains and fine delays that it loads. The register file's AHB-Lite front
# end is fenced into the south band under the AHB-Lite pins: its registers,
# the fabric reset synchroniser, and the gates between the ports and those
# registers. The shadow bank is placed by plan beside the active registers in
# the placement stage; its read multiplexer and write enables are left free,
# so that each group's part settles by its registers and only the front end's
# nets cross the south SRAM row. The other units settle by their SRAM pins and
# ports. Small fences (a few hundred cells) made the placer diverge.
set front_end_box [list $dl1_x $core_lly [expr {$fir1_x + $sram_width}] $south_y]
set front_end_members [front_end_instances $::front_end_units $::shadow_register_patterns]
set kick_patterns [concat u_kick.* \
    [lsearch -all -inline -glob $::shadow_register_patterns {u_regs.g_kick_gain*}] \
    [lsearch -all -inline -glob $::shadow_register_patterns {u_regs.g_fine_delay*}]]
set kick_members [instances_matching $kick_patterns]
set unit_regions [list \
    u_kick    [list $core_llx [expr {$north_top + $::sram_top_strip}] [lindex $::eco_zone_x 1] $core_ury] $kick_members \
    u_regs    $front_end_box $front_end_members \
]
set region_report [open $::report_dir/unit_regions.txt w]
foreach {unit box members} $unit_regions {
    if {[llength $members] == 0} {
        fail "unit region $unit has no cells"
    }
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    lassign $box llx lly urx ury
    odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    set group [odb::dbGroup_create $region $unit]
    foreach inst $members {
        $group addInst $inst
    }
    puts $region_report [format "%-10s %6d cells  box %.1f %.1f %.1f %.1f" $unit [llength $members] $llx $lly $urx $ury]
}
close $region_report
