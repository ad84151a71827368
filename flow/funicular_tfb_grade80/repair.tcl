# The grade's repair settings: the compact's.
source flow/funicular_tfb_compact/repair.tcl

# Nets routed far round are routed again in every repair round (flow
# library, repair stage): two FINE_DELAY shadow nets of the grade's first
# build routed four and five times the distance between their pins, and
# broke the 1.0 ns slew limit at ss (run 27). Nets round an SRAM's far side
# route about twice that distance, so the bound is three times.
set route_detour_ratio 3.0
set route_detour_min 300.0
