# The diodes that a failed legalisation names (DPL-0035 lines of its log)
# are taken out. With a dict of names, only those may be named; any other
# cell named stops the stage. Returns the nets that lost a diode.
proc remove_named_diodes {stage placement_log {allowed {}}} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $placement_log "\n"] {
        if {![regexp {DPL-0035\]\s+(\S+)} $line match name]} {
            continue
        }
        set diode [$block findInst $name]
        if {$diode eq "NULL" || [[$diode getMaster] getName] ne $::antenna_diode
                || ([dict size $allowed] > 0 && ![dict exists $allowed $name])} {
            fail "$stage: the legaliser cannot place $name, which is not a diode of this repair"
        }
        lappend nets [[[$diode findITerm DIODE] getNet] getName]
        foreach iterm [$diode getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $diode
    }
    return $nets
}

# diodes on the given nets taken off; returns how many
proc remove_diodes_on_nets {nets} {
    set removed 0
    foreach net $nets {
        set db_net [sta::sta_to_db_net $net]
        foreach iterm [$db_net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $::antenna_diode} {
                continue
            }
            foreach pin [$inst getITerms] {
                $pin disconnect
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Antenna repair with the legaliser's misses taken out.
# repair_antennas stacks up to seven diodes on a gate pin, and its own
# legalisation stopped on those it could not place in the packed kick band
# and register file (DPL-0036, runs 11a and 14); a longer reach placed them
# hundreds of microns away, where they protect nothing. The diodes that the
# legaliser names are removed and the rest legalised; the nets that lost a
# diode are returned, for the report and the later repair on routed wires.
proc repair_antennas_placed {stage iterations margin} {
    set block [ord::get_db_block]
    set unplaced {}
    # -allow_congestion: OpenROAD 26Q2's repair puts jumpers on some nets and
    # diodes on the rest, and the incremental route after the diodes stopped on
    # congestion (GRT-0232) in the compact's first build of the mended RTL,
    # whose global route had no overflow before the repair; the detailed
    # route and the antenna stage judge the real wires.
    if {[catch {repair_antennas $::antenna_diode -iterations $iterations -ratio_margin $margin -allow_congestion} message]} {
        puts "antenna repair: $message"
        catch {tee -quiet -variable placement_log {detailed_placement}}
        set unplaced [remove_named_diodes $stage $placement_log]
        if {[llength $unplaced] == 0} {
            fail "$stage: antenna repair stopped ($message) and the legaliser named no diode"
        }
        puts "antenna repair: [llength $unplaced] diodes removed, on [llength [lsort -unique $unplaced]] nets: [lsort -unique $unplaced]"
        check_or_keep $stage {
            detailed_placement
        }
    }
    return [lsort -unique $unplaced]
}

# Gate pins over the antenna ratio, read from a check_antennas report: a
# pin whose block holds a "(VIOLATED)" line. Returns {net pin} pairs, with
# the names as the report writes them; a Net or Pin line that does not
# parse stops the stage.
proc violating_gate_pins {stage report} {
    set handle [open $report r]
    set net ""
    set pin ""
    set found {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^Net:\s+(\S+)\s*$} $line match name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(\S+\)\s*$} $line match name]} {
            set pin $name
        } elseif {[string match "*Net:*" $line] || [string match "*Pin:*" $line]} {
            close $handle
            fail "$stage: unparsed line in $report: $line"
        } elseif {[string match "*(VIOLATED)*" $line]} {
            if {$net eq "" || $pin eq ""} {
                close $handle
                fail "$stage: a violation in $report outside a net's pin"
            }
            if {[lsearch -exact $found [list $net $pin]] < 0} {
                lappend found [list $net $pin]
            }
        }
    }
    close $handle
    return $found
}

# Cells within the reach of any spot stay free, in bins of the reach; every
# other placed cell, but those named in skip, is locked. Returns the locked
# cells and a dict of each free cell's place before legalisation.
proc lock_cells_away_from {spots reach skip} {
    set block [ord::get_db_block]
    set bin [dbu $reach]
    set near [dict create]
    foreach spot $spots {
        lassign $spot x y
        for {set dx -1} {$dx <= 1} {incr dx} {
            for {set dy -1} {$dy <= 1} {incr dy} {
                dict set near "[expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]" 1
            }
        }
    }
    set locked {}
    set free [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $skip [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {[dict exists $near "[expr {$x / $bin}],[expr {$y / $bin}]"]} {
            dict set free $inst [list $x $y [$inst getOrient]]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return [list $locked $free]
}

# The locked cells placed again; returns the nets of the free cells that
# moved, and prints their count.
proc unlock_and_moved_nets {stage locked free} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set nets {}
    set moved 0
    dict for {inst place} $free {
        if {[list {*}[$inst getLocation] [$inst getOrient]] eq $place} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets $net
            }
        }
    }
    puts "$stage: $moved cells moved to make room"
    return $nets
}

# the net and pin of a {net pin} pair of violating_gate_pins
proc violating_net_and_pin {stage entry} {
    set block [ord::get_db_block]
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $net_name]]
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$net eq "NULL" || $iterm eq "NULL"} {
        fail "$stage: net $net_name or pin $pin_name of the antenna report is not in the database"
    }
    return [list $net $iterm]
}

