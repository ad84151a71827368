import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import engine, gen_cases, tfb_model  # noqa: E402
from model.engine import Beam, Scenario  # noqa: E402
from model.tfb_model import ModelError, ScenarioError, narrow, to_q214  # noqa: E402

START = 41
LAGS = (0, 3, 7, 12)


def configured(name="test", cycles=3000, turn_len=32, delays=None, vs=0.25, fir=(1.0,),
               gains=(0.5, 0.25, -0.5, 1.0), fine=(0, 0, 0, 0), notch=0, run=True, beam=None):
    """A scenario that sets up one bank, commits it and sets RUN."""
    s = Scenario(name, cycles)
    s.turns(START, turn_len)
    s.beam(beam or Beam(START, turn_len, noise=40))
    if delays is None:
        delays = [max(LAGS) - lag for lag in LAGS]
    s.write(tfb_model.TURN_LEN, turn_len, not_before=30)
    s.write(tfb_model.NOTCH_EN, notch)
    for pickup in range(4):
        s.write(tfb_model.dl_delay(pickup), delays[pickup])
        for plane in range(2):
            s.write(tfb_model.vs_coef(pickup, plane), to_q214(vs))
    for tap, value in enumerate(fir):
        for plane in range(2):
            s.write(tfb_model.fir_coef(tap, plane), to_q214(value))
    for kicker in range(4):
        s.write(tfb_model.fine_delay(kicker), fine[kicker])
        for plane in range(2):
            s.write(tfb_model.kick_gain(kicker, plane), to_q214(gains[kicker]))
    s.commit()
    if run:
        s.write(tfb_model.CTRL, 1)
    return s


def valid_edges(result):
    return [n for n in range(1, len(result.core_outputs)) if result.core_outputs[n][0]]


def reference_kick(s, edge, delays, vs, fir, gains, notch, turn_len):
    """Kick words of the word sampled at `edge`, from the formulas, on regular turns."""
    def estimate(e):
        total = sum(to_q214(vs) * s.pos[e - 2 * delays[k]][k] for k in range(4))
        return narrow(total)

    def notched(e):
        plane = s.plane[e]
        if (notch >> plane) & 1:
            return tfb_model.clamp16(estimate(e) - estimate(e - 2 * turn_len))
        return estimate(e)

    total = 0
    for tap, value in enumerate(fir):
        total += to_q214(value) * notched(edge - 2 * tap * turn_len)
    z = narrow(total)
    return [narrow(to_q214(gain) * z) for gain in gains]


# narrow

def test_narrow_rails():
    assert narrow(32767 * 16384) == 32767
    assert narrow(32767 * 16384 + 8191) == 32767
    assert narrow(32768 * 16384) == 32767
    assert narrow(-32768 * 16384) == -32768
    assert narrow(-32769 * 16384) == -32768
    assert narrow((1 << 40)) == 32767
    assert narrow(-(1 << 40)) == -32768


def test_narrow_half_way_rounds_up():
    assert narrow(8192) == 1
    assert narrow(8191) == 0
    assert narrow(-8192) == 0
    assert narrow(-8193) == -1
    assert narrow(3 * 16384 + 8192) == 4
    assert narrow(-3 * 16384 - 8192) == -3
    assert narrow(32766 * 16384 + 8192) == 32767


def test_register_fields():
    bank = tfb_model.Bank()
    bank.write("TURN_LEN", ("TURN_LEN",), 3, 5)
    assert bank.turn_len == 16
    bank.write("TURN_LEN", ("TURN_LEN",), 0x3FF, 5)
    assert bank.turn_len == 512
    bank.write("VS_COEF", (1, 1), 0xFFFFC000, 5)
    assert bank.vs_coef[1][1] == -16384
    assert bank.read("VS_COEF", (1, 1)) == 0xC000
    bank.write("FIR_COEF", (5, 0), 0x1234, 5)
    assert bank.read("FIR_COEF", (5, 0)) == 0
    assert tfb_model.id_value(5) == 0x7FB10105
    assert tfb_model.decode(0x01C) is None
    assert tfb_model.decode(0x0BC) == ("FINE_DELAY", 3)
    assert tfb_model.decode(0x0C0) is None


# datapath

def test_latency_is_15_cycles_at_zero_delay():
    s = configured("latency", cycles=2600, delays=(0, 0, 0, 0), vs=1.0, fir=(1.0,), gains=(1.0, 1.0, 1.0, 1.0))
    result = engine.run(s)
    edges = valid_edges(result)
    assert edges
    for edge in edges[:200]:
        word = edge - 14
        expected = reference_kick(s, word, (0, 0, 0, 0), 1.0, (1.0,), (1.0,) * 4, 0, 32)
        assert list(result.core_outputs[edge][2]) == expected
        assert result.core_outputs[edge][1] == s.plane[word]


