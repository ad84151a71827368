# funicular_tfb_grade80: the 80 MHz speed grade of the compact derivative.
# The same logic, die and pins as the compact, at a 12.5 ns clk_core period
# for 40 M slots/s, with the final port budgets.

kind = "block"
kit = "sky130hd"
cells = 68000                      # ceiling: twice the planned 34,000 cells at FIR_TAPS = 5

[limits]
ir_drop_pct = 1.0                  # static drop per rail: the block keeps 1% of the 3% (specification, Power grid)

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 for power straps only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0   # per SRAM, for the drop analysis

[timing]
max_delay_ns = 12.0                # longest bound on a crossing or an asynchronous input

# Clocks. Default corners: ss_100C_1v60 (setup), tt_025C_1v80, ff_n40C_1v95 (hold).
[[timing.clock]]
name = "*"                         # every clock in every mode
uncertainty_ns = [0.05, 0.4]       # hold, setup
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5                   # 80 MHz
[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk_core
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz

# Ports: the final budgets. Budgets count from the clock edge at the block's
# clock pin, so the insertion delay is inside each budget.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0
[[timing.port]]
name = ["pu_*"]                    # pickup positions and plane, west edge
modes = ["func"]
input_pct = [0, 55]
against = "pin"
[[timing.port]]
name = ["turn_*"]                  # turn marker, west edge
modes = ["func"]
input_pct = [0, 45]
against = "pin"
[[timing.port]]
name = ["ilk_*"]                   # interlock return, north edge, west half
modes = ["func"]
input_pct = [0, 65]
against = "pin"
[[timing.port]]
name = ["kick_*"]                  # kick words, plane and valid, north edge, west half
modes = ["func"]
output_pct = [0, 65]
against = "pin"
[[timing.port]]
name = ["ahb_*"]                   # AHB-Lite slave, of the clk_fabric period
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"
[[timing.port]]
name = "*"                         # every timed port in scan shift
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "pin"

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "throughput_mslots"       # million slots per second at the signed-off period
value = "1000.0 / (period_ns * bench_cycles_per_slot)"
min = 40.0
[[goal]]
figure = "bench_latency_cycles"    # pickup port to kick port, minimum delays (FIGURE latency_cycles)
max = 16

# Outline: the compact derivative's die (2,583.36 x 1,729.92 um), so that
# the top can place either grade in the same slot.
[[goal]]
figure = "die_area_um2"
min = 4.46e6
max = 4.48e6
