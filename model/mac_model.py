# ==============================================================================
# mac_model.py
# Transaction-level reference model of the chip
# ==============================================================================

import copy

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

QUEUES        = 512
TERMINALS     = 64
CLASSES       = 8
SUBCHANNELS   = 16
SLOTS         = 32
REPORT_SLOTS  = 8
MAP_LIMIT     = 256

# ------------------------------------------------------------------------------
# Register addresses
# ------------------------------------------------------------------------------

ID                 = 0x00
CONTROL            = 0x01
STATUS             = 0x02
DEFAULT_QUANTA     = 0x03
CAPS               = 0x04
DEFAULT_PROFILE_LO = 0x05
DEFAULT_PROFILE_HI = 0x06
BEACON_SLOTS       = 0x07
REPORT_SLOT0       = 0x08
MEM_ADDR           = 0x10
MEM_WDATA_LO       = 0x11
MEM_WDATA_HI       = 0x12
MEM_CMD            = 0x13
MEM_RDATA_LO       = 0x14
MEM_RDATA_HI       = 0x15
START_POSITION     = 0x16
DESC_PEAK          = 0x17
RING_RESET         = 0x80
RING_STATUS        = 0x81

ID_VALUE = 0x4D414302

COUNTER_NAMES = [
    "STROBES_ACCEPTED",
    "STROBES_IGNORED",
    "REPORTS_ACCEPTED",
    "REPORTS_UNMATCHED",
    "REPORTS_BUSY",
    "REPORTS_STALE",
    "GRANTS",
    "REFUSALS",
    "NO_SUBCHANNEL",
    "POLLS",
    "MAPS",
    "RX_OVERFLOW",
]
COUNTER_BASE = 0x20
COUNTER_ADDRESS = {name: COUNTER_BASE + i for i, name in enumerate(COUNTER_NAMES)}

RESET_VALUES = {
    CONTROL:            0x00000001,
    DEFAULT_QUANTA:     0x04000200,
    CAPS:               0x20002000,
    DEFAULT_PROFILE_LO: 0x04000040,
    DEFAULT_PROFILE_HI: 0x00FFFF00,
    BEACON_SLOTS:       0x00000001,
}

# Memory targets of MEM_ADDR
TARGET_QUANTA   = 0
TARGET_BACKLOG  = 1
TARGET_CREDIT   = 2
TARGET_PROFILE  = 3
TARGET_HISTORY0 = 4
TARGET_HISTORY1 = 5


class ModelError(Exception):
    pass


# ------------------------------------------------------------------------------
# Field helpers
# ------------------------------------------------------------------------------

def walk_position(queue):
    return (queue % 256) * 2 + queue // 256


def position_queue(position):
    return (position % 2) * 256 + position // 2