@pytest.mark.parametrize("delay", [1, 2, 37, 511])
def test_delay_line_exact(delay):
    # one pickup carries a ramp; its kick word must be the ramp 2d cycles earlier
    s = configured("delay", cycles=3400, delays=(delay, 0, 0, 0), vs=1.0, fir=(1.0,), gains=(1.0, 1.0, 1.0, 1.0))
    s.positions(lambda edge, plane: [(edge * 7) % 20000 - 10000, 0, 0, 0])
    for operation in s.operations:
        if operation.address in [tfb_model.vs_coef(k, p) for k in (1, 2, 3) for p in (0, 1)]:
            operation.data = 0
    result = engine.run(s)
    edges = valid_edges(result)
    assert len(edges) > 100
    for edge in edges:
        source = edge - 14 - 2 * delay
        assert result.core_outputs[edge][2][0] == s.pos[source][0]


def test_notch_and_fir_against_formula():
    fir = (0.75, -0.5, 0.25, 0.125, -0.0625)
    gains = (0.5, -1.0, 1.5, 0.25)
    s = configured("fir", cycles=4200, turn_len=40, vs=0.3, fir=fir, gains=gains, notch=3)
    result = engine.run(s)
    edges = valid_edges(result)
    assert len(edges) > 500
    delays = [max(LAGS) - lag for lag in LAGS]
    for edge in edges:
        assert list(result.core_outputs[edge][2]) == reference_kick(s, edge - 14, delays, 0.3, fir, gains, 3, 40)


def test_saturation_reaches_the_port():
    beam = Beam(START, 32, amplitude=(30000, 30000), orbit=((0, 0),) * 4)
    s = configured("saturate", cycles=2600, vs=1.9, fir=(1.9,), gains=(1.9, 1.9, -1.9, 1.0), beam=beam)
    result = engine.run(s)
    words = [w for edge in valid_edges(result) for w in result.core_outputs[edge][2]]
    assert 32767 in words and -32768 in words


# priming

def first_valid(result, plane):
    for edge in valid_edges(result):
        if result.core_outputs[edge][1] == plane:
            return edge
    return None


def priming_marker(s, result):
    # the clean marker that starts priming: the first marker with the fill counter full
    markers = [n for n in range(START, s.core_cycles) if s.mark[n]]
    for marker in markers:
        if marker - markers[0] >= 1025:
            return marker
    raise AssertionError("no marker with a full delay line")


@pytest.mark.parametrize("notch", [0, 1, 2, 3])
@pytest.mark.parametrize("taps", [4, 5, 6])
def test_priming_turns(notch, taps):
    s = configured("prime", cycles=3200, notch=notch)
    s.fir_taps = taps
    result = engine.run(s)
    marker = priming_marker(s, result)
    for plane in (0, 1):
        turns = taps - 1 + ((notch >> plane) & 1)
        assert first_valid(result, plane) == marker + 2 * 32 * turns + plane + 14


def test_priming_waits_for_a_full_delay_line():
    # a marker sampled with the fill counter at 1023 does not start priming
    s = configured("fill", cycles=2400, turn_len=32)
    result = engine.run(s)
    marker = priming_marker(s, result)
    assert marker - START == 1088
    assert first_valid(result, 0) == marker + 2 * 32 * 4 + 14


def test_run_low_stops_kicks_two_edges_later():
    s = configured("runlow", cycles=3000)
    s.write(tfb_model.CTRL, 0, after_core=2200)
    result = engine.run(s)
    edges = valid_edges(result)
    fall = edges[-1] + 1
    clear_edge = [op for op in s.operations if op.address == tfb_model.CTRL][-1].address_edge + 1
    a = s.core_edge_after_fabric(clear_edge)
    assert fall == a + 1 + 2


# errors

def error_scenario(change):
    s = configured("errors", cycles=3600, turn_len=32)
    change(s)
    s.read(tfb_model.STATUS, after_core=3400)
    return s, engine.run(s)


def kicks_stop_after(result, edge):
    return result.core_outputs[edge + 1][0] == 1 and result.core_outputs[edge + 2][0] == 0


def test_error_plane():
    s, result = error_scenario(lambda s: s.set_plane(2501, 1))
    assert result.core.events[0] and result.core.events[0][0] == tfb_model.core_time(2502)
    assert kicks_stop_after(result, 2501)
    assert s.operations[-1].rdata & 0x02


