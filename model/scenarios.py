from model import engine, tfb_model
from model.engine import Beam, Scenario

H = 0
V = 1
TAPS = 5

# edges are clk_core rising edges unless a name says fabric; the default core reset
# ends at edge 4, and the first word after it is sampled at edge 7
FIRST_TURN = 41

# the default fabric reset holds edges 0 to 23, and its synchronizer ignores transfers at 24 and 25
FIRST_ACCESS = 26


def q(value):
    return tfb_model.to_q214(value)


def bank(turn_len, notch=3, delays=(0, 0, 0, 0), vs=None, fir=None, gains=None, fine=(0, 0, 0, 0)):
    """A register bank as a dictionary of lists; coefficients are (H, V) pairs of Q2.14 fields."""
    zero_pairs = [(0, 0)] * 4
    return {
        "turn_len": turn_len,
        "notch": notch,
        "delays": list(delays),
        "vs": list(vs or zero_pairs),
        "fir": list(fir or [(0, 0)] * TAPS),
        "gains": list(gains or zero_pairs),
        "fine": list(fine),
    }


def program(s, settings, groups=None, **when):
    """Shadow writes of the named groups of a bank, back to back; `when` places the first one."""
    writes = []
    if groups is None or "turn_len" in groups:
        writes.append((tfb_model.TURN_LEN, settings["turn_len"]))
    if groups is None or "notch" in groups:
        writes.append((tfb_model.NOTCH_EN, settings["notch"]))
    if groups is None or "delays" in groups:
        for pickup in range(4):
            writes.append((tfb_model.dl_delay(pickup), settings["delays"][pickup]))
    if groups is None or "vs" in groups:
        for pickup in range(4):
            for plane in (H, V):
                writes.append((tfb_model.vs_coef(pickup, plane), settings["vs"][pickup][plane]))
    if groups is None or "fir" in groups:
        for tap in range(len(settings["fir"])):
            for plane in (H, V):
                writes.append((tfb_model.fir_coef(tap, plane), settings["fir"][tap][plane]))
    if groups is None or "gains" in groups:
        for kicker in range(4):
            for plane in (H, V):
                writes.append((tfb_model.kick_gain(kicker, plane), settings["gains"][kicker][plane]))
    if groups is None or "fine" in groups:
        for kicker in range(4):
            writes.append((tfb_model.fine_delay(kicker), settings["fine"][kicker]))
    operations = []
    for address, data in writes:
        operations.append(s.write(address, data, expect="OKAY", **when))
        when = {}
    return operations


def start(s, settings, **when):
    """Program a bank, commit it while RUN is clear and set RUN."""
    program(s, settings, **when)
    s.commit(expect="OKAY")
    s.write(tfb_model.CTRL, 1, expect="OKAY")


def marker(start_edge, turn_len, index):
    return start_edge + 2 * turn_len * index


def first_primed_marker(start_edge, turn_len):
    """The first marker at which priming can start: the fill counter holds 1024 before its step."""
    index = 1
    while 2 * turn_len * index - 1 < tfb_model.FILL_FULL:
        index += 1
    return marker(start_edge, turn_len, index)


def commit_for_marker(s, marker_edge, lead=24, **options):
    """A COMMIT placed so that the core serves it at the H marker at `marker_edge` (RUN set).

    lead core edges before the marker leaves room for the request's synchronizer,
    and must be shorter than one turn so that the marker before is not the one.
    """
    return s.commit(at=s.fabric_edge_after_core(marker_edge - lead), **options)


def status_round(s, bit, after_core):
    """Read STATUS once the event is certain, clear the sticky bit by W1C, read again."""
    s.read(tfb_model.STATUS, after_core=after_core, expect="OKAY")
    s.write(tfb_model.STATUS, bit, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")


def workload_beam(start_edge, turn_len, lags):
    return Beam(start_edge, turn_len, lags=lags,
                orbit=((4000, -2500), (-3100, 1800), (2600, 3300), (-4200, -1500)),
                amplitude=(2400, 1900), tune=(0.31, 0.32),
                advance=((0.0, 0.0), (0.2, 0.25), (0.45, 0.5), (0.7, 0.7)),
                noise=40, seed=7)


def workload_bank(turn_len, lags):
    longest = max(lags)
    return bank(
        turn_len,
        notch=3,
        delays=[longest - lag for lag in lags],
        vs=[(q(0.5), q(0.5)), (q(0.1545), q(0.0)), (q(-0.4755), q(-0.5)), (q(-0.1545), q(-0.1545))],
        fir=[(q(0.62), q(0.55)), (q(-0.21), q(-0.18)), (q(0.09), q(0.11)), (q(-0.04), q(-0.05)),
             (q(0.02), q(0.03))],
        gains=[(q(1.2), q(0.8)), (q(0.9), q(-1.3)), (q(-1.1), q(1.05)), (q(0.7), q(0.6))],
        fine=(0, 2, 5, 7))


def workload():
    """Realistic beam, 400 slots a turn, all units in use; the steady state gives the throughput."""
    s = Scenario("workload", core_cycles=14000)
    turn_len = 400
    lags = (0, 37, 151, 290)
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, lags))
    start(s, workload_bank(turn_len, lags), not_before=FIRST_ACCESS)

    # status and turn count while the beam runs
    for edge in range(2000, 14000, 1500):
        s.read(tfb_model.STATUS, after_core=edge, expect="OKAY")
        s.read(tfb_model.TURN_COUNT, expect="OKAY")
    return s


# core cycles of the RUN-low cases at the end of the latency run
LATENCY_RUN_LOW_CYCLES = 11600


def latency():
    """Minimum delays and a unit path, impulses after kick_valid rises; the bench measures the latency.

    From core edge 3000 on, after both resets, the directed cases of short
    RUN-low periods before a clean marker (run_low_drain).
    """
    s = Scenario("latency", core_cycles=3000 + LATENCY_RUN_LOW_CYCLES)
    turn_len = 64
    s.turns(FIRST_TURN, turn_len)
    settings = bank(
        turn_len,
        notch=0,
        vs=[(q(1.0), q(1.0))] * 4,
        fir=[(q(1.0), q(1.0))] + [(0, 0)] * (TAPS - 1),
        gains=[(q(1.0), q(1.0))] * 4)
    start(s, settings, not_before=FIRST_ACCESS)

    # notch off: kick_valid rises FIR_TAPS - 1 turns after priming starts
    valid_marker = marker(first_primed_marker(FIRST_TURN, turn_len), turn_len, TAPS - 1)

    # impulses of each pickup and plane, one word each, well apart
    impulses = {}
    first = valid_marker + 200
    values = (1000, -777, 32767, -32768)
    for pickup in range(4):
        for plane in (H, V):
            edge = first + 40 * (2 * pickup + plane)
            words = [0, 0, 0, 0]
            words[pickup] = values[pickup] if plane == H else -values[pickup] // 3
            impulses[edge] = words

    def positions(edge, plane):
        return impulses.get(edge, [0, 0, 0, 0])

    s.positions(positions, last=3000)
    run_low_drain(s, 3000)
    return s


def limits_positions(edge, plane):
    """Words from a fixed table of extremes and rounding cases, chosen per word by a hash of the edge."""
    table = (32767, -32768, 0, 1, -1, 3, -3, 16384, -16384, 8191, -8193, 12345, -23456, 32766, -32767, 2)
    words = []
    for pickup in range(4):
        index = (edge * 2654435761 + pickup * 40503 + (edge >> 5) * 97) & 0xFFFFFFFF
        words.append(table[(index >> 13) % len(table)])
    return words


