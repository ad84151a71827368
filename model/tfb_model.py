"""Bit- and cycle-exact reference model of funicular-tfb at its ports.

The model follows funicular-tfb interface and the Verification section of
funicular-tfb specification. Core runs one clk_core rising edge at a time,
Fabric one clk_fabric rising edge; the engine calls them in time order on the
fixed clock schedule, so each domain reads the other's registers as they stand
at its own edge, which is the crossing rule of the specification.
"""

# clk_core period of the bench's clock schedule; set_core_period() changes it
DEFAULT_CORE_PERIOD_PS = 13333
CORE_PERIOD_PS = DEFAULT_CORE_PERIOD_PS
FABRIC_PERIOD_PS = 20000
FABRIC_OFFSET_PS = 7700
SNAPSHOT_WINDOW_PS = 32 * FABRIC_PERIOD_PS

SLOTS = 512
FILL_FULL = 1024
TURN_SATURATION = 7
PICKUPS = 4
KICKERS = 4
MAX_TAPS = 6
LATENCY_EDGES = 14


class ScenarioError(Exception):
    """The scenario is illegal or its outcome hinges on a free timing."""


class ModelError(Exception):
    """The model found itself inconsistent (a word used as data that is not)."""


# clock schedule

def set_core_period(period_ps):
    """Set the clk_core period in whole picoseconds for every later scenario and run.

    The bench takes +period_ns, rounds it to whole picoseconds and rises at
    n x P; the model's schedule is the same. clk_fabric is unchanged.
    """
    global CORE_PERIOD_PS
    if not isinstance(period_ps, int) or period_ps < 2:
        raise ValueError("the clk_core period is a whole number of picoseconds, at least 2")
    CORE_PERIOD_PS = period_ps


def core_time(edge):
    return edge * CORE_PERIOD_PS


def core_fall_time(edge):
    # the falling edge before rising edge `edge`, half a period earlier
    return edge * CORE_PERIOD_PS - CORE_PERIOD_PS / 2.0


def fabric_time(edge):
    return FABRIC_OFFSET_PS + edge * FABRIC_PERIOD_PS