def test_error_marker_on_v_cycle():
    s, result = error_scenario(lambda s: s.set_marker(2502, 1))
    assert [tfb_model.core_time(2503)] == result.core.events[1]
    assert not result.core.events[0]
    assert kicks_stop_after(result, 2502)
    assert s.operations[-1].rdata & 0x04


def test_error_early_marker():
    s, result = error_scenario(lambda s: s.set_marker(START + 64 * 38 + 20, 1))
    assert result.core.events[2]
    assert s.operations[-1].rdata & 0x08


def test_error_missing_marker_then_late():
    missing = START + 64 * 38

    def change(s):
        s.set_marker(missing, 0)
        s.set_marker(missing + 2, 1)
    s, result = error_scenario(change)
    assert result.core.events[3] == [tfb_model.core_time(missing + 1)]
    assert result.core.events[2][0] == tfb_model.core_time(missing + 3)
    assert kicks_stop_after(result, missing)
    assert s.operations[-1].rdata & 0x18 == 0x18


def test_error_clears_by_w1c_and_priming_restarts():
    s = configured("w1c", cycles=5200, turn_len=32)
    s.set_plane(2501, 1)
    first = s.read(tfb_model.STATUS, after_core=2700)
    s.write(tfb_model.STATUS, 0x02)
    second = s.read(tfb_model.STATUS)
    result = engine.run(s)
    assert first.rdata & 0x02 and first.mask & 0x02
    assert second.rdata & 0x02 == 0 and second.mask & 0x02
    edges = valid_edges(result)
    restart = [e for e in edges if e > 2600][0]
    assert restart - 14 - 2502 > 4 * 64


def test_plane_slip_resets_the_fill_counter():
    s = configured("slip", cycles=5000, turn_len=32)
    s.slip(2600)
    result = engine.run(s)
    assert result.core_outputs[2601][0] == 1 and result.core_outputs[2602][0] == 0
    edges = [e for e in valid_edges(result) if e > 2602]
    assert edges
    assert edges[0] - 14 - 2600 >= 1024


# swaps

def test_swap_of_gain_keeps_kicks_and_starts_at_slot_zero():
    s = configured("gain", cycles=4200)
    s.write(tfb_model.kick_gain(0, 0), to_q214(-0.5), after_core=2600, after_pending=True)
    s.write(tfb_model.kick_gain(0, 1), to_q214(-0.5))
    commit = s.commit()
    result = engine.run(s)
    core_edge = s.core_edge_after_fabric(commit.address_edge)
    marker = [n for n in range(core_edge + 1, s.core_cycles) if s.mark[n]][0]
    assert all(result.core_outputs[n][0] for n in range(marker, marker + 400))
    delays = [max(LAGS) - lag for lag in LAGS]
    before = reference_kick(s, marker - 1, delays, 0.25, (1.0,), (0.5, 0.25, -0.5, 1.0), 0, 32)
    after = reference_kick(s, marker, delays, 0.25, (1.0,), (-0.5, 0.25, -0.5, 1.0), 0, 32)
    assert list(result.core_outputs[marker - 1 + 14][2]) == before
    assert list(result.core_outputs[marker + 14][2]) == after


@pytest.mark.parametrize("address,value", [
    (tfb_model.vs_coef(2, 1), 0x1000 + 1),
    (tfb_model.dl_delay(1), 3),
    (tfb_model.TURN_LEN, 32),
    (tfb_model.NOTCH_EN, 1),
])
def test_swap_restarts_priming(address, value):
    s = configured("restart", cycles=4600)
    s.write(address, value, after_core=2600, after_pending=True)
    commit = s.commit()
    result = engine.run(s)
    core_edge = s.core_edge_after_fabric(commit.address_edge)
    marker = [n for n in range(core_edge + 1, s.core_cycles) if s.mark[n]][0]
    valid = [result.core_outputs[n][0] for n in range(marker + 14, marker + 14 + 64 * 4)]
    if address == tfb_model.TURN_LEN:
        # the same value is no change
        assert all(valid)
    else:
        assert not any(valid)


def test_commit_with_run_low_is_served_at_once():
    s = configured("runlow", cycles=1500, run=False)
    result = engine.run(s)
    core = result.core
    assert core.bank.turn_len == 32
    assert core.serve_edge is None and not core.busy


def test_double_commit_gets_error():
    s = configured("double", cycles=1500)
    s.commit(expect="ERROR")
    s.write(tfb_model.TURN_LEN, 40, expect="ERROR")
    s.write(tfb_model.CTRL, 1, expect="OKAY")
    s.write(tfb_model.TURN_LEN, 40, after_pending=True, expect="OKAY")
    engine.run(s)


# fine delay and kick_valid

