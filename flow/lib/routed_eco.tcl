# Repairs on the extracted routes that repair_design does not make, for the
# closing rounds of a block that sources this file from its closing-round
# settings (Makefile, CLOSURE_TCL and CLOSURE_DEPS). The base's rounds do not
# read it; the ECO revision's read it without the leaf split and with the
# buffer half way to far loads (flow/funicular_tfb/eco_closing.tcl).
#
# repair_design buffers a net by the placement's estimate of its wire, so a
# routed net whose extracted wire is far longer is left as it is: in the
# compact's closing rounds on the mended RTL it found 23 slew violations with
# its margin and changed nothing, round after round, while five pins stayed
# over sign-off's 1.0 ns at ss (an o21ai_4 and two scan flops driving 86 to
# 199 fF of routed wire). Nor does it look at clock leaves, whose slew is
# sign-off's at the typical corner: the compact's clk_core_leaf_54, a
# clkbuf_16 with 24 registers and 79 fF of routed wire, gave 155.7 ps at tt
# against 150.
#
# The wrapper below keeps repair_design and adds, in every closing round:
#  - before it, a second leaf buffer beside each loaded register leaf, which
#    takes half of its registers (split_loaded_clock_leaves);
#  - after it, a buffer on every net that is still over the routed slew
#    bound at ss, beside a weak driver or at the loads of a strong one
#    (repair_routed_slew).
# The closing round then legalises the new and resized cells, routes every
# net whose pins changed, and checks antennas, as for its own repairs.
source flow/lib/clock_tree.tcl

# Bound on any pin's slew at ss on the extracted routes, under sign-off's
# 1.0 ns by the part that a round's own reroute can add.
set routed_slew_bound_ns 0.9

# Bound on a register leaf's worst sink slew at ss. At 150 ps at tt the
# compact's leaves read 0.230 to 0.248 ns at ss (1.59 times), so 0.225 ns at
# ss stands for 141 ps at tt.
set clock_leaf_slew_bound_ns 0.225

# the buffer that takes the loads of a net over the bound; its input is
# 13 fF, so a weak driver beside it is not slowed
set routed_slew_buffer sky130_fd_sc_hd__buf_16

# a strong driver's loads farther than this get their buffer at their centre
set routed_slew_load_reach 50.0

# The part of the way from such a driver to its loads' centre at which the
# buffer goes: 1.0 puts it at the loads. Below 1.0 the routed wire is split
# between the driver and the buffer, which suits a net with one far load,
# where a buffer at the load leaves the whole wire before its input.
set routed_slew_load_fraction 1.0

# worst slew at ss over a net's pins, in ns
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# A register leaf whose worst sink slew at ss is over the bound gets a second
# buffer of its master on the same input net, placed at the centre of the
# registers that it takes: the half of the leaf's registers beyond the middle
# of the leaf's longer side. Both halves keep one buffer between the level
# above and the registers, so their arrival changes by the lighter load only.
proc split_loaded_clock_leaves {round} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        set leaf [$driver getInst]
        set master [$leaf getMaster]
        if {[lsearch -exact $::clock_buffers [$master getName]] < 0} {
            continue
        }
        set loads [net_loads $net]
        if {[llength $loads] < 4} {
            continue
        }
        set registers 1
        foreach iterm $loads {
            if {![string match *__*df* [[[$iterm getInst] getMaster] getName]]} {
                set registers 0
            }
        }
        if {!$registers} {
            continue
        }
        set worst [net_worst_slew $net]
        if {$worst <= $::clock_leaf_slew_bound_ns} {
            continue
        }
        # the registers in order along the leaf's longer side
        set entries {}
        foreach iterm $loads {
            lappend entries [pin_entry $iterm]
        }
        set xs {}
        set ys {}
        foreach entry $entries {
            lappend xs [lindex $entry 0]
            lappend ys [lindex $entry 1]
        }
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis [expr {$width >= $height ? 0 : 1}]
        set ordered [lsort -integer -index $axis $entries]
        set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
        # the second buffer, on the leaf's input net
        set name "[$leaf getName]_split$round"
        set buffer [odb::dbInst_create $block $master $name]
        lassign [centroid $moved] x y
        place_centred $buffer $x $y
        set buffer_net [odb::dbNet_create $block ${name}_clock]
        $buffer_net setSigType CLOCK
        [signal_iterm $buffer input] connect [[signal_iterm $leaf input] getNet]
        [signal_iterm $buffer output] connect $buffer_net
        move_pins $moved $buffer_net
        puts "routed eco: clock leaf [$leaf getName] ([llength $loads] registers, worst slew\
            [format %.3f $worst] ns at ss) split, [llength $moved] registers on $name"
        incr split
    }
    puts "routed eco: $split clock leaves split"
    return $split
}

