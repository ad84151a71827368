source flow/lib/common.tcl
source flow/lib/droute.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/regions.tcl
source flow/lib/diodes.tcl
source $::block_dir/route.tcl
source $::block_dir/clock.tcl

# buffers that repair or synthesis may add and remove; no inverters
proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
        [[$inst getMaster] getName]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_iterms {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc buffer_output_net {inst} {
    return [[$inst findITerm X] getNet]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at_centre {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# pins and places of every net, to find the nets that the eco touches
proc net_signature {net} {
    set entries {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend entries "[$bterm getName]@[$box xMin],[$box yMin]"
        }
    }
    return [lsort $entries]
}

proc is_filler {inst} {
    return [expr {[lsearch -exact $::filler_masters [[$inst getMaster] getName]] >= 0}]
}

# every cell but filler, with its master and place
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_filler $inst]} {
            continue
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

# nets that are new or whose pins changed or moved since the signatures were taken
proc touched_nets {signatures} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
            lappend touched $net
        }
    }
    return $touched
}

# scan chains in order, by the scan inputs through buffers, as lists of flop names
proc scan_chain_members {} {
    set block [ord::get_db_block]
    set chains {}
    foreach {clock numbers} $::scan_chains {
        foreach chain $numbers {
            set members {}
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            while {1} {
                set pending [list $net]
                set found {}
                while {[llength $pending] > 0} {
                    set current [lindex $pending 0]
                    set pending [lrange $pending 1 end]
                    foreach iterm [load_iterms $current] {
                        set inst [$iterm getInst]
                        if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
                            lappend found $inst
                        } elseif {[is_buffer $inst]} {
                            lappend pending [buffer_output_net $inst]
                        }
                    }
                }
                if {[llength $found] != 1 || [llength $members] > 100000} {
                    break
                }
                set flop [lindex $found 0]
                lappend members [$flop getName]
                set net [[$flop findITerm Q] getNet]
            }
            lappend chains $chain $clock $members
        }
    }
    return $chains
}

# the register behind a port, through buffers
proc port_register {bterm} {
    set net [$bterm getNet]
    set name [$bterm getName]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                fail "eco: port $name has no driver"
            }
            set inst [$driver getInst]
            if {[is_flop $inst]} {
                return $inst
            }
            if {![is_buffer $inst]} {
                fail "eco: port $name is driven through [$inst getName], not a buffer"
            }
            set net [[$inst findITerm A] getNet]
        } else {
            set loads [load_iterms $net]
            if {[llength $loads] != 1} {
                fail "eco: input $name reaches [llength $loads] loads, expected one register"
            }
            set inst [[lindex $loads 0] getInst]
            if {[is_flop $inst] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
                return $inst
            }
            if {![is_buffer $inst]} {
                fail "eco: input $name reaches [$inst getName], not a buffer"
            }
            set net [buffer_output_net $inst]
        }
    }
    fail "eco: no register within 16 buffers of port $name"
}

# The buffer that stays at a port: an output's driver, and an input's first
# buffer of the port buffer's master. The hold delay cells around it go with
# the other buffers of the net.
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        set inst [[driver_iterm $net] getInst]
        if {![is_buffer $inst]} {
            fail "eco: output [$bterm getName] is driven by [$inst getName], not a port buffer"
        }
        return $inst
    }
    while {1} {
        set loads [load_iterms $net]
        set inst [[lindex $loads 0] getInst]
        if {![is_buffer $inst]} {
            fail "eco: input [$bterm getName] has no $::port_buffer before its register"
        }
        if {[[$inst getMaster] getName] eq $::port_buffer} {
            return $inst
        }
        set net [buffer_output_net $inst]
    }
}

proc is_kept {inst} {
    return [dict exists $::eco_kept [$inst getName]]
}

# The flow's repair buffers have flat names. A buffer that synthesis placed in
# a unit carries the unit's prefix, drives that unit's logic and moves with it.
# The clock tree's buffers are frozen, those left without sinks too.
proc collapsible {inst} {
    return [expr {[is_buffer $inst] && [string first . [$inst getName]] < 0 && ![is_kept $inst] \
        && ![$inst isDoNotTouch] && ![dict exists $::eco_clock_cells [$inst getName]]}]
}