def fabric_fall_time(edge):
    return max(0, fabric_time(edge) - FABRIC_PERIOD_PS // 2)


def fabric_edge_after(time):
    """First clk_fabric rising edge strictly after `time`."""
    edge = int((time - FABRIC_OFFSET_PS) // FABRIC_PERIOD_PS) + 1
    edge = max(edge, 0)
    while edge > 0 and fabric_time(edge - 1) > time:
        edge -= 1
    while fabric_time(edge) <= time:
        edge += 1
    return edge


def core_edge_after(time):
    """First clk_core rising edge strictly after `time`."""
    edge = max(int(time // CORE_PERIOD_PS) + 1, 1)
    while core_time(edge) <= time:
        edge += 1
    return edge


# numbers

def clamp16(value):
    value = int(value)
    return max(-32768, min(32767, value))


def narrow(total):
    """Round half up and saturate a Q2.14 product sum to 16 bits."""
    return clamp16((total + 8192) >> 14)


def to_signed16(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def to_q214(value):
    """Signed 16-bit Q2.14 field for a number in [-2, 2)."""
    return clamp16(round(value * 16384.0))


# register map

ID = 0x000
CTRL = 0x004
COMMIT = 0x008
STATUS = 0x00C
TURN_COUNT = 0x010
TURN_LEN = 0x014
NOTCH_EN = 0x018


def dl_delay(pickup):
    return 0x020 + 4 * pickup


def vs_coef(pickup, plane):
    return 0x040 + 8 * pickup + 4 * plane


def fir_coef(tap, plane):
    return 0x060 + 8 * tap + 4 * plane


def kick_gain(kicker, plane):
    return 0x090 + 8 * kicker + 4 * plane


def fine_delay(kicker):
    return 0x0B0 + 4 * kicker


def id_value(fir_taps):
    return 0x7FB10100 + fir_taps


STATUS_PENDING = 1 << 0
STATUS_STICKY_SHIFT = 1
STICKY_NAMES = ("ERR_PLANE", "ERR_MARK_V", "ERR_MARK_COUNT", "ERR_MARK_MISSING", "CORE_RESET")
STICKY_CORE_RESET = 4
STATUS_ILK_SHIFT = 8
STATUS_KICK_VALID = 1 << 12
STATUS_RUN_CORE = 1 << 13
STATUS_LOCKED = 1 << 14


def decode(address):
    """Register name and indices at a word address, or None if unmapped."""
    if address == ID:
        return ("ID",)
    if address == CTRL:
        return ("CTRL",)
    if address == COMMIT:
        return ("COMMIT",)
    if address == STATUS:
        return ("STATUS",)
    if address == TURN_COUNT:
        return ("TURN_COUNT",)
    if address == TURN_LEN:
        return ("TURN_LEN",)
    if address == NOTCH_EN:
        return ("NOTCH_EN",)
    if 0x020 <= address < 0x030:
        return ("DL_DELAY", (address - 0x020) // 4)
    if 0x040 <= address < 0x060:
        offset = address - 0x040
        return ("VS_COEF", offset // 8, (offset % 8) // 4)
    if 0x060 <= address < 0x090:
        offset = address - 0x060
        return ("FIR_COEF", offset // 8, (offset % 8) // 4)
    if 0x090 <= address < 0x0B0:
        offset = address - 0x090
        return ("KICK_GAIN", offset // 8, (offset % 8) // 4)
    if 0x0B0 <= address < 0x0C0:
        return ("FINE_DELAY", (address - 0x0B0) // 4)
    return None


SHADOW_NAMES = ("TURN_LEN", "NOTCH_EN", "DL_DELAY", "VS_COEF", "FIR_COEF", "KICK_GAIN", "FINE_DELAY")


class Bank:
    """One register bank; coefficients held as signed integers."""

    def __init__(self):
        self.turn_len = 512
        self.notch_en = 0
        self.dl_delay = [0] * PICKUPS
        self.vs_coef = [[0, 0] for _ in range(PICKUPS)]
        self.fir_coef = [[0, 0] for _ in range(MAX_TAPS)]
        self.kick_gain = [[0, 0] for _ in range(KICKERS)]
        self.fine_delay = [0] * KICKERS

    def copy(self):
        other = Bank()
        other.turn_len = self.turn_len
        other.notch_en = self.notch_en
        other.dl_delay = list(self.dl_delay)
        other.vs_coef = [list(pair) for pair in self.vs_coef]
        other.fir_coef = [list(pair) for pair in self.fir_coef]
        other.kick_gain = [list(pair) for pair in self.kick_gain]
        other.fine_delay = list(self.fine_delay)
        return other

    def restart_fields(self):
        return (self.turn_len, self.notch_en, tuple(self.dl_delay),
                tuple(tuple(pair) for pair in self.vs_coef))

    def notch(self, plane):
        return (self.notch_en >> plane) & 1

    def write(self, name, indices, data, fir_taps):
        if name == "TURN_LEN":
            self.turn_len = max(16, min(512, data & 0x3FF))
        elif name == "NOTCH_EN":
            self.notch_en = data & 0x3
        elif name == "DL_DELAY":
            self.dl_delay[indices[0]] = data & 0x1FF
        elif name == "VS_COEF":
            self.vs_coef[indices[0]][indices[1]] = to_signed16(data)
        elif name == "FIR_COEF":
            if indices[0] < fir_taps:
                self.fir_coef[indices[0]][indices[1]] = to_signed16(data)
        elif name == "KICK_GAIN":
            self.kick_gain[indices[0]][indices[1]] = to_signed16(data)
        elif name == "FINE_DELAY":
            self.fine_delay[indices[0]] = data & 0x7

    def read(self, name, indices):
        if name == "TURN_LEN":
            return self.turn_len
        if name == "NOTCH_EN":
            return self.notch_en
        if name == "DL_DELAY":
            return self.dl_delay[indices[0]]
        if name == "VS_COEF":
            return self.vs_coef[indices[0]][indices[1]] & 0xFFFF
        if name == "FIR_COEF":
            return self.fir_coef[indices[0]][indices[1]] & 0xFFFF
        if name == "KICK_GAIN":
            return self.kick_gain[indices[0]][indices[1]] & 0xFFFF
        if name == "FINE_DELAY":
            return self.fine_delay[indices[0]]
        raise KeyError(name)


class Word:
    """What the pipeline carries for one sampled word, from ctrl's stage-1 step."""

    __slots__ = ("edge", "epoch", "plane", "slot", "live", "first", "kick", "fine")

    def __init__(self, edge, epoch, plane, slot, live, first, kick, fine):
        self.edge = edge
        self.epoch = epoch
        self.plane = plane
        self.slot = slot
        self.live = live
        self.first = first
        self.kick = kick
        self.fine = fine


class Core:
    """The clk_core domain: io_in, delay lines, datapath, ctrl, io_out.

    rise(edge, ...) applies one rising edge; reset() applies the asynchronous
    assertion of rst_core_n at the falling edge before it. Control registers
    are modelled register by register; the datapath is evaluated for each word
    at ctrl's stage-1 step (edge e + 1 for the word sampled at edge e) with the
    bank active for its slot, and the port registers take word e at edge e + 14.
    Every history word that a live word uses is checked to come from the turn
    and priming run that the specification names.
    """

    def __init__(self, fir_taps=5, edges=15000, ack_delay=13):
        if not 4 <= fir_taps <= 6:
            raise ValueError("FIR_TAPS is 4 to 6")
        self.fir_taps = fir_taps
        self.ack_delay = ack_delay
        self.words = [None] * (edges + 2)
        self.epoch = 0
        self.known = False

        # memories keep their contents through a reset; None is unknown
        self.delay_lines = [[None] * SLOTS for _ in range(PICKUPS)]
        self.notch_memory = [None] * SLOTS
        self.fir_memory = [[None] * SLOTS for _ in range(MAX_TAPS)]
        self.dl_capture = [None] * PICKUPS
        self.dl_hold = [0] * PICKUPS
        self.notch_capture = None
        self.fir_capture = [None] * MAX_TAPS
        self.x_hold = None
        self.y_hold = None
        self.prime_run = 0
        self.turn_total = 0

        # observation for the status window
        self.status_changes = []
        self.events = [[] for _ in STICKY_NAMES]
        self.reset_intervals = []
        self.reset_started = None
        self.in_reset = False
        self.captures = []

        # the core's side of the snapshot handshake has no reset, so that a snapshot
        # captured before a core reset is the one that clk_fabric loads after it
        self.snapshot_sync = [0, 0]
        self.snapshot_ack = 0
        self.snapshot = ((0, 0, 0, 0, 0), [0, 0, 0, 0, 0])
        self._clear_registers()

    def _clear_registers(self):
        self.reset_sync = [0, 0]
        # no snapshot is captured while the core is in reset, nor at the first
        # edge after its release; the core reset clears this flag
        self.snapshot_live = False
        self.word_valid = 0
        self.stage1_edge = None
        self.stage1_pos = [0] * PICKUPS
        self.stage1_plane = 0
        self.stage1_mark = 0
        self.run_sync = [0, 0]
        self.request_sync = [0, 0]
        self.ilk_q = 0

        self.locked = False
        self.phase_next = 0
        self.slot = SLOTS - 1
        self.fill = 0
        self.primed = False
        self.turn = 0
        self.turn_count = 0
        self.bank_loaded = False
        self.bank = Bank()
        self.write_pointer = 0
        self.busy = False
        self.serve_edge = None
        self.commit_ack = 0
        self.accumulated = [0, 0, 0, 0, 1]

        self.kick_valid = 0
        self.kick_plane = 0
        self.kick_words = [0] * KICKERS

    # status seen by the fabric

    def run_core(self):
        return 1 if (self.run_sync[1] and self.bank_loaded) else 0

    def status_fields(self):
        return (int(self.locked), self.run_core(), self.kick_valid, self.ilk_q, self.turn_count)

    def _note_status(self, time):
        fields = self.status_fields()
        if not self.status_changes or self.status_changes[-1][1] != fields:
            self.status_changes.append((time, fields))

    # reset

    def reset(self, time):
        """rst_core_n low at a falling clk_core edge."""
        if not self.in_reset:
            self.in_reset = True
            self.reset_started = time
            self.epoch += 1
        self.known = True
        self._clear_registers()
        self._note_status(time)

    # rising edge

    def rise(self, edge, rst_n, mark, plane, ilk, pos, fabric):
        time = core_time(edge)
        if not rst_n:
            self.reset(time)
            self._snapshot_in_reset(edge, fabric)
            return
        released = self.reset_sync[1]
        self.reset_sync = [1, self.reset_sync[0]]
        if not released:
            if self.reset_sync[1] and self.in_reset:
                self.in_reset = False
                self.reset_intervals.append((self.reset_started, time))
            self._snapshot_in_reset(edge, fabric)
            self._note_status(time)
            return

        # a snapshot captured at this edge takes the status registers as they
        # stand before it, as the core's registers give them
        fields_before = self.status_fields()

        # port registers take stage 14 with primed as it stands
        self._output(edge)
        self.ilk_q = ilk & 0xF

        # ctrl step of the word in stage 1
        events = [0, 0, 0, 0, 0]
        if self.word_valid:
            events = self._step(fabric)

        # commit acknowledge
        if self.commit_ack and not self.request_sync[1]:
            self.commit_ack = 0
            self.busy = False
            self.serve_edge = None
        if self.serve_edge is not None and edge == self.serve_edge + self.ack_delay:
            self.commit_ack = 1

        # status snapshot; captures are taken from the second edge after the release on
        self._snapshot(edge, events, fields_before)
        self.snapshot_live = True
        for index in range(len(events)):
            if events[index]:
                self.events[index].append(time)

        # synchronizers and io_in sample at the edge
        self.run_sync = [fabric.ctrl_run, self.run_sync[0]]
        self.request_sync = [fabric.commit_req, self.request_sync[0]]
        self.snapshot_sync = [fabric.snapshot_req, self.snapshot_sync[0]]
        self.stage1_edge = edge
        self.stage1_pos = list(pos)
        self.stage1_plane = plane
        self.stage1_mark = mark
        self.word_valid = 1
        self._note_status(time)

    def _snapshot(self, edge, events, fields):
        """A capture takes `fields`, the status before the edge, and the events up to and at the edge."""
        if self.snapshot_sync[1] and not self.snapshot_ack and self.snapshot_live:
            merged = [a | b for a, b in zip(self.accumulated, events)]
            self.snapshot = (fields, merged)
            self.accumulated = [0, 0, 0, 0, 0]
            self.snapshot_ack = 1
            self.captures.append(edge)
            return
        if not self.snapshot_sync[1] and self.snapshot_ack:
            self.snapshot_ack = 0
        self.accumulated = [a | b for a, b in zip(self.accumulated, events)]

    def _snapshot_in_reset(self, edge, fabric):
        # No capture is taken during the reset; the acknowledge still falls with
        # the request. The reset holds the core-reset event, so the first capture
        # after the release, and only that one, carries it.
        self._snapshot(edge, [0, 0, 0, 0, 0], self.status_fields())
        self.accumulated = [0, 0, 0, 0, 1]
        self.snapshot_sync = [fabric.snapshot_req, self.snapshot_sync[0]]

    def _output(self, edge):
        word = self._word(edge - LATENCY_EDGES)
        ok = False
        if word is not None and word.live and self.primed:
            widest = max(word.fine)
            if widest == 0:
                ok = True
            else:
                earlier = self._word(word.edge - 2 * widest)
                ok = earlier is not None and earlier.live
        if not ok:
            self.kick_valid = 0
            self.kick_plane = 0
            self.kick_words = [0] * KICKERS
            return
        self.kick_valid = 1
        self.kick_plane = word.plane
        for kicker in range(KICKERS):
            source = self._word(word.edge - 2 * word.fine[kicker])
            if source is None or not source.live or source.kick is None:
                raise ModelError("kick word %d at edge %d has no live source" % (kicker, edge))
            if (self.ilk_q >> kicker) & 1:
                self.kick_words[kicker] = 0
            else:
                self.kick_words[kicker] = source.kick[kicker]

    def _word(self, edge):
        if edge < 1 or edge >= len(self.words):
            return None
        word = self.words[edge]
        if word is None or word.epoch != self.epoch:
            return None
        return word

    def _step(self, fabric):
        """ctrl and datapath for the word in stage 1; returns its error events."""
        edge = self.stage1_edge
        mark = self.stage1_mark
        pin = self.stage1_plane
        run = bool(self.run_sync[1] and self.bank_loaded)

        # marker, phase and errors
        h_marker = bool(mark and pin == 0)
        expected = self.phase_next
        plane = 0 if h_marker else expected
        error_mark_v = bool(mark and pin == 1)
        error_plane = bool(self.locked and pin != expected)
        count = self.slot + 1
        length = self.bank.turn_len
        error_count = False
        error_missing = False
        if expected == 0 and self.locked:
            if h_marker and count != length:
                error_count = True
            if not h_marker and count == length:
                error_missing = True
        error = error_mark_v or error_plane or error_count or error_missing
        clean = h_marker and expected == 0 and self.locked and count == length and not error

        # slot index, fill counter, lock, phase, turn counter
        fill_before = self.fill
        if h_marker:
            slot = 0
        elif plane == 0:
            slot = (self.slot + 1) % SLOTS
        else:
            slot = self.slot
        self.slot = slot
        if error_plane or (h_marker and not self.locked):
            self.fill = 0
        else:
            self.fill = min(self.fill + 1, FILL_FULL)
        if h_marker:
            self.locked = True
            self.turn_count = (self.turn_count + 1) & 0xFFFF
        self.phase_next = 1 - plane

        # commit service
        serve = (not self.busy and self.request_sync[1]
                 and ((run and h_marker) or (not run and plane == 0)))
        restart = False
        if serve:
            shadow = fabric.shadow
            restart = shadow.restart_fields() != self.bank.restart_fields()
            self.bank = shadow.copy()
            self.busy = True
            self.serve_edge = edge
            self.bank_loaded = True
        bank = self.bank

        # priming
        if not run or error:
            self.primed = False
        elif clean and not self.primed and fill_before == FILL_FULL:
            self.primed = True
            self.turn = 0
            self.prime_run += 1
            self.turn_total = 0
        elif clean and self.primed:
            self.turn_total += 1
            if serve and restart:
                self.turn = 0
                self.prime_run += 1
                self.turn_total = 0
            else:
                self.turn = min(self.turn + 1, TURN_SATURATION)
        notch_on = bank.notch(plane)
        live = self.primed and self.turn >= self.fir_taps - 1 + notch_on

        kick = self._datapath(edge, plane, slot, bank, run, live, notch_on)
        self.words[edge] = Word(edge, self.epoch, plane, slot, live, serve, kick,
                                list(bank.fine_delay))
        return [int(error_plane), int(error_mark_v), int(error_count), int(error_missing), 0]

    def _datapath(self, edge, plane, slot, bank, run, live, notch_on):
        pos = self.stage1_pos

        # delay lines: H words read the slot, V words write it
        samples = []
        for pickup in range(PICKUPS):
            delay = bank.dl_delay[pickup]
            if plane == 0 and delay:
                address = (self.write_pointer - delay) % SLOTS
                self.dl_capture[pickup] = self.delay_lines[pickup][address]
            if delay == 0:
                samples.append((pos[pickup], edge))
            else:
                entry = self.dl_capture[pickup]
                samples.append(entry[plane] if entry is not None else None)
        if plane == 0:
            self.dl_hold = [(pos[k], edge) for k in range(PICKUPS)]
        else:
            for pickup in range(PICKUPS):
                self.delay_lines[pickup][self.write_pointer] = (self.dl_hold[pickup], (pos[pickup], edge))
            self.write_pointer = (self.write_pointer + 1) % SLOTS

        if live:
            for pickup in range(PICKUPS):
                wanted = edge - 2 * bank.dl_delay[pickup]
                if samples[pickup] is None or samples[pickup][1] != wanted:
                    raise ModelError("delay line %d at edge %d does not hold the word of edge %d"
                                     % (pickup, edge, wanted))

        # vector sum
        if any(sample is None for sample in samples):
            x = None
        else:
            total = 0
            for pickup in range(PICKUPS):
                total += bank.vs_coef[pickup][plane] * samples[pickup][0]
            x = narrow(total)

        # notch and FIR histories, read by the H word and written by the V word
        stamp = (self.prime_run, self.turn_total) if self.primed else None
        if run and plane == 0:
            self.notch_capture = self.notch_memory[slot]
            for tap in range(1, self.fir_taps):
                self.fir_capture[tap] = self.fir_memory[tap][slot]
        notch_live = self.primed and self.turn >= 1
        if notch_on and notch_live:
            previous = self._history(self.notch_capture, plane, live, 1, "notch", edge)
            y = None if (x is None or previous is None) else clamp16(x - previous)
        else:
            y = x

        terms = [y]
        for tap in range(1, self.fir_taps):
            if self.primed and self.turn >= tap + notch_on:
                terms.append(self._history(self.fir_capture[tap], plane, live, tap, "FIR", edge))
            else:
                terms.append(0)
        if any(term is None for term in terms):
            z = None
        else:
            total = 0
            for tap in range(self.fir_taps):
                total += bank.fir_coef[tap][plane] * terms[tap]
            z = narrow(total)

        if run and plane == 0:
            self.x_hold = (x, stamp)
            self.y_hold = (y, stamp)
        if run and plane == 1:
            if self.x_hold is not None:
                self.notch_memory[slot] = (self.x_hold, (x, stamp))
                for tap in range(self.fir_taps - 1, 1, -1):
                    self.fir_memory[tap][slot] = self.fir_capture[tap - 1]
                self.fir_memory[1][slot] = (self.y_hold, (y, stamp))

        if z is None:
            if live:
                raise ModelError("live word at edge %d has no value" % edge)
            return None
        return [narrow(bank.kick_gain[kicker][plane] * z) for kicker in range(KICKERS)]

    def _history(self, entry, plane, live, turns_back, name, edge):
        if entry is None:
            value = None
        else:
            value, stamp = entry[plane]
            if live and stamp != (self.prime_run, self.turn_total - turns_back):
                raise ModelError("%s history at edge %d is from %s, not %d turns back in run %d"
                                 % (name, edge, stamp, turns_back, self.prime_run))
        if live and value is None:
            raise ModelError("%s history at edge %d is unknown" % (name, edge))
        return value


class Fabric:
    """The clk_fabric domain: AHB-Lite slave, registers and the fabric side of both handshakes."""

    def __init__(self, fir_taps=5, ack_stages=2, snapshot_gap=0):
        self.fir_taps = fir_taps
        self.ack_stages = ack_stages
        self.snapshot_gap = snapshot_gap
        self.shadow = Bank()
        self.reset_ones = 0
        self.in_reset = False
        self.known = False
        self.reset_intervals = []
        self.reset_started = None
        self.clears = []
        self._clear_registers()

    def _clear_registers(self):
        self.reset_sync = [0, 0]
        self.ctrl_run = 0
        self.commit_req = 0
        self.pending = 0
        self.sticky = [0] * len(STICKY_NAMES)
        self.status_fields = (0, 0, 0, 0, 0)
        self.snapshot_req = 0
        self.ack_sync = [0] * self.ack_stages
        self.snapshot_ack_sync = [0, 0]
        self.snapshot_wait = 0
        self.response = "idle"
        self.write_address = None
        self.read_value = 0
        self.hreadyout = 1
        self.hresp = 0
        self.hrdata = 0

    def reset(self, edge):
        """rst_fabric_n low at the falling clk_fabric edge before `edge`."""
        if not self.in_reset:
            self.in_reset = True
            self.reset_started = edge
        self.known = True
        self._clear_registers()

    def released(self):
        return bool(self.reset_sync[1])

    def status_value(self):
        value = self.pending
        for index, bit in enumerate(self.sticky):
            value |= bit << (STATUS_STICKY_SHIFT + index)
        locked, run_core, kick_valid, ilk, _ = self.status_fields
        value |= ilk << STATUS_ILK_SHIFT
        value |= STATUS_KICK_VALID if kick_valid else 0
        value |= STATUS_RUN_CORE if run_core else 0
        value |= STATUS_LOCKED if locked else 0
        return value

    def register_value(self, address):
        entry = decode(address)
        name = entry[0]
        if name == "ID":
            return id_value(self.fir_taps)
        if name == "CTRL":
            return self.ctrl_run
        if name == "COMMIT":
            return 0
        if name == "STATUS":
            return self.status_value()
        if name == "TURN_COUNT":
            return self.status_fields[4]
        return self.shadow.read(name, entry[1:])

    def decide(self, address, write, size):
        """Response of a transfer in its address phase, from the registers as they stand."""
        if size != 2 or address & 3:
            return "ERROR"
        entry = decode(address)
        if entry is None:
            return "ERROR"
        name = entry[0]
        if not write:
            return "OKAY"
        if name in ("ID", "TURN_COUNT"):
            return "ERROR"
        if (name in SHADOW_NAMES or name == "COMMIT") and self.pending:
            return "ERROR"
        return "OKAY"

    def rise(self, edge, line, core):
        """One rising edge; line holds the AHB-Lite inputs and rst_fabric_n."""
        if not line["rst"]:
            self.reset(edge)
            self._shadow_clear_step()
            return None
        self._shadow_clear_step()
        released = self.reset_sync[1]
        self.reset_sync = [1, self.reset_sync[0]]
        if not released:
            if self.reset_sync[1] and self.in_reset:
                self.in_reset = False
                self.reset_intervals.append((self.reset_started, edge))
            return None

        hready = line["hready"]
        taken = None
        response_before = self.response

        # data phase that ends at this edge
        if response_before == "error1":
            self.response = "error2"
        elif response_before == "write":
            if not hready:
                raise ModelError("ahb_hready low in a zero-wait data phase at fabric edge %d" % edge)
            self._apply_write(self.write_address, line["hwdata"], edge)

        # commit handshake
        ack = self.ack_sync[-1]
        if self.commit_req and ack:
            self.commit_req = 0
        elif self.pending and not self.commit_req and not ack:
            self.pending = 0

        # status snapshot handshake
        snapshot_ack = self.snapshot_ack_sync[1]
        if self.snapshot_req and snapshot_ack:
            fields, events = core.snapshot
            self.status_fields = fields
            self.sticky = [a | b for a, b in zip(self.sticky, events)]
            self.snapshot_req = 0
            self.snapshot_wait = self.snapshot_gap
        elif not self.snapshot_req and not snapshot_ack:
            if self.snapshot_wait:
                self.snapshot_wait -= 1
            else:
                self.snapshot_req = 1

        # address phase
        if response_before != "error1":
            self.response = "idle"
            if line["hsel"] and (line["htrans"] & 2) and hready:
                address = line["haddr"]
                decision = self.decide(address, line["hwrite"], line["hsize"])
                taken = decision
                if decision == "ERROR":
                    self.response = "error1"
                elif line["hwrite"]:
                    self.response = "write"
                    self.write_address = address
                    if address == COMMIT:
                        self.commit_req = 1
                        self.pending = 1
                else:
                    self.response = "read"
                    self.write_address = address

        # synchronizers sample at the edge
        self.ack_sync = [core.commit_ack] + self.ack_sync[:-1]
        self.snapshot_ack_sync = [core.snapshot_ack, self.snapshot_ack_sync[0]]

        # outputs during the next cycle
        self.hreadyout = 0 if self.response == "error1" else 1
        self.hresp = 1 if self.response in ("error1", "error2") else 0
        if self.response == "read":
            self.hrdata = self.register_value(self.write_address)
        else:
            self.hrdata = 0
        return taken

    def _shadow_clear_step(self):
        # the shadow bank clears only after 16 edges in reset, so that a bank load the core has begun is never torn
        if self.reset_ones >= 16:
            self.shadow = Bank()
        if self.reset_sync[1]:
            self.reset_ones = 0
        else:
            self.reset_ones = min(self.reset_ones + 1, 16)

    def _apply_write(self, address, data, edge):
        entry = decode(address)
        name = entry[0]
        if name == "CTRL":
            self.ctrl_run = data & 1
        elif name == "STATUS":
            mask = (data >> STATUS_STICKY_SHIFT) & 0x1F
            if mask:
                self.clears.append((edge, mask))
            for index in range(len(self.sticky)):
                if (mask >> index) & 1:
                    self.sticky[index] = 0
        elif name in SHADOW_NAMES:
            self.shadow.write(name, entry[1:], data, self.fir_taps)

    def outputs(self):
        return self.hreadyout, self.hresp, self.hrdata
