# The compact's closing rounds (Makefile, CLOSURE_TCL): the flow library's
# closing moves (flow/lib/closing_moves.tcl), and in the second and third
# rounds timing repair by sizing alone.
#
# With buffer removal, pin swaps and gate cloning left out, the compact's
# second round on the mended RTL still crashed OpenROAD 26Q2, in the
# rebuffering move (signal 11 in grt::GlobalRouter::getPinGridPositions, from
# BufferMove's rebufferPin), on a database that the first round had routed
# again. The later rounds repair only what the first left (one endpoint at
# +0.046 ns against the 0.05 ns margin, and slew on 15 pins, which the
# electrical repair before it mends), so sizing serves there.
source flow/lib/closing_moves.tcl
if {[info exists ::env(REPAIR_ROUND)] && $::env(REPAIR_ROUND) > 1} {
    proc repair_timing {args} {
        repair_timing_all_moves -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_buffering \
            -skip_last_gasp {*}$args
    }
}