# the clock tree: every cell between a clock pin and its port
proc clock_tree_cells {} {
    set cells [dict create]
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![regexp {__(clkinv|inv|s?dlclkp)_} [[$inst getMaster] getName]]} {
            continue
        }
        dict set cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {A CLK} && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    return $cells
}

# the net at the top of the buffer tree that a net hangs from
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![collapsible [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    fail "eco: buffer tree of [$net getName] deeper than 64"
}

# a buffer's tree: its buffers, the final loads below it, and whether it
# reaches a port
proc buffer_subtree {inst} {
    set buffers [list $inst]
    set loads {}
    set port 0
    set pending [list [buffer_output_net $inst]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] > 0 || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            set port 1
        }
        foreach iterm [load_iterms $net] {
            set load [$iterm getInst]
            if {[collapsible $load]} {
                lappend buffers $load
                lappend pending [buffer_output_net $load]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $loads $port]
}

proc own_load {iterm} {
    return [dict exists $::eco_moved [[$iterm getInst] getName]]
}

# Buffers that serve only moved cells are removed, and their
# loads join the net above them; branches that also serve other cells are
# searched further down. Returns the number of buffers removed.
proc prune_tree {net} {
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        return 0
    }
    set removed 0
    foreach iterm [load_iterms $net] {
        set inst [$iterm getInst]
        if {![collapsible $inst]} {
            continue
        }
        lassign [buffer_subtree $inst] buffers loads port
        set own [expr {!$port}]
        foreach load $loads {
            if {![own_load $load]} {
                set own 0
            }
        }
        if {!$own} {
            incr removed [prune_tree [buffer_output_net $inst]]
            continue
        }
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        foreach buffer $buffers {
            set output [buffer_output_net $buffer]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        incr removed [llength $buffers]
    }
    return $removed
}

# data pins: every signal pin but the clock, scan enable, reset and set
proc data_iterms {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK SCE RESET_B SET_B}} {
            continue
        }
        lappend iterms $iterm
    }
    return $iterms
}

# Combinational cells that feed only moved cells join them: the output
# gating between the rank and the port registers.
proc gather_cone {} {
    set joined {}
    foreach name [dict keys $::eco_moved] {
        set inst [dict get $::eco_moved $name]
        foreach iterm [data_iterms $inst] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set driver [driver_iterm [$iterm getNet]]
            if {$driver eq ""} {
                continue
            }
            set candidate [$driver getInst]
            if {[dict exists $::eco_moved [$candidate getName]] || [is_flop $candidate] || [collapsible $candidate] \
                    || [[$candidate getMaster] isBlock] || [$candidate isDoNotTouch]} {
                continue
            }
            set own 1
            foreach output [$candidate getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                if {[llength [[$output getNet] getBTerms]] > 0} {
                    set own 0
                }
                foreach load [load_iterms [$output getNet]] {
                    if {![dict exists $::eco_moved [[$load getInst] getName]]} {
                        set own 0
                    }
                }
            }
            if {$own} {
                dict set ::eco_moved [$candidate getName] $candidate
                lappend joined $candidate
            }
        }
    }
    return $joined
}

# the driver at the top of a net's buffers: its name and pin, or the port
proc net_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Moves a register's pin to the nearest net of the same source that serves
# registers which stay beside the zone, each such net taking at most limit.
proc join_local_net {flop pin candidates limit} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    set source [net_source [$iterm getNet]]
    lassign [inst_point $flop] x y
    set best ""
    set best_distance 0
    foreach {net net_source driver_x driver_y} $candidates {
        if {$net_source ne $source || [dict get $::eco_local_added [$net getName]] >= $limit} {
            continue
        }
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        return 0
    }
    $iterm disconnect
    $iterm connect $best
    dict incr ::eco_local_added [$best getName]
    return 1
}

# buffers left without a load, and then their drivers' buffers, are removed
proc remove_unloaded_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![collapsible $inst]} {
                continue
            }
            set net [buffer_output_net $inst]
            if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [llength [load_iterms $net]] > 0 \
                    || [llength [$net getBTerms]] > 0)} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Every cell but the free ones is locked while the legaliser runs, so that