def test_fine_delay_and_kick_valid():
    fine = (0, 3, 7, 1)
    s = configured("fine", cycles=3000, fine=fine)
    plain = configured("plain", cycles=3000)
    result = engine.run(s)
    reference = engine.run(plain)
    first = valid_edges(reference)[0]
    assert valid_edges(result)[0] == first + 2 * 7
    for edge in valid_edges(result):
        for kicker in range(4):
            assert result.core_outputs[edge][2][kicker] == reference.core_outputs[edge - 2 * fine[kicker]][2][kicker]


def test_interlock_acts_in_two_edges():
    s = configured("ilk", cycles=2800)
    s.interlock(2500, 0b0101)
    s.interlock(2600, 0)
    result = engine.run(s)
    assert result.core_outputs[2500][2][0] != 0 and result.core_outputs[2501][2][0] == 0
    assert result.core_outputs[2501][2][1] != 0 and result.core_outputs[2501][0] == 1
    assert result.core_outputs[2600][2][2] == 0 and result.core_outputs[2601][2][2] != 0


# AHB-Lite

def ahb_scenario():
    s = Scenario("ahb", core_cycles=600)
    s.read(tfb_model.ID, not_before=30, expect="OKAY")
    s.write(tfb_model.ID, 1, expect="ERROR")
    s.read(tfb_model.ID, expect="OKAY")
    s.read(0x01C, expect="ERROR")
    s.read(tfb_model.CTRL, size=1, expect="ERROR")
    s.read(tfb_model.CTRL + 2, expect="ERROR")
    s.write(tfb_model.TURN_COUNT, 1, expect="ERROR")
    s.write(tfb_model.fir_coef(5, 1), 0x1234, expect="OKAY")
    s.read(tfb_model.fir_coef(5, 1), expect="OKAY")
    s.write(tfb_model.vs_coef(3, 1), 0xFFFF8001, expect="OKAY")
    s.read(tfb_model.vs_coef(3, 1), expect="OKAY")
    s.nontransfer(tfb_model.vs_coef(3, 1), kind="busy", write=True)
    s.nontransfer(tfb_model.vs_coef(3, 1), kind="unselected", write=True)
    s.read(tfb_model.TURN_LEN, wait=3, expect="OKAY")
    s.read(tfb_model.COMMIT, gap=2, expect="OKAY")
    return s


def test_ahb_responses():
    s = ahb_scenario()
    result = engine.run(s)
    ops = s.operations
    assert ops[0].rdata == 0x7FB10105
    assert ops[8].rdata == 0
    assert ops[10].rdata == 0x8001
    assert ops[13].rdata == 512
    assert ops[14].rdata == 0

    # ERROR is two cycles: hreadyout low with hresp high, then both high
    edge = ops[1].address_edge
    assert result.fabric_outputs[edge][:2] == (0, 1)
    assert result.fabric_outputs[edge + 1][:2] == (1, 1)
    assert result.fabric_outputs[edge + 2][:2] == (1, 0)

    # the next address is presented in the first ERROR cycle, withdrawn, and taken after
    assert result.fabric_inputs[edge + 1]["hsel"] == 1 and result.fabric_inputs[edge + 1]["hready"] == 0
    assert result.fabric_inputs[edge + 2]["htrans"] == 0
    assert ops[2].address_edge == edge + 3

    # hrdata is zero outside the data phase of an OKAY read
    reads = {op.address_edge for op in ops if op.kind == "read" and op.response == "OKAY"}
    for m, outputs in enumerate(result.fabric_outputs):
        if m not in reads:
            assert outputs[2] == 0

    # another slave's wait states: the address is held and taken when ahb_hready rises
    edge = ops[13].address_edge
    assert [result.fabric_inputs[m]["hready"] for m in range(edge - 3, edge + 1)] == [0, 0, 0, 1]
    assert ops[14].address_edge == edge + 3


def test_read_after_write_returns_the_new_value():
    s = Scenario("raw", core_cycles=300)
    s.write(tfb_model.CTRL, 1, not_before=30)
    read = s.read(tfb_model.CTRL)
    engine.run(s)
    assert read.address_edge == 31 and read.rdata == 1


def test_commit_sets_pending_for_the_next_transfer():
    s = Scenario("pending", core_cycles=600)
    s.commit(not_before=30)
    status = s.read(tfb_model.STATUS)
    s.write(tfb_model.TURN_LEN, 100, expect="ERROR")
    late = s.read(tfb_model.STATUS, not_before=300)
    engine.run(s)
    assert status.rdata & 1 and status.mask & 1
    assert late.rdata & 1 == 0 and late.mask & 1


