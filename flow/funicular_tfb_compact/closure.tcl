# Settings of the closing rounds of the compact and the grade, sourced after
# the block's repair settings from a block folder that make generates for
# those rounds (Makefile, CLOSURE_TCL); the earlier stages do not read it.
#
# OpenROAD 26Q2's timing repair crashed in the compact's second closing round
# on the mended RTL (signal 11 in grt::GlobalRouter::getPinGridPositions,
# from the buffer-removal move UnbufferMove weighing a routed net), so the
# closing rounds' timing repair takes no buffer away: every repair_timing
# of these rounds gets -skip_buffer_removal.
if {[info commands repair_timing_with_removal] eq ""} {
    rename repair_timing repair_timing_with_removal
    proc repair_timing {args} {
        repair_timing_with_removal -skip_buffer_removal {*}$args
    }
}
