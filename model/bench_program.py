# ==============================================================================
# bench_program.py
# Scenario builder and case-file writer for the testbench
# ==============================================================================

import itertools
import math

import mac_model as mm

# ------------------------------------------------------------------------------
# Command words (opcode in bits [63:56]), read by the testbench
# ------------------------------------------------------------------------------

OP_END            = 0x00
OP_WAIT_CORE      = 0x01
OP_WAIT_RX        = 0x02
OP_WAIT_RING      = 0x03
OP_WAIT_DESC      = 0x04
OP_WAIT_RING_IDLE = 0x05
OP_WAIT_RING_LEFT = 0x06
OP_RX             = 0x07
OP_RX_IDLE        = 0x08
OP_RING           = 0x09
OP_CHECK_EXPECT   = 0x0A
OP_CHECK_MASK     = 0x0B
OP_CHECK_RANGE    = 0x0C
OP_EXPECT_DESC    = 0x0D
OP_CUT            = 0x0E
OP_RESET_PAD      = 0x0F
OP_TX_GUARD       = 0x10
OP_NOTE           = 0x11
OP_WINDOW         = 0x12
OP_WATCHDOG       = 0x13
OP_TX_LOW         = 0x14
OP_TEST_MODE      = 0x15

RX_VALID          = 1 << 8
RX_STROBE         = 1 << 9
RX_FIRST          = 1 << 10
RX_FULL           = 1 << 11
RX_ACCEPTED       = 1 << 12

RESET_PULSE       = 1 << 1         # rst_n low for a quarter clk period, between two rising edges
TX_IDLE           = 1 << 32        # OP_TX_LOW checks tx_valid alone

CMD_WRITE         = 0
CMD_READ          = 1
CMD_FETCH         = 2
CMD_RESERVED      = 3

STATUS_OK         = 0
STATUS_ERROR      = 1
STATUS_BUSY       = 2
STATUS_BAD        = 3

FRAME_MASK = (1 << 50) - 1
DATA_MASK  = 0xFFFFFFFF
MAX_OUTCOMES = 8

# Margins in core cycles
REPORT_TO_STROBE_RX = 21           # idle rx cycles between the last report and a strobe (44 core cycles)
MAP_END_MARGIN      = 16
MAP_TIMEOUT         = 4000
SWEEP_WAIT          = 420
WRITE_LANDED        = 180          # core cycles from a frame's last bit until its core write is done

# Bench clocks in ns, as simulated in 1 ps steps and as nominal
CLK_PERIODS   = (7.272, 7.2727)
RX_PERIODS    = (14.546, 14.5454)
RING_PERIOD   = 50.0
RING_WAIT_END = 10.5               # OP_WAIT_RING_LEFT ends this long after a ring_clk edge
RX_INPUT      = 3.0                # rx pads are driven this long after an rx_clk edge
PHASE_STEP    = 0.05
LANDING_EDGE  = 4                  # clk edges from the ring edge after the last bit to the end of the landing cycle


# Bits that a read defines; the others are not specified
READ_MASKS = {
    mm.CONTROL:        0x00000003,
    mm.STATUS:         0x0000FF3F,
    mm.MEM_ADDR:       0x00000FFF,
    mm.START_POSITION: 0x000001FF,
    mm.RING_RESET:     0x00000003,
    mm.RING_STATUS:    0x00000003,
}
for _index in range(mm.REPORT_SLOTS):
    READ_MASKS[mm.REPORT_SLOT0 + _index] = 0x3FF
for _address in mm.COUNTER_ADDRESS.values():
    READ_MASKS[_address] = 0xFFFF


def frame(hops, command, address, data, done=0, status=0):
    return ((1 << 49) | ((hops & 0xF) << 45) | ((command & 3) << 43) | ((done & 1) << 42)
            | ((status & 3) << 40) | ((address & 0xFF) << 32) | (data & DATA_MASK))


def word(op, value):
    return (op << 56) | value


# ------------------------------------------------------------------------------
# Landing cycles of ring accesses sent with a strobe
# ------------------------------------------------------------------------------