# only these move. A free cell outside the core (a hold buffer by its pin)
# is first brought inside.
proc legalize_free {free stage} {
    set core [[ord::get_db_block] getCoreArea]
    foreach inst $free {
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
    set free_names [dict create]
    foreach inst $free {
        dict set free_names [$inst getName] 1
        if {[$inst getPlacementStatus] ne "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free_names [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    check_or_keep $stage {
        detailed_placement -max_displacement $::eco_max_displacement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# A copy of a SPEF without the named nets, which then keep the estimate.
# Names are compared without the escapes, which the two writers place alike.
proc copy_spef_without {source target names} {
    set skipped [dict create]
    foreach name $names {
        dict set skipped [string map {\\ {}} $name] 1
    }
    set input [open $source r]
    set output [open $target w]
    set map [dict create]
    set section ""
    set dropping 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section map
        } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
            set section nets
        }
        if {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line match index name]} {
            dict set map $index [string map {\\ {}} $name]
        }
        if {[regexp {^\*D_NET\s+(\S+)} $line match index]} {
            set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string map {\\ {}} $index]}]
            set dropping [dict exists $skipped $name]
            incr dropped $dropping
        }
        if {!$dropping} {
            puts $output $line
        }
        if {$dropping && [string match {\*END*} $line]} {
            set dropping 0
        }
    }
    close $input
    close $output
    return $dropped
}

# a copy of a check_antennas report with only the named nets' entries
proc copy_antenna_report {source target names} {
    set input [open $source r]
    set output [open $target w]
    set keep 0
    while {[gets $input line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line match name]} {
            set keep [dict exists $names $name]
        }
        if {$keep} {
            puts $output $line
        }
    }
    close $input
    close $output
}

# disturbed cells against the base, filler aside
proc count_changes {base_states file} {
    set current [cell_states]
    set added {}
    set removed {}
    set resized {}
    set moved {}
    dict for {name state} $current {
        if {![dict exists $base_states $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $base_states $name] master location orientation
        if {$master ne [lindex $state 0]} {
            lappend resized $name
        }
        if {$location ne [lindex $state 1] || $orientation ne [lindex $state 2]} {
            lappend moved $name
        }
    }
    dict for {name state} $base_states {
        if {![dict exists $current $name]} {
            lappend removed $name
        }
    }
    set handle [open $file w]
    puts $handle "added [llength $added] resized [llength $resized] moved [llength $moved] removed [llength $removed]"
    foreach {label names} [list added $added resized $resized moved $moved removed $removed] {
        foreach name [lsort $names] {
            puts $handle "$label $name"
        }
    }
    close $handle
    return [list [llength $added] [llength $resized] [llength $moved] [llength $removed]]
}

# base final database
set base_dir $::env(ECO_BASE)
read_db $base_dir/final.odb
read_corners
set ::clock_tree_built 1
read_sdc $::func_sdc
set_dont_use_cells
set_wire_estimates
set_routing_layers -signal $::signal_layers -clock $::clock_layers
set_placement_padding -masters $::tie_master -left 1 -right 1
set block [ord::get_db_block]

# placement is settled, so the unit fences come down as in the base flow
release_unit_regions

log_step "base state"
set ::eco_clock_cells [clock_tree_cells]
puts "eco: [dict size $::eco_clock_cells] clock tree cells held"
set base_states [cell_states]
set base_signatures [net_signatures]
set base_chains [scan_chain_members]
check_antennas -report_file $::report_dir/eco_antennas_base.txt
set base_antenna_nets [dict create]
foreach entry [violating_gate_pins eco $::report_dir/eco_antennas_base.txt] {
    dict set base_antenna_nets [lindex $entry 0] 1
}

# moved ports and their registers
set handle [open $::eco_pin_order r]
set pin_order {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend pin_order $line
    }
}
close $handle
if {[llength $pin_order] != $::eco_pin_count || [llength [lsort -unique $pin_order]] != $::eco_pin_count} {
    fail "eco: $::eco_pin_order lists [llength $pin_order] ports ([llength [lsort -unique $pin_order]] apart), expected $::eco_pin_count"
}
set ::eco_kept [dict create]
set ::eco_moved [dict create]
set registers {}
set port_buffers {}
foreach name $pin_order {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "eco: port $name of $::eco_pin_order is not in the design"
    }
    set register [port_register $bterm]
    set buffer [port_buffer_of $bterm]
    lappend registers $register
    lappend port_buffers $buffer
    dict set ::eco_kept [$buffer getName] $buffer
    dict set ::eco_moved [$register getName] $register
    dict set ::eco_moved [$buffer getName] $buffer
}
puts "eco: [llength [lsort -unique $registers]] port registers, [llength $port_buffers] port buffers"