def limits():
    """Delay 511, fine delay 7, saturation at both rails of every narrowing, TURN_LEN 16 and 512."""
    s = Scenario("limits", core_cycles=11200)

    # turns of 16 slots, the shortest
    short = 16
    s.turns(FIRST_TURN, short)
    s.positions(limits_positions)
    first_bank = bank(
        short,
        notch=3,
        delays=(511, 0, 1, 255),
        vs=[(-32768, 32767), (32767, -32768), (q(0.5), q(-0.5)), (-1, 1)],
        fir=[(32767, -32768), (-32768, 32767), (q(0.5), q(0.25)), (1, -1), (q(-0.25), q(1.5))],
        gains=[(32767, -32768), (-32768, 32767), (q(0.5), q(-0.5)), (1, q(1.0))],
        fine=(7, 0, 1, 6))
    start(s, first_bank, not_before=FIRST_ACCESS)

    # turns of 512 slots, the longest, from a commit served at a marker
    change = marker(FIRST_TURN, short, 110)
    second_bank = bank(
        512,
        notch=1,
        delays=(0, 511, 2, 510),
        vs=[(32767, 32767), (32767, 32767), (-32768, -32768), (q(1.0), q(-1.0))],
        fir=[(q(1.0), 32767), (q(-0.5), -32768), (32767, q(0.5)), (-32768, 0), (q(0.75), 32767)],
        gains=[(32767, 32767), (-32768, -32768), (q(-0.5), q(0.5)), (q(1.25), -1)],
        fine=(0, 7, 3, 7))
    program(s, second_bank, after_core=change - 600, after_pending=True)
    commit_for_marker(s, change, expect="OKAY")
    s.turns(change, 512)

    # register values seen after the swap
    s.read(tfb_model.TURN_LEN, after_core=change + 100, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=change + 3000, expect="OKAY")
    return s


def swaps():
    """Each register group swapped while running; priming restarts only for the four named groups."""
    s = Scenario("swaps", core_cycles=13000)
    turn_len = 32
    lags = (0, 5, 9, 20)
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, lags))
    settings = workload_bank(turn_len, lags)
    start(s, settings, not_before=FIRST_ACCESS)

    # each swap at its own marker, eight turns apart, once the kicks run
    first = marker(first_primed_marker(FIRST_TURN, turn_len), turn_len, 8)
    spacing = 2 * turn_len * 8
    changes = [
        ("fir", {"fir": [(q(0.4), q(0.3)), (q(0.2), q(-0.2)), (q(-0.1), q(0.1)), (q(0.05), q(0.0)),
                         (q(-0.02), q(0.6))]}),
        ("gains", {"gains": [(q(-0.9), q(1.1)), (q(1.5), q(0.4)), (q(0.3), q(-1.7)), (q(-0.6), q(0.9))]}),
        ("fine", {"fine": [3, 0, 7, 1]}),
        ("same delays and coefficients", {}),
        ("vs", {"vs": [(q(0.3), q(0.6)), (q(0.2), q(-0.1)), (q(-0.5), q(-0.4)), (q(0.1), q(0.2))]}),
        ("delays", {"delays": [27, 22, 18, 7], "fine": [0, 0, 0, 0]}),
        ("notch", {"notch": 2}),
        ("turn_len", {"turn_len": 40}),
    ]
    marker_edge = first
    current = dict(settings)
    turn_now = turn_len
    for name, change in changes:
        current.update(change)
        if name == "same delays and coefficients":
            groups = ("delays", "vs", "notch", "turn_len")
        else:
            groups = tuple(change.keys())
        program(s, current, groups=groups, after_core=marker_edge - 300, after_pending=True)
        commit_for_marker(s, marker_edge, expect="OKAY")
        s.read(tfb_model.STATUS, after_core=marker_edge + 80, expect="OKAY")
        if name == "turn_len":
            s.turns(marker_edge, 40)
            turn_now = 40
        marker_edge += spacing if turn_now == turn_len else 2 * 40 * 8

    # a commit that changes every group at once
    all_groups = workload_bank(40, lags)
    all_groups["notch"] = 1
    all_groups["fine"] = [1, 2, 3, 4]
    program(s, all_groups, after_core=marker_edge - 500, after_pending=True)
    commit_for_marker(s, marker_edge, lead=30, expect="OKAY")
    everything = marker_edge

    # a second COMMIT while the first is pending is refused
    double = everything + 2 * 40 * 8
    s.write(tfb_model.fine_delay(0), 2,
            after_core=double - 200, after_pending=True, expect="OKAY")
    commit_for_marker(s, double, lead=60, expect="OKAY")
    s.commit(expect="ERROR")
    s.read(tfb_model.STATUS, expect="OKAY")

    # RUN clear and no turn marker: the commit is served at the next H cycle
    quiet = double + 2 * 40 * 3
    s.write(tfb_model.CTRL, 0, after_core=quiet, expect="OKAY")
    s.turns(quiet + 80, 40, end=quiet + 80 + 2 * 40 * 3 - 1)
    for edge in range(quiet + 80, quiet + 80 + 2 * 40 * 3):
        s.set_marker(edge, 0)
    s.write(tfb_model.fine_delay(3), 5, after_core=quiet + 120, after_pending=True, expect="OKAY")
    s.commit(expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=quiet + 200, expect="OKAY")

    # markers again, errors cleared, RUN set
    s.turns(quiet + 80 + 2 * 40 * 3, 40)
    s.write(tfb_model.STATUS, 0x3E, after_core=quiet + 80 + 2 * 40 * 4, expect="OKAY")
    s.write(tfb_model.CTRL, 1, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=quiet + 80 + 2 * 40 * 12, expect="OKAY")
    return s