# One diode beside each gate pin over the ratio on the routed wires, in
# place of repair_antennas, which crashed on the routed database (signal 11
# in grt::RepairAntennas::setDiodeLoc, run 14). Cells more than the reach
# from every such pin are locked while the diodes are legalised; the cells
# within it may shift to make room, since with them locked the legaliser
# could not place 96 diodes by the packed AHB-Lite hold cells and in the kick
# band (run 14). Diodes that it still cannot place are removed and named.
# Pins named in skip (a dict) get no diode.
# Returns the nets that gained a diode and the nets of every cell that moved.
proc insert_diodes_at_violations {stage report reach {skip {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    if {$master eq "NULL"} {
        fail "$stage: no master $::antenna_diode"
    }
    set pins [violating_gate_pins $stage $report]
    set created {}
    set spots {}
    set index 0
    foreach entry $pins {
        lassign [violating_net_and_pin $stage $entry] net iterm
        if {[dict exists $skip [$iterm getName]]} {
            continue
        }
        while {[$block findInst "${stage}_diode_$index"] ne "NULL"} {
            incr index
        }
        set diode [odb::dbInst_create $block $master "${stage}_diode_$index"]
        [$diode findITerm DIODE] connect $net
        lassign [$iterm getAvgXY] found x y
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        lappend created $diode
        lappend spots [list $x $y]
    }
    puts "$stage: [llength $created] diodes at [llength $pins] gate pins over the ratio"
    if {[llength $created] == 0} {
        return {}
    }

    # cells near a diode stay free; the rest are locked
    set diode_names [dict create]
    set created_names [dict create]
    foreach diode $created {
        dict set diode_names [$diode getName] 1
        dict set created_names $diode [$diode getName]
    }
    lassign [lock_cells_away_from $spots $reach $diode_names] locked free
    puts "$stage: [dict size $free] cells within [format %.0f $reach] um of a diode left free"
    set strips [add_sram_top_strips]
    set removed {}
    if {[catch {tee -quiet -variable placement_log {detailed_placement -max_displacement {200 40}}} message]} {
        set removed [remove_named_diodes $stage $placement_log $diode_names]
        set kept {}
        foreach diode $created {
            if {[$block findInst [dict get $created_names $diode]] ne "NULL"} {
                lappend kept $diode
            }
        }
        set created $kept
        if {[llength $removed] == 0} {
            fail "$stage: legalisation of the diodes failed ($message) and named no diode"
        }
        puts "$stage: [llength $removed] diodes removed, on [llength [lsort -unique $removed]] nets: [lsort -unique $removed]"
        check_or_keep $stage {
            detailed_placement -max_displacement {200 40}
        }
    }
    remove_sram_top_strips $strips

    # the diodes' nets, and the nets of every cell that moved
    set nets {}
    foreach diode $created {
        lappend nets [[$diode findITerm DIODE] getNet]
    }
    set nets [concat $nets [unlock_and_moved_nets $stage $locked $free]]
    return [lsort -unique $nets]
}

# whether a block's output (an SRAM's dout) drives a net
proc net_driven_by_block {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# whether a net already carries an antenna diode
proc net_has_diode {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode} {
            return 1
        }
    }
    return 0
}

# A buffer beside each gate pin that is over the ratio though its net
# already carries a diode: block pins (SRAM inputs) always, other gate pins
# when all_gates is set, for a last round. An SRAM input carries the run-time
# LEF's 0.06 um2 of gate area, so a long wire that lands on one on met4
# stays over the ratio however many diodes it gets: NOTCH's addr0[4] kept
# 9,466 against 6,095 with 17 diodes on 354 um of met4 (run 18). A diode
# that the router joins by a higher layer does not count on the layer below,
# which left a reset pin of the ECO at 520 against 400 on met1 after three
# rounds. The buffer takes the long wire on its own input, and leaves
# microns of wire on the pin, so its input gate must be well larger than
# the pin's. Clock nets and the SRAM read nets (DR-9) get no buffer.
# Returns a dict of the buffered pins' names and the nets to route again.
proc buffer_pins_at_violations {stage report reach all_gates} {
    set block [ord::get_db_block]
    set pins [dict create]
    set nets {}
    set spots {}
    set buffers {}
    set index 0
    foreach entry [violating_gate_pins $stage $report] {
        lassign [violating_net_and_pin $stage $entry] net iterm
        set inst [$iterm getInst]
        if {!([[$inst getMaster] isBlock] || $all_gates) || [dict exists $pins [$iterm getName]]
                || ![net_has_diode $net] || [$net getSigType] eq "CLOCK" || [net_driven_by_block $net]} {
            continue
        }
        while {[$block findInst "${stage}_pin_buffer_$index"] ne "NULL"} {
            incr index
        }
        # the buffer takes the pin off its net and drives it from a net of its own
        lassign [$iterm getAvgXY] found x y
        if {[[$inst getMaster] isBlock]} {
            set master_name $::block_pin_buffer
        } else {
            set master_name $::gate_pin_buffer
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            fail "$stage: no master $master_name"
        }
        set buffer [odb::dbInst_create $block $master ${stage}_pin_buffer_$index]
        set pin_net [odb::dbNet_create $block ${stage}_pin_net_$index]
        if {$buffer eq "NULL" || $pin_net eq "NULL"} {
            fail "$stage: cannot create ${stage}_pin_buffer_$index or its net"
        }
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $pin_net
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts "$stage: [$iterm getName] on [$net getName]: buffer [$buffer getName] beside the pin"
        dict set pins [$iterm getName] 1
        lappend buffers $buffer
        lappend spots [list $x $y]
        lappend nets $net $pin_net
    }
    if {[llength $buffers] == 0} {
        return [list $pins {}]
    }

    # the buffers legalised next to their pins, with the cells near them free
    set buffer_names [dict create]
    foreach buffer $buffers {
        dict set buffer_names [$buffer getName] 1
    }
    lassign [lock_cells_away_from $spots $reach $buffer_names] locked free
    set strips [add_sram_top_strips]
    check_or_keep $stage {
        detailed_placement -max_displacement {200 40}
    }
    remove_sram_top_strips $strips
    set nets [concat $nets [unlock_and_moved_nets $stage $locked $free]]
    return [list $pins [lsort -unique $nets]]
}
