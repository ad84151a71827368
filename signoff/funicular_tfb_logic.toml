# The logic's entries, shared by every configuration of the block: the
# SRAM pins held to the constraints' bound, the scan ports that layout adds,
# the ports that the register map leaves unused, and the clock-domain crossings.

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM's typical-only Liberty limits these pins to 0.04 ns, its largest characterised slew, which no driving cell meets; they are held to the SDC's 1.0 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after global placement"

# ports that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, so write data bits 31 to 16 are never taken, and htrans[0] is not read because IDLE and BUSY both mean no transfer (interface specification, AHB-Lite)"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[22]", "ahb_hrdata[31]"]
reason = "no register defines these read data bits, so they read as zero"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.run_q", "u_regs.commit_req_q", "u_regs.snap_req_q", "u_ctrl.commit_ack_q", "u_ctrl.snap_ack_q"]
reason = "RUN, the commit request and the snapshot request cross into clk_core, and their acknowledges back into clk_fabric, each as a level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_dl_delay[*].value_q", "u_regs.g_vs_coef[*].value_q", "u_regs.notch_en_q", "u_regs.turn_len_q", "u_regs.g_fir_coef[*].g_tap.value_q", "u_regs.g_kick_gain[*].value_q", "u_regs.g_fine_delay[*].value_q"]
gated_by = ["u_ctrl.u_commit_sync.sync_q"]
reason = "the shadow bank is held from the commit request until its acknowledge, and is loaded into the active registers only on the synchronised commit request at a turn marker"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.snapshot_q"]
gated_by = ["u_regs.u_snap_ack_sync.sync_q"]
reason = "the status snapshot is held from its capture while the acknowledge is raised, until the request falls, and has no reset, so that a core reset leaves it as captured; the core takes no capture while it is in reset; clk_fabric loads it only on the synchronised acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchroniser of its own domain"

# The register read-back run: the bench's own list in design.json holds the
# twelve runs that a bench may have, so this run of the same bench and top is
# an extra bench, on vectors of its own (tests/cases/register_readback and
# tests/vectors_12500ps/register_readback, written by model/gen_cases.py).
[[extra_bench]]
top = "funicular_tfb_tb"
files = ["tb/funicular_tfb_tb.sv"]
plusargs = ["+test=register_readback"]