def landing_cycles(bits, frame_ends):
    # The strobe is driven after the ring edge that leaves 'bits' bits to
    # send, and frame_ends gives the bits still to send after each access
    # frame's last bit. Returns every tuple of landing cycles, counted from
    # the strobe's time base, for all phases of rx_clk and clk against
    # ring_clk, with either synchronizer resolving late.
    cycles = set()
    for period in CLK_PERIODS:
        for rx_period in RX_PERIODS:
            for rx_step in range(int(rx_period / PHASE_STEP) + 1):
                rx_phase = min(rx_step * PHASE_STEP, rx_period - 0.001)
                # rx edge that drives the strobe, then the one that samples it
                # and the one after
                first = rx_phase
                while first + RX_INPUT <= RING_WAIT_END:
                    first += rx_period
                after_strobe = first + 2 * rx_period
                for clk_step in range(int(period / PHASE_STEP) + 1):
                    clk_phase = min(clk_step * PHASE_STEP, period - 0.001)
                    base = math.floor((after_strobe - clk_phase) / period) + 1
                    edges = []
                    for end in frame_ends:
                        follow = RING_PERIOD * (bits - end + 2)
                        edges.append(math.floor((follow - clk_phase) / period) + LANDING_EDGE)
                    cycles.add(tuple(edge - base - 1 for edge in edges))
    result = set()
    for nominal in cycles:
        for strobe_late in (0, 1):
            for lates in itertools.product((0, 1), repeat=len(nominal)):
                result.add(tuple(cycle + late - strobe_late for cycle, late in zip(nominal, lates)))
    return sorted(result)


def peak_events(levels, accesses, cycles, before):
    # DESC_PEAK seen by each read, and left after the map, for one landing
    # tuple and one occupancy profile. 'before' is the range held when the
    # map started.
    values = []
    start = None
    for command, cycle in zip(accesses, cycles):
        if command == CMD_WRITE:
            start = cycle
            values.append(None)
        elif start is None:
            peak = mm.window_peak(levels, 0, cycle)
            values.append((max(before[0], peak), max(before[1], peak)))
        else:
            peak = mm.window_peak(levels, start, cycle)
            values.append((peak, peak))
    if start is None:
        peak = max(levels)
        return values, (max(before[0], peak), max(before[1], peak))
    peak = mm.window_peak(levels, start, len(levels))
    return values, (peak, peak)


def widen(current, value):
    if current is None:
        return value
    return min(current[0], value[0]), max(current[1], value[1])


# ------------------------------------------------------------------------------
# One alternative outcome of the scenario
# ------------------------------------------------------------------------------

class Outcome:

    def __init__(self, model):
        self.model = model
        self.descriptors = []
        self.frame_checks = []
        self.held = (0, 0)
        self.read_state = "none"
        self.notes = []
        self.peak_accesses = []

    def clone(self):
        other = Outcome(self.model.clone())
        other.peak_accesses = list(self.peak_accesses)
        other.descriptors = list(self.descriptors)
        other.frame_checks = list(self.frame_checks)
        other.held = self.held
        other.read_state = self.read_state
        other.notes = list(self.notes)
        return other

    def signature(self):
        return (self.model.key(), tuple(self.descriptors), tuple(self.frame_checks), self.held, self.read_state)


# ------------------------------------------------------------------------------
# Scenario
# ------------------------------------------------------------------------------