# fillers out; routing resources as the base routing saw them
remove_fillers
foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The tiles at the SRAM edges that the base's global route left one track
# over stay so, and every incremental route runs its congestion rounds
# against them; a few rounds serve, and the route goes on past them.
log_step "incremental global route start"
grt::set_congestion_iterations 3
global_route -start_incremental

# buffer trees on the moved cells' data nets, and the gating between the rank
# and the port registers, until no cell joins
log_step "buffer trees and gating"
set pruned 0
set cone {}
set rounds 0
while {1} {
    foreach name [dict keys $::eco_moved] {
        set inst [dict get $::eco_moved $name]
        foreach iterm [data_iterms $inst] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr pruned [prune_tree [tree_root $net]]
            }
        }
    }
    set joined [gather_cone]
    set cone [concat $cone $joined]
    incr rounds
    if {[llength $joined] == 0} {
        break
    }
}
puts "eco: $pruned buffers removed from the moved nets, [llength $cone] gating cells join in $rounds rounds"

# pins: evenly over the zone on the north edge, in the file's order
log_step "pins"
set die [$block getDieArea]
set pin_shape [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set pin_size [list [microns [$pin_shape getDX]] [microns [$pin_shape getDY]]]
lassign $::eco_zone_x zone_low zone_high
set pin_pitch [expr {($zone_high - $zone_low) / $::eco_pin_count}]
set pin_x {}
set index 0
foreach name $pin_order {
    set x [expr {$zone_low + ($index + 0.5) * $pin_pitch}]
    place_pin -pin_name $name -layer $::eco_pin_layer -location [list $x [microns [$die yMax]]] \
        -pin_size $pin_size -force_to_die_boundary
    lappend pin_x [dbu $x]
    incr index
}

# Port buffers and registers go under their pins, each register's gate
# below it, and the rest of the gating at the centre of the moved cells that
# it connects to, inside the band under the zone. The long wire is then the
# rank's, whose register drives it; a gate halfway to the rank left an inv_1
# 1.07 ns of slew at ss on its 360 um, and a nor3_4 at the centre of its
# word's gating 1.04 ns on the 290 um to its register.
set core_top [[$block getCoreArea] yMax]
foreach register $registers buffer $port_buffers x $pin_x {
    place_at_centre $buffer $x [expr {$core_top - [dbu $::eco_port_buffer_depth]}]
    place_at_centre $register $x [expr {$core_top - [dbu $::eco_register_depth]}]
}
set anchored [dict create]
foreach register $registers {
    set driver [driver_iterm [[$register findITerm D] getNet]]
    if {$driver ne "" && [lsearch -exact $cone [$driver getInst]] >= 0} {
        set x [lindex [inst_point $register] 0]
        place_at_centre [$driver getInst] $x [expr {$core_top - [dbu $::eco_gate_depth]}]
        dict set anchored [[$driver getInst] getName] 1
    }
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $cone {
        if {[dict exists $anchored [$inst getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [data_iterms $inst] {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getInst] ne $inst && [dict exists $::eco_moved [[$other getInst] getName]]} {
                    lassign [inst_point [$other getInst]] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count > 0} {
            set x [expr {min(max($sum_x / $count, [dbu $zone_low]), [dbu $zone_high])}]
            set y [expr {max($sum_y / $count, $core_top - [dbu $::eco_local_net_depth])}]
            place_at_centre $inst $x $y
        }
    }
}

# clock: the registers, west to east, in equal runs over the eco leaves,
# west to east
log_step "clock, scan enable and reset"
set leaves {}
foreach inst [$block getInsts] {
    if {[string match $::eco_leaf_pattern [$inst getName]]} {
        lappend leaves [list [lindex [inst_point $inst] 0] [buffer_output_net $inst]]
    }
}
if {[llength $leaves] == 0} {
    fail "eco: no clock leaf matches $::eco_leaf_pattern"
}
set leaves [lsort -integer -index 0 $leaves]
set by_x {}
foreach register $registers {
    lappend by_x [list [lindex [inst_point $register] 0] $register]
}
set by_x [lsort -integer -index 0 $by_x]
set leaf_added [dict create]
set index 0
foreach entry $by_x {
    set net [lindex $leaves [expr {$index * [llength $leaves] / [llength $by_x]}] 1]
    set clock_pin [[lindex $entry 1] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    dict incr leaf_added [$net getName]
    incr index
}
puts "eco: registers added to the leaves: $leaf_added"

# scan enable and reset from the nets of the flops that stay beside the pins
set zone_bottom [expr {$core_top - [dbu $::eco_local_net_depth]}]
set ::eco_local_added [dict create]
foreach {pin limit} [list SCE $::eco_scan_enable_added_limit RESET_B $::eco_reset_added_limit \
        SET_B $::eco_reset_added_limit] {
    set candidates {}
    set seen [dict create]
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || [dict exists $::eco_moved [$inst getName]]} {
            continue
        }
        lassign [inst_point $inst] x y
        if {$x < [dbu $zone_low] || $x > [dbu $zone_high] || $y < $zone_bottom} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $seen [[$iterm getNet] getName]]} {
            continue
        }
        set net [$iterm getNet]
        dict set seen [$net getName] 1
        dict set ::eco_local_added [$net getName] 0
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            continue
        }
        lappend candidates $net [net_source $net] {*}[inst_point [$driver getInst]]
    }
    set joined 0
    foreach register $registers {
        incr joined [join_local_net $register $pin $candidates $limit]
    }
    puts "eco: $pin of $joined moved registers joined [expr {[llength $candidates] / 4}] local nets"
}
puts "eco: [remove_unloaded_buffers] buffers left without a load removed"

