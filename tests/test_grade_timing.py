import math
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import grade_timing  # noqa: E402
from grade_timing import GradeError  # noqa: E402

KIT = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

SDC = """set core_period 13.333
set fabric_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_output_delay -clock clk_core -max [expr {0.65 * $core_period}] $kick_outputs
"""

SUMMARY = """wns max -0.270
tns max -0.598
worst slack max -0.270
wns min 0.000
tns min 0.000
worst slack min 0.321
"""

# a register path through a buffer, an inverter and two logic cells, then an
# input port path; increments in the tool's format with -fields {input_pins}
REGISTER_PATH = """Startpoint: u_fir.plane_s7[3]$_DFF_PN0_
            (rising edge-triggered flip-flop clocked by clk_core)
Endpoint: u_fir.product[0][125]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

    Delay      Time   Description
-------------------------------------------------------------
   0.0000    0.0000   clock clk_core (rise edge)
   2.6000    2.6000   clock network delay (propagated)
   0.0000    2.6000 ^ u_fir.plane_s7[3]$_DFF_PN0_/CLK ({kit}sdfrtp_2)
   0.7000    3.3000 ^ u_fir.plane_s7[3]$_DFF_PN0_/Q ({kit}sdfrtp_2)
   0.0300    3.3300 ^ rebuffer1/A ({kit}buf_12)
   0.3000    3.6300 ^ rebuffer1/X ({kit}buf_12)
   0.0100    3.6400 ^ u_fir._1_/A ({kit}inv_1)
   0.6000    4.2400 v u_fir._1_/Y ({kit}inv_1)
   0.0020    4.2420 v u_fir._2_/B ({kit}nand2_1)
   0.4000    4.6420 ^ u_fir._2_/Y ({kit}nand2_1)
   0.0080    4.6500 ^ u_fir._3_/A1 ({kit}o21ai_1)
   0.5000    5.1500 v u_fir._3_/Y ({kit}o21ai_1)
   0.0100    5.1600 v u_fir.product[0][125]$_DFF_P_/D ({kit}sdfxtp_2)
             5.1600   data arrival time

  12.5000   12.5000   clock clk_core (rise edge)
   2.5000   15.0000   clock network delay (propagated)
  -0.4000   14.6000   clock uncertainty
   0.0100   14.6100   clock reconvergence pessimism
            14.6100 ^ u_fir.product[0][125]$_DFF_P_/CLK ({kit}sdfxtp_2)
  -0.3000   14.3100   library setup time
            14.3100   data required time
-------------------------------------------------------------
            14.3100   data required time
            -5.1600   data arrival time
-------------------------------------------------------------
             9.1500   slack (MET)

""".replace("{kit}", KIT)

PORT_PATH = """Startpoint: pu_pos0[3] (input port clocked by clk_core)
Endpoint: u_io_in.pos_q[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk_core)
Path Group: clk_core
Path Type: max

    Delay      Time   Description
-------------------------------------------------------------
   0.0000    0.0000   clock clk_core (rise edge)
   0.0000    0.0000   clock network delay (propagated)
   6.8750    6.8750 v input external delay
   0.0900    6.9650 v pu_pos0[3] (in)
   0.0500    7.0150 v input5/A ({kit}buf_2)
   0.2500    7.2650 v input5/X ({kit}buf_2)
   0.1000    7.3650 v u_io_in.pos_q[3]$_DFF_P_/D ({kit}sdfxtp_1)
             7.3650   data arrival time

  12.5000   12.5000   clock clk_core (rise edge)
            12.1000   data required time
-------------------------------------------------------------
            -0.5000   slack (VIOLATED)

""".replace("{kit}", KIT)

NET_REPORT = """Net u_fir._1200_
 Pin capacitance: 0.0352-0.0378
 Wire capacitance: 0.0174
 Total capacitance: 0.0526-0.0552
 Number of drivers: 1
"""


def endpoint(start, end, start_master="", end_master="", launch="clk_core", capture="clk_core", role="setup",
             slack=-0.1):
    return {"start": start, "end": end, "start_master": start_master, "end_master": end_master,
            "launch": launch, "capture": capture, "role": role, "slack": slack}


# scratch constraints

def test_period_set_in_one_line():
    text, old = grade_timing.set_core_period(SDC, 12.5)
    assert old == pytest.approx(13.333)
    assert text.splitlines()[0] == "set core_period 12.5"
    assert text.splitlines()[1:] == SDC.splitlines()[1:]


@pytest.mark.parametrize("text", [SDC.replace("set core_period 13.333\n", ""),
                                  SDC + "set core_period 10.0\n"])
def test_period_line_missing_or_repeated(text):
    with pytest.raises(GradeError, match="exactly one"):
        grade_timing.set_core_period(text, 12.5)