class Scenario:

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.outcomes = [Outcome(mm.MacModel())]
        self.items = []
        self.cut = []
        self.frames = 0
        self.ring_outstanding = False
        self.ring_landed = False
        self.map_end = None
        self.reports_since_strobe = False
        self.core_in_reset = False
        self.rx_in_reset = False
        self.maps = []
        self.served = set()
        self.note_count = 0
        self.landing_open = False

    # --------------------------------------------------------------------------
    # Emission
    # --------------------------------------------------------------------------

    def emit(self, op, value, comment=""):
        self.items.append(("word", word(op, value), comment))

    def note(self, text):
        self.note_count += 1
        self.emit(OP_NOTE, self.note_count, "note %d: %s" % (self.note_count, text))

    @property
    def model(self):
        return self.outcomes[0].model

    def each(self, action):
        return [action(outcome.model) for outcome in self.outcomes]

    def agreed(self, values, what):
        if any(value != values[0] for value in values):
            raise mm.ModelError("%s: the outcomes disagree on %s" % (self.name, what))
        return values[0]

    @property
    def next_index(self):
        return len(self.outcomes[0].descriptors)

    # --------------------------------------------------------------------------
    # Waits
    # --------------------------------------------------------------------------

    def wait_core(self, cycles, comment=""):
        self.emit(OP_WAIT_CORE, cycles, comment or "wait %d core cycles" % cycles)

    def wait_rx(self, cycles):
        self.emit(OP_WAIT_RX, cycles, "wait %d rx cycles" % cycles)

    def wait_ring(self, cycles):
        self.emit(OP_WAIT_RING, cycles, "wait %d ring cycles" % cycles)

    def ring_gap(self, cycles):
        self.emit(OP_WAIT_RING_LEFT, 0, "ring line idle")
        self.wait_ring(cycles)

    def sync_ring(self):
        if self.ring_outstanding:
            self.emit(OP_WAIT_RING_IDLE, 0, "wait for every ring reply")
            self.ring_outstanding = False
            self.ring_landed = False

    def finish_map(self, margin=MAP_END_MARGIN):
        if self.map_end is not None:
            self.emit(OP_WAIT_DESC, (MAP_TIMEOUT << 32) | self.map_end,
                      "wait for the end of map (%d descriptors)" % self.map_end)
            if margin:
                self.wait_core(margin)
            self.map_end = None

    # --------------------------------------------------------------------------
    # Register ring
    # --------------------------------------------------------------------------

    def ring(self, hops, command, address, data=0, done=0, status=0, comment="", data_mask=DATA_MASK):
        sent = frame(hops, command, address, data, done, status)
        number = self.frames
        self.frames += 1
        for outcome in self.outcomes:
            expected, mask, ranged, low, high = self.reply(outcome, sent, hops, command, address, data, done)
            mask &= ~(DATA_MASK & ~data_mask)
            outcome.frame_checks.append((expected & ~(DATA_MASK & ~data_mask), mask, ranged, low, high))
        self.items.append(("ring", sent, comment or "ring frame %d" % number, number))
        self.ring_outstanding = True
        self.ring_landed = False
        if hops == 0 and not done and command == CMD_WRITE and address == mm.RING_RESET:
            core = bool(data & 1)
            if core and not self.core_in_reset:
                for outcome in self.outcomes:
                    outcome.model.core_reset()
            if not core and self.core_in_reset:
                for outcome in self.outcomes:
                    outcome.model.sweeping = True
            self.core_in_reset = core
            self.rx_in_reset = bool(data & 2)
        return number

    def end_sweep(self):
        for outcome in self.outcomes:
            outcome.model.sweeping = False

    def set_sweeping(self, value):
        for outcome in self.outcomes:
            outcome.model.sweeping = value

    def reply(self, outcome, sent, hops, command, address, data, done):
        full = FRAME_MASK
        if done:
            return (sent, full, 0, 0, 0)
        if hops:
            return (sent - (1 << 45), full, 0, 0, 0)
        base = (sent | (1 << 42)) & ~(3 << 40)

        def status(code):
            return base | (code << 40)

        model = outcome.model
        if command == CMD_RESERVED:
            return (status(STATUS_BAD), full, 0, 0, 0)
        if command == CMD_FETCH:
            if outcome.read_state == "none":
                return (status(STATUS_ERROR), full & ~DATA_MASK, 0, 0, 0)
            low, high = outcome.held
            expected = (status(STATUS_OK) & ~DATA_MASK) | low
            if low == high:
                return (expected, full, 0, 0, 0)
            # The range covers data bits [15:0], the mask the rest
            return (expected, full & ~0xFFFF, 1, low, high)
        if address >= 0x80:
            if command == CMD_WRITE:
                if address == mm.RING_RESET:
                    model.ring_reset = data & 3
            else:
                value = 0
                if address == mm.RING_RESET:
                    value = model.ring_reset
                elif address == mm.RING_STATUS:
                    value = (1 if self.core_in_reset else 0) | (2 if self.rx_in_reset or self.core_in_reset else 0)
                outcome.held = (value, value)
                outcome.read_state = "ok"
            return (status(STATUS_OK), full, 0, 0, 0)
        if self.core_in_reset:
            return (status(STATUS_ERROR), full, 0, 0, 0)
        if address == mm.DESC_PEAK and outcome.peak_accesses:
            kind, expected = outcome.peak_accesses.pop(0)
            if kind != command:
                raise mm.ModelError("%s: DESC_PEAK accesses out of order" % self.name)
            if command == CMD_READ:
                outcome.held = expected
                outcome.read_state = "ok"
            return (status(STATUS_OK), full, 0, 0, 0)
        if address == mm.DESC_PEAK and (self.map_end is not None or self.landing_open):
            raise mm.ModelError("%s: DESC_PEAK access while a map may still change it" % self.name)
        if command == CMD_WRITE:
            model.write_register(address, data)
        else:
            outcome.held = model.read_range(address)
            outcome.read_state = "ok"
        return (status(STATUS_OK), full, 0, 0, 0)

    def write(self, address, value, comment="", landed=False):
        # landed: wait only until the write is done in the core, so that a
        # strobe may follow before its reply is back
        self.finish_map()
        self.ring(0, CMD_WRITE, address, value, comment=comment or "write 0x%02x = 0x%08x" % (address, value))
        if landed:
            self.emit(OP_WAIT_RING_LEFT, 0, "frame sent")
            self.wait_core(WRITE_LANDED, "write done in the core")
            self.ring_landed = True

    def read(self, addresses, comment="", masks=None):
        # Reads are taken at once in the model, so nothing may change the
        # state until the replies are back.
        self.finish_map()
        self.sync_ring()
        for address in addresses:
            mask = (masks or {}).get(address, READ_MASKS.get(address, DATA_MASK))
            self.ring(0, CMD_READ, address, 0, comment="read 0x%02x %s" % (address, comment))
            self.ring(0, CMD_FETCH, address, 0, comment="fetch 0x%02x" % address, data_mask=mask)
        self.sync_ring()

    def read_counters(self, names=None):
        names = names or mm.COUNTER_NAMES
        self.read([mm.COUNTER_ADDRESS[name] for name in names], "counters")

    def mem_write(self, target, index, value):
        self.write(mm.MEM_ADDR, (target << 9) | index)
        self.write(mm.MEM_WDATA_LO, value & DATA_MASK)
        if target == mm.TARGET_PROFILE:
            self.write(mm.MEM_WDATA_HI, value >> 32)
        self.write(mm.MEM_CMD, 2)

    def mem_read(self, target, index, high=False):
        self.write(mm.MEM_ADDR, (target << 9) | index)
        self.write(mm.MEM_CMD, 1)
        self.sync_ring()
        addresses = [mm.MEM_RDATA_LO]
        if target == mm.TARGET_PROFILE or high:
            addresses.append(mm.MEM_RDATA_HI)
        self.read(addresses, "memory %d:%d" % (target, index))

    def set_profile(self, terminal, bytes_per_tile, subchannels, poll_interval=0):
        self.mem_write(mm.TARGET_PROFILE, terminal, mm.profile_word(bytes_per_tile, subchannels, poll_interval))

    # --------------------------------------------------------------------------
    # Receive pads
    # --------------------------------------------------------------------------

    def rx_byte(self, data, valid=True, strobe=False, flags=0, first_index=0, end_index=0, comment=""):
        value = (data & 0xFF) | (RX_VALID if valid else 0) | (RX_STROBE if strobe else 0) | flags
        value |= (first_index & 0xFFFF) << 16
        value |= (end_index & 0xFFFF) << 32
        self.emit(OP_RX, value, comment)

    def rx_idle(self, cycles):
        self.emit(OP_RX_IDLE, cycles, "rx idle %d" % cycles)

    def send_report_bytes(self, word_value, comment, strobe_on_last=None):
        for position in range(4):
            data = (word_value >> (24 - 8 * position)) & 0xFF
            if position == 3 and strobe_on_last is not None:
                self.rx_byte(data, strobe=True, comment=comment + " with strobe", **strobe_on_last)
            else:
                self.rx_byte(data, comment=comment if position == 0 else "")

    def find_descriptor(self, terminal, back=2):
        descriptors, parity = self.maps[-back]
        for index, descriptor in enumerate(descriptors):
            if mm.descriptor_terminal(descriptor) == terminal:
                return index, parity
        raise mm.ModelError("%s: terminal %d has no descriptor in that map" % (self.name, terminal))

    def terminals_in_map(self, back=2):
        descriptors, parity = self.maps[-back]
        return sorted({mm.descriptor_terminal(descriptor) for descriptor in descriptors})

    def report_word_for(self, queue, backlog, back=2):
        index, parity = self.find_descriptor(queue // 8, back)
        return mm.report_word(index, parity, queue % 8, backlog)

    def reports(self, entries, mode="now", gap=True, back=2):
        # entries: (queue, backlog) named by the map 'back' maps ago, or a raw
        # report word. Between maps, reports that name the last map are stale
        # and those that name the one before are taken.
        self.finish_map()
        self.sync_ring()
        for entry in entries:
            value = entry if isinstance(entry, int) else self.report_word_for(entry[0], entry[1], back)
            self.report_word(value, mode)
        if gap:
            self.rx_idle(1)
        self.reports_since_strobe = True

    def raw_reports(self, words):
        # Reports whose effect a later reset removes
        for value in words:
            self.send_report_bytes(value, "report 0x%08x outside the model" % value)

    def report_word(self, value, mode="now"):
        result = self.apply_report(value, mode)
        self.send_report_bytes(value, "report 0x%08x (%s)" % (value, result))
        self.reports_since_strobe = True

    def apply_report(self, value, mode):
        if mode == "either":
            split = []
            for outcome in self.outcomes:
                other = outcome.clone()
                outcome.model.report(value, "now")
                outcome.notes.append("report 0x%08x early" % value)
                other.model.report(value, "late")
                other.notes.append("report 0x%08x late" % value)
                split.extend([outcome, other])
            self.outcomes = self.unique(split)
            if len(self.outcomes) > MAX_OUTCOMES:
                raise mm.ModelError("%s: more than %d outcomes" % (self.name, MAX_OUTCOMES))
            return "early or late"
        outcomes = self.each(lambda model: model.report(value, mode))
        return "/".join(sorted(set(outcomes)))

    def unique(self, outcomes):
        seen = {}
        for outcome in outcomes:
            seen.setdefault(outcome.signature(), outcome)
        return list(seen.values())

    # --------------------------------------------------------------------------
    # Strobes and maps
    # --------------------------------------------------------------------------

    def prepare_strobe(self, end_margin=MAP_END_MARGIN):
        self.finish_map(end_margin)
        if not self.ring_landed:
            self.sync_ring()
        if self.reports_since_strobe:
            self.rx_idle(REPORT_TO_STROBE_RX)
            self.reports_since_strobe = False

    def strobe(self, during=(), before=None, measure=True, comment="strobe", prepare=True, straddle=None,
               end_margin=MAP_END_MARGIN, landing=None):
        # during: what follows the strobe while its walk or map runs, as
        # ("report", word, mode), ("ignored", comment), ("wait_core", cycles),
        # ("wait_desc", offset in the map) or ("idle", rx cycles); a bare
        # (word, mode) pair is a report.
        # before: a report word and mode whose last byte shares the strobe's
        # rx edge; straddle: one whose first byte does, so that it follows
        # the strobe.
        # landing: (send, bits) where send() queues ring frames that land
        # during the walk; the strobe goes out when 'bits' ring bits are
        # left to send, and their effect on the model follows the walk.

        # Reports that may reach a lane during the walk can delay it
        in_walk = (before is not None or straddle is not None or (not prepare and self.reports_since_strobe)
                   or any(not isinstance(action[0], str) or action[0] == "report" for action in during))
        if prepare:
            self.prepare_strobe(end_margin)
        if before is not None:
            self.apply_report(before[0], before[1])
        accepted = self.agreed(self.each(lambda model: model.strobe_begin()), "strobe acceptance")
        if not accepted:
            self.rx_strobe_only(comment + " (ignored)", before)
            return None
        actions = [("report",) + tuple(action) if isinstance(action[0], int) else tuple(action) for action in during]
        if straddle is not None:
            self.apply_report(straddle[0], straddle[1])
        for action in actions:
            if action[0] == "report":
                self.apply_report(action[1], action[2])
            elif action[0] == "ignored":
                self.each(lambda model: model.strobe_ignored())
        for outcome in self.outcomes:
            outcome.model.walk_reports = in_walk
        results = [outcome.model.walk() for outcome in self.outcomes]
        lengths = self.agreed([len(result["descriptors"]) for result in results], "map length")
        start = self.next_index
        for outcome, result in zip(self.outcomes, results):
            outcome.descriptors.extend(result["descriptors"])
        self.maps.append((results[0]["descriptors"][:-1], (self.outcomes[0].model.map_number - 1) & 1))
        for descriptor in results[0]["descriptors"][:-1]:
            if not descriptor & (1 << 23):
                self.served.add((descriptor >> 14) & 0x1FF)
        end = start + lengths - 1

        if landing is not None:
            send, bits = landing
            self.landing_bits = bits
            self.landing_open = True
            send()
            self.landing_open = False
            self.emit(OP_WAIT_RING_LEFT, bits, "%d ring bits left when the strobe goes out" % bits)

        flags = RX_ACCEPTED
        first_granted = all(result["first_granted"] for result in results)
        if measure and first_granted:
            flags |= RX_FIRST
        if measure and lengths == mm.MAP_LIMIT + 1:
            flags |= RX_FULL
        text = "%s: map %d, %d descriptors, indices %d to %d" % (
            comment, (self.outcomes[0].model.map_number - 1) & 0xFF, lengths, start, end)
        if before is not None:
            self.send_report_bytes(before[0], "report 0x%08x" % before[0],
                                   strobe_on_last=dict(flags=flags, first_index=start, end_index=end))
            self.items[-1] = ("word", self.items[-1][1], text + ", with a report on its edge")
        elif straddle is not None:
            value = straddle[0]
            self.rx_byte(value >> 24, strobe=True, flags=flags, first_index=start, end_index=end,
                         comment=text + ", on the first byte of report 0x%08x" % value)
            for position in (1, 2, 3):
                self.rx_byte((value >> (24 - 8 * position)) & 0xFF)
        else:
            self.rx_byte(0, valid=False, strobe=True, flags=flags, first_index=start, end_index=end, comment=text)
        reported = straddle is not None
        for action in actions:
            if action[0] == "report":
                self.send_report_bytes(action[1], "report 0x%08x during the map (%s)" % (action[1], action[2]))
                reported = True
            elif action[0] == "ignored":
                self.rx_byte(0, valid=False, strobe=True, comment=action[1])
            elif action[0] == "wait_core":
                self.wait_core(action[1])
            elif action[0] == "wait_desc":
                self.emit(OP_WAIT_DESC, (MAP_TIMEOUT << 32) | (start + action[1]),
                          "wait for descriptor %d" % (start + action[1]))
            elif action[0] == "idle":
                self.rx_idle(action[1])
        if reported:
            self.rx_idle(1)
        self.map_end = end + 1
        return results[0]

    # --------------------------------------------------------------------------
    # DESC_PEAK accesses during a map
    # --------------------------------------------------------------------------

    def peak_frames(self, kinds):
        # Writes and reads of DESC_PEAK sent from a strobe's landing hook.
        # Each lands in a core cycle that the bench clocks fix only to within
        # a few cycles of the strobe's time base, and every possible landing
        # cycle is taken into account.
        if not self.landing_open:
            raise mm.ModelError("%s: DESC_PEAK frames outside a strobe's landing hook" % self.name)
        accesses = [CMD_WRITE if kind == "write" else CMD_READ for kind in kinds]
        total = sum(50 if command == CMD_WRITE else 100 for command in accesses)
        ends = []
        sent = 0
        for command in accesses:
            ends.append(total - sent - 50)
            sent += 50 if command == CMD_WRITE else 100
        landings = landing_cycles(self.landing_bits, ends)
        for outcome in self.outcomes:
            model = outcome.model
            timing = model.map_timing
            if not timing.exact:
                raise mm.ModelError("%s: DESC_PEAK accessed during a map without fixed entry cycles" % self.name)
            before = model.peak_before_map
            reads = [None] * len(accesses)
            final = None
            for cycles in landings:
                for levels in timing.profiles:
                    values, last = peak_events(levels, accesses, cycles, before)
                    for index, value in enumerate(values):
                        if value is not None:
                            reads[index] = widen(reads[index], value)
                    final = widen(final, last)
            outcome.peak_accesses = [(command, reads[index]) for index, command in enumerate(accesses)]
            model.peak = final
        notes = ", ".join("%s in cycle %d to %d" % (kind, min(cycles[index] for cycles in landings),
                                                    max(cycles[index] for cycles in landings))
                          for index, kind in enumerate(kinds))
        for index, kind in enumerate(kinds):
            if kind == "write":
                self.ring(0, CMD_WRITE, mm.DESC_PEAK, 0xFFFFFFFF, comment="write DESC_PEAK during the map")
            else:
                self.ring(0, CMD_READ, mm.DESC_PEAK, comment="read DESC_PEAK during the map")
                self.ring(0, CMD_FETCH, mm.DESC_PEAK, comment="fetch DESC_PEAK")
        self.note("DESC_PEAK accesses land: " + notes)

    def rx_strobe_only(self, comment, before=None):
        if before is not None:
            self.send_report_bytes(before[0], "report 0x%08x" % before[0], strobe_on_last={})
        else:
            self.rx_byte(0, valid=False, strobe=True, comment=comment)

    def ignored_strobe(self, comment, certain=True):
        for outcome in self.outcomes:
            outcome.model.strobe_ignored(certain)
        self.rx_byte(0, valid=False, strobe=True, comment=comment)

    def cut_map(self):
        # The map in progress is abandoned by a core reset: any prefix of it
        # may have left the pads.
        start = self.maps_start_index
        self.cut.append((start, self.next_index))
        self.map_end = None

    def mark_map_start(self):
        self.maps_start_index = self.next_index

    # --------------------------------------------------------------------------
    # Resets
    # --------------------------------------------------------------------------

    def pad_reset(self, cycles=20, sweep=True):
        self.emit(OP_TX_GUARD, 0, "tx checks off")
        self.emit(OP_RESET_PAD, 0, "rst_n low")
        self.wait_core(cycles)
        self.reset_by_pad()
        self.emit(OP_RESET_PAD, 1, "rst_n high")
        self.emit(OP_TX_GUARD, 1, "tx checks on")
        if sweep:
            self.wait_core(SWEEP_WAIT, "initialization sweep")

    def reset_by_pad(self):
        self.core_in_reset = False
        self.rx_in_reset = False
        for outcome in self.outcomes:
            outcome.model.ring_reset = 0
            outcome.model.core_reset()
            outcome.read_state = "none"
            outcome.held = (0, 0)
        self.ring_outstanding = False
        self.map_end = None

    # --------------------------------------------------------------------------
    # Output
    # --------------------------------------------------------------------------

    def render(self, generator):
        self.finish_map()
        self.sync_ring()
        self.emit(OP_END, 0, "end")
        outcomes = self.outcomes
        count = len(outcomes)
        all_outcomes = (1 << count) - 1
        lines = []
        lines.append("// %s.mem: %s" % (self.name, self.title))
        lines.append("// Generated by %s from the reference model; do not edit." % generator)
        lines.append("// %d outcome(s), %d descriptors, %d ring frames" % (count, self.next_index, self.frames))
        for number, outcome in enumerate(outcomes):
            if outcome.notes:
                lines.append("// outcome %d: %s" % (number, ", ".join(outcome.notes)))

        def put(value, comment):
            text = "%016x" % value
            lines.append(text + ("  // " + comment if comment else ""))

        # Expected descriptors
        cut_indices = set()
        for start, end in self.cut:
            cut_indices.update(range(start, end))
        lengths = {len(outcome.descriptors) for outcome in outcomes}
        if len(lengths) != 1:
            raise mm.ModelError("%s: outcomes differ in length" % self.name)
        for index in range(self.next_index):
            groups = {}
            for number, outcome in enumerate(outcomes):
                groups.setdefault(outcome.descriptors[index], 0)
                groups[outcome.descriptors[index]] |= 1 << number
            for group, (descriptor, mask) in enumerate(sorted(groups.items())):
                cut = 1 << 24 if index in cut_indices else 0
                if group == 0:
                    cut |= 1 << 25
                comment = "%d: %s" % (index, mm.describe(descriptor))
                if mask != all_outcomes:
                    comment += " (outcomes 0x%x)" % mask
                if cut:
                    comment += " (may be cut)"
                put(word(OP_EXPECT_DESC, (mask << 48) | cut | descriptor), comment)

        # Program
        for item in self.items:
            if item[0] == "word":
                put(item[1], item[2])
                continue
            _, sent, comment, number = item
            groups = {}
            for index, outcome in enumerate(outcomes):
                groups.setdefault(outcome.frame_checks[number], 0)
                groups[outcome.frame_checks[number]] |= 1 << index
            put(word(OP_RING, (len(groups) << 52) | sent), comment)
            for (expected, mask, range_enable, low, high), outcome_mask in sorted(groups.items()):
                put(word(OP_CHECK_EXPECT, expected), "reply")
                put(word(OP_CHECK_MASK, mask), "")
                put(word(OP_CHECK_RANGE, (range_enable << 48) | ((high & 0xFFFF) << 32) | ((low & 0xFFFF) << 16)
                         | outcome_mask), "")
        return "\n".join(lines) + "\n"
