# Timing repair of the closing rounds without the moves that crashed
# OpenROAD 26Q2 there. The compact's, the grade's and the ECO's closing
# rounds read this file after their block's repair settings (Makefile,
# CLOSURE_TCL; the ECO's repair settings source it); the base's rounds and
# every earlier stage do not.
#
# On the mended RTL, the second closing round of the compact crashed in the
# buffer-removal move (signal 11 in grt::GlobalRouter::getPinGridPositions,
# UnbufferMove weighing a routed net) and the ECO's in the pin-swap move
# (signal 11 in grt::GlobalRouter::addDirtyNet, from SwapPinsMove's
# disconnect), both on databases that an earlier round had routed again. Every
# repair_timing of these rounds therefore takes no buffer away, swaps no pins
# and clones no gate; sizing and buffering stay.
if {[info commands repair_timing_all_moves] eq ""} {
    rename repair_timing repair_timing_all_moves
    proc repair_timing {args} {
        repair_timing_all_moves -skip_buffer_removal -skip_pin_swap -skip_gate_cloning {*}$args
    }
}