def test_status_after_both_resets_reads_core_reset():
    s = Scenario("status", core_cycles=400)
    early = s.read(tfb_model.STATUS, not_before=26)
    late = s.read(tfb_model.STATUS, not_before=70)
    engine.run(s)
    assert early.address_edge == 26
    assert early.mask & 0x20 == 0
    assert late.rdata == 0x20 and late.mask == 0xFFFFFFFF


def test_transfers_ignored_in_fabric_reset():
    s = Scenario("in_reset", core_cycles=400)
    s.write(tfb_model.CTRL, 1, not_before=10)
    s.write(tfb_model.TURN_LEN, 100, not_before=24)
    first = s.read(tfb_model.TURN_LEN, not_before=25)
    second = s.read(tfb_model.TURN_LEN, not_before=26)
    ctrl = s.read(tfb_model.CTRL)
    result = engine.run(s)
    assert not s.operations[0].taken and not s.operations[1].taken
    assert not first.taken and first.rdata == 0
    assert second.taken and second.rdata == 512
    assert ctrl.rdata == 0
    assert result.fabric_outputs[10] == (1, 0, 0)


# resets

def test_core_reset_alone_clears_the_active_bank():
    s = configured("core_reset", cycles=4000)
    s.core_reset(2600, 4)
    status = s.read(tfb_model.STATUS, after_core=3000)
    result = engine.run(s)
    core = result.core
    assert core.bank.turn_len == 512 and not core.bank_loaded
    assert not any(result.core_outputs[n][0] for n in range(2600, 4001))
    assert status.rdata & 0x20 and status.mask & 0x20
    assert status.rdata & tfb_model.STATUS_RUN_CORE == 0


def test_core_reset_then_commit_runs_again():
    s = configured("core_reset", cycles=5200)
    s.core_reset(2600, 4)
    s.commit(after_core=2700, after_pending=True)
    result = engine.run(s)
    assert result.core.bank.turn_len == 32
    assert any(result.core_outputs[n][0] for n in range(4000, 5201))


def test_fabric_reset_alone_keeps_the_active_bank():
    s = configured("fabric_reset", cycles=3600)
    s.fabric_reset(1900, 24)
    read = s.read(tfb_model.TURN_LEN, not_before=1926)
    result = engine.run(s)
    assert read.rdata == 512
    assert result.core.bank.turn_len == 32
    run_low = tfb_model.core_edge_after(tfb_model.fabric_fall_time(1900))
    assert not any(result.core_outputs[n][0] for n in range(run_low + 4, 3601))


def test_first_access_after_fabric_reset():
    s = Scenario("first", core_cycles=400)
    s.write(tfb_model.CTRL, 1, at=25)
    s.write(tfb_model.CTRL, 1, at=26)
    read = s.read(tfb_model.CTRL)
    engine.run(s)
    assert not s.operations[0].taken and s.operations[1].taken and read.rdata == 1


# refusals and the checks themselves

def test_short_resets_are_refused():
    s = Scenario("short", core_cycles=300)
    with pytest.raises(ScenarioError):
        s.core_reset(100, 3)
    with pytest.raises(ScenarioError):
        s.fabric_reset(10, 23)


def test_write_in_the_pending_window_is_refused():
    # find the window, then place a shadow write into it
    probe = Scenario("probe", core_cycles=600)
    probe.commit(not_before=30)
    engine.run(probe)
    for edge in range(40, 200):
        s = Scenario("window", core_cycles=600)
        s.commit(not_before=30)
        s.write(tfb_model.TURN_LEN, 40, at=edge)
        try:
            engine.run(s)
        except ScenarioError as error:
            assert "PENDING" in str(error)
            return
    pytest.fail("no write was refused")


def test_fabric_reset_near_a_core_edge_is_refused():
    # clk_fabric falls on a clk_core rise near 92 us
    s = Scenario("near", core_cycles=7200)
    edge = next(m for m in range(4000, 4800)
                if abs(tfb_model.fabric_fall_time(m) - tfb_model.core_time(
                    tfb_model.core_edge_after(tfb_model.fabric_fall_time(m) - 1))) < engine.MIN_EDGE_SPACING_PS)
    s.fabric_reset(edge, 24)
    with pytest.raises(ScenarioError):
        engine.run(s)


def test_run_length_limit():
    with pytest.raises(ScenarioError):
        Scenario("long", core_cycles=15000)


def test_wrong_expectation_fails():
    s = Scenario("wrong", core_cycles=300)
    s.read(tfb_model.ID, not_before=30, expect="ERROR")
    with pytest.raises(ScenarioError):
        engine.run(s)