def test_scratch_copies(tmp_path):
    func = tmp_path / "func.sdc"
    shift = tmp_path / "shift.sdc"
    func.write_text(SDC)
    shift.write_text("set shift_period 40.0\n")
    out = tmp_path / "out"
    out.mkdir()
    files, released = grade_timing.write_scratch_constraints(func, shift, 12.5, out)
    assert released == pytest.approx(13.333)
    assert "set core_period 12.5" in files["func_grade"].read_text()
    assert files["func_released"].read_text() == SDC
    assert files["shift"].read_text() == "set shift_period 40.0\n"
    with pytest.raises(GradeError, match="not longer"):
        grade_timing.write_scratch_constraints(func, shift, 14.0, out)


# the tool's summary lines

def test_summary_lines():
    assert grade_timing.parse_summary_line(grade_timing.TNS_LINE, SUMMARY, "max") == pytest.approx(-0.598)
    assert grade_timing.parse_summary_line(grade_timing.WORST_LINE, SUMMARY, "min") == pytest.approx(0.321)


@pytest.mark.parametrize("text", [SUMMARY.replace("tns max -0.598\n", ""),
                                  SUMMARY + "tns max -0.600\n",
                                  SUMMARY.replace("tns max -0.598", "tns max n/a")])
def test_summary_line_missing_repeated_or_unreadable(text):
    with pytest.raises(GradeError):
        grade_timing.parse_summary_line(grade_timing.TNS_LINE, text, "max")


# classes and units

FLOP = KIT + "sdfxtp_1"

CASES = [
    (endpoint("u_fir.a$_DFF_P_/Q", "u_fir.b$_DFF_P_/D", FLOP, FLOP), "register to register"),
    (endpoint("u_dl0.u_sram.u_macro/dout0[3]", "u_dl0.captured[3]$_DFF_P_/D", SRAM, FLOP), "SRAM read capture"),
    (endpoint("u_dl0.addr_q[1]$_DFF_P_/Q", "u_dl0.u_sram.u_macro/addr0[1]", FLOP, SRAM), "SRAM inputs"),
    (endpoint("u_io_out.kick_word0[3]$_DFF_PN0_/Q", "kick_word0[3]", FLOP, "", role="output setup"),
     "kick outputs"),
    (endpoint("ilk_ret[2]", "u_io_in.ilk_q[2]$_DFF_P_/D", "", FLOP), "interlock inputs"),
    (endpoint("pu_pos2[7]", "u_io_in.pos_q[7]$_DFF_P_/D", "", FLOP), "pickup and turn inputs"),
    (endpoint("turn_mark", "u_io_in.turn_q$_DFF_P_/D", "", FLOP), "pickup and turn inputs"),
    (endpoint("u_ctrl.run_q$_DFF_P_/Q", "u_dl0.u_capture_gate.u_cell/GATE", FLOP, KIT + "sdlclkp_4"),
     "clock-gate enables"),
    (endpoint("ahb_haddr[2]", "u_regs.addr_q[2]$_DFF_P_/D", "", FLOP, launch="clk_fabric", capture="clk_fabric"),
     "AHB-Lite"),
    (endpoint("u_regs.data_q[0]$_DFF_P_/Q", "ahb_hrdata[13]", FLOP, "", launch="clk_fabric",
              capture="clk_fabric", role="output setup"), "AHB-Lite"),
    (endpoint("u_regs.a_q$_DFF_P_/Q", "u_regs.b_q$_DFF_P_/D", FLOP, FLOP, launch="clk_fabric",
              capture="clk_fabric"), "AHB-Lite"),
    # a crossing into an SRAM input is still a crossing
    (endpoint("u_regs.value_q[14]$_DFF_P_/Q", "u_dl0.u_sram.u_macro/din0[1]", FLOP, SRAM, launch="clk_fabric"),
     "crossings"),
    (endpoint("u_core_reset.sync_q[1]$_DFF_PN0_/Q", "u_kick.plane$_DFF_PN0_/RESET_B", FLOP, FLOP, role="recovery"),
     "others"),
    (endpoint("rst_core_n", "u_core_reset.sync_q[0]$_DFF_PN0_/RESET_B", "", FLOP, launch=""), "others"),
]


@pytest.mark.parametrize("case,expected", CASES)
def test_classes(case, expected):
    assert grade_timing.classify(case) == expected


def test_class_needs_every_field():
    case = endpoint("u_fir.a$_DFF_P_/Q", "u_fir.b$_DFF_P_/D", FLOP, FLOP)
    del case["role"]
    with pytest.raises(GradeError, match="without role"):
        grade_timing.classify(case)


def test_other_kinds():
    assert grade_timing.other_kind(CASES[-1][0]) == "setup from port rst_core_n"
    assert grade_timing.other_kind(CASES[-2][0]) == "recovery"


@pytest.mark.parametrize("pin,unit", [("u_fir.product[0][125]$_DFF_P_/D", "u_fir"),
                                      ("u_vs.u_lane1.product[27]$_DFF_P_/D", "u_vs"),
                                      ("kick_word0[3]", "(port)"),
                                      ("hold2335/A", "(top level)")])
def test_units(pin, unit):
    assert grade_timing.unit_of(pin) == unit


