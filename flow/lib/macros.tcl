# SRAM placement by plan, shared by the block folders' floorplans

# the one SRAM whose instance name matches a unit's pattern
proc sram_of {unit_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $::sram_master && [string match $unit_pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "expected one SRAM matching $unit_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Places every SRAM from a list of pattern, x, y and orientation, the turned
# outline's lower-left corner on the target, and fails unless every SRAM of
# the netlist is placed.
proc place_srams {placements} {
    set placed_srams 0
    foreach {pattern x y orientation} $placements {
        set inst [sram_of $pattern]
        $inst setOrient $orientation
        $inst setLocation [dbu $x] [dbu $y]

        # the turned outline's lower-left corner goes on the target
        set box [$inst getBBox]
        $inst setLocation [expr {2 * [dbu $x] - [$box xMin]}] [expr {2 * [dbu $y] - [$box yMin]}]
        $inst setPlacementStatus FIRM
        incr placed_srams
    }
    set sram_count [llength [instances_of_master $::sram_master]]
    if {$placed_srams != $sram_count} {
        fail "placed $placed_srams SRAMs of $sram_count"
    }
}
