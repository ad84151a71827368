# routing resources held back from global routing, per layer
# About 475 nets cross the south SRAM row between the south band and the core,
# through the corridor and the two 60 um gaps, on met2 and met4 only. With
# 0.3, 0.2, 0.1 and 0.05 global route overflowed 425 times there, so the
# vertical layers keep every track. With met1 at 0.2 the global routes put
# 41% of the wire on met1, and the detailed router's first pass found 27,926
# met1 shorts, so met1 gives up half its tracks to the pins.
set route_layer_adjustments {met1 0.5 met2 0.0 met3 0.1 met4 0.0}

# setup margin of the timing repair at global route, for the difference
# between the global routes' parasitics and extraction
set route_setup_margin_ns 0.2

# cells within this reach of a diode may shift to make room for it
set diode_reach 20.0

# buffers beside a pin that stays over the antenna ratio with a diode
# buf_4's input (0.2475 um2) is four times an SRAM input's 0.06 um2, but no
# larger than a scan flop's RESET_B (0.252 um2), which an ECO reset net left
# at 436 against 400 on met1 (run 20); buf_8's input is 0.7425 um2.
set block_pin_buffer sky130_fd_sc_hd__buf_4
set gate_pin_buffer sky130_fd_sc_hd__buf_8

# antenna diode and filler cells
set antenna_diode sky130_fd_sc_hd__diode_2
set filler_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}


# Tiles one track over that global routing leaves to the detailed router. The
# corridor's south mouth ended 15 tiles over with the platform's wire values;
# soft blockages at the mouths made it 175 and are not used.
set route_overflow_limit 20

# detailed route passes; the violations left after them are reported
set route_iterations 30