def test_corrupted_delay_line_is_caught():
    # a live word that would read a word of the wrong age stops the model
    s = configured("corrupt", cycles=2600)
    original = tfb_model.Core._datapath

    def corrupting(self, edge, plane, slot, bank, run, live, notch_on):
        if edge == 2400:
            for pickup in range(4):
                for address in range(tfb_model.SLOTS):
                    entry = self.delay_lines[pickup][address]
                    if entry is not None:
                        self.delay_lines[pickup][address] = (entry[0], (entry[1][0], entry[1][1] - 2))
        return original(self, edge, plane, slot, bank, run, live, notch_on)

    tfb_model.Core._datapath = corrupting
    try:
        with pytest.raises(ModelError):
            engine.run(s)
    finally:
        tfb_model.Core._datapath = original


def test_check_fails_on_a_changed_case(tmp_path):
    runs = {"example": engine.example}
    committed = tmp_path / "committed"
    generated = tmp_path / "generated"
    gen_cases.generate(str(committed), runs, 13333)
    gen_cases.generate(str(generated), runs, 13333)
    assert gen_cases.compare(str(committed), str(generated), runs) == []

    # one expected kick word changed by one bit must be reported
    path = committed / "example" / "core.hex"
    lines = path.read_text().splitlines()
    value = int(lines[2000], 16) ^ 1
    lines[2000] = "%040x" % value
    path.write_text("\n".join(lines) + "\n")
    problems = gen_cases.compare(str(committed), str(generated), runs)
    assert len(problems) == 1 and "core.hex" in problems[0] and "line 2001" in problems[0]


def test_case_files_follow_the_format(tmp_path):
    result = engine.run(engine.example())
    engine.write_case(result, str(tmp_path))
    length = (tmp_path / "length.hex").read_text().splitlines()
    assert length[0] == engine.HEADER
    core_count, fabric_count = (int(field, 16) for field in length[1].split())
    core = (tmp_path / "core.hex").read_text().splitlines()
    fabric = (tmp_path / "fabric.hex").read_text().splitlines()
    assert core[0] == engine.HEADER and fabric[0] == engine.HEADER
    assert len(core) == core_count + 1 and len(fabric) == fabric_count + 1
    assert all(len(line) == 40 for line in core[1:])
    assert all(len(line) == 32 for line in fabric[1:])

    # check is set from the first reset on; the first core line is in reset
    first = int(core[1], 16)
    assert first >> 159 == 1 and (first >> 158) & 1 == 0
    assert (int(fabric[1], 16) >> 127) == 1


# crossings

def test_commit_is_served_at_the_first_h_cycle_after_the_synchronizer():
    for offset in range(6):
        s = Scenario("serve", core_cycles=400)
        s.turns(START, 32)
        commit = s.commit(at=30 + offset)
        result = engine.run(s)
        a = s.core_edge_after_fabric(commit.address_edge)
        served = [n for n in range(1, 400) if result.core.words[n] is not None and result.core.words[n].first]
        expected = a + 1 if s.plane[a + 1] == 0 else a + 2
        assert served == [expected]


def test_run_is_seen_by_the_word_after_the_synchronizer():
    s = configured("run_edge", cycles=3000, run=False)
    ctrl = s.write(tfb_model.CTRL, 1, after_core=1160)
    result = engine.run(s)
    a = s.core_edge_after_fabric(ctrl.address_edge + 1)
    changes = [time for time, fields in result.core.status_changes if fields[1] == 1]
    assert changes[0] == tfb_model.core_time(a + 1)


def test_first_word_after_a_core_reset():
    s = Scenario("first_word", core_cycles=200)
    s.core_reset(100, 4)
    result = engine.run(s)
    words = result.core.words
    assert words[105] is None and words[106] is not None and words[106].plane == 0
    assert words[7] is not None and words[6] is None



def held_snapshot_scenario(reset_cycles=4):
    """A plane error taken by a snapshot capture, and a core reset asserted right after that capture."""
    s = Scenario("held", core_cycles=700)
    captures = engine.run(s).core.captures
    s.turns(100, 512, end=600)
    capture = next(edge for edge in captures if edge >= 250)
    for edge in range(capture - 3, capture + 1):
        s.set_plane(edge, 1 - s.plane[edge])
    s.core_reset(capture + 1, reset_cycles)
    taken = s.fabric_edge_after_core(capture)
    status = s.read(tfb_model.STATUS, at=taken + 3)
    count = s.read(tfb_model.TURN_COUNT)
    return s, capture, status, count