# scan hops off the kick registers' outputs
# A kick register drove its port buffer and the wire to the next flop's scan
# input, 75 fF that took an sdfrtp_1 1.36 ns at ss and left 0.05 ns of the
# 65% budget; the scan hop now hangs behind a small buffer beside it.
set hops 0
foreach name $pin_order register $registers buffer $port_buffers {
    if {[[$block findBTerm $name] getIoType] ne "OUTPUT"} {
        continue
    }
    set net [[$register findITerm Q] getNet]
    set pins {}
    foreach iterm [load_iterms $net] {
        if {[$iterm getInst] ne $buffer} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    lassign [inst_point $register] x y
    insert_buffer -buffer_cell $::eco_scan_hop_buffer -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name eco_scan_hop_buffer -net_name eco_scan_hop_net
    incr hops
}
foreach inst [$block getInsts] {
    if {[string match eco_scan_hop_buffer* [$inst getName]]} {
        dict set ::eco_moved [$inst getName] $inst
    }
}
puts "eco: $hops scan hops behind a buffer"

# legal places for the moved cells
log_step "legal placement"
legalize_free [dict values $::eco_moved] eco
connect_supplies
check_or_keep eco {
    check_placement -verbose
}

# parasitics: the base extraction for the nets that the eco left alone,
# placement estimates for the rest
log_step "parasitics"
set touched [touched_nets $base_signatures]
set stale {}
foreach net $touched {
    lappend stale [$net getName]
}
dict for {name signature} $base_signatures {
    if {[$block findNet $name] eq "NULL"} {
        lappend stale $name
    }
}
set dropped [copy_spef_without $base_dir/final.spef $::build_dir/eco_base.spef $stale]
puts "eco: [llength $touched] nets touched, $dropped nets of the base extraction left out"
estimate_parasitics -placement
read_spef $::build_dir/eco_base.spef
report_stage eco_moved

# repair of the touched nets only
# The clock tree and every net that the eco did not touch are held, so that
# the repair neither reaches into the base's own misses nor into the tree.
# Setup repair is left out: it works from the worst endpoints, which are the
# base's AHB-Lite paths, and stopped there on a held net (ODB-0372). The test
# ports are left free so that the scan hops get hold repair.
log_step "repair"
set touched_names [dict create]
foreach net $touched {
    dict set touched_names [$net getName] 1
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" || ![dict exists $touched_names [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set before_repair [cell_states]
set test_ports [get_ports {scan_en test_mode scan_in[*]}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $::max_wire_length
repair_timing -hold -hold_margin $::hold_margin_ns
set_case_analysis 0 $test_ports
foreach net $held {
    $net setDoNotTouch 0
}

# legal places for the repair's new and resized cells
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] || [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
        lappend free $inst
    }
}
puts "eco: repair added or resized [llength $free] cells"
legalize_free $free eco
connect_supplies
check_or_keep eco {
    check_placement -verbose
}
report_stage eco

# disturbed cells against the base
lassign [count_changes $base_states $::report_dir/eco_changes.txt] added resized moved removed
set disturbed [expr {$added + $resized + $moved}]
puts "eco: $added added, $resized resized, $moved moved ($disturbed of at most $::eco_instance_limit), $removed removed"
if {$disturbed > $::eco_instance_limit} {
    write_db $::build_dir/eco.failed.odb
    fail "eco: $disturbed cells added, resized or moved, limit $::eco_instance_limit"
}

# scan chains as in the base, and their report for the scan flush
set chains [scan_chain_members]
if {$chains ne $base_chains} {
    write_db $::build_dir/eco.failed.odb
    fail "eco: the scan chains differ from the base's"
}
set handle [open $::report_dir/scan_chains.txt w]
foreach {chain clock members} $chains {
    puts $handle [format "chain %d clock %s flops %d first %s last %s" $chain $clock [llength $members] \
        [lindex $members 0] [lindex $members end]]
}
close $handle

# the touched nets lose their wires and are routed again
log_step "incremental global route end"
set touched [touched_nets $base_signatures]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route"
set handle [open $::report_dir/eco_touched_nets.txt w]
foreach net $touched {
    puts $handle [$net getName]
}
close $handle
global_route -end_incremental -allow_congestion -verbose
log_step "detailed route"
detailed_route_round -output_drc $::report_dir/eco_drc.rpt -droute_end_iter $::route_iterations -verbose 1

# antennas on the nets that the eco touched or that the router laid out anew
# The base flow's diodes go beside each gate pin over the ratio on a touched
# net or on a net that was within the ratio in the base (the router also
# moves untouched neighbours), and the nets are routed again, for a few
# rounds. The base's own violations are left to the base.
log_step "antennas"
for {set round 1} {1} {incr round} {
    check_antennas -report_file $::report_dir/eco_antennas.txt
    set own_names [dict create]
    foreach net [touched_nets $base_signatures] {
        dict set own_names [$net getName] 1
    }
    foreach entry [violating_gate_pins eco $::report_dir/eco_antennas.txt] {
        if {![dict exists $base_antenna_nets [lindex $entry 0]]} {
            dict set own_names [lindex $entry 0] 1
        }
    }
    set own_report $::report_dir/eco_antennas_own.txt
    copy_antenna_report $::report_dir/eco_antennas.txt $own_report $own_names
    set own [violating_gate_pins eco $own_report]
    puts "eco: antenna round $round: [llength $own] gate pins over the ratio on the eco's nets"
    if {[llength $own] == 0 || $round > $::eco_antenna_rounds} {
        break
    }
    global_route -start_incremental
    lassign [buffer_pins_at_violations eco $own_report $::diode_reach [expr {$round >= 2}]] buffered buffer_nets
    foreach net [concat $buffer_nets [insert_diodes_at_violations eco $own_report $::diode_reach $buffered]] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    connect_supplies
    global_route -end_incremental -allow_congestion -verbose
    detailed_route_round -output_drc $::report_dir/eco_drc.rpt -droute_end_iter $::route_iterations -verbose 1
}
set own_violations [llength $own]

# filler cells over every free site
log_step "filler"
filler_placement $::filler_masters
connect_supplies
check_or_keep routed {
    check_placement -verbose
}
# disturbed cells, diodes included
lassign [count_changes $base_states $::report_dir/eco_changes.txt] added resized moved removed
set disturbed [expr {$added + $resized + $moved}]
puts "eco: $added added, $resized resized, $moved moved ($disturbed of at most $::eco_instance_limit), $removed removed"
puts "eco: $own_violations gate pins over the antenna ratio on the eco's nets"
if {$disturbed > $::eco_instance_limit} {
    write_db $::build_dir/routed.failed.odb
    fail "eco: $disturbed cells added, resized or moved, limit $::eco_instance_limit"
}

# the ECO's closing rounds (flow/lib/repair.tcl) start from here
save_stage eco_routed
log_step "done"
