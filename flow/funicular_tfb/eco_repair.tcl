# The ECO's closing rounds add no clock buffer beside a far register clock
# pin, since the clock tree stays as the base built it; the moved registers
# sit beside their eco leaves.
set clock_sink_reach 1.0e9

# the closing rounds' timing repair without the moves that crashed OpenROAD
# 26Q2 there (flow/lib/closing_moves.tcl)
source flow/lib/closing_moves.tcl
