# a clock sink further than this from its leaf gets a buffer of its own
set clock_sink_reach 300.0
set clock_far_sink_buffer sky130_fd_sc_hd__clkbuf_4

# SRAM read nets routed longer than this are routed again (DR-9: capture within 100 um)
set sram_read_route_limit 100.0

# setup margin of the repair on the extracted routes, for what separates the
# flow's extraction from sign-off's
set routed_setup_margin_ns 0.05

# slew margin of the repair on the extracted routes, in percent: the repair
# does not count antenna diode pins as loads, which sign-off does, and the
# diode at a wire's far end read 1.047 ns where the gates met 1.0 (run 17)
set routed_slew_margin 25

# A later closing round keeps the database as it is when the extracted
# routes read at least these slacks (sign-off read 3 ps less than the flow
# on the same wires in run 18), with no electrical or antenna violation.
set closing_setup_floor_ns 0.01
set closing_hold_floor_ns 0.02