def test_core_reset_keeps_a_captured_snapshot():
    s, capture, status, count = held_snapshot_scenario()
    result = engine.run(s)

    # the snapshot captured before the reset is the one that clk_fabric loads after it
    assert result.core.captures.count(capture) == 1
    modelled = result.fabric_outputs[status.address_edge][2]
    assert modelled & (1 << 1) and modelled & tfb_model.STATUS_LOCKED
    assert result.fabric_outputs[count.address_edge][2] == 1

    # the interface lets that event be lost and those fields read either value, so the bench masks them
    assert not status.mask & (1 << 1) and not status.mask & tfb_model.STATUS_LOCKED
    assert not count.mask & 1


def test_no_capture_in_a_core_reset():
    s = Scenario("in_reset", core_cycles=700)
    s.turns(100, 512, end=600)
    s.core_reset(300, 40)
    result = engine.run(s)
    core = result.core

    # no capture is taken from the assertion until the second edge after the
    # internal release (two synchronizer edges after the port's release)
    assert not [edge for edge in core.captures if 300 <= edge <= 340 + 2]
    after = [edge for edge in core.captures if edge > 340]
    assert after

    # the first snapshot after the release carries the report and the reset values
    read = s.read(tfb_model.STATUS, at=s.fabric_edge_after_core(after[0]) + 3)
    count = s.read(tfb_model.TURN_COUNT)
    result = engine.run(s)
    modelled = result.fabric_outputs[read.address_edge][2]
    assert modelled & (1 << 5) and not modelled & tfb_model.STATUS_LOCKED
    assert result.fabric_outputs[count.address_edge][2] == 0


def reported_reset_scenario(cycles, last=None):
    """CORE_RESET cleared, a core reset of `cycles` cycles, and reads every second fabric edge after it.

    With `last`, the reads end at fabric edge `last`.
    """
    s = Scenario("reported", core_cycles=1400)
    s.turns(100, 512, end=1300)
    s.write(tfb_model.STATUS, 0x20, not_before=60)
    s.core_reset(300, cycles)
    first = s.fabric_edge_after_core(300)
    if last is None:
        last = first + 500
    reads = [s.read(tfb_model.STATUS, at=edge) for edge in range(first, last + 1, 2)]
    return s, reads


@pytest.mark.parametrize("cycles", [4, 391])
def test_one_snapshot_carries_a_core_reset(cycles):
    s, reads = reported_reset_scenario(cycles)
    result = engine.run(s)
    shown = [read.address_edge for read in reads if result.fabric_outputs[read.address_edge][2] & 0x20]
    released = s.fabric_edge_after_core(300 + cycles)

    # the report arrives after the release, in the first snapshot taken after it
    assert shown and shown[0] > released
    first_after = [edge for edge in result.core.captures if edge > 300 + cycles]
    assert not [edge for edge in result.core.captures if 300 <= edge <= 300 + cycles + 2]
    assert first_after

    # cleared by W1C three cycles after it shows, it stays clear
    s, reads = reported_reset_scenario(cycles, last=shown[0])
    s.write(tfb_model.STATUS, 0x20, at=shown[0] + 3)
    later = [s.read(tfb_model.STATUS, at=edge) for edge in range(shown[0] + 5, shown[0] + 60, 2)]
    result = engine.run(s)
    assert result.fabric_outputs[shown[0]][2] & 0x20
    assert not any(result.fabric_outputs[read.address_edge][2] & 0x20 for read in later)

    # the window: CORE_RESET is certainly clear in the reset, as the W1C before it left it
    inside = [read for read in reads if read.address_edge < released]
    assert inside
    assert all(read.mask & 0x20 and not read.rdata & 0x20 for read in inside)


def test_committed_cases_match_the_model():
    assert gen_cases.main(["--check"]) == 0


# clk_core periods

def test_period_is_whole_picoseconds():
    with pytest.raises(ValueError):
        tfb_model.set_core_period(12.5)
    with pytest.raises(ValueError):
        tfb_model.set_core_period(1)
    assert tfb_model.CORE_PERIOD_PS == tfb_model.DEFAULT_CORE_PERIOD_PS


def test_scenario_runs_only_at_its_own_period():
    s = Scenario("period", core_cycles=300)
    tfb_model.set_core_period(12500)
    try:
        with pytest.raises(ScenarioError):
            engine.run(s)
    finally:
        tfb_model.set_core_period(tfb_model.DEFAULT_CORE_PERIOD_PS)


def test_schedule_at_12500_ps():
    tfb_model.set_core_period(12500)
    try:
        s = Scenario("schedule", core_cycles=800)
        # 800 cycles of 12.5 ns hold 500 clk_fabric edges from 7.7 ns on
        assert s.fabric_cycles == 500
        assert tfb_model.core_time(8) == 100000
        # every eighth clk_core edge comes 0.2 ns before a clk_fabric edge
        assert gen_cases.closest_separation(800) == 200
        assert tfb_model.fabric_time(4) - tfb_model.core_time(7) == 200
    finally:
        tfb_model.set_core_period(tfb_model.DEFAULT_CORE_PERIOD_PS)


