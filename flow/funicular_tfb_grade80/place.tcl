# The grade's placement plan: each FIR tap's coefficient registers and plane
# copy beside its multiplier.
#
# On the compact's placement the active coefficient registers of every tap
# settled at the north spine's west end (x 750 to 880 um), pulled by their
# shadow registers and the register file, while the multipliers of taps 0 to
# 2 sit by their terms 800 to 900 um east. The coefficient select then
# crossed that distance inside the product path, and at 12.5 ns the grade's
# first global route left tap 0's products at -0.56 ns at ss, the plane copy's
# select through a nand2_4 and 850 um of buffered wire (review G-6). The
# registers go to the middle of their tap's product registers after the first
# placement; the shadow registers then follow them, and the second placement
# builds the multiplier around both.
set fir_taps 5
set coefficient_columns 8
set coefficient_pitch_x 12.0

# the flops whose names match a pattern and whose bit index lies in a range
proc tap_flops {pattern low high} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name -> index]} {
            continue
        }
        if {$index >= $low && $index <= $high && [is_flop $inst]} {
            lappend found $inst
        }
    }
    return $found
}

proc block_place_plan {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set planned {}
    set report [open $::report_dir/tap_registers.txt w]
    for {set tap 0} {$tap < $::fir_taps} {incr tap} {
        set low [expr {$tap * 32}]
        set high [expr {$low + 31}]

        # the tap's 32 product registers give the multiplier's place
        set products [tap_flops {^u_fir\.product\\?\[0\\?\]\\?\[(\d+)\\?\]} $low $high]
        if {[llength $products] != 32} {
            fail "tap $tap: [llength $products] product registers, expected 32"
        }
        set sum_x 0
        set sum_y 0
        foreach inst $products {
            lassign [inst_centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {$sum_x / 32}]
        set centre_y [expr {$sum_y / 32}]

        # its 32 coefficient registers (both planes) and its plane copy, in
        # a block of rows around that place
        set registers [tap_flops {^u_fir\.active_coef\\?\[(\d+)\\?\]} $low $high]
        if {[llength $registers] != 32} {
            fail "tap $tap: [llength $registers] coefficient registers, expected 32"
        }
        set plane [tap_flops {^u_fir\.plane_s7\\?\[(\d+)\\?\]} $tap $tap]
        if {[llength $plane] != 1} {
            fail "tap $tap: [llength $plane] plane copies, expected 1"
        }
        set group [concat $plane [lsort -command compare_names $registers]]
        set rows [expr {([llength $group] + $::coefficient_columns - 1) / $::coefficient_columns}]
        set left [expr {$centre_x - [dbu $::coefficient_pitch_x] * $::coefficient_columns / 2}]
        set bottom [expr {$centre_y - $row_height * $rows / 2}]
        set index 0
        foreach inst $group {
            set x [expr {$left + ($index % $::coefficient_columns) * [dbu $::coefficient_pitch_x]}]
            set y [expr {$bottom + ($index / $::coefficient_columns) * $row_height}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr index
        }
        set planned [concat $planned $group]
        puts $report [format "tap %d: %d registers at (%.1f, %.1f) um" $tap [llength $group] \
            [microns $centre_x] [microns $centre_y]]
    }
    close $report
    puts "tap registers: [llength $planned] placed beside their multipliers"
    return $planned
}