def errors():
    """Every error event raised, read in STATUS, cleared by W1C; STATUS after reset."""
    s = Scenario("errors", core_cycles=11000)
    turn_len = 64
    turn = 2 * turn_len
    lags = (0, 3, 7, 12)

    # STATUS after both resets: first at once, then once the snapshot is certain
    s.read(tfb_model.STATUS, at=FIRST_ACCESS, expect="OKAY")
    s.read(tfb_model.STATUS, not_before=FIRST_ACCESS + 40, expect="OKAY")
    s.write(tfb_model.STATUS, 0x20, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # the kicks run before each error, so that each one is seen to stop them
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, lags))
    start(s, workload_bank(turn_len, lags))
    running = marker(first_primed_marker(FIRST_TURN, turn_len), turn_len, 7)

    # marker on a V cycle
    edge = running + 21
    s.set_marker(edge, 1)
    status_round(s, 1 << 2, edge + 60)

    # early marker, 10 slots into the turn; the regular marker after it is early as well
    edge = running + 7 * turn + 20
    s.set_marker(edge, 1)
    status_round(s, 1 << 3, edge + 60)

    # missing marker, then the late marker that follows
    edge = running + 14 * turn
    s.set_marker(edge, 0)
    status_round(s, 1 << 4, edge + 60)
    status_round(s, 1 << 3, edge + turn + 60)

    # late marker, two slots after its place
    edge = running + 22 * turn
    s.set_marker(edge, 0)
    s.set_marker(edge + 4, 1)
    s.read(tfb_model.STATUS, after_core=edge + 70, expect="OKAY")
    s.write(tfb_model.STATUS, (1 << 3) | (1 << 4), expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # plane out of phase in one V word; the fill counter starts again
    edge = running + 30 * turn + 33
    s.set_plane(edge, 0)
    status_round(s, 1 << 1, edge + 60)

    # plane slip: every word out of phase until the next marker, an H marker in a V cycle, sets the phase
    edge = running + 45 * turn + 50
    s.slip(edge)
    status_round(s, 1 << 1, edge + turn + 60)
    s.read(tfb_model.STATUS, after_core=edge + 13 * turn, expect="OKAY")
    return s


def single_word_run_gap(s, not_before, first_word, plane):
    """CTRL writes of 0 at fabric edge m and 1 at m + 1 that leave the core's RUN low for exactly one word.

    RUN falls at fabric edge m + 1 and rises at m + 2, so the core runs without
    it for the words sampled at edges a + 1 .. b, a and b being the first core
    edges after those fabric edges. Returns m and the edge of the one word,
    whose expected plane (counted from `first_word`, an H cycle) is `plane`.
    """
    edge = not_before
    while True:
        low_from = s.core_edge_after_fabric(edge + 1)
        high_from = s.core_edge_after_fabric(edge + 2)
        if high_from - low_from == 1 and (high_from - first_word) % 2 == plane:
            return edge, high_from
        edge += 1


def run_gap(s, edge):
    s.write(tfb_model.CTRL, 0, at=edge, expect="OKAY")
    s.write(tfb_model.CTRL, 1, at=edge + 1, expect="OKAY")


def startup():
    """Closed orbit from reset on; every kick word checked through priming, a core reset and RUN off and on.

    A second core reset is followed by commits before the first marker, which
    the core's RUN, low for a single word, serves in an H cycle and not in a V cycle.
    """
    s = Scenario("startup", core_cycles=13300)
    turn_len = 64
    lags = (0, 140, 230, 300)
    beam = Beam(FIRST_TURN, turn_len, lags=lags,
                orbit=((6000, -5200), (-4800, 3900), (5500, 4700), (-6100, -3300)),
                amplitude=(300, 200), tune=(0.28, 0.19), noise=8, seed=3)
    s.turns(FIRST_TURN, turn_len)
    s.beam(beam)

    # notch on in H only, so H needs one turn more than V; RUN set before the delay lines are full
    settings = bank(
        turn_len,
        notch=1,
        delays=[300 - lag for lag in lags],
        vs=[(q(0.7), q(0.6)), (q(0.5), q(-0.4)), (q(-0.6), q(0.5)), (q(0.4), q(0.45))],
        fir=[(q(0.8), q(0.7)), (q(0.6), q(0.5)), (q(0.5), q(0.4)), (q(0.4), q(0.3)), (q(0.3), q(0.2))],
        gains=[(q(1.0), q(1.0)), (q(-1.0), q(0.5)), (q(0.5), q(-1.5)), (q(1.5), q(0.25))],
        fine=(0, 1, 0, 2))
    start(s, settings, not_before=FIRST_ACCESS)
    s.read(tfb_model.STATUS, after_core=600, expect="OKAY")

    # core reset alone while the kicks run; the shadow bank still holds the settings
    reset_edge = 3001
    s.core_reset(reset_edge, 4)
    s.read(tfb_model.STATUS, after_core=reset_edge + 100, expect="OKAY")
    s.commit(after_core=reset_edge + 300, after_pending=True, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=reset_edge + 400, expect="OKAY")

    # RUN off and on again: priming starts over
    s.write(tfb_model.CTRL, 0, after_core=6800, expect="OKAY")
    s.write(tfb_model.CTRL, 1, after_core=7000, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=9000, expect="OKAY")

    # core reset alone while the kicks run, with the markers held off until edge resumed
    reset_edge = 9601
    first_word = reset_edge + 6
    resumed = marker(FIRST_TURN, turn_len, 79)
    for edge in range(reset_edge, resumed):
        s.set_marker(edge, 0)
    s.core_reset(reset_edge, 4)

    # unlocked, the expected plane alternates from H at the first word after the reset
    s.commit(after_core=first_word, after_pending=True, expect="OKAY")
    s.write(tfb_model.kick_gain(0, H), q(-0.75), after_core=first_word + 60, after_pending=True, expect="OKAY")
    s.commit(expect="OKAY")

    # the core's RUN low for one H cycle serves the pending commit
    gap, word = single_word_run_gap(s, s.fabric_edge_after_core(first_word + 140), first_word, H)
    run_gap(s, gap)
    s.read(tfb_model.STATUS, after_core=word + 120, expect="OKAY")
    s.write(tfb_model.kick_gain(1, V), q(1.25), after_pending=True, expect="OKAY")
    s.commit(expect="OKAY")

    # low for one V cycle, it does not; the marker at edge resumed serves it
    gap, word = single_word_run_gap(s, s.fabric_edge_after_core(word + 220), first_word, V)
    run_gap(s, gap)
    s.read(tfb_model.STATUS, after_core=word + 120, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=resumed + 200, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=13000, expect="OKAY")
    return s


def interlock():
    """Each interlock bit set and released, single-edge pulses in both planes, all bits."""
    s = Scenario("interlock", core_cycles=4000)
    turn_len = 32
    lags = (0, 3, 7, 12)
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, lags))
    start(s, workload_bank(turn_len, lags), not_before=FIRST_ACCESS)

    # before the kicks run
    s.interlock(600, 0x5)
    s.interlock(640, 0x0)

    first = marker(first_primed_marker(FIRST_TURN, turn_len), turn_len, 6)
    events = []
    edge = first
    for bit in range(4):
        events.append((edge, 1 << bit))
        events.append((edge + 30, 0))
        edge += 60
    for bit in range(4):
        events.append((edge, 1 << bit))
        events.append((edge + 1, 0))
        events.append((edge + 9, 1 << bit))
        events.append((edge + 10, 0))
        edge += 20
    events.append((edge, 0xF))
    events.append((edge + 100, 0x0))
    edge += 130
    for step in range(16):
        events.append((edge + step, step ^ 0x9))
    events.append((edge + 16, 0))
    for when, value in events:
        s.interlock(when, value)

    # held long enough for STATUS to show it
    held = edge + 100
    s.interlock(held, 0xA)
    s.read(tfb_model.STATUS, after_core=held + 60, expect="OKAY")
    s.interlock(held + 150, 0x0)
    s.read(tfb_model.STATUS, after_core=held + 220, expect="OKAY")
    return s