def test_example_differs_between_periods():
    # the same scenario at 12.5 ns has fewer clk_fabric lines and its own expected values
    slow = engine.run(engine.example())
    tfb_model.set_core_period(12500)
    try:
        fast = engine.run(engine.example())
    finally:
        tfb_model.set_core_period(tfb_model.DEFAULT_CORE_PERIOD_PS)
    assert len(slow.core_lines) == len(fast.core_lines) == 3000
    assert len(fast.fabric_lines) < len(slow.fabric_lines)
    assert any(line >> 65 & 1 for line in fast.core_lines)


def test_period_folders():
    assert gen_cases.period_folder(13333).endswith(os.path.join("tests", "cases"))
    assert gen_cases.period_folder(12500).endswith(os.path.join("tests", "vectors_12500ps"))


def test_check_fails_on_a_missing_period_folder(tmp_path):
    runs = {"example": engine.example}
    generated = tmp_path / "generated"
    gen_cases.generate(str(generated), runs, 12500)
    problems = gen_cases.compare(str(tmp_path / "missing"), str(generated), runs)
    assert problems and "no committed folder" in problems[0]


def pending_probe(edge):
    s = Scenario("pending_read", core_cycles=600)
    s.commit(not_before=30)
    read = s.read(tfb_model.STATUS, at=edge)
    return s, read


def test_read_on_an_uncertain_pending_is_moved():
    # find a STATUS read that run() leaves without its PENDING bit
    for edge in range(32, 200):
        s, read = pending_probe(edge)
        engine.run(s)
        if not read.mask & tfb_model.STATUS_PENDING:
            break
    else:
        pytest.fail("no read landed on an uncertain PENDING")
    s, read = pending_probe(edge)
    read.at = None
    read.not_before = edge
    engine.run_settled(s)
    assert read.address_edge > edge and read.mask & tfb_model.STATUS_PENDING

    # with no move allowed the same scenario is refused
    s, read = pending_probe(edge)
    read.at = None
    read.not_before = edge
    with pytest.raises(ScenarioError):
        engine.run_settled(s, limit=0)


# the register read-back run

def test_readback_values_are_distinct():
    from model import scenarios
    words = scenarios.shadow_words(5)
    writes = [(address, scenarios.readback_value(address)) for address in words]
    scenarios.check_distinct_readback(writes, 5)
    assert len(words) == 38


def test_readback_check_fails_on_a_shared_value():
    # FIR_COEF tap 0 H given VS_COEF pickup 0 H's value: the two words read alike
    from model import scenarios
    writes = [(address, scenarios.readback_value(address)) for address in scenarios.shadow_words(5)]
    shared = scenarios.readback_value(tfb_model.vs_coef(0, 0))
    writes = [(address, shared if address == tfb_model.fir_coef(0, 0) else data) for address, data in writes]
    with pytest.raises(ScenarioError):
        scenarios.check_distinct_readback(writes, 5)


def test_readback_check_fails_on_a_zero():
    from model import scenarios
    writes = [(tfb_model.TURN_LEN, 300), (tfb_model.fine_delay(2), 8)]
    with pytest.raises(ScenarioError):
        scenarios.check_distinct_readback(writes, 5)


def test_readback_run_expects_each_word_its_own_value():
    # every OKAY read of a shadow word is checked in full against the value written
    from model import scenarios
    s = scenarios.register_readback()
    engine.run_settled(s)
    reads = {}
    for operation in s.operations:
        if operation.kind == "read" and operation.response == "OKAY":
            reads[operation.address] = (operation.rdata, operation.mask)
    assert reads[tfb_model.fir_coef(0, 0)] == (scenarios.readback_value(tfb_model.fir_coef(0, 0)), 0xFFFFFFFF)
    assert reads[tfb_model.fir_coef(0, 0)][0] != reads[tfb_model.vs_coef(0, 0)][0]
    for address in scenarios.shadow_words(5):
        entry = tfb_model.decode(address)
        if entry[0] == "FIR_COEF" and entry[1] >= 5:
            assert reads[address] == (0, 0xFFFFFFFF)
        else:
            assert reads[address][1] == 0xFFFFFFFF
            assert reads[address][0] != 0


def test_extra_runs_are_generated_beside_the_bench_runs():
    from model import scenarios
    runs = gen_cases.load_runs()
    assert list(runs) == list(scenarios.RUNS) + list(scenarios.EXTRA_RUNS)
    assert len(scenarios.RUNS) == 12
