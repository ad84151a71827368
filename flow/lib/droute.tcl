# Detailed routing of a round on a routed block: the repair and closing
# rounds, the antenna stage's reroutes and the ECO.
#
# The detailed router can stop with DRT-1231 (a pin that has no access
# point) on a net that the round did not touch: the base's repair stage did
# so on two register reset pins on the first build of the mended RTL with
# OpenROAD 26Q2. The wires of those pins' nets are then destroyed, so that
# the router connects them again from the round's guides, and the routing is
# run again, at most three times in all. Any other error stops the stage.

proc detailed_route_round {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        # the router's messages are taken as a string, to read the pins
        # from them, and printed as they came
        utl::redirectStringBegin
        set failed [catch {detailed_route {*}$args} message]
        set output [utl::redirectStringEnd]
        puts -nonewline $output
        if {!$failed} {
            return
        }
        if {[string first "DRT-1231" $message] < 0} {
            error $message
        }

        # each pin without an access point: destroy its net's wires
        set destroyed 0
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        foreach {line pin} $pins {
            # the database keeps the escaped brackets of the instance's name,
            # as the message gives it; the name without them is tried second
            set slash [string last "/" $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {"\\" ""} $inst_name]]
            }
            if {$inst eq "NULL"} {
                fail "detailed route: no instance for the pin $pin"
            }
            set name [$inst getName]
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                fail "detailed route: no terminal for the pin $pin"
            }
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
                puts "detailed route: [$net getName] wires destroyed for $name"
            }
        }
        puts "detailed route: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins without\
 access points; $destroyed nets' wires destroyed"
        if {$destroyed == 0} {
            error $message
        }
    }
    fail "detailed route: pins without access points after three attempts"
}