def ahb():
    """Every AHB-Lite response, back-to-back transfers, wait states from another slave, IDLE and BUSY."""
    s = Scenario("ahb", core_cycles=6000)
    turn_len = 64
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, (0, 3, 7, 12)))

    # reset values of every register
    s.read(tfb_model.ID, at=FIRST_ACCESS, expect="OKAY")
    for address in (tfb_model.CTRL, tfb_model.COMMIT, tfb_model.TURN_COUNT, tfb_model.TURN_LEN,
                    tfb_model.NOTCH_EN):
        s.read(address, expect="OKAY")
    for index in range(4):
        s.read(tfb_model.dl_delay(index), expect="OKAY")
        s.read(tfb_model.fine_delay(index), expect="OKAY")
        for plane in (H, V):
            s.read(tfb_model.vs_coef(index, plane), expect="OKAY")
            s.read(tfb_model.kick_gain(index, plane), expect="OKAY")
    for tap in range(6):
        for plane in (H, V):
            s.read(tfb_model.fir_coef(tap, plane), expect="OKAY")

    # all ones into every shadow field, each read right after its write
    shadows = [tfb_model.TURN_LEN, tfb_model.NOTCH_EN]
    shadows += [tfb_model.dl_delay(k) for k in range(4)]
    shadows += [tfb_model.vs_coef(k, p) for k in range(4) for p in (H, V)]
    shadows += [tfb_model.fir_coef(j, p) for j in range(6) for p in (H, V)]
    shadows += [tfb_model.kick_gain(k, p) for k in range(4) for p in (H, V)]
    shadows += [tfb_model.fine_delay(k) for k in range(4)]
    for address in shadows:
        s.write(address, 0xFFFFFFFF, expect="OKAY")
        s.read(address, expect="OKAY")

    # turn length clamped to 16 .. 512
    for value in (0, 15, 16, 17, 511, 512, 513, 0x3FF, 0x400 | 100):
        s.write(tfb_model.TURN_LEN, value, expect="OKAY")
        s.read(tfb_model.TURN_LEN, expect="OKAY")

    # CTRL and COMMIT fields
    s.write(tfb_model.CTRL, 0xFFFFFFFE, gap=2, expect="OKAY")
    s.read(tfb_model.CTRL, expect="OKAY")
    s.write(tfb_model.CTRL, 0, expect="OKAY")
    s.read(tfb_model.COMMIT, expect="OKAY")

    # ERROR: unmapped addresses
    for address in (0x01C, 0x030, 0x03C, 0x0C0, 0x0FC, 0x100, 0x400, 0x800, 0xFFC):
        s.read(address, expect="ERROR")
        s.write(address, 0x12345678, expect="ERROR")

    # ERROR: sizes other than word and misaligned addresses
    for size in (0, 1, 3, 4, 7):
        s.read(tfb_model.CTRL, size=size, expect="ERROR")
        s.write(tfb_model.TURN_LEN, 100, size=size, expect="ERROR")
    for address in (tfb_model.CTRL + 1, tfb_model.CTRL + 2, tfb_model.CTRL + 3, tfb_model.TURN_LEN + 2):
        s.read(address, expect="ERROR")
        s.write(address, 1, expect="ERROR")

    # ERROR: read-only registers
    s.write(tfb_model.ID, 0, expect="ERROR")
    s.write(tfb_model.TURN_COUNT, 0xFFFF, expect="ERROR")
    s.read(tfb_model.ID, expect="OKAY")
    s.read(tfb_model.TURN_COUNT, expect="OKAY")

    # ERROR followed at once by a transfer, with gaps of 0, 1 and 2
    for gap in (0, 1, 2):
        s.write(0x200, 1, expect="ERROR")
        s.read(tfb_model.TURN_LEN, gap=gap, expect="OKAY")

    # wait states of another slave before reads, writes and an ERROR
    s.write(tfb_model.dl_delay(2), 77, wait=1, expect="OKAY")
    s.read(tfb_model.dl_delay(2), wait=2, expect="OKAY")
    s.read(0x0C4, wait=3, expect="ERROR")
    s.write(tfb_model.dl_delay(3), 88, wait=1, expect="OKAY")
    s.read(tfb_model.dl_delay(3), expect="OKAY")

    # IDLE, BUSY and an unselected NONSEQ are not taken, reads or writes
    s.write(tfb_model.dl_delay(1), 5, gap=1, expect="OKAY")
    for kind in ("idle", "busy", "unselected"):
        s.nontransfer(tfb_model.dl_delay(1), kind=kind, write=True)
        s.nontransfer(tfb_model.COMMIT, kind=kind, write=True)
        s.nontransfer(tfb_model.STATUS, kind=kind, write=False)
    s.read(tfb_model.dl_delay(1), expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # a usable bank, committed while RUN is clear, then RUN
    settings = workload_bank(turn_len, (0, 3, 7, 12))
    program(s, settings, after_pending=True)
    s.write(tfb_model.fir_coef(5, H), 0x1234, expect="OKAY")
    s.commit(expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")
    s.write(tfb_model.CTRL, 1, after_pending=True, expect="OKAY")

    # while a commit waits for its marker: shadow writes and COMMIT refused, CTRL and STATUS taken
    pending_at = 2600
    s.commit(after_core=pending_at, after_pending=True, expect="OKAY")
    s.write(tfb_model.TURN_LEN, 64, expect="ERROR")
    s.write(tfb_model.fir_coef(1, V), 0x100, expect="ERROR")
    s.commit(expect="ERROR")
    s.read(tfb_model.STATUS, expect="OKAY")
    s.write(tfb_model.CTRL, 1, expect="OKAY")
    s.write(tfb_model.STATUS, 0x3E, expect="OKAY")
    s.read(tfb_model.TURN_LEN, expect="OKAY")
    s.write(tfb_model.fine_delay(0), 3, wait=2, expect="ERROR")
    s.write(tfb_model.ID, 1, expect="ERROR")
    s.read(tfb_model.COMMIT, expect="OKAY")

    # after the commit has returned, shadow writes are taken again
    s.write(tfb_model.fine_delay(0), 3, after_pending=True, expect="OKAY")
    s.read(tfb_model.fine_delay(0), expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # back-to-back traffic while the beam runs
    for index in range(20):
        address = tfb_model.kick_gain(index % 4, index % 2)
        s.write(address, (index * 1999) & 0xFFFF, expect="OKAY")
        s.read(address, expect="OKAY")
        s.read(tfb_model.TURN_COUNT, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=5500, expect="OKAY")
    return s


def fabric_reset_allowed(s, edge):
    """False where the engine refuses a fabric reset: asserted within 0.5 ns of a clk_core edge."""
    time = tfb_model.fabric_fall_time(edge)
    nearest = tfb_model.core_edge_after(time)
    for n in (nearest - 1, nearest):
        if n >= 1 and abs(tfb_model.core_time(n) - time) < 500:
            return False
    return True


def resets():
    """Each reset alone, mid-operation, at its minimum length, together, and in each cycle of a commit."""
    s = Scenario("resets", core_cycles=14000)
    turn_len = 16
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, (0, 1, 2, 3)))
    settings = workload_bank(turn_len, (0, 1, 2, 3))
    start(s, settings, not_before=FIRST_ACCESS)

    # core reset alone while the kicks run, then an H marker at the first sampled edge after it
    running = marker(first_primed_marker(FIRST_TURN, turn_len), turn_len, 8)
    edge = running + 11
    s.core_reset(edge, 4)
    s.turns(edge + 6, turn_len)
    s.read(tfb_model.STATUS, after_core=edge + 4, expect="OKAY")
    s.commit(after_core=edge + 60, after_pending=True, expect="OKAY")

    # fabric reset alone in the middle of back-to-back traffic, then transfers from its first cycle after
    traffic = s.fabric_edge_after_core(running + 1500)
    for index in range(12):
        if index == 0:
            s.write(tfb_model.kick_gain(0, H), 0x1000 + index, not_before=traffic)
        else:
            s.write(tfb_model.kick_gain(0, H), 0x1000 + index)
        s.read(tfb_model.kick_gain(0, H))
    reset_at = traffic + 9
    while not fabric_reset_allowed(s, reset_at):
        reset_at += 1
    s.fabric_reset(reset_at, 24)
    s.write(tfb_model.kick_gain(1, V), 0x111, at=reset_at + 24)
    s.write(tfb_model.kick_gain(2, V), 0x222)
    s.write(tfb_model.kick_gain(3, V), 0x333)
    s.read(tfb_model.kick_gain(1, V), expect="OKAY")
    s.read(tfb_model.kick_gain(2, V), expect="OKAY")
    s.read(tfb_model.kick_gain(3, V), expect="OKAY")
    program(s, settings, after_core=s.core_edge_after_fabric(reset_at + 24) + 10, after_pending=True)
    s.commit(expect="OKAY")
    s.write(tfb_model.CTRL, 1, expect="OKAY")

    # both resets together, at their minimum lengths
    together = running + 2200
    fabric_edge = s.fabric_edge_after_core(together)
    while not fabric_reset_allowed(s, fabric_edge):
        fabric_edge += 1
    core_edge = s.core_edge_after_fabric(fabric_edge)
    s.core_reset(core_edge, 4)
    s.fabric_reset(fabric_edge, 24)
    s.turns(core_edge + 6, turn_len)
    s.read(tfb_model.STATUS, at=fabric_edge + 24)
    s.read(tfb_model.STATUS, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")
    start(s, settings, after_core=core_edge + 40)

    # a core reset in each clk_core cycle of a commit served while RUN is clear
    sweep = together + 500
    s.write(tfb_model.CTRL, 0, after_core=sweep - 100, expect="OKAY")
    core_offsets = range(0, 35)
    for offset in core_offsets:
        base = sweep + 160 * offset
        commit_edge = s.fabric_edge_after_core(base)
        s.commit(at=commit_edge, after_pending=True, expect="OKAY")
        reset_edge = s.core_edge_after_fabric(commit_edge) + offset
        s.core_reset(reset_edge, 4)

        # the first H marker from the first edge after the reset (ignored) to the fifth
        s.turns(reset_edge + 4 + (offset % 5), turn_len)
        s.read(tfb_model.STATUS, after_core=reset_edge + 4, expect="OKAY")
        s.commit(after_core=reset_edge + 40, after_pending=True, expect="OKAY")
        s.read(tfb_model.STATUS, after_core=reset_edge + 100, expect="OKAY")

    # a fabric reset in each clk_fabric cycle of a commit
    sweep_fabric = s.fabric_edge_after_core(sweep + 160 * len(core_offsets) + 100)
    for offset in range(0, 24):
        base = sweep_fabric + 70 * offset
        s.commit(at=base, after_pending=True, expect="OKAY")
        reset_at = base + offset
        if not fabric_reset_allowed(s, reset_at):
            reset_at += 1
        s.fabric_reset(reset_at, 24)
        s.read(tfb_model.STATUS, at=reset_at + 24)
        s.write(tfb_model.TURN_LEN, turn_len, not_before=reset_at + 26, after_pending=True, expect="OKAY")
        s.commit(expect="OKAY")
        s.read(tfb_model.TURN_LEN, expect="OKAY")
    return s


def review_priming():
    """After a plane slip priming waits for 512 slots of clean writes; kick_valid waits for the fine delay."""
    s = Scenario("review_priming", core_cycles=5200)
    turn_len = 64
    turn = 2 * turn_len
    lags = (0, 0, 0, 0)
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, lags))

    # every delay line at 500 slots, notch on, fine delays 7 and 0 on kickers 0 and 1
    settings = workload_bank(turn_len, lags)
    settings["delays"] = [500, 500, 500, 500]
    settings["fine"] = [7, 0, 3, 5]
    start(s, settings, not_before=FIRST_ACCESS)

    # slip two edges after a marker; every word is out of phase until the marker one edge late
    slipped = marker(FIRST_TURN, turn_len, 20)
    s.slip(slipped + 2)
    s.read(tfb_model.STATUS, after_core=slipped + turn + 60, expect="OKAY")
    s.write(tfb_model.STATUS, 1 << 1, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # the exchanged words leave the delay lines about 1000 edges after the slip, while kick_valid is low
    s.read(tfb_model.STATUS, after_core=slipped + 1000, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=slipped + 2 * turn + 2000, expect="OKAY")
    return s


def commit_window_edge(s, marker_edge):
    """The first address phase after the fabric has dropped the request of a commit served at `marker_edge`.

    The acknowledge rises at core edge marker_edge + 13 and is taken by the
    first fabric edge after it; two synchronizer flops later the request falls.
    STATUS.PENDING stays set for a few more fabric cycles, until the core's
    acknowledge has fallen and that has come through the same flops.
    """
    taken = s.fabric_edge_after_core(marker_edge + 13)
    return taken + 3


def review_commit():
    """FIR doubled and gains halved at once; COMMIT while the acknowledge is up; RUN cleared while pending."""
    s = Scenario("review_commit", core_cycles=4400)
    turn_len = 32
    turn = 2 * turn_len
    lags = (0, 5, 9, 20)
    s.turns(FIRST_TURN, turn_len)
    s.beam(workload_beam(FIRST_TURN, turn_len, lags))
    settings = workload_bank(turn_len, lags)
    start(s, settings, not_before=FIRST_ACCESS)

    # FIR doubled and gains halved at one marker while the kicks run
    doubled = marker(first_primed_marker(FIRST_TURN, turn_len), turn_len, 8)
    settings = dict(settings)
    settings["fir"] = [(2 * h, 2 * v) for h, v in settings["fir"]]
    settings["gains"] = [(h // 2, v // 2) for h, v in settings["gains"]]
    program(s, settings, groups=("fir", "gains"), after_core=doubled - 300, after_pending=True)
    commit_for_marker(s, doubled, expect="OKAY")

    # a COMMIT after the request has fallen, while the acknowledge is still high, is refused
    s.commit(at=commit_window_edge(s, doubled), expect="ERROR")

    # software retries once PENDING has cleared, with one gain changed so that the service shows
    retried = doubled + 4 * turn
    settings["gains"] = [settings["gains"][0], settings["gains"][1], settings["gains"][2], (q(-0.8), q(0.45))]
    program(s, settings, groups=("gains",), after_core=retried - 300, after_pending=True)
    commit_for_marker(s, retried, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=retried + 200, expect="OKAY")

    # COMMIT with RUN set, then the markers stop; clearing RUN while PENDING is set is taken
    quiet = retried + 8 * turn
    settings["fine"] = [1, 6, 0, 3]
    program(s, settings, groups=("fine",), after_core=quiet - 300, after_pending=True)
    s.commit(after_core=quiet - 60, expect="OKAY")
    for edge in range(quiet, quiet + 12 * turn):
        s.set_marker(edge, 0)
    s.read(tfb_model.STATUS, after_core=quiet + 100, expect="OKAY")
    s.write(tfb_model.CTRL, 0, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=quiet + 300, expect="OKAY")
    s.write(tfb_model.kick_gain(0, H), q(0.6), expect="OKAY")
    s.read(tfb_model.kick_gain(0, H), expect="OKAY")

    # markers again, errors cleared, RUN set: the kicks use the bank served without markers
    s.write(tfb_model.STATUS, 0x3E, after_core=quiet + 12 * turn + 100, expect="OKAY")
    s.write(tfb_model.CTRL, 1, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=quiet + 12 * turn + 1000, expect="OKAY")
    return s


def fabric_fall_before(s, core_edge):
    """The fabric edge whose falling edge is the last one before `core_edge` in its clk_core cycle, or None."""
    edge = s.fabric_edge_after_core(core_edge)
    while tfb_model.fabric_fall_time(edge) > tfb_model.core_time(core_edge):
        edge -= 1
    asserted = tfb_model.fabric_fall_time(edge)
    if asserted < tfb_model.core_time(core_edge - 1):
        return None
    return edge


def fabric_reset_before(s, core_edge):
    """A fabric reset of minimum length asserted at the last falling clk_fabric edge before `core_edge`."""
    edge = fabric_fall_before(s, core_edge)
    if edge is None:
        raise tfb_model.ScenarioError("%s: no falling clk_fabric edge just before core edge %d"
                                      % (s.name, core_edge))
    s.fabric_reset(edge, 24)
    return edge


def review_reset_first_turn(s, turn_len, indices):
    """The first turn start from FIRST_TURN on at which both served markers have the fabric edges they need.

    The reset of case `offset` is asserted at a falling clk_fabric edge in the
    clk_core cycle before edge marker + offset. At 13.333 ns FIRST_TURN has
    them; at 12.5 ns a 32-slot turn is exactly 40 clk_fabric cycles, so every
    marker has the same phase and three clk_core cycles in eight hold no
    falling clk_fabric edge: the turns then start a few edges later.
    """
    first_turn = FIRST_TURN
    while True:
        edges_found = True
        for index, offset in indices:
            served = marker(first_turn, turn_len, index)
            if fabric_fall_before(s, served + offset) is None:
                edges_found = False
        if edges_found:
            return first_turn
        first_turn += 1
        if first_turn > FIRST_TURN + 2 * turn_len:
            raise tfb_model.ScenarioError("%s: no turn start gives both reset cases" % s.name)


# core cycles of the snapshot cases and of the core-reset report cases at the end of the review_reset run
REVIEW_RESET_SNAPSHOT_CYCLES = 1400
REVIEW_RESET_REPORT_CYCLES = 3800


def review_reset():
    """Fabric resets asserted around the edge that serves a commit; the core keeps the complete bank.

    From core edge 4300 on, after both resets, the directed cases of a core
    reset between a status snapshot's capture and its load (snapshot_reset);
    from core edge 5700 on, after both resets again, the cases of one core
    reset reported by one snapshot (core_reset_report).
    """
    report_base = 4300 + REVIEW_RESET_SNAPSHOT_CYCLES
    s = Scenario("review_reset", core_cycles=report_base + REVIEW_RESET_REPORT_CYCLES)
    turn_len = 32
    lags = (0, 5, 9, 20)
    first_turn = review_reset_first_turn(s, turn_len, ((30, 0), (48, 1)))
    s.turns(first_turn, turn_len)
    s.beam(workload_beam(first_turn, turn_len, lags))
    start(s, workload_bank(turn_len, lags), not_before=FIRST_ACCESS)

    # two more banks, each different from the one before in every group but TURN_LEN
    second = bank(
        turn_len,
        notch=1,
        delays=[27 - lag for lag in lags],
        vs=[(q(0.3), q(0.6)), (q(0.2), q(-0.1)), (q(-0.5), q(-0.4)), (q(0.1), q(0.2))],
        fir=[(q(0.4), q(0.3)), (q(0.2), q(-0.2)), (q(-0.1), q(0.1)), (q(0.05), q(0.02)), (q(-0.02), q(0.06))],
        gains=[(q(-0.9), q(1.1)), (q(1.5), q(0.4)), (q(0.3), q(-1.7)), (q(-0.6), q(0.9))],
        fine=(3, 0, 7, 1))
    third = workload_bank(turn_len, lags)
    third["notch"] = 2
    third["fine"] = [2, 5, 0, 6]

    # the request falls in the cycle before the marker's edge, where it is already in the first synchronizer
    # flop, and then 1.3 ns before the edge after the marker's; the loads run for 12 edges after each
    cases = ((marker(first_turn, turn_len, 30), 0, second), (marker(first_turn, turn_len, 48), 1, third))
    for served, offset, settings in cases:
        program(s, settings, after_core=served - 400, after_pending=True)
        commit_for_marker(s, served, expect="OKAY")
        reset_at = fabric_reset_before(s, served + offset)
        s.read(tfb_model.STATUS, at=reset_at + 26, expect="OKAY")

        # RUN again without a commit: the kicks show the new bank
        s.write(tfb_model.CTRL, 1, after_core=served + 200, expect="OKAY")
        for address in (tfb_model.TURN_LEN, tfb_model.kick_gain(0, H), tfb_model.fine_delay(2)):
            s.read(address, expect="OKAY")
        s.read(tfb_model.STATUS, after_core=served + 1000, expect="OKAY")
    snapshot_reset(s, 4300)
    core_reset_report(s, report_base)
    return s


def segment_start(s, base):
    """Both resets after core edge `base`, placed as a run's first ones, and the inputs cleared as at a run's start.

    A directed case appended to a run starts here as it would in a run of its
    own: the core reset holds edges base + 1 to base + 4, the fabric reset the
    24 clk_fabric edges from the first after edge `base`, and the pickups,
    planes and markers from edge base + 1 on are 0. Returns the segment's first
    turn edge and its first clk_fabric edge for a transfer, the run's
    FIRST_TURN and FIRST_ACCESS moved to the segment.
    """
    s.core_reset(base + 1, engine.MIN_CORE_RESET)
    fabric_first = s.fabric_edge_after_core(base)
    s.fabric_reset(fabric_first, engine.MIN_FABRIC_RESET)
    for edge in range(base + 1, s.core_cycles + 1):
        s.set_marker(edge, 0)
        s.set_plane(edge, 0)
    s.positions(lambda edge, plane: [0, 0, 0, 0], first=base + 1)
    return base + FIRST_TURN, fabric_first + FIRST_ACCESS


def run_low_positions(edge, plane):
    """A different pu_pos0 in every word (an odd multiple of the edge, modulo 2^16); the other pickups vary too."""
    words = [tfb_model.to_signed16(edge * 40503 + 12345)]
    for pickup in range(1, 4):
        words.append(tfb_model.to_signed16(edge * 2654435761 >> (4 * pickup)))
    return words


def core_edge_taking(s, core_edge):
    """The fabric edge whose change the clk_core edge `core_edge` is the first to take, or None."""
    fabric_edge = max(0, s.fabric_edge_after_core(core_edge) - 3)
    while s.core_edge_after_fabric(fabric_edge) <= core_edge:
        if s.core_edge_after_fabric(fabric_edge) == core_edge:
            return fabric_edge
        fabric_edge += 1
    return None


def run_low_gap(s, words, before, marker_edge, turn_len, earliest):
    """CTRL writes that leave the core's RUN low for `words` words, its last edge about `before` edges before a marker.

    A CTRL write whose address phase ends at fabric edge m takes effect at m + 1.
    With CTRL = 0 at m and CTRL = 1 at m + k, the first clk_core edges after
    fabric edges m + 1 and m + k + 1 are a and b: the words sampled at edges
    a + 1 .. b are processed with RUN low, at the edges a + 2 .. b + 1. The
    last of these is placed at M - before, M being one of the next three
    markers from `marker_edge` on, with a not before `earliest`. At 13.333 ns
    the three markers give every phase. At 12.5 ns a 16-slot turn is exactly
    20 clk_fabric cycles and three clk_core edges in eight follow no clk_fabric
    edge, so where the phase does not allow it the nearest distance that does
    is taken. Returns M, the distance, m and k.
    """
    for shift in (0, 1, -1, 2, -2, 3, -3):
        distance = before + shift
        candidate = marker_edge
        for _ in range(3):
            last_low = candidate - distance
            high_from = last_low - 1
            low_from = high_from - words
            while low_from < earliest:
                candidate += 2 * turn_len
                last_low = candidate - distance
                high_from = last_low - 1
                low_from = high_from - words
            falls = core_edge_taking(s, low_from)
            rises = core_edge_taking(s, high_from)
            if falls is not None and rises is not None and rises > falls:
                return candidate, distance, falls - 1, rises - falls
            candidate += 2 * turn_len
    raise tfb_model.ScenarioError("%s: no CTRL writes give %d words with RUN low near %d edges before a marker"
                                  % (s.name, words, before))


def run_low_drain(s, base):
    """RUN low for 1 to 40 words ending just before a clean marker; every valid kick word is a known pickup word.

    A segment from core edge `base` on, after both resets. With a unit path
    from pu_pos0 to every kicker, kick word k after edge E is the pu_pos0 of
    edge E - 14 - 2 x FINE_DELAY[k]. Words sampled before RUN fell leave as
    valid kicks after the marker that primes again, while the datapath must
    keep them in step with their tags. Returns the last edge that the cases use.
    """
    first_turn, first_access = segment_start(s, base)
    turn_len = 16
    turn = 2 * turn_len
    s.turns(first_turn, turn_len)
    s.positions(run_low_positions, first=base + 1)
    unit = q(1.0)
    settings = bank(
        turn_len,
        notch=0,
        vs=[(unit, unit), (0, 0), (0, 0), (0, 0)],
        fir=[(unit, unit)] + [(0, 0)] * (TAPS - 1),
        gains=[(unit, unit)] * 4,
        fine=(0, 1, 2, 7))
    start(s, settings, not_before=first_access)

    # (words with RUN low, edges from the last of them to the marker); first the single word 8 edges before
    # it, written as two back-to-back transfers, then single words at every distance from the marker's own
    # word to beyond the pipeline, pairs at every fourth, then longer periods around the 31-edge drain of
    # the datapath, at the drain's edge at two distances
    cases = [(1, 8)]
    cases += [(1, before) for before in range(-1, 15) if before != 8]
    cases += [(2, before) for before in range(0, 14, 4)]
    cases += [(words, before) for words in (3, 4, 6, 8, 10) for before in (2, 5)]
    cases += [(words, 2) for words in (12, 24, 30, 31, 32, 33, 40)]
    cases += [(31, 4), (32, 4)]

    # each period once the kicks are steady: priming restarts at the marker, the words are live four
    # turns later, and the fine delay of 7 slots needs 14 edges more
    marker_edge = marker(first_primed_marker(first_turn, turn_len), turn_len, 1)
    earliest = marker(first_primed_marker(first_turn, turn_len), turn_len, 6)
    placed = set()
    for words, before in cases:
        marker_edge, distance, fall, steps = run_low_gap(s, words, before, marker_edge, turn_len, earliest)
        if (words, distance) in placed:
            continue
        placed.add((words, distance))
        s.write(tfb_model.CTRL, 0, at=fall, expect="OKAY")
        s.write(tfb_model.CTRL, 1, at=fall + steps, expect="OKAY")
        earliest = marker_edge + 6 * turn
        marker_edge += 2 * turn
    if earliest > s.core_cycles:
        raise tfb_model.ScenarioError("%s: the cases run past the end (%d)" % (s.name, earliest))
    return earliest


def snapshot_captures(s):
    """clk_core edges at which the model's core captures a status snapshot in the scenario as it stands.

    The captures follow the request and acknowledge handshake, and none is
    taken while the core is in reset, so stimulus placed after a capture does
    not move it, but a core reset placed later moves the captures after it.
    """
    return engine.run(s).core.captures


def core_reset_after(s, time, cycles):
    """A core reset of `cycles` cycles asserted at the first falling clk_core edge at least 0.5 ns after `time`."""
    edge = tfb_model.core_edge_after(time)
    while tfb_model.core_fall_time(edge) < time + 500:
        edge += 1
    s.core_reset(edge, cycles)
    return edge


def snapshot_reset_case(s, captures, lock_edge, where, cycles):
    """Lock, a plane slip just before a snapshot capture, and a core reset placed against that snapshot.

    where is "synchronizer" (asserted while the acknowledge is in clk_fabric's
    synchronizer, before the load), "after_load" (two clk_fabric cycles after
    the load) or "acknowledge" (the falling clk_core edge right after the
    acknowledge rises). Returns the edge after which the next case may lock.
    """
    s.turns(lock_edge, 512, end=lock_edge + 400)
    s.read(tfb_model.TURN_COUNT, after_core=lock_edge + 60, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # the slip's first error is taken by the capture after the previous one; the words after it err as well
    capture = next(edge for edge in captures if edge >= lock_edge + 150)
    previous = captures[captures.index(capture) - 1]
    slip = capture - 3
    if slip + 1 <= previous:
        raise tfb_model.ScenarioError("%s: captures %d and %d are too close for the slip" % (s.name, previous, capture))

    # the acknowledge rises after core edge `capture`; clk_fabric's first stage takes it at `taken` and
    # loads the snapshot two edges later
    taken = s.fabric_edge_after_core(capture)
    if where == "synchronizer":
        reset_edge = core_reset_after(s, tfb_model.fabric_time(taken), cycles)
    elif where == "after_load":
        reset_edge = core_reset_after(s, tfb_model.fabric_time(taken + 4), cycles)
    else:
        reset_edge = capture + 1
        s.core_reset(reset_edge, cycles)
    for edge in range(slip, reset_edge):
        s.set_plane(edge, 1 - s.plane[edge])

    # at once after the reset, and once the first snapshot after it is certain; then W1C and a clean read.
    # The interface's 32-cycle window lets a read so near a core reset show the values from before it or
    # the reset values, so these reads are compared in full with the specification's handshake: the
    # snapshot captured before the reset is the one that clk_fabric loads.
    released = reset_edge + cycles
    s.read(tfb_model.STATUS, after_core=released + 2, expect="OKAY", exact=True)
    s.read(tfb_model.TURN_COUNT, expect="OKAY", exact=True)
    s.read(tfb_model.STATUS, after_core=released + 60, expect="OKAY", exact=True)
    s.read(tfb_model.TURN_COUNT, expect="OKAY", exact=True)
    s.write(tfb_model.STATUS, 0x3E, after_core=released + 90, expect="OKAY")
    s.read(tfb_model.STATUS, after_core=released + 150, expect="OKAY", exact=True)
    s.read(tfb_model.TURN_COUNT, expect="OKAY", exact=True)
    return released + 200


def snapshot_reset(s, base):
    """Core resets against a status snapshot that carries a plane error and TURN_COUNT 1.

    A segment from core edge `base` on, after both resets. The core locks at
    one H marker (TURN_COUNT 1, no commit), and a plane slip raises ERR_PLANE
    from three edges before a capture until the core reset. The reset is
    asserted while the acknowledge of that capture is in clk_fabric's
    synchronizer, two clk_fabric cycles after its load, and, at its minimum
    length, right after the acknowledge rises. Returns the last edge that the
    cases use.
    """
    first_turn, first_access = segment_start(s, base)
    s.read(tfb_model.STATUS, not_before=first_access + 40, expect="OKAY")
    s.write(tfb_model.STATUS, 0x20, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY")

    # no capture is taken during a core reset, so each case finds the captures
    # again with the resets of the cases before it in place
    lock_edge = first_turn + 60
    for where, cycles in (("synchronizer", 6), ("after_load", 6), ("acknowledge", 4)):
        captures = snapshot_captures(s)
        lock_edge = snapshot_reset_case(s, captures, lock_edge, where, cycles)
    if lock_edge > s.core_cycles:
        raise tfb_model.ScenarioError("%s: the cases run past the end (%d)" % (s.name, lock_edge))
    return lock_edge


def status_reads(s, first, last, step=2):
    """STATUS reads at every `step`-th fabric edge from `first` to `last`, compared in full."""
    reads = []
    for edge in range(first, last + 1, step):
        reads.append(s.read(tfb_model.STATUS, at=edge, expect="OKAY", exact=True))
    return reads


def core_reset_report_case(s, earliest, cycles):
    """One core reset, reported by one snapshot: CORE_RESET read, cleared by W1C, and read clear after.

    The core reset holds `cycles` edges from the edge before the first
    snapshot capture at or after `earliest` on, so that the handshake would
    capture inside the reset. CORE_RESET has been cleared before it, and the
    core is locked and kicking there. STATUS is read at every second
    clk_fabric edge through the reset and after it until the report shows,
    which is first when the snapshot taken after the release arrives; three
    clk_fabric cycles later CORE_RESET is cleared by W1C, and the reads go on
    for 40 clk_fabric cycles, more than the interface's 32, in which
    CORE_RESET stays clear. The reads are compared in full with the
    specification's handshake. Returns the fabric edge of the last read.
    """
    s.write(tfb_model.STATUS, 0x20, after_core=earliest - 60, expect="OKAY")
    s.read(tfb_model.STATUS, expect="OKAY", exact=True)
    capture = next(edge for edge in snapshot_captures(s) if edge >= earliest)
    reset_edge = capture - 1
    s.core_reset(reset_edge, cycles)
    asserted = s.fabric_edge_after_core(reset_edge)
    released = s.fabric_edge_after_core(reset_edge + cycles)

    # a trial run with reads until 40 clk_fabric cycles after the release finds the first read that shows
    # the report; the reads after it are dropped, and the W1C and the reads after it placed in their stead
    reads = status_reads(s, asserted, released + 40)
    result = engine.run(s)
    if not result.core_outputs[reset_edge - 1][0]:
        raise tfb_model.ScenarioError("%s: no valid kick at the core reset of edge %d" % (s.name, reset_edge))
    shown = None
    for read in reads:
        if result.fabric_outputs[read.address_edge][2] & 0x20:
            shown = read
            break
    if shown is None:
        raise tfb_model.ScenarioError("%s: no read shows the core reset of edge %d" % (s.name, reset_edge))
    del s.operations[s.operations.index(shown) + 1:]
    cleared = shown.address_edge + 3
    s.write(tfb_model.STATUS, 0x20, at=cleared, expect="OKAY")
    last = cleared + 42
    status_reads(s, cleared + 2, last)
    return last


def core_reset_report(s, base):
    """Core resets of the minimum length and of 391 cycles, each reported in STATUS.CORE_RESET once.

    A segment from core edge `base` on, after both resets. The core is locked,
    RUN is high and the block kicks; CORE_RESET is cleared and read clear, and
    the core reset is asserted (core_reset_report_case). After the first reset
    a commit with RUN set makes the shadow bank active again, and the block
    kicks again before the second. Returns the last edge that the cases use.
    """
    first_turn, first_access = segment_start(s, base)
    turn_len = 16
    lags = (0, 5, 9, 20)
    s.turns(first_turn, turn_len)
    s.beam(workload_beam(first_turn, turn_len, lags), first=base + 1)
    start(s, workload_bank(turn_len, lags), not_before=first_access)

    # the report of the segment's own resets is cleared before the first case
    s.read(tfb_model.STATUS, not_before=first_access + 40, expect="OKAY")
    s.write(tfb_model.STATUS, 0x20, expect="OKAY")

    # kicks are valid four turns after priming starts, and the fine delay of 7 slots 14 edges later
    kicking = marker(first_primed_marker(first_turn, turn_len), turn_len, 6)
    last_read = core_reset_report_case(s, kicking + 3, engine.MIN_CORE_RESET)

    # a commit served at a marker after the release, with RUN still set, and the kicks again
    again = s.core_edge_after_fabric(last_read) + 2 * turn_len
    next_marker = marker(first_turn, turn_len, (again - first_turn) // (2 * turn_len) + 1)
    commit_for_marker(s, next_marker, expect="OKAY")
    kicking = marker(first_primed_marker(next_marker, turn_len), turn_len, 6)
    last_read = core_reset_report_case(s, kicking + 3, 391)
    last_edge = s.core_edge_after_fabric(last_read) + 10
    if last_edge > s.core_cycles:
        raise tfb_model.ScenarioError("%s: the cases run past the end (%d)" % (s.name, last_edge))
    return last_edge


# The read-back run's values: each shadow word gets one that no other word of the
# map reads back (16-bit fields from an odd step, so that no two agree; none zero,
# so that none agrees with an absent FIR tap or a cleared field).
READBACK_TURN_LEN = 300
READBACK_NOTCH = 1
READBACK_DELAYS = (0x0A5, 0x15A, 0x1C3, 0x03C)
READBACK_FINE = (3, 5, 6, 7)
READBACK_STEP = 0x0B3D
READBACK_BASE = 0x5A00


def shadow_words(fir_taps):
    """Every shadow word of the map, in address order, with its field's name and indices."""
    words = [tfb_model.TURN_LEN, tfb_model.NOTCH_EN]
    words += [tfb_model.dl_delay(k) for k in range(4)]
    words += [tfb_model.vs_coef(k, p) for k in range(4) for p in (H, V)]
    words += [tfb_model.fir_coef(j, p) for j in range(tfb_model.MAX_TAPS) for p in (H, V)]
    words += [tfb_model.kick_gain(k, p) for k in range(4) for p in (H, V)]
    words += [tfb_model.fine_delay(k) for k in range(4)]
    return words


def readback_value(address):
    """The data that the read-back run writes to a shadow word."""
    entry = tfb_model.decode(address)
    name = entry[0]
    if name == "TURN_LEN":
        return READBACK_TURN_LEN
    if name == "NOTCH_EN":
        return READBACK_NOTCH
    if name == "DL_DELAY":
        return READBACK_DELAYS[entry[1]]
    if name == "FINE_DELAY":
        return READBACK_FINE[entry[1]]
    # a 16-bit field: a step of the word's index in the map
    index = address // 4
    return (READBACK_BASE + READBACK_STEP * index) & 0xFFFF


def check_distinct_readback(writes, fir_taps):
    """Raise unless every written word of the map reads back a value of its own.

    The values are taken through the model's bank, so that clamping, field widths
    and absent FIR taps are as a read returns them. An absent tap reads zero and is
    left out of the pairs, but no present word may read zero either.
    """
    bank = tfb_model.Bank()
    for address, data in writes:
        entry = tfb_model.decode(address)
        bank.write(entry[0], entry[1:], data, fir_taps)
    seen = {}
    for address, data in writes:
        entry = tfb_model.decode(address)
        if entry[0] == "FIR_COEF" and entry[1] >= fir_taps:
            continue
        value = bank.read(entry[0], entry[1:])
        if value == 0:
            raise tfb_model.ScenarioError("read-back: 0x%03x reads zero" % address)
        if value in seen:
            raise tfb_model.ScenarioError("read-back: 0x%03x and 0x%03x both read 0x%x"
                                          % (seen[value], address, value))
        seen[value] = address


def register_readback():
    """Every shadow word written with a value of its own, then every word of the map read back.

    The ahb run writes all ones into every field, so a read that returned another
    field's value would still agree there; here no two words read back the same,
    so a read of one word that returns another's shows at ahb_hrdata.
    """
    s = Scenario("register_readback", core_cycles=400, fir_taps=TAPS)
    writes = [(address, readback_value(address)) for address in shadow_words(TAPS)]
    check_distinct_readback(writes, TAPS)

    # RUN stays clear and no commit is made: every read returns the shadow bank
    when = {"at": FIRST_ACCESS}
    for address, data in writes:
        s.write(address, data, expect="OKAY", **when)
        when = {}

    # every word address below 0x100 in order; unmapped ones give ERROR
    for address in range(0, 0x100, 4):
        if tfb_model.decode(address) is None:
            s.read(address, expect="ERROR")
        else:
            s.read(address, expect="OKAY")
    return s


RUNS = {
    "workload": workload,
    "latency": latency,
    "limits": limits,
    "swaps": swaps,
    "errors": errors,
    "startup": startup,
    "interlock": interlock,
    "ahb": ahb,
    "resets": resets,
    "review_priming": review_priming,
    "review_commit": review_commit,
    "review_reset": review_reset,
}


# Runs of the extra bench: the same bench file and top, named in the sign-off
# configuration's [[extra_bench]], since the bench's own list (design.json) is
# full at twelve runs. gen_cases.py writes their vectors beside the others.
EXTRA_RUNS = {
    "register_readback": register_readback,
}
