# The grade's floorplan: the compact's arrangement (die, pins and their
# order, power pins, the three SRAM columns, channels and blockages), read
# from the compact's file, with the changes below.
source flow/funicular_tfb_compact/floorplan.tcl

# Halo feeds (specification, 80 MHz speed grade, Power grid; review G-2)
# The met4 straps stop 10 um short of every SRAM, so the rows in that halo
# above or below an SRAM meet no strap along the SRAM's 683 um. Beside a
# centre-column SRAM their rails are fed from both channels; beside an SRAM
# flush with the core's west or east edge only from the channel, 680 um
# away, and at 80 MHz the far end of the row under u_dl0 dropped 18.3 mV
# (1.0146%, run 26) against the block's 1% share. One met4 stub for each rail
# at the outer end of each such halo band, from the nearest met5 strap of its
# rail outside the SRAM to the band's last rail, feeds the rails from both
# ends: a rail loaded evenly along L drops I L^2 / 2 from one end and
# I L^2 / 8 from both, about 8.8 mV and 2.2 mV at 146 nA/um, 0.26 ohm/um
# and 680 um, so the band keeps within the 1% (18 mV at 1.80 V) with the
# straps' share.
set halo_feed_width 1.6
# the stubs keep this far from every SRAM pin on the edge, so that pin
# access through the halo is not blocked, and from other met4 shapes
set halo_feed_pin_clearance 5.0
set halo_feed_spacing 2.0
# a stub runs at most one met5 pitch of its rail (40.8 um) from the edge
set halo_feed_reach 45.0
# candidate places step along the met4 pitch from the core's edge inward
set halo_feed_first_inset 2.0
set halo_feed_step 0.46
set halo_feed_vias {via2_3_1600_480_1_5_320_320 via3_4_1600_480_1_4_400_400 via4_5_1600_480_1_4_400_400}
set halo_feed_strap_via via5_6_1600_3200_2_1_1600_1600

# boxes of a net's special wires on one layer, as {xmin ymin xmax ymax} in dbu
proc special_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# x intervals (dbu) that a stub beside this SRAM edge must not cover: the
# SRAM's pins on the edge with their clearance, and every met4 shape of the
# supplies with the spacing
proc halo_feed_blocked {sram edge_y} {
    set blocked {}
    set clearance [dbu $::halo_feed_pin_clearance]
    foreach iterm [$sram getITerms] {
        # the SRAM's supply ring lies inside its outline, which no stub enters
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            # each shape is a layer and a rectangle
            set geometry [lindex $shape 1]
            if {abs([$geometry yMin] - $edge_y) <= [dbu 2.0] || abs([$geometry yMax] - $edge_y) <= [dbu 2.0]} {
                lappend blocked [list [expr {[$geometry xMin] - $clearance}] [expr {[$geometry xMax] + $clearance}]]
            }
        }
    }
    # met4 shapes count only near the edge, where a stub can run
    set spacing [dbu $::halo_feed_spacing]
    set reach [dbu $::halo_feed_reach]
    foreach net_name [list $::power_net $::ground_net] {
        foreach box [special_boxes [$::block findNet $net_name] met4] {
            lassign $box x0 y0 x1 y1
            if {$y1 < $edge_y - $reach || $y0 > $edge_y + $reach} {
                continue
            }
            lappend blocked [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
        }
    }
    return $blocked
}

# the first stub place from the outer core edge inward that is clear
proc halo_feed_x {sram edge_y outer} {
    set core [$::block getCoreArea]
    set width [dbu $::halo_feed_width]
    set blocked [halo_feed_blocked $sram $edge_y]
    for {set step 0} {$step < 200} {incr step} {
        set offset [dbu [expr {$::halo_feed_first_inset + $step * $::halo_feed_step}]]
        if {$outer eq "west"} {
            set x0 [expr {[$core xMin] + $offset}]
        } else {
            set x0 [expr {[$core xMax] - $offset - $width}]
        }
        set x1 [expr {$x0 + $width}]
        set clear 1
        foreach interval $blocked {
            lassign $interval low high
            if {$x1 > $low && $x0 < $high} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x0
        }
    }
    fail "no clear place for a halo feed beside [$sram getName]"
}

proc block_via {name} {
    set via [$::block findVia $name]
    if {$via eq "NULL" || $via eq ""} {
        fail "the grid has no via $name to copy for the halo feeds"
    }
    return $via
}