# Every signal net still over the routed slew bound at ss gets a buffer that
# takes all its loads. Beside a weak driver, the buffer drives the routed
# wire in its place. A strong buffer or inverter is left to drive its wire,
# and the new buffer stands at the centre of its loads, when those lie
# farther than routed_slew_load_reach from it, and drives them there. In the
# grade's first build with the routed repairs, a buf_8 put beside a buf_12
# took its 34 loads (0.907 ns at ss); the later rounds resized it to a
# buf_12 and routed its wire again, and those loads read 1.430 ns at
# sign-off. The buffer goes in by the resizer's insert_buffer, which
# keeps the estimator's parasitics up to date; edits by the database alone
# leave them out of date, as the leaf split's did (EST-0104 in the next
# resizer command).
proc strong_driver {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_(8|12|16)$} [[$inst getMaster] getName]]
}

proc repair_routed_slew {round} {
    set block [ord::get_db_block]
    sta::find_delays
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [llength [net_loads $net]] == 0} {
            continue
        }
        set worst [net_worst_slew $net]
        if {$worst > $::routed_slew_bound_ns} {
            lappend over [list $net $driver $worst]
        }
    }
    set buffered 0
    foreach entry $over {
        lassign $entry net driver worst
        set inst [$driver getInst]
        set pins {}
        set entries {}
        foreach iterm [net_loads $net] {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            lappend entries [pin_entry $iterm]
        }
        lassign [pin_point $driver] x y
        set place "beside"
        if {[strong_driver $inst]} {
            lassign [centroid $entries] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > [dbu $::routed_slew_load_reach]} {
                if {$::routed_slew_load_fraction < 1.0} {
                    set x [expr {round($x + $::routed_slew_load_fraction * ($load_x - $x))}]
                    set y [expr {round($y + $::routed_slew_load_fraction * ($load_y - $y))}]
                    set place "part way to the loads of"
                } else {
                    set x $load_x
                    set y $load_y
                    set place "at the loads of"
                }
            }
        }
        set name routed_slew_${round}_$buffered
        insert_buffer -buffer_cell $::routed_slew_buffer -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
        puts "routed eco: [$net getName] at [format %.3f $worst] ns, $name $place [$inst getName]\
            ([[$inst getMaster] getName]) takes its [llength $pins] loads"
        incr buffered
    }
    puts "routed eco: [llength $over] nets over [format %.2f $::routed_slew_bound_ns] ns at ss, $buffered buffers added"
}

# repair_design of the closing rounds, with the two repairs around it
if {[info commands repair_design_stock] eq ""} {
    rename repair_design repair_design_stock
    proc repair_design {args} {
        if {[info exists ::env(REPAIR_ROUND)]} {
            set round $::env(REPAIR_ROUND)
        } else {
            set round 1
        }
        # The split edits the database outside the resizer, which leaves the
        # estimator's parasitics out of date (EST-0104 in the next resizer
        # command): the round's parasitics are read again as at its start,
        # estimates first, then the extracted routes of every net they name.
        if {[split_loaded_clock_leaves $round] > 0} {
            estimate_parasitics -placement
            read_spef -corner ss $::build_dir/$::from_stage.ss.spef
            read_spef -corner ff $::build_dir/$::from_stage.ff.spef
            # Without a full delay calculation here, the slews read next were
            # not those of the extracted routes: a trial on the compact's
            # second round found no net over the bound, and three with it.
            sta::delays_invalid
            sta::find_delays
        }
        repair_design_stock {*}$args
        repair_routed_slew $round
    }
}