def profile_word(bytes_per_tile, subchannels, poll_interval=0):
    reciprocal = 0 if bytes_per_tile == 0 else -(-65536 // bytes_per_tile)
    return (bytes_per_tile
            | (reciprocal << 16)
            | (subchannels << 40)
            | (poll_interval << 56))


def profile_fields(word):
    return {
        "bytes_per_tile": word & 0x1FF,
        "subchannels":    (word >> 40) & 0xFFFF,
        "poll_interval":  (word >> 56) & 0xF,
    }


def report_word(index, parity, klass, backlog):
    return ((index & 0xFF) << 24) | ((parity & 1) << 23) | ((klass & 7) << 20) | (backlog & 0xFFFF)


def grant_descriptor(queue, subchannel, slot, length):
    return (queue << 14) | (subchannel << 10) | (slot << 5) | (length - 1)


def poll_descriptor(terminal, subchannel, slot):
    return (1 << 23) | (terminal << 16) | (subchannel << 10) | (slot << 5)


def end_descriptor(map_number, count):
    return (1 << 23) | (1 << 22) | ((map_number & 0xFF) << 14) | count


def descriptor_terminal(descriptor):
    if descriptor & (1 << 23):
        return (descriptor >> 16) & 0x3F
    return ((descriptor >> 14) & 0x1FF) // 8


def describe(descriptor):
    if not descriptor & (1 << 23):
        return "grant q%d sc%d slot%d len%d" % ((descriptor >> 14) & 0x1FF, (descriptor >> 10) & 0xF,
                                                (descriptor >> 5) & 0x1F, (descriptor & 0x1F) + 1)
    if not descriptor & (1 << 22):
        return "poll t%d sc%d slot%d" % ((descriptor >> 16) & 0x3F, (descriptor >> 10) & 0xF,
                                          (descriptor >> 5) & 0x1F)
    return "end map%d count%d" % ((descriptor >> 14) & 0xFF, descriptor & 0x1FF)


def longest_free_run(occupied):
    best = 0
    run = 0
    for slot in range(SLOTS):
        if occupied >> slot & 1:
            run = 0
        else:
            run += 1
            best = max(best, run)
    return best


def first_fit(occupied, length):
    mask = (1 << length) - 1
    for slot in range(SLOTS - length + 1):
        if not (occupied >> slot) & mask:
            return slot
    return None


# ------------------------------------------------------------------------------
# Status counters with a lower and an upper bound
# ------------------------------------------------------------------------------

class Counters:
    # Events whose occurrence depends on timing the host does not control
    # raise only the upper bound.
    def __init__(self):
        self.low = {name: 0 for name in COUNTER_NAMES}
        self.high = {name: 0 for name in COUNTER_NAMES}

    def count(self, name, certain=True):
        self.high[name] = min(self.high[name] + 1, 0xFFFF)
        if certain:
            self.low[name] = min(self.low[name] + 1, 0xFFFF)

    def clear(self, name):
        self.low[name] = 0
        self.high[name] = 0

    def key(self):
        return tuple(self.low[name] for name in COUNTER_NAMES) + tuple(self.high[name] for name in COUNTER_NAMES)


# ------------------------------------------------------------------------------
# Descriptor FIFO occupancy
# ------------------------------------------------------------------------------

# Cycles are counted from the strobe's time base, the first clk edge after the
# rx_clk edge that follows the strobe time. A descriptor counts from the cycle
# after the one in which it is formatted to the cycle in which its first byte
# is launched, both included.
GRANT_ENTRY       = 12
OPPORTUNITY_ENTRY = 14
DESCRIPTOR_CYCLES = 6
TX_PHASES         = (0, 1)


def walk_steps(requests):
    # A step takes two positions, or one when both of them request
    step_of = [0] * len(requests)
    single = []
    step = 0
    offset = 0
    while offset < len(requests):
        step_of[offset] = step
        if offset + 1 < len(requests) and not (requests[offset] and requests[offset + 1]):
            step_of[offset + 1] = step
            offset += 2
        else:
            single.append(step)
            offset += 1
        step += 1
    return step_of, step - 1, single


def leave_cycles(entries, phase):
    # The transmitter takes a descriptor in a cycle after tx_clk rises, once
    # the previous one has sent its three bytes
    leaves = []
    previous = None
    for entry in entries:
        take = entry if previous is None else max(entry, previous + DESCRIPTOR_CYCLES)
        if (take - phase) % 2:
            take += 1
        leaves.append(take + 1)
        previous = take
    return leaves


def occupancy(entries, leaves):
    length = max(leaves) + 1 if leaves else 1
    change = [0] * (length + 1)
    for entry in entries:
        change[entry] += 1
    for leave in leaves:
        change[leave] -= 1
    levels = []
    level = 0
    for cycle in range(length):
        level += change[cycle]
        levels.append(level)
    return levels


def window_peak(levels, first, last):
    # Highest occupancy over cycles first to last - 1
    first = max(first, 0)
    last = min(last, len(levels))
    return max(levels[first:last], default=0)


def lowest_peak(entries):
    if not entries:
        return 0
    return min(max(occupancy(entries, leave_cycles(entries, phase))) for phase in TX_PHASES)


def highest_peak(entries):
    # Bound for entries that a delay may push apart. Descriptor k that starts
    # a busy period is taken at most one cycle after it enters, and the
    # transmitter then takes one every six cycles, so by the entry of
    # descriptor i at least this many of k to i have left.
    best = 0
    for last in range(len(entries)):
        for first in range(last + 1):
            span = entries[last] - entries[first]
            left = (span - 2) // DESCRIPTOR_CYCLES + 1 if span >= 2 else 0
            best = max(best, last - first + 1 - left)
    return best


class MapTiming:
    # The occupancy of one map. A walk that may be delayed has no fixed
    # entry cycles, and gets bounds on its peak alone.

    def __init__(self, requests, grant_offsets, opportunities, reports_in_walk):
        step_of, last_step, single = walk_steps(requests)
        self.count = len(grant_offsets) + opportunities + 1
        grant_steps = [step_of[offset] for offset in grant_offsets]
        tail = OPPORTUNITY_ENTRY + last_step
        entries = [GRANT_ENTRY + step for step in grant_steps] + [tail + index for index in range(opportunities + 1)]
        self.entries = entries

        # Steps may wait after a single-position step where requesting and
        # silent positions mix, and wherever a report reaches a lane
        if reports_in_walk:
            fixed = 0
        elif all(requests) or not [step for step in single if step != last_step]:
            fixed = len(grant_steps)
        else:
            first_wait = min(step for step in single if step != last_step) + 1
            fixed = len([step for step in grant_steps if step < first_wait])
        self.exact = fixed == len(grant_steps)
        if self.exact:
            self.profiles = [occupancy(entries, leave_cycles(entries, phase)) for phase in TX_PHASES]
            peaks = [max(levels) for levels in self.profiles]
            self.low, self.high = min(peaks), max(peaks)
        else:
            self.profiles = None
            burst = list(range(opportunities + 1))
            self.low = max(lowest_peak(entries[:fixed]), lowest_peak(burst))
            self.high = min(highest_peak(entries), self.count, MAP_LIMIT)

    def peak_range(self):
        return self.low, self.high

    def peak_after(self, before):
        return max(before[0], self.low), max(before[1], self.high)


# ------------------------------------------------------------------------------
# Chip model
# ------------------------------------------------------------------------------

class MacModel:

    def __init__(self):
        self.ring_reset = 0
        self.core_reset()

    # --------------------------------------------------------------------------
    # Resets and sweeps
    # --------------------------------------------------------------------------

    def core_reset(self):
        self.registers = dict(RESET_VALUES)
        for index in range(REPORT_SLOTS):
            self.registers[REPORT_SLOT0 + index] = 0
        for address in (MEM_ADDR, MEM_WDATA_LO, MEM_WDATA_HI, MEM_RDATA_LO, MEM_RDATA_HI):
            self.registers[address] = 0
        self.counters = Counters()
        self.map_number = 0
        self.start_position = 0
        self.bank_valid = [False, False]
        self.bank = [[], []]
        self.silence = [0] * TERMINALS
        self.heard = [False] * TERMINALS
        self.poll_pointer = 0
        self.sweeping = False
        self.walk_parity = None
        self.last_parity = None
        self.late_reports = []
        self.equivalent_reports = []
        self.walk_reports = False
        self.peak = (0, 0)
        self.map_timing = None
        self.sweep()

    def sweep(self):
        quanta = self.registers[DEFAULT_QUANTA]
        profile = self.registers[DEFAULT_PROFILE_LO] | (self.registers[DEFAULT_PROFILE_HI] << 32)
        self.backlog = [0] * QUEUES
        self.report_parity = [0] * QUEUES
        self.charge = [0] * QUEUES
        self.charge_parity = [0] * QUEUES
        self.deficit = [0] * QUEUES
        self.tokens = [0] * QUEUES
        self.quantum = [quanta & 0xFFFF] * QUEUES
        self.rate = [quanta >> 16] * QUEUES
        self.profile = [profile] * TERMINALS

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == CONTROL:
            self.registers[CONTROL] = value & 1
            if value & 2:
                self.sweep()
        elif address in (DEFAULT_QUANTA, CAPS, DEFAULT_PROFILE_LO, DEFAULT_PROFILE_HI, BEACON_SLOTS,
                         MEM_WDATA_LO, MEM_WDATA_HI):
            self.registers[address] = value
        elif REPORT_SLOT0 <= address < REPORT_SLOT0 + REPORT_SLOTS:
            self.registers[address] = value & 0x3FF
        elif address == MEM_ADDR:
            self.registers[address] = value & 0xFFF
        elif address == MEM_CMD:
            self.memory_command(value & 3)
        elif COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            self.counters.clear(COUNTER_NAMES[address - COUNTER_BASE])
        elif address == DESC_PEAK:
            # Loads the occupancy, which is 0 between maps
            self.peak = (0, 0)

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return ((self.map_number & 0xFF) << 8) | (3 if self.sweeping else 0)
        if address == START_POSITION:
            return self.start_position
        if address == DESC_PEAK:
            return self.peak[0]
        if address == MEM_CMD:
            return 0
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            return self.counters.low[COUNTER_NAMES[address - COUNTER_BASE]]
        return self.registers.get(address, 0)

    def read_range(self, address):
        # Counters may be known only as a range
        if COUNTER_BASE <= address < COUNTER_BASE + len(COUNTER_NAMES):
            name = COUNTER_NAMES[address - COUNTER_BASE]
            return self.counters.low[name], self.counters.high[name]
        if address == DESC_PEAK:
            return self.peak
        value = self.read_register(address)
        return value, value

    # --------------------------------------------------------------------------
    # Memory access
    # --------------------------------------------------------------------------

    def memory_command(self, command):
        target = (self.registers[MEM_ADDR] >> 9) & 7
        index = self.registers[MEM_ADDR] & 0x1FF
        wdata = self.registers[MEM_WDATA_LO] | (self.registers[MEM_WDATA_HI] << 32)
        if command == 2:
            self.memory_write(target, index, wdata)
        elif command == 1:
            value = self.memory_read(target, index)
            self.registers[MEM_RDATA_LO] = value & 0xFFFFFFFF
            self.registers[MEM_RDATA_HI] = value >> 32

    def memory_write(self, target, index, value):
        word = value & 0xFFFFFFFF
        if target == TARGET_QUANTA:
            self.quantum[index] = word & 0xFFFF
            self.rate[index] = word >> 16
        elif target == TARGET_BACKLOG:
            self.backlog[index] = word & 0xFFFF
            self.report_parity[index] = (word >> 16) & 1
            self.charge[index] = (word >> 17) & 0x3FFF
            self.charge_parity[index] = word >> 31
        elif target == TARGET_CREDIT:
            self.deficit[index] = word & 0xFFFF
            self.tokens[index] = word >> 16
        elif target == TARGET_PROFILE:
            self.profile[index & 0x3F] = value & 0xFFFFFFFFFFFFFFFF

    def memory_read(self, target, index):
        if target == TARGET_QUANTA:
            return self.quantum[index] | (self.rate[index] << 16)
        if target == TARGET_BACKLOG:
            return (self.backlog[index]
                    | (self.report_parity[index] << 16)
                    | (self.charge[index] << 17)
                    | (self.charge_parity[index] << 31))
        if target == TARGET_CREDIT:
            return self.deficit[index] | (self.tokens[index] << 16)
        if target == TARGET_PROFILE:
            return self.profile[index & 0x3F]
        if target in (TARGET_HISTORY0, TARGET_HISTORY1):
            bank = self.bank[target - TARGET_HISTORY0]
            if index >= len(bank):
                raise ModelError("history read beyond the bank's count is not defined")
            return bank[index]
        return 0

    # --------------------------------------------------------------------------
    # Reports
    # --------------------------------------------------------------------------

    def lookup(self, word):
        index = word >> 24
        parity = (word >> 23) & 1
        if not self.bank_valid[parity] or index >= len(self.bank[parity]):
            return None
        terminal = descriptor_terminal(self.bank[parity][index])
        return terminal * CLASSES + ((word >> 20) & 7)

    def report(self, word, mode="now"):
        # mode: "now" reaches the lane at once, or before the walk in progress
        # reads the queue; "late" reaches it after the current or next walk
        # has read the queue; "equivalent" may do either, and the walk checks
        # that both give the same result; "maybe" may be lost and must change
        # nothing if taken.
        queue = self.lookup(word)
        certain = mode != "maybe"
        if queue is None:
            self.counters.count("REPORTS_UNMATCHED", certain)
            return "unmatched"
        terminal = queue // CLASSES
        backlog = word & 0xFFFF
        parity = (word >> 23) & 1
        if mode == "maybe" and not self.heard[terminal]:
            raise ModelError("a report that may be lost must come from a heard terminal")
        self.heard[terminal] = True
        if self.sweeping:
            self.counters.count("REPORTS_BUSY", certain)
            return "busy"
        self.counters.count("REPORTS_ACCEPTED", certain)

        # Outside a walk every queue has been read by the last walk started,
        # so a report of that walk's parity is stale. Inside a walk, "now"
        # means that the report reaches the lane before the walk reads it.
        if (mode in ("now", "maybe") and self.walk_parity is None and self.last_parity is not None
                and parity == self.last_parity):
            self.counters.count("REPORTS_STALE", certain)
            return "stale"
        if mode == "maybe" and (self.backlog[queue], self.report_parity[queue]) != (backlog, parity):
            raise ModelError("a report that may be lost must repeat the queue's state")
        if mode == "late":
            self.late_reports.append((queue, backlog, parity))
            return "late"
        if mode == "equivalent":
            self.equivalent_reports.append((queue, backlog, parity))
            return "equivalent"
        if mode == "maybe":
            return "maybe"
        self.backlog[queue] = backlog
        self.report_parity[queue] = parity
        return "accepted"

    def apply_late_reports(self, walk_parity):
        for queue, backlog, parity in self.late_reports:
            if parity == walk_parity:
                self.counters.count("REPORTS_STALE")
            else:
                self.backlog[queue] = backlog
                self.report_parity[queue] = parity
        self.late_reports = []

    # --------------------------------------------------------------------------
    # Strobes, polling and the walk
    # --------------------------------------------------------------------------

    def strobe_ignored(self, certain=True):
        self.counters.count("STROBES_IGNORED", certain)

    def enabled_report_slots(self):
        slots = []
        for index in range(REPORT_SLOTS):
            value = self.registers[REPORT_SLOT0 + index]
            if value & (1 << 9):
                slots.append(((value >> 5) & 0xF, value & 0x1F))
        return slots

    def strobe_begin(self):
        if not self.registers[CONTROL] & 1 or self.sweeping:
            self.strobe_ignored()
            return False
        self.counters.count("STROBES_ACCEPTED")
        parity = self.map_number & 1
        self.bank_valid[parity] = False
        self.walk_parity = parity
        self.last_parity = parity

        # Polling before the walk
        for terminal in range(TERMINALS):
            if self.heard[terminal]:
                self.silence[terminal] = 0
            else:
                self.silence[terminal] = min(self.silence[terminal] + 1, 15)
            self.heard[terminal] = False
        slots = self.enabled_report_slots()
        self.polls = []
        for step in range(TERMINALS):
            if len(self.polls) == len(slots):
                break
            terminal = (self.poll_pointer + step) % TERMINALS
            interval = profile_fields(self.profile[terminal])["poll_interval"]
            if interval and self.silence[terminal] >= interval:
                subchannel, slot = slots[len(self.polls)]
                self.polls.append(poll_descriptor(terminal, subchannel, slot))
                self.silence[terminal] = 0
                last = terminal
        if self.polls:
            self.poll_pointer = (last + 1) % TERMINALS
        return True

    def walk(self):
        parity = self.walk_parity
        beacons = self.registers[BEACON_SLOTS]
        slots = self.enabled_report_slots()
        reserved = [beacons] * SUBCHANNELS
        for subchannel, slot in slots:
            reserved[subchannel] |= 1 << slot
        occupied = list(reserved)
        grant_limit = MAP_LIMIT - len(slots)
        deficit_cap = self.registers[CAPS] & 0xFFFF
        token_cap = self.registers[CAPS] >> 16
        equivalent = {queue: (backlog, report_parity) for queue, backlog, report_parity in self.equivalent_reports}
        self.equivalent_reports = []

        grants = []
        first_refused = None
        first_granted = False
        self.walk_log = []
        requests = []
        grant_offsets = []
        for step in range(QUEUES):
            position = (self.start_position + step) % QUEUES
            queue = position_queue(position)
            terminal = queue // CLASSES
            fields = profile_fields(self.profile[terminal])

            # Effective backlog, credit and grant
            effective = self.effective_backlog(queue)
            tokens = min(self.tokens[queue] + self.rate[queue], token_cap)
            if effective == 0:
                deficit = 0
            else:
                deficit = min(self.deficit[queue] + self.quantum[queue], deficit_cap)
            grant = min(effective, deficit, tokens)

            if queue in equivalent:
                if equivalent[queue][1] == parity:
                    raise ModelError("report for queue %d may be stale" % queue)
                early = self.early_outcome(queue, equivalent[queue], token_cap, deficit_cap)
                if early[1] != grant:
                    raise ModelError("report for queue %d changes the grant (%d, %d)" % (queue, grant, early[1]))

            # Request and placement
            placed = 0
            length = 0
            requests.append(grant > 0)
            if grant > 0:
                if fields["bytes_per_tile"] == 0 or fields["subchannels"] == 0:
                    self.counters.count("NO_SUBCHANNEL")
                else:
                    bytes_per_tile = fields["bytes_per_tile"]
                    cap = 0
                    for subchannel in range(SUBCHANNELS):
                        if fields["subchannels"] >> subchannel & 1:
                            cap = max(cap, longest_free_run(reserved[subchannel]))
                    length = min(-(-grant // bytes_per_tile), cap)
                    where = None
                    if cap > 0 and len(grants) < grant_limit:
                        for subchannel in range(SUBCHANNELS):
                            if fields["subchannels"] >> subchannel & 1:
                                slot = first_fit(occupied[subchannel], length)
                                if slot is not None:
                                    where = (subchannel, slot)
                                    break
                    if where is None:
                        self.counters.count("REFUSALS")
                        # A refusal with CAP 0 happens in any position, so it
                        # leaves the start position alone
                        if first_refused is None and cap > 0:
                            first_refused = position
                        self.walk_log.append((position, queue, grant, "refused"))
                    else:
                        subchannel, slot = where
                        occupied[subchannel] |= ((1 << length) - 1) << slot
                        placed = min(grant, length * bytes_per_tile)
                        grants.append(grant_descriptor(queue, subchannel, slot, length))
                        grant_offsets.append(step)
                        self.counters.count("GRANTS")
                        if step == 0:
                            first_granted = True
                        self.walk_log.append((position, queue, grant, "placed"))

            if queue in equivalent:
                late = self.late_effective(equivalent[queue], effective - placed, placed, parity)
                if early[0] - placed != late:
                    raise ModelError("report for queue %d changes the next backlog (%d, %d)"
                                     % (queue, early[0] - placed, late))

            # Write-back
            self.deficit[queue] = deficit - placed
            self.tokens[queue] = tokens - placed
            self.charge[queue] = placed
            self.charge_parity[queue] = parity
            self.backlog[queue] = effective - placed
            self.report_parity[queue] = parity

        # Reports that met the walk after their queue was read
        for queue, (backlog, report_parity) in equivalent.items():
            self.late_reports.append((queue, backlog, report_parity))
        self.apply_late_reports(parity)

        if first_refused is not None:
            self.start_position = first_refused

        # Map and history
        body = grants + self.polls
        for _ in self.polls:
            self.counters.count("POLLS")
        self.bank[parity] = list(body)
        self.bank_valid[parity] = True
        descriptors = body + [end_descriptor(self.map_number, len(body))]
        self.counters.count("MAPS")
        self.map_number = (self.map_number + 1) & 0xFF
        self.walk_parity = None

        # Descriptor FIFO peak over the map
        self.map_timing = MapTiming(requests, grant_offsets, len(self.polls), self.walk_reports)
        self.walk_reports = False
        self.peak_before_map = self.peak
        self.peak = self.map_timing.peak_after(self.peak)
        return {"descriptors": descriptors, "grants": len(grants), "first_granted": first_granted}

    def effective_backlog(self, queue):
        if self.report_parity[queue] != self.charge_parity[queue]:
            return max(self.backlog[queue] - self.charge[queue], 0)
        return self.backlog[queue]

    def early_outcome(self, queue, report, token_cap, deficit_cap):
        backlog, report_parity = report
        if report_parity != self.charge_parity[queue]:
            effective = max(backlog - self.charge[queue], 0)
        else:
            effective = backlog
        tokens = min(self.tokens[queue] + self.rate[queue], token_cap)
        deficit = 0 if effective == 0 else min(self.deficit[queue] + self.quantum[queue], deficit_cap)
        if (effective == 0) != (self.effective_backlog(queue) == 0):
            return effective, -1
        return effective, min(effective, deficit, tokens)

    @staticmethod
    def late_effective(report, written_back, placed, walk_parity):
        backlog, report_parity = report
        if report_parity == walk_parity:
            return written_back
        return max(backlog - placed, 0)

    # --------------------------------------------------------------------------
    # Comparison of alternative outcomes
    # --------------------------------------------------------------------------

    def key(self):
        # Effective queue state: two states with equal keys behave alike from
        # here on, whatever their raw backlog words hold.
        queues = tuple(
            (self.effective_backlog(queue), self.charge[queue], self.charge_parity[queue],
             self.deficit[queue], self.tokens[queue], self.quantum[queue], self.rate[queue])
            for queue in range(QUEUES))
        return (queues, tuple(self.profile), self.counters.key(), self.map_number, self.start_position,
                tuple(self.bank_valid), tuple(map(tuple, self.bank)), tuple(self.silence), tuple(self.heard),
                self.poll_pointer, tuple(sorted(self.registers.items())), tuple(self.late_reports),
                tuple(self.equivalent_reports), self.sweeping, self.walk_parity, self.last_parity, self.peak)

    def clone(self):
        return copy.deepcopy(self)