# one stub of a rail beside one SRAM edge; side is bottom (rows below the
# SRAM) or top (rows above it)
proc add_halo_feed {sram side outer net_name x0} {
    set net [$::block findNet $net_name]
    set box [$sram getBBox]
    set halo [dbu $::sram_strap_halo]
    set width [dbu $::halo_feed_width]
    set x1 [expr {$x0 + $width}]
    set centre_x [expr {($x0 + $x1) / 2}]

    # the band's rails of this net: met1 rails across the stub within the halo
    set band_rails {}
    set all_rails {}
    foreach rail [special_boxes $net met1] {
        lassign $rail rx0 ry0 rx1 ry1
        if {$rx0 > $centre_x || $rx1 < $centre_x} {
            continue
        }
        set ry [expr {($ry0 + $ry1) / 2}]
        lappend all_rails $ry
        if {$side eq "bottom" && $ry < [$box yMin] && $ry > [$box yMin] - $halo} {
            lappend band_rails $ry
        }
        if {$side eq "top" && $ry > [$box yMax] && $ry < [$box yMax] + $halo} {
            lappend band_rails $ry
        }
    }
    if {[llength $band_rails] == 0} {
        return 0
    }

    # the nearest met5 strap of this net outside the SRAM, on the band's side
    set strap_y ""
    foreach strap [special_boxes $net met5] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx0 > $x0 || $sx1 < $x1} {
            continue
        }
        if {$side eq "bottom" && $sy1 < [$box yMin]} {
            if {$strap_y eq "" || $sy1 > [lindex $strap_y 1]} {
                set strap_y [list $sy0 $sy1]
            }
        }
        if {$side eq "top" && $sy0 > [$box yMax]} {
            if {$strap_y eq "" || $sy0 < [lindex $strap_y 0]} {
                set strap_y [list $sy0 $sy1]
            }
        }
    }
    if {$strap_y eq ""} {
        fail "no met5 strap of $net_name for the halo feed beside [$sram getName]"
    }
    lassign $strap_y strap_y0 strap_y1
    set rail_half [dbu 0.24]
    if {$side eq "bottom"} {
        set stub_y0 $strap_y0
        set stub_y1 [expr {[tcl::mathfunc::max {*}$band_rails] + $rail_half}]
    } else {
        set stub_y0 [expr {[tcl::mathfunc::min {*}$band_rails] - $rail_half}]
        set stub_y1 $strap_y1
    }

    # the stub, a via stack on every rail it crosses, and a via to the strap
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer met4] $x0 $stub_y0 $x1 $stub_y1 STRIPE
    set stacks 0
    foreach ry $all_rails {
        if {$ry - $rail_half < $stub_y0 || $ry + $rail_half > $stub_y1} {
            continue
        }
        foreach via_name $::halo_feed_vias {
            odb::dbSBox_create $swire [block_via $via_name] $centre_x $ry STRIPE
        }
        incr stacks
    }
    odb::dbSBox_create $swire [block_via $::halo_feed_strap_via] $centre_x [expr {($strap_y0 + $strap_y1) / 2}] STRIPE
    puts "halo feed: $net_name beside [$sram getName] ($side, $outer end) at x [format %.2f [microns $x0]],\
        y [format %.2f [microns $stub_y0]] to [format %.2f [microns $stub_y1]], $stacks rail vias"
    return 1
}

# every halo band of an SRAM flush with the core's west or east edge
proc block_grid_additions {} {
    set core [$::block getCoreArea]
    set feeds 0
    foreach sram [instances_of_master $::sram_master] {
        set box [$sram getBBox]
        if {[$box xMin] == [$core xMin]} {
            set outer west
        } elseif {[$box xMax] == [$core xMax]} {
            set outer east
        } else {
            continue
        }
        foreach side {bottom top} {
            set edge_y [expr {$side eq "bottom" ? [$box yMin] : [$box yMax]}]
            # the power stub first; the ground stub's search then sees it
            foreach net_name [list $::power_net $::ground_net] {
                set x0 [halo_feed_x $sram $edge_y $outer]
                incr feeds [add_halo_feed $sram $side $outer $net_name $x0]
            }
        }
    }
    set report [open $::report_dir/halo_feeds.txt w]
    puts $report "halo feeds: $feeds stubs"
    close $report
    puts "halo feeds: $feeds stubs"
}