def test_worst_by_endpoint():
    entries = [endpoint("a/Q", "u_fir.x/D", slack=-0.1), endpoint("b/Q", "u_fir.x/D", slack=-0.3),
               endpoint("c/Q", "u_fir.y/D", slack=0.2)]
    worst = {entry["end"]: entry for entry in grade_timing.worst_by_endpoint(entries)}
    assert worst["u_fir.x/D"]["slack"] == -0.3
    assert worst["u_fir.x/D"]["start"] == "b/Q"
    assert len(worst) == 2


def test_endpoint_without_slack():
    with pytest.raises(GradeError, match="no finite slack"):
        grade_timing.worst_by_endpoint([endpoint("a/Q", "u_fir.x/D", slack=math.nan)])


def test_tally():
    entries = [endpoint("a/Q", "u_fir.x/D", slack=-0.3), endpoint("a/Q", "u_fir.y/D", slack=0.5),
               endpoint("a/Q", "u_vs.z/D", slack=0.9)]
    rows = grade_timing.tally(entries, lambda entry: grade_timing.unit_of(entry["end"]), 0.833)
    assert rows["u_fir"] == {"endpoints": 2, "count": 2, "worst": -0.3, "tns": -0.3}
    assert rows["u_vs"]["count"] == 0


# worst paths

def test_paths_parsed():
    paths = grade_timing.parse_paths(REGISTER_PATH + PORT_PATH)
    assert [path["start"] for path in paths] == ["u_fir.plane_s7[3]$_DFF_PN0_", "pu_pos0[3]"]
    assert paths[0]["end_pin"] == "u_fir.product[0][125]$_DFF_P_/D"
    assert paths[0]["slack"] == pytest.approx(9.15)
    assert paths[1]["slack"] == pytest.approx(-0.5)
    assert paths[0]["group"] == "clk_core"


def test_register_path_stages():
    path = grade_timing.parse_paths(REGISTER_PATH)[0]
    stages = grade_timing.path_stages(path)
    assert stages["launch"] == KIT + "sdfrtp_2"
    assert (stages["logic"], stages["buffers"], stages["inverters"]) == (2, 1, 1)
    assert stages["cell"] == pytest.approx(0.7 + 0.3 + 0.6 + 0.4 + 0.5)
    assert stages["net"] == pytest.approx(0.03 + 0.01 + 0.002 + 0.008 + 0.01)
    assert stages["repeater_delay"] == pytest.approx(0.9)
    assert stages["total"] == pytest.approx(5.16 - 2.6)
    assert stages["wire_share"] == pytest.approx(0.06 / 2.56)


def test_port_path_stages():
    path = grade_timing.parse_paths(PORT_PATH)[0]
    stages = grade_timing.path_stages(path)
    assert stages["launch"] is None
    assert (stages["logic"], stages["buffers"], stages["inverters"]) == (0, 1, 0)
    assert stages["net"] == pytest.approx(0.15)
    assert stages["cell"] == pytest.approx(0.25)
    assert grade_timing.path_drivers(path) == ["pu_pos0[3]", "input5/X"]


def test_path_drivers():
    path = grade_timing.parse_paths(REGISTER_PATH)[0]
    assert grade_timing.path_drivers(path) == ["u_fir.plane_s7[3]$_DFF_PN0_/Q", "rebuffer1/X", "u_fir._1_/Y",
                                               "u_fir._2_/Y", "u_fir._3_/Y"]


def test_unparsed_line_in_a_path():
    borrowed = "   0.1000    3.3000   time borrowed from startpoint\n"
    text = REGISTER_PATH.replace("   0.0300    3.3300 ^ rebuffer1/A", borrowed + "   0.0300    3.3300 ^ rebuffer1/A")
    with pytest.raises(GradeError, match="unparsed line"):
        grade_timing.parse_paths(text)


def test_path_without_slack():
    text = REGISTER_PATH.replace("9.1500   slack (MET)", "9.1500   slack")
    with pytest.raises(GradeError, match="incomplete path|before the last one's slack"):
        grade_timing.parse_paths(text + PORT_PATH)


def test_increments_that_do_not_add_up():
    text = REGISTER_PATH.replace("   0.4000    4.6420 ^ u_fir._2_/Y", "   0.2000    4.6420 ^ u_fir._2_/Y")
    path = grade_timing.parse_paths(text)[0]
    with pytest.raises(GradeError, match="increments add to"):
        grade_timing.path_stages(path)


def test_worst_paths_one_per_endpoint():
    paths = grade_timing.parse_paths(PORT_PATH + REGISTER_PATH + REGISTER_PATH.replace("9.1500   slack",
                                                                                        "8.0000   slack"))
    chosen = grade_timing.worst_paths(paths, 2)
    assert [path["slack"] for path in chosen] == [-0.5, 8.0]
    with pytest.raises(GradeError, match="expected 3"):
        grade_timing.worst_paths(paths, 3)


def test_net_capacitance():
    caps = grade_timing.parse_net_caps(NET_REPORT)
    assert caps == {"pin": pytest.approx(0.0378), "wire": pytest.approx(0.0174)}
    with pytest.raises(GradeError, match="no pin and wire"):
        grade_timing.parse_net_caps(NET_REPORT.replace(" Wire capacitance: 0.0174\n", ""))
