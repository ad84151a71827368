# The ECO revision's closing rounds (make/eco.mk appends this file to the
# ECO's repair settings; the ECO stage itself sets no REPAIR_ROUND and skips
# it): the flow library's repairs on the extracted routes
# (flow/lib/routed_eco.tcl) and the reroute of far-routed nets, as in the
# compact's closing rounds, with the base's clock tree kept as it is.
#
# The ECO of the RTL frozen at 3c877cf left two pins over the 1.0 ns slew
# limit at ss (run 31): wire3653/A at 1.358 ns and wire3582/A at 1.077 ns,
# the inputs of buffers on two scan hops from the moved port registers on
# the north edge to the chain's next registers in the east. Each net has
# one load, 581 and 372 um from its buf_16 driver, and was routed 2,088 and
# 1,998 um in the channels beside the FIR histories' SRAMs.
# repair_design buffers by the placement's estimate and left both in both
# closing rounds.
if {[info exists ::env(REPAIR_ROUND)]} {
    # nets routed over three times their pins' half perimeter lose their
    # wires and are routed again, as in the compact
    set route_detour_ratio 3.0
    set route_detour_min 300.0

    source flow/lib/routed_eco.tcl

    # A buffer at the one load of such a net leaves the whole wire before
    # its input; half way splits the wire between the two buffers.
    set routed_slew_load_fraction 0.5

    # The ECO keeps every clock buffer of the base (sign-off's frozen group),
    # so no leaf is split.
    proc split_loaded_clock_leaves {round} {
        puts "routed eco: the ECO revision keeps the base's clock leaves"
        return 0
    }
}
