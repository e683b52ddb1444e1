#!/usr/bin/env python3
# ==============================================================================
# case_gen.py
# Generates the testbench case files in tests/cases
# ==============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mac_model as mm
import bench_program as bp
from bench_program import Scenario

GENERATOR = "model/case_gen.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
RANDOM_SEEDS = (1, 2, 3)

ALL_SUBCHANNELS = 0xFFFF


# ------------------------------------------------------------------------------
# Common steps
# ------------------------------------------------------------------------------

def profile_high(poll_interval, subchannels=ALL_SUBCHANNELS):
    return (mm.profile_word(64, subchannels, poll_interval) >> 32) & 0xFFFFFFFF


def report_slot(subchannel, slot):
    return (1 << 9) | (subchannel << 5) | slot


def power_up(sc, watchdog):
    sc.emit(bp.OP_WATCHDOG, watchdog, "watchdog")
    sc.pad_reset(cycles=20)


def configure(sc, slots=(), poll_interval=None, quanta=None, caps=None, beacons=None):
    init = False
    if poll_interval is not None:
        sc.write(mm.DEFAULT_PROFILE_HI, profile_high(poll_interval))
        init = True
    if quanta is not None:
        sc.write(mm.DEFAULT_QUANTA, (quanta[1] << 16) | quanta[0])
        init = True
    if caps is not None:
        sc.write(mm.CAPS, (caps[1] << 16) | caps[0])
    if beacons is not None:
        sc.write(mm.BEACON_SLOTS, beacons)
    for index, (subchannel, slot) in enumerate(slots):
        sc.write(mm.REPORT_SLOT0 + index, report_slot(subchannel, slot))
    if init:
        initialize(sc)


def initialize(sc):
    sc.write(mm.CONTROL, 3, "CONTROL.INIT")
    sc.sync_ring()
    sc.wait_core(160, "rest of the initialization sweep")


def polled(sc, back=2):
    descriptors, parity = sc.maps[-back]
    result = []
    for index, descriptor in enumerate(descriptors):
        if descriptor & (1 << 23):
            result.append((index, parity, (descriptor >> 16) & 0x3F))
    return result


def report_polled(sc, backlog_of, classes=range(8), back=2):
    # Reports from the terminals polled in the map before the last one
    if len(sc.maps) < back:
        return
    words = []
    for index, parity, terminal in polled(sc, back):
        for klass in classes:
            backlog = backlog_of(terminal * 8 + klass)
            if backlog is not None:
                words.append(mm.report_word(index, parity, klass, backlog))
    if words:
        sc.reports(words)


def walk_offset(sc, queue):
    return (mm.walk_position(queue) - sc.model.start_position) % mm.QUEUES


def far_queue(sc, back, minimum_offset, exclude=(), busy=False):
    # A queue named by map 'back' that the next walk reads late
    best = None
    for terminal in sc.terminals_in_map(back):
        for klass in range(8):
            queue = terminal * 8 + klass
            if queue in exclude or (busy and sc.model.effective_backlog(queue) == 0):
                continue
            if best is None or walk_offset(sc, queue) > walk_offset(sc, best):
                best = queue
    if best is None or walk_offset(sc, best) < minimum_offset:
        raise mm.ModelError("%s: no queue far enough in walk order" % sc.name)
    return best


def walk_grant(sc, queue):
    # Grant of the queue in the next walk, as the state stands
    model = sc.model
    deficit_cap = model.registers[mm.CAPS] & 0xFFFF
    token_cap = model.registers[mm.CAPS] >> 16
    return min(model.effective_backlog(queue), min(model.deficit[queue] + model.quantum[queue], deficit_cap),
               min(model.tokens[queue] + model.rate[queue], token_cap))


def same_length_grant(sc, queue):
    # An effective backlog whose grant differs from the queue's own by a few
    # bytes but takes as many tiles, so that both outcomes give maps of one
    # length.
    model = sc.model
    grant = walk_grant(sc, queue)
    bytes_per_tile = mm.profile_fields(model.profile[queue // 8])["bytes_per_tile"]
    for smaller in range(grant - 1, 0, -1):
        if -(-smaller // bytes_per_tile) == -(-grant // bytes_per_tile):
            return smaller
    raise mm.ModelError("%s: no smaller grant of the same length for queue %d" % (sc.name, queue))


def named_queues(sc, count, klass, back=2):
    return [terminal * 8 + klass for terminal in sc.terminals_in_map(back)[:count]]


def fill_words(sc, target, indices, value):
    sc.write(mm.MEM_WDATA_LO, value)
    for index in indices:
        sc.write(mm.MEM_ADDR, (target << 9) | index)
        sc.write(mm.MEM_CMD, 2)


def read_words(sc, words):
    # Each access ends well inside a frame, so the read of MEM_RDATA_LO that
    # follows its command finds it done without waiting for a reply
    sc.finish_map()
    sc.sync_ring()
    for target, index in words:
        sc.write(mm.MEM_ADDR, (target << 9) | index)
        sc.write(mm.MEM_CMD, 1)
        sc.ring(0, bp.CMD_READ, mm.MEM_RDATA_LO, comment="read 0x%02x memory %d:%d" % (mm.MEM_RDATA_LO, target, index))
        sc.ring(0, bp.CMD_FETCH, mm.MEM_RDATA_LO, comment="fetch 0x%02x" % mm.MEM_RDATA_LO)
    sc.sync_ring()


def queue_words(queues):
    return [(target, queue) for queue in queues for target in (mm.TARGET_BACKLOG, mm.TARGET_CREDIT)]


def check_counters(sc, names=None):
    sc.read_counters(names)


def require(condition, message):
    if not condition:
        raise mm.ModelError(message)


# ------------------------------------------------------------------------------
# workload: sustained oversubscribed traffic, every queue served (R4)
# ------------------------------------------------------------------------------

def case_workload():
    sc = Scenario("workload", "sustained oversubscribed traffic over full maps")
    power_up(sc, watchdog=90000)
    slots = [(2 * index, 5 + 3 * index) for index in range(8)]
    configure(sc, slots=slots, poll_interval=1, quanta=(40, 64), caps=(100, 300), beacons=0)

    # Every terminal is polled once, and reports all its classes after the
    # following map
    def backlog_of(queue):
        return 20000 + (queue * 37) % 5000

    for _ in range(9):
        sc.strobe()
        report_polled(sc, backlog_of)

    # The filling maps peak higher than the full maps, so DESC_PEAK is
    # cleared before the window
    sc.write(mm.DESC_PEAK, 0, landed=True)

    # Full maps with a few reports between them
    rng = random.Random(7)
    sc.emit(bp.OP_WINDOW, 1, "measured window starts")
    sc.served = set()
    full = 0
    for _ in range(4):
        result = sc.strobe()
        if len(result["descriptors"]) == mm.MAP_LIMIT + 1:
            full += 1
        words = []
        for terminal in rng.sample(sc.terminals_in_map(), 12):
            queue = terminal * 8 + rng.randrange(8)
            words.append(sc.report_word_for(queue, 18000 + rng.randrange(4000)))
        sc.reports(words)
    sc.finish_map()
    sc.emit(bp.OP_WINDOW, 0, "measured window ends")
    check_counters(sc, ["STROBES_ACCEPTED", "GRANTS", "REFUSALS", "POLLS", "RX_OVERFLOW"])
    sc.read([mm.DESC_PEAK], "after the full maps")
    require(sc.model.peak[1] - sc.model.peak[0] <= 1 and sc.model.peak[0] > 200,
            "workload: peak of the full maps is %s" % (sc.model.peak,))

    require(full == 4, "workload: the sustained maps are not full")
    require(len(sc.served) == mm.QUEUES,
            "workload: %d queues not served in the full maps" % (mm.QUEUES - len(sc.served)))
    init_during_walk(sc)
    return sc


def init_during_walk(sc):
    # CONTROL.INIT lands early in the walk of a full map, and STATUS is read
    # later in that walk: the lanes stay busy until their sweeps end, and the
    # walk's write-backs do not outlive the sweep.
    sc.note("CONTROL.INIT during a walk")

    def send():
        sc.ring(0, bp.CMD_WRITE, mm.CONTROL, 3, comment="CONTROL.INIT during the walk")
        sc.set_sweeping(True)
        sc.ring(0, bp.CMD_READ, mm.STATUS, comment="read STATUS while the lanes wait for the walk")
        sc.ring(0, bp.CMD_FETCH, mm.STATUS, comment="fetch STATUS (lanes busy, next map)", data_mask=0xFF03)

    # The strobe goes out 12 ring bits before the INIT frame ends
    result = sc.strobe(landing=(send, 112))
    require(len(result["descriptors"]) == mm.MAP_LIMIT + 1, "workload: the map under INIT is not full")
    sc.finish_map()
    sc.end_sweep()
    sc.read([mm.STATUS])
    queues = [base + offset for base in (0, 256) for offset in (8, 9, 10, 11)]
    require(all(outcome.model.effective_backlog(queue) == 0 for queue in queues for outcome in sc.outcomes),
            "workload: backlog left after INIT")
    read_words(sc, queue_words(queues))


# ------------------------------------------------------------------------------
# basic: registers, memory access, plain maps
# ------------------------------------------------------------------------------

def case_basic():
    sc = Scenario("basic", "reset values, configuration, memory access and plain maps")
    power_up(sc, watchdog=160000)
    sc.read([mm.ID, mm.CONTROL, mm.STATUS, mm.DEFAULT_QUANTA, mm.CAPS, mm.DEFAULT_PROFILE_LO,
             mm.DEFAULT_PROFILE_HI, mm.BEACON_SLOTS], "reset values")

    # An empty map, then report opportunities
    sc.strobe(comment="empty map")
    configure(sc, slots=[(4, 9), (11, 30)], poll_interval=1)
    sc.strobe()
    sc.strobe()

    # Reports naming the map before the last are taken, those naming the
    # last one are stale
    sc.note("first reports")
    sc.reports([sc.report_word_for(0, 100), sc.report_word_for(1, 700), sc.report_word_for(2, 1500),
                sc.report_word_for(3, 64), sc.report_word_for(15, 3000),
                sc.report_word_for(17, 900, back=1)])
    sc.strobe()

    # Per-queue quanta and a terminal profile
    sc.mem_write(mm.TARGET_QUANTA, 2, (200 << 16) | 100)
    sc.set_profile(1, 100, 0x00F0)
    sc.reports([sc.report_word_for(17, 900), sc.report_word_for(20, 2000), sc.report_word_for(26, 40)])
    sc.strobe()
    sc.reports([sc.report_word_for(2, 1400), sc.report_word_for(12, 2500), sc.report_word_for(15, 2900)])
    sc.strobe()
    sc.strobe()
    sc.mem_read(mm.TARGET_BACKLOG, 2)
    sc.mem_read(mm.TARGET_CREDIT, 2)
    sc.mem_read(mm.TARGET_QUANTA, 2)
    sc.mem_read(mm.TARGET_PROFILE, 1)
    sc.read([mm.STATUS, mm.START_POSITION])
    check_counters(sc)

    # Counter clear
    sc.write(mm.COUNTER_ADDRESS["GRANTS"], 0)
    sc.read([mm.COUNTER_ADDRESS["GRANTS"], mm.COUNTER_ADDRESS["MAPS"]])

    # Read data is kept by writes and is 0 for the unused targets
    sc.note("read data across writes and unused targets")
    bank = sc.maps[-1][1]
    require(sc.model.bank[bank][0] != 0, "basic: the history word read is 0")
    sc.mem_read(mm.TARGET_HISTORY0 + bank, 0)
    sc.mem_read(6, 0x1FF, high=True)
    sc.mem_read(mm.TARGET_HISTORY0 + bank, 0)
    sc.mem_write(mm.TARGET_QUANTA, 7, (300 << 16) | 150)
    sc.read([mm.MEM_RDATA_LO])
    sc.mem_read(mm.TARGET_QUANTA, 7)
    sc.mem_write(mm.TARGET_QUANTA, 7, (200 << 16) | 100)
    sc.read([mm.MEM_RDATA_LO])
    sc.mem_read(7, 3, high=True)
    large_grants(sc)
    memory_patterns(sc)
    return sc


def large_grants(sc):
    # Every queue below reaches the odd token cap, so its grant is 12345
    # bytes: 25 tiles of 511 bytes, or a run of 31 tiles of 64 bytes
    sc.note("large grants at an odd token cap")
    sc.write(mm.CAPS, (12345 << 16) | 16000)
    for terminal in (1, 33):
        sc.set_profile(terminal, 511, ALL_SUBCHANNELS)
    queues = [base + offset for base in (0, 256) for offset in (1, 7, 11)]
    fill_words(sc, mm.TARGET_QUANTA, queues, (15000 << 16) | 15000)
    fill_words(sc, mm.TARGET_BACKLOG, queues, (1 << 16) | 40000)
    fill_words(sc, mm.TARGET_CREDIT, queues, 0)
    sc.strobe()
    model = sc.model
    for queue in queues:
        require(model.tokens[queue] + model.charge[queue] == 12345 and model.charge[queue] > 0,
                "basic: queue %d placed %d bytes" % (queue, model.charge[queue]))
    require(model.charge[11] == 12345 and model.charge[267] == 12345, "basic: no grant of 25 tiles of 511 bytes")
    read_words(sc, queue_words(queues))


def memory_patterns(sc):
    # Every data bit of the three lane memories is written and read back at
    # 0 and at 1, in both lanes, and one walk uses the last words
    sc.note("complementary bit patterns through the lane memories")
    words = [(target, queue) for queue in (5, 300) for target in (mm.TARGET_QUANTA, mm.TARGET_BACKLOG,
                                                                    mm.TARGET_CREDIT)]
    for pattern in (0x3CA55AC3, 0xC35AA53C):
        sc.write(mm.MEM_WDATA_LO, pattern)
        for target, queue in words:
            sc.write(mm.MEM_ADDR, (target << 9) | queue)
            sc.write(mm.MEM_CMD, 2)
        read_words(sc, words)
    sc.strobe()
    read_words(sc, queue_words((5, 300)))


# ------------------------------------------------------------------------------
# report_race: R1, R2 and case 5
# ------------------------------------------------------------------------------

def case_report_race():
    sc = Scenario("report_race", "reports against charges and in-flight walks")
    power_up(sc, watchdog=70000)
    configure(sc, slots=[(index, 31) for index in range(8)], poll_interval=1, quanta=(64, 128))
    sc.set_profile(0, 8, ALL_SUBCHANNELS, 1)
    sc.set_profile(4, 8, ALL_SUBCHANNELS, 1)

    def first_backlog(queue):
        return {1: 100, 2: 150, 36: 150}.get(queue, 30000)

    sc.strobe()
    sc.strobe()
    report_polled(sc, first_backlog)
    sc.strobe()
    report_polled(sc, lambda queue: 30000)
    sc.strobe()

    # R1: a report that predates the charge of the last map
    sc.note("report predating a charge")
    sc.reports([sc.report_word_for(1, 56)])
    sc.mem_read(mm.TARGET_BACKLOG, 1)

    # R1 and R2: reports that name the last map while the next walk reads
    # their queues. Early, a report follows the charge; late, it meets the
    # charge in flight or after its write-back.
    sc.note("reports during a walk")
    during = [(sc.report_word_for(36, 60, back=1), "either"),
              (sc.report_word_for(2, 16, back=1), "either")]
    start = sc.model.start_position
    named = set(sc.terminals_in_map(1))
    used = {2, 36}
    for number in range(16):
        target = (start + 8 + 10 * number) % mm.QUEUES
        for shift in range(64):
            queue = mm.position_queue((target + shift) % mm.QUEUES)
            if queue // 8 in named and queue // 8 not in (0, 4) and queue not in used:
                break
        used.add(queue)
        during.append((sc.report_word_for(queue, 29000 - 16 * number, back=1), "equivalent"))
    sc.strobe(during=during)
    sc.reports([sc.report_word_for(queue, 20000) for queue in (2, 36)])

    # Case 5: a report naming map k-2 that shares the strobe's rx edge
    sc.note("report naming map k-2 on the strobe edge")
    first = mm.position_queue(sc.model.start_position)
    require(first // 8 == 0, "report_race: the walk does not start at terminal 0")
    stale = sc.report_word_for(first, sc.model.charge[first] + 24)
    sc.strobe(before=(stale, "either"))
    sc.reports([sc.report_word_for(queue, 20000) for queue in (0, 5, 6)])
    sc.strobe()
    sc.strobe()
    check_counters(sc, ["REPORTS_ACCEPTED", "REPORTS_UNMATCHED", "REPORTS_STALE", "GRANTS", "RX_OVERFLOW"])
    require(len(sc.outcomes) == 8, "report_race: expected eight outcomes, got %d" % len(sc.outcomes))
    report_stream(sc)
    reports_at_reads(sc)
    return sc


def report_stream(sc):
    # Reports for one queue at the full rate through a whole walk, so that
    # some meet it between its read and its write-back. The queue walked
    # just before it in its lane is granted and has no report, so its
    # write-back sets BACKLOG to E - PLACED whatever its neighbour receives.
    sc.note("reports for one queue through a walk")
    named = sc.terminals_in_map(1)
    candidates = []
    for terminal in named:
        queue = terminal * 8
        before = queue - 1
        if terminal % 2 == 1 and queue < 256 and sc.model.effective_backlog(before) > 0:
            candidates.append((abs(walk_offset(sc, queue) - 200), queue))
    require(candidates, "report_race: no queue for the report stream")
    queue = min(candidates)[1]
    before = queue - 1
    word = sc.report_word_for(queue, 28000, back=1)
    sc.strobe(during=[(word, "equivalent")] * 64)
    require(sc.model.charge[before] > 0, "report_race: queue %d not granted in the stream's walk" % before)
    read_words(sc, [(mm.TARGET_BACKLOG, before)])


# Core cycles from a walk's first read to the arrival at the lane of the
# first report sent after its strobe. Lane 0 then reads one queue a cycle
# until its in-flight slots fill, which was 48 cycles into the walk below.
# Both figures are taken from an RTL simulation.
REPORT_ARRIVAL = 14
UNSTALLED_READS = 48


def reports_at_reads(sc):
    # Reports for lane 0 at the full rate, each for the queue that the lane
    # reads in the cycle of its arrival or next to it. Each report sets
    # BACKLOG to the queue's grant in this walk, so the next walk grants
    # nothing to a queue whose report was used or kept, and grants again to
    # one whose report was lost.
    sc.note("reports that meet the walk's read of their queue")
    named = set(sc.terminals_in_map(1))
    position = sc.model.start_position
    first = (position + position % 2) % mm.QUEUES // 2
    during = []
    queues = []
    for number, shift in enumerate((0, 1, 0, -1, 0)):
        offset = REPORT_ARRIVAL + 8 * number + shift
        queue = (first + offset) % (mm.QUEUES // 2)
        grant = walk_grant(sc, queue)
        require(offset < UNSTALLED_READS and queue // 8 in named and grant > 0,
                "report_race: no report for queue %d during its read" % queue)
        during.append((sc.report_word_for(queue, grant, back=1), "equivalent"))
        queues.append(queue)
    sc.strobe(during=during)
    sc.strobe()
    require(all(sc.model.charge[queue] == 0 for queue in queues),
            "report_race: a queue whose report met its read is granted again")


# ------------------------------------------------------------------------------
# history: R3, bank validity and lookups around strobes
# ------------------------------------------------------------------------------

def case_history():
    sc = Scenario("history", "history banks around strobes and after reset")
    power_up(sc, watchdog=70000)
    configure(sc, slots=[(5, 3), (9, 17)], poll_interval=1)
    sc.set_profile(1, 64, 0x0001, 1)

    # First frame after reset: both banks invalid, then only bank 0
    sc.note("reports before the first map")
    sc.reports([mm.report_word(0, 0, 1, 100), mm.report_word(0, 1, 1, 100)])
    sc.strobe()
    sc.note("reports after map 0")
    sc.reports([mm.report_word(0, 1, 1, 100), mm.report_word(2, 0, 1, 100), mm.report_word(0, 0, 3, 500)])
    sc.strobe()
    sc.reports([mm.report_word(0, 0, 3, 500)] + [mm.report_word(1, 0, klass, 300) for klass in range(8)])
    sc.strobe()
    report_polled(sc, lambda queue: 2000)
    sc.strobe()
    report_polled(sc, lambda queue: 3000)
    sc.reports([sc.report_word_for(5, 250)])
    sc.strobe()
    report_polled(sc, lambda queue: 3000)

    # Reports around strobe k naming map k-2
    sc.note("reports one rx cycle before and right after the strobe")
    sc.prepare_strobe()
    early = far_queue(sc, 2, 128)
    sc.reports([sc.report_word_for(early, 1234)], gap=False)
    late = sc.report_word_for(early, 777)
    sc.strobe(during=[(late, "now")], prepare=False)
    sc.finish_map()
    sc.note("report on the strobe edge")
    both = set(sc.terminals_in_map(2)) & set(sc.terminals_in_map(1))
    edge = max((queue for queue in range(mm.QUEUES) if queue // 8 in both and sc.model.effective_backlog(queue) > 64),
               key=lambda queue: walk_offset(sc, queue))
    sc.strobe(before=(sc.report_word_for(edge, sc.model.charge[edge] + same_length_grant(sc, edge)), "either"))
    sc.reports([sc.report_word_for(edge, 3000)])

    # Short maps after a long one: stale indices
    sc.finish_map()
    sc.note("emptying the queues")
    long_count = len(sc.maps[-1][0])
    sc.strobe()
    words = []
    for queue in range(mm.QUEUES):
        if any(outcome.model.effective_backlog(queue) > 0 for outcome in sc.outcomes):
            words.append(sc.report_word_for(queue, 0))
    sc.reports(words)
    sc.strobe()
    sc.strobe()
    short_count = len(sc.maps[-1][0])
    require(long_count > 10 and short_count <= 4, "history: maps of %d and %d" % (long_count, short_count))
    sc.reports([mm.report_word(10, sc.maps[-1][1], 0, 400), mm.report_word(0, sc.maps[-2][1], 2, 400)])
    sc.strobe()
    sc.mem_read(mm.TARGET_HISTORY0 + sc.maps[-1][1], 0)
    check_counters(sc, ["REPORTS_ACCEPTED", "REPORTS_UNMATCHED", "REPORTS_STALE", "POLLS"])
    return sc


# ------------------------------------------------------------------------------
# caps: R5 and case 1
# ------------------------------------------------------------------------------

def case_caps():
    sc = Scenario("caps", "request caps, saturation, refusals and the start position")
    power_up(sc, watchdog=120000)
    sc.write(mm.DEFAULT_PROFILE_HI, profile_high(1, 0x0001))
    configure(sc, slots=[(15, 31), (14, 0)], quanta=(2000, 2500), caps=(4000, 5000))
    sc.set_profile(2, 16, 0x0008, 1)
    sc.set_profile(3, 64, 0x0000, 1)
    sc.set_profile(4, 0, ALL_SUBCHANNELS, 1)

    sc.strobe()
    sc.strobe()
    report_polled(sc, lambda queue: 60000 if queue % 8 == 0 else None)
    sc.strobe()
    report_polled(sc, lambda queue: {16: 60000, 24: 5000}.get(queue))
    sc.strobe()
    report_polled(sc, lambda queue: {32: 5000}.get(queue))
    sc.read([mm.START_POSITION])
    for _ in range(4):
        sc.strobe()
        sc.read([mm.START_POSITION])
    sc.mem_read(mm.TARGET_BACKLOG, 16)
    sc.mem_read(mm.TARGET_CREDIT, 16)
    sc.mem_read(mm.TARGET_CREDIT, 24)

    # No unreserved slot anywhere
    sc.note("every slot reserved")
    sc.write(mm.BEACON_SLOTS, 0xFFFFFFFF)
    sc.strobe()
    sc.read([mm.START_POSITION])
    sc.write(mm.BEACON_SLOTS, 0x00000001)
    sc.strobe()
    sc.strobe()
    check_counters(sc, ["GRANTS", "REFUSALS", "NO_SUBCHANNEL", "POLLS"])
    require({0, 8, 16} <= sc.served, "caps: a queue limited to subchannel 0 starved")
    subchannel_terminals(sc)
    return sc


def subchannel_terminals(sc):
    # Terminal r may use subchannel r alone, and its classes ask for more
    # than a row holds. Every map then puts one grant in each row, as long
    # as the row's longest unreserved run.
    sc.note("one terminal per subchannel")
    configure(sc, slots=[(index, 0) for index in range(8)], poll_interval=1, quanta=(2000, 2500),
              caps=(4000, 5000), beacons=0xFFFFFFFF)
    sc.strobe()
    sc.strobe()
    report_polled(sc, lambda queue: 60000)
    terminals = [terminal for _, _, terminal in polled(sc)]
    sc.strobe()
    report_polled(sc, lambda queue: 60000)
    terminals += [terminal for _, _, terminal in polled(sc)]
    require(len(set(terminals)) == 16, "caps: terminals %s polled" % terminals)
    sc.write(mm.MEM_WDATA_LO, mm.profile_word(64, 0) & 0xFFFFFFFF)
    for row, terminal in enumerate(terminals):
        sc.write(mm.MEM_ADDR, (mm.TARGET_PROFILE << 9) | terminal)
        sc.write(mm.MEM_WDATA_HI, mm.profile_word(64, 1 << row) >> 32)
        sc.write(mm.MEM_CMD, 2)
    for index in range(8):
        sc.write(mm.REPORT_SLOT0 + index, 0)

    # Only the last n slots of each row unreserved in map n, so that each
    # map clears one beacon bit
    sc.note("free run at the end of every row, one beacon bit cleared per map")
    sc.strobe()
    for free in range(1, 33):
        sc.write(mm.BEACON_SLOTS, (1 << (32 - free)) - 1, landed=True)
        result = sc.strobe()
        require(row_grants(result) == {row: [(32 - free, free)] for row in range(16)},
                "caps: map with %d free slots per row gives %s" % (free, row_grants(result)))

    # Runs that leave the end of each row free, then longer requests
    sc.note("runs that end short of the row")
    lengths = (16, 20, 8, 9, 4, 5, 2, 3)
    words = []
    for terminal in terminals:
        queues = sorted(range(terminal * 8, terminal * 8 + 8), key=lambda queue: walk_offset(sc, queue))
        for queue, length in zip(queues, lengths):
            words.append(sc.report_word_for(queue, length * 64 + sc.model.charge[queue]))
    sc.reports(words)
    result = sc.strobe()
    require(row_grants(result) == {row: [(0, 16), (16, 8), (24, 4), (28, 2)] for row in range(16)},
            "caps: runs that end short give %s" % row_grants(result))
    check_counters(sc, ["GRANTS", "REFUSALS"])


def row_grants(result):
    rows = {}
    for descriptor in result["descriptors"]:
        if not descriptor & (1 << 23):
            rows.setdefault((descriptor >> 10) & 0xF, []).append(((descriptor >> 5) & 0x1F, (descriptor & 0x1F) + 1))
    return {row: sorted(grants) for row, grants in rows.items()}


# ------------------------------------------------------------------------------
# slot_race: slot-register writes that land just before a strobe
# ------------------------------------------------------------------------------

# Writes sent near a strobe: (register, value, core cycles from the end of the
# frame's last bit to the strobe, walk that the write reaches). A write whose
# landing cycle ends at edge C - 14 or earlier (section 7.6) takes effect in
# that walk, a later one in the walk after (interface specification, section
# 5.5). The waits keep at least six cycles from that bound: the shortest
# lands during the walk, 12 to 18 land 1 to 8 cycles before the walk starts,
# and 34 and 44 land about 24 and 34 cycles before it (run 016). REPORT_SLOT2 takes
# and gives back the tile in which queue 0's grant is placed.
SLOT_RACE_WRITES = (
    (mm.REPORT_SLOT0 + 1, 0x2A5, 16, "next"),
    (mm.REPORT_SLOT0 + 1, 0x000, 12, "next"),
    (mm.REPORT_SLOT0 + 1, 0x2A5, 18, "next"),
    (mm.REPORT_SLOT0 + 1, 0x2A5, 16, "next"),
    (mm.REPORT_SLOT0 + 2, 0x201, 16, "next"),
    (mm.REPORT_SLOT0 + 2, 0x000, 16, "next"),
    (mm.BEACON_SLOTS, 0x00000003, 14, "next"),
    (mm.BEACON_SLOTS, 0x00000001, 34, "this"),
    (mm.REPORT_SLOT0 + 1, 0x000, 44, "this"),
    (mm.REPORT_SLOT0 + 1, 0x2A5, 0, "next"),
)


def late_slot_write(sc, address, value, wait, reaches):
    # The write's frame ends 'wait' core cycles before the strobe goes out.
    # A write that the map's recomputation cannot take up before the walk
    # starts reaches the model after the walk.
    sc.finish_map()
    sc.sync_ring()
    old = sc.model.registers[address]
    sc.ring(0, bp.CMD_WRITE, address, value, comment="write 0x%02x = 0x%08x near the strobe" % (address, value))
    if reaches == "next":
        for outcome in sc.outcomes:
            outcome.model.write_register(address, old)
    sc.emit(bp.OP_WAIT_RING_LEFT, 0, "frame sent")
    if wait:
        sc.wait_core(wait, "until the strobe")
    sc.ring_landed = True
    result = sc.strobe(comment="strobe %d core cycles after the frame" % wait)
    if reaches == "next":
        for outcome in sc.outcomes:
            outcome.model.write_register(address, value)
    return result


def case_slot_race():
    sc = Scenario("slot_race", "slot-register writes that land just before a strobe")
    power_up(sc, watchdog=60000)
    configure(sc, slots=[(3, 20)], poll_interval=1, quanta=(0xFFFF, 0xFFFF), caps=(64, 64))
    sc.mem_write(mm.TARGET_BACKLOG, 0, 6400)
    sc.strobe()
    for address, value, wait, reaches in SLOT_RACE_WRITES:
        result = late_slot_write(sc, address, value, wait, reaches)
        require(result["first_granted"], "slot_race: queue 0 not granted first")
    sc.strobe()
    check_counters(sc, ["GRANTS", "POLLS", "STROBES_ACCEPTED"])
    return sc


# ------------------------------------------------------------------------------
# cap_zero: a request refused with CAP 0 leaves the start position alone
# ------------------------------------------------------------------------------

def case_cap_zero():
    # Subchannel 15 is reserved whole, by beacons in slots 4 to 31 and report
    # slots in 0 to 3, and every other row keeps slots 0 to 3 free: 60 places
    # of one tile. Terminal 1 may use subchannel 15 alone, so its queues
    # request with CAP 0 at positions 16 to 30 and are refused in any walk.
    # The 120 other queues of terminals 0 to 15 are backlogged, so every map
    # fills; the start position must move past the full map each time, and
    # every one of them is served within the six maps.
    sc = Scenario("cap_zero", "a request refused with CAP 0 leaves the start position alone")
    power_up(sc, watchdog=160000)
    profile = mm.profile_word(64, 0x7FFF, 0)
    sc.write(mm.DEFAULT_PROFILE_LO, profile & 0xFFFFFFFF)
    sc.write(mm.DEFAULT_PROFILE_HI, profile >> 32)
    sc.write(mm.DEFAULT_QUANTA, 0xFFFFFFFF)
    sc.write(mm.BEACON_SLOTS, 0xFFFFFFF0)
    for index in range(4):
        sc.write(mm.REPORT_SLOT0 + index, report_slot(15, index))
    initialize(sc)
    sc.write(mm.CAPS, (64 << 16) | 64)
    sc.set_profile(1, 64, 0x8000, 0)
    fill_words(sc, mm.TARGET_BACKLOG, range(128), 60000)
    sc.served = set()
    for _ in range(6):
        sc.strobe()
        sc.read([mm.START_POSITION])
    check_counters(sc, ["GRANTS", "REFUSALS", "STROBES_ACCEPTED"])
    starved = sorted(set(range(128)) - set(range(8, 16)) - sc.served)
    require(not starved, "cap_zero: %d queues starved: %s" % (len(starved), starved[:8]))
    return sc


# ------------------------------------------------------------------------------
# polling: poll assignment and case 2
# ------------------------------------------------------------------------------

def case_polling():
    sc = Scenario("polling", "report opportunities and report classes")
    power_up(sc, watchdog=70000)
    sc.write(mm.REPORT_SLOT0 + 1, report_slot(2, 7))
    sc.write(mm.REPORT_SLOT0 + 4, report_slot(9, 20))
    sc.write(mm.REPORT_SLOT0 + 6, report_slot(15, 31))
    sc.write(mm.DEFAULT_PROFILE_HI, profile_high(2))
    initialize(sc)
    sc.set_profile(5, 64, ALL_SUBCHANNELS, 1)
    sc.set_profile(9, 64, ALL_SUBCHANNELS, 0)
    sc.set_profile(12, 64, ALL_SUBCHANNELS, 3)

    for _ in range(4):
        sc.strobe()

    # A class that the named descriptor did not grant
    sc.note("report on a report opportunity")
    index, parity, terminal = polled(sc)[0]
    sc.reports([mm.report_word(index, parity, 5, 300)])
    sc.strobe()
    sc.strobe()
    sc.note("report naming a data grant for another class")
    index, parity = sc.find_descriptor(terminal)
    require(not sc.maps[-2][0][index] & (1 << 23), "polling: no data grant to name")
    sc.reports([mm.report_word(index, parity, 2, 900), mm.report_word(index, parity, 5, 0)])
    terminals = [terminal for _, _, terminal in polled(sc)]
    sc.reports([sc.report_word_for(polled_terminal * 8 + 7, 128) for polled_terminal in terminals])
    for _ in range(6):
        sc.strobe()
    check_counters(sc, ["POLLS", "GRANTS", "REPORTS_ACCEPTED", "MAPS"])
    require({terminal * 8 + 2, terminal * 8 + 5} <= sc.served, "polling: the reported classes were not granted")
    heard_then_silent(sc)
    return sc


def heard_then_silent(sc):
    # Every terminal is polled, answers once and falls silent, so its heard
    # flag must clear at the next strobe and let it be polled again
    sc.note("every terminal heard once, then polled again")
    for index in range(8):
        sc.write(mm.REPORT_SLOT0 + index, report_slot(index + 4, 3 * index))
    sc.write(mm.DEFAULT_PROFILE_HI, profile_high(1))
    initialize(sc)
    heard_in = {}
    polled_in = {terminal: [] for terminal in range(mm.TERMINALS)}
    for number in range(17):
        sc.strobe()
        for _, _, terminal in polled(sc, back=1):
            polled_in[terminal].append(number)
        if number >= 1:
            words = []
            for index, parity, terminal in polled(sc):
                if terminal not in heard_in:
                    heard_in[terminal] = number
                    words.append(mm.report_word(index, parity, 0, 0))
            if words:
                sc.reports(words)
    again = [terminal for terminal in range(mm.TERMINALS)
             if terminal in heard_in and any(number > heard_in[terminal] + 1 for number in polled_in[terminal])]
    require(len(again) == mm.TERMINALS, "polling: terminals %s not polled again after a report"
            % sorted(set(range(mm.TERMINALS)) - set(again)))
    check_counters(sc, ["POLLS", "REPORTS_ACCEPTED"])


# ------------------------------------------------------------------------------
# strobes: acceptance rules and case 4
# ------------------------------------------------------------------------------

def case_strobes():
    sc = Scenario("strobes", "strobe acceptance, ignored strobes and the bank swap")
    power_up(sc, watchdog=90000)
    configure(sc, slots=[(1, 2), (3, 4), (5, 6), (7, 8)], poll_interval=1)
    sc.strobe()
    sc.strobe()
    report_polled(sc, lambda queue: 30000)
    sc.strobe()
    report_polled(sc, lambda queue: 30000)

    # During the walk and during the map, with reports naming the last map
    sc.note("strobes during a walk and a map")
    during = [("wait_core", 40), ("ignored", "strobe during the walk"), ("wait_desc", 40),
              ("ignored", "strobe during the map")]
    during += [("report", sc.report_word_for(queue, 29000 - queue, back=1), "equivalent")
               for queue in named_queues(sc, 4, 3, back=1)]
    sc.strobe(during=during)
    sc.finish_map()
    sc.reports([sc.report_word_for(queue, 28000) for queue in named_queues(sc, 4, 4)])
    sc.reports([sc.report_word_for(queue, 27000, back=1) for queue in named_queues(sc, 2, 5, back=1)])

    # A strobe on the first byte of a report, and one on its third byte
    sc.note("strobes within report bytes")
    queues = named_queues(sc, 2, 6, back=1)
    sc.strobe(straddle=(sc.report_word_for(queues[0], 26000, back=1), "equivalent"))
    sc.finish_map()

    # SCHED_ENABLE off
    sc.note("scheduling disabled")
    sc.write(mm.CONTROL, 0)
    sc.prepare_strobe()
    sc.ignored_strobe("strobe while disabled")
    sc.rx_idle(4)
    value = sc.report_word_for(queues[1], 25000)
    sc.apply_report(value, "now")
    sc.each(lambda model: model.strobe_ignored())
    for position in range(4):
        sc.rx_byte((value >> (24 - 8 * position)) & 0xFF, strobe=position == 2,
                   comment="report 0x%08x with a strobe on its third byte" % value if position == 0 else "")
    sc.rx_idle(1)
    sc.write(mm.CONTROL, 1)

    # A strobe held for three rx cycles is one strobe
    sc.note("long strobe")
    sc.strobe()
    sc.rx_byte(0, valid=False, strobe=True, comment="strobe still high")
    sc.rx_byte(0, valid=False, strobe=True, comment="strobe still high")
    sc.finish_map()

    # In the middle of the initialization sweep
    sc.note("strobe and report in mid-sweep")
    sweep_report = sc.report_word_for(named_queues(sc, 1, 1)[0], 5000)
    sc.ring(0, bp.CMD_WRITE, mm.CONTROL, 3, comment="CONTROL.INIT")
    sc.emit(bp.OP_WAIT_RING_LEFT, 0, "INIT frame sent")
    sc.wait_core(190, "into the sweep")
    sc.set_sweeping(True)
    sc.report_word(sweep_report)
    sc.ignored_strobe("strobe in mid-sweep")
    sc.set_sweeping(False)
    sc.sync_ring()
    sc.wait_core(200, "end of the sweep")
    sc.strobe()
    sc.strobe()
    report_polled(sc, lambda queue: 700 + queue)
    sc.strobe()
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "REPORTS_ACCEPTED", "REPORTS_UNMATCHED",
                        "REPORTS_BUSY", "REPORTS_STALE", "MAPS"])
    full_map_end(sc)
    desc_peak_writes(sc)
    return sc


def full_map_end(sc):
    # Seven report slots leave room for 249 data grants, and every
    # backlogged queue asks for one tile
    sc.note("full map with seven report slots")
    sc.write(mm.CAPS, (8192 << 16) | 64)
    for index in range(4, 7):
        sc.write(mm.REPORT_SLOT0 + index, report_slot(2 * index, 20 + index))
    while sum(1 for queue in range(mm.QUEUES) if sc.model.effective_backlog(queue) > 0) < 270:
        sc.strobe()
        report_polled(sc, lambda queue: 30000)

    # The walk has long ended when the last descriptors leave. The strobes
    # come at three phases of the descriptor bytes.
    sc.note("strobes near the end of a full map")
    ignored = [("wait_desc", 200), ("ignored", "strobe 56 descriptors before the end of the map"),
               ("wait_desc", 236), ("wait_core", 2), ("ignored", "strobe 20 descriptors before the end of the map"),
               ("wait_desc", 251), ("wait_core", 4), ("ignored", "strobe 5 descriptors before the end of the map")]
    result = sc.strobe(during=ignored)
    limited = [entry for entry in sc.model.walk_log if entry[3] == "refused"]
    require(len(result["descriptors"]) == mm.MAP_LIMIT + 1 and result["grants"] == 249 and limited,
            "strobes: map of %d descriptors, %d grants" % (len(result["descriptors"]), result["grants"]))
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "GRANTS", "REFUSALS", "POLLS", "MAPS"])
    sc.note("strobe right after the end of a map")
    sc.strobe()
    sc.strobe(end_margin=0, comment="strobe right after the last end-of-map byte")
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "MAPS"])


# Core cycles from the strobe's time base to the landing of the first access
# sent with it, for a strobe that leaves that access's last bit to send
PEAK_LANDING_OFFSET = 9.5
RING_BIT_CYCLES     = bp.RING_PERIOD / 7.2727


def peak_landing(sc, kinds, first_cycle):
    # Sends DESC_PEAK accesses with the next strobe, the first one landing
    # near first_cycle; each later one lands 50 or 100 ring bits on
    def send():
        sc.peak_frames(kinds)

    total = sum(50 if kind == "write" else 100 for kind in kinds)
    bits = total - 50 + round((first_cycle - PEAK_LANDING_OFFSET) / RING_BIT_CYCLES)
    return sc.strobe(landing=(send, bits))


def desc_peak_writes(sc):
    # Writes and reads of DESC_PEAK while full maps fill and drain. Once
    # every queue has a backlog, every position requests and the walks run
    # without delay. A full map's grants then enter one a cycle from cycle
    # 12 to 260 and leave one every six cycles, so its occupancy rises to
    # 207 and falls to 0 by cycle 1550. The rest of each map is its 7
    # report opportunities and the end of map.
    sc.note("backlog in every queue")
    while sum(1 for queue in range(mm.QUEUES) if sc.model.effective_backlog(queue) > 0) < mm.QUEUES:
        sc.strobe()
        report_polled(sc, lambda queue: 30000)
    beacons = sc.model.registers[mm.BEACON_SLOTS]

    sc.note("DESC_PEAK written while idle")
    sc.write(mm.DESC_PEAK, 0x1FF)
    sc.read([mm.DESC_PEAK], "after a write while idle")

    # Written as the map fills, where each new descriptor is a new peak, read
    # after the peak, written again as it drains, and read after the map
    sc.note("DESC_PEAK written as a full map fills and drains")
    result = peak_landing(sc, ["write", "read", "write"], 100)
    require(len(result["descriptors"]) == mm.MAP_LIMIT + 1, "strobes: the map of the DESC_PEAK writes is not full")
    sc.read([mm.DESC_PEAK], "after a write as the map drains")
    require(50 < sc.model.peak[0] and sc.model.peak[1] < 100, "strobes: drain write gives %s" % (sc.model.peak,))

    # A new full map raises it again, and shorter maps leave it
    sc.note("DESC_PEAK over shorter maps")
    sc.strobe()
    sc.read([mm.DESC_PEAK], "after the next full map")
    sc.write(mm.BEACON_SLOTS, 0xFFFFFF00)
    sc.strobe()
    sc.read([mm.DESC_PEAK], "after a shorter map")

    # Written early in a shorter map, and read after its peak, so that the
    # full map's peak is gone
    sc.note("DESC_PEAK written as a shorter map fills")
    peak_landing(sc, ["write", "read"], 60)
    short = sc.model.peak
    sc.read([mm.DESC_PEAK], "after the shorter map")
    require(short[1] < 150, "strobes: peak of the shorter map is %s" % (short,))

    # Written as a full map fills once more, at another point of the fill
    sc.note("DESC_PEAK written later in the fill of a full map")
    sc.write(mm.BEACON_SLOTS, beacons)
    sc.write(mm.DESC_PEAK, 0)
    peak_landing(sc, ["write"], 170)
    sc.read([mm.DESC_PEAK], "after a write as the map fills")


# ------------------------------------------------------------------------------
# reset_core: R6 and R7 for the core soft reset
# ------------------------------------------------------------------------------

def traffic_setup(sc, slots=8):
    configure(sc, slots=[(index + 2, 31 - index) for index in range(slots)], poll_interval=1, quanta=(64, 128))
    sc.strobe()
    sc.strobe()
    report_polled(sc, lambda queue: 30000 + queue)
    sc.strobe()
    report_polled(sc, lambda queue: 20000 + queue)


def case_reset_core():
    sc = Scenario("reset_core", "core soft reset in mid-traffic and at its release")
    power_up(sc, watchdog=90000)
    traffic_setup(sc)
    sc.read([mm.DESC_PEAK], "before the reset")
    require(sc.model.peak[0] > 0, "reset_core: no peak before the reset")

    # Reset asserted in mid-map with reports streaming
    sc.note("core reset in mid-map")
    sc.prepare_strobe()
    sc.mark_map_start()
    sc.strobe(prepare=False)
    sc.emit(bp.OP_TX_GUARD, 0, "tx checks off around the reset")
    stream = [mm.report_word(index % 8, sc.maps[-2][1], index % 8, 100 + index) for index in range(56)]
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 1, comment="RESET.CORE = 1")
    sc.raw_reports(stream)
    sc.sync_ring()
    sc.cut_map()
    sc.emit(bp.OP_CUT, 0, "map abandoned")
    sc.emit(bp.OP_TX_LOW, 40, "tx pads held low")
    sc.raw_reports(stream[:4])
    sc.ring(0, bp.CMD_READ, mm.ID, comment="read in reset")
    sc.ring(0, bp.CMD_WRITE, mm.BEACON_SLOTS, 3, comment="write in reset")
    sc.ring(0, bp.CMD_READ, mm.RING_STATUS, comment="read RING_STATUS")
    sc.ring(0, bp.CMD_FETCH, mm.RING_STATUS, comment="fetch RING_STATUS")
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET.CORE = 0")
    sc.ring(0, bp.CMD_READ, mm.DESC_PEAK, comment="read DESC_PEAK right after the release")
    sc.ring(0, bp.CMD_FETCH, mm.DESC_PEAK, comment="fetch DESC_PEAK (0)")
    sc.ring(0, bp.CMD_WRITE, mm.BEACON_SLOTS, 3, comment="write right after the release")
    sc.sync_ring()
    sc.emit(bp.OP_TX_GUARD, 1, "tx checks on")
    sc.wait_core(bp.SWEEP_WAIT, "initialization sweep")
    sc.end_sweep()
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "REPORTS_ACCEPTED", "REPORTS_UNMATCHED",
                        "REPORTS_BUSY", "RX_OVERFLOW", "MAPS"])
    sc.read([mm.BEACON_SLOTS, mm.STATUS])

    # Strobes and reports across the release, then in mid-sweep
    sc.note("core reset with traffic across its release")
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 1, comment="RESET.CORE = 1")
    sc.sync_ring()
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET.CORE = 0")
    sc.emit(bp.OP_WAIT_RING_LEFT, 3, "three ring cycles before the release")
    # The release follows the frame's last bit by at most about 20 core
    # cycles, so the last four reports and strobes come after it.
    for number in range(10):
        certain = number >= 6
        sc.report_word(mm.report_word(number, number & 1, 0, 50), "now" if certain else "maybe")
        sc.ignored_strobe("strobe across the release", certain=certain)
    sc.rx_idle(1)
    sc.wait_core(90, "into the sweep")
    sc.set_sweeping(True)
    sc.report_word(mm.report_word(0, 0, 0, 60))
    sc.ignored_strobe("strobe in mid-sweep")
    sc.sync_ring()
    sc.wait_core(bp.SWEEP_WAIT)
    sc.end_sweep()
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "REPORTS_UNMATCHED", "REPORTS_BUSY"])

    # Traffic resumes
    sc.note("traffic after the reset")
    traffic_setup(sc)
    sc.strobe()
    return sc


# ------------------------------------------------------------------------------
# reset_rx: R6, case 4 (rx reset after a strobe) and case 6
# ------------------------------------------------------------------------------

def case_reset_rx():
    sc = Scenario("reset_rx", "rx soft reset in mid-traffic and right after a strobe")
    power_up(sc, watchdog=90000)
    traffic_setup(sc)
    sc.strobe()

    # Reports whose replay after the reset would show
    sc.note("reports before the rx reset")
    rotating = named_queues(sc, 3, 1)
    steady = named_queues(sc, 4, 2)[3]
    words = []
    for value in (100, 200, 300):
        for queue in rotating:
            words.append(sc.report_word_for(queue, value))
        if value == 100:
            words.append(sc.report_word_for(steady, 450))
    sc.reports(words)
    sc.write(mm.CONTROL, 0)
    sc.sync_ring()
    repeat = sc.report_word_for(steady, 450)

    sc.note("rx reset with reports streaming")
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 2, comment="RESET.RX = 1")
    for _ in range(50):
        sc.report_word(repeat, "maybe")
    sc.rx_idle(2)
    sc.sync_ring()
    sc.read([mm.RING_STATUS])
    for _ in range(4):
        sc.report_word(repeat, "maybe")
        sc.ignored_strobe("strobe in rx reset", certain=False)
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET.RX = 0")
    sc.emit(bp.OP_WAIT_RING_LEFT, 3, "three ring cycles before the release")
    # The rx domain leaves reset within about 300 ns of the frame's last
    # bit, so the last four reports and strobes are taken.
    for number in range(10):
        certain = number >= 6
        sc.report_word(repeat, "now" if certain else "maybe")
        sc.ignored_strobe("strobe across the release", certain=certain)
    sc.sync_ring()
    sc.write(mm.CONTROL, 1)
    sc.strobe()
    sc.strobe()
    sc.reports([sc.report_word_for(queue, 64) for queue in rotating])
    sc.strobe()
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "REPORTS_ACCEPTED", "REPORTS_UNMATCHED",
                        "RX_OVERFLOW"])

    # Rx reset a few cycles after an accepted strobe
    for delay in (0, 2, 3):
        sc.note("rx reset just after a strobe, delay %d" % delay)
        report_polled(sc, lambda queue: 2000 + queue)
        sc.prepare_strobe()
        sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 2, comment="RESET.RX = 1")
        sc.emit(bp.OP_WAIT_RING_LEFT, 1, "last bit of the reset frame next")
        if delay:
            sc.wait_core(delay)
        sc.strobe(prepare=False)
        sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET.RX = 0")
        sc.sync_ring()
        sc.finish_map()
        sc.strobe()
        sc.reports([sc.report_word_for(sc.terminals_in_map()[0] * 8 + 6, 3000)])

    # The strobe shares its rx edge with a report, so its marker waits in
    # the FIFO while the report is looked up, and the rx reset clears the
    # FIFO in that time. The report repeats one sent before, so it may be
    # taken or lost.
    for delay in (5, 7):
        sc.note("rx reset while the strobe's marker waits, delay %d" % delay)
        report_polled(sc, lambda queue: 2500 + queue)
        queue = far_queue(sc, 2, 128)
        repeated = sc.report_word_for(queue, 1700)
        sc.reports([repeated])
        sc.prepare_strobe()
        sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 2, comment="RESET.RX = 1")
        sc.emit(bp.OP_WAIT_RING_LEFT, 1, "last bit of the reset frame next")
        sc.wait_core(delay)
        sc.strobe(before=(repeated, "maybe"), prepare=False)
        sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET.RX = 0")
        sc.sync_ring()
        sc.finish_map()
        sc.strobe()
        sc.reports([sc.report_word_for(terminal * 8 + 6, 3100) for terminal in sc.terminals_in_map()[:4]])
    sc.strobe()
    check_counters(sc, ["STROBES_ACCEPTED", "REPORTS_ACCEPTED", "REPORTS_UNMATCHED", "REPORTS_STALE", "MAPS"])
    rx_reset_peak(sc)
    return sc


def rx_reset_peak(sc):
    # An rx reset in mid-map keeps DESC_PEAK, read right after the reset
    # ends. After CONTROL.INIT only lane 0's queues get a backlog, so no two
    # neighbours in walk order request and the walks run without delay.
    sc.note("DESC_PEAK across an rx reset in mid-map")
    initialize(sc)
    sc.write(mm.DESC_PEAK, 0)

    def lane_zero(queue):
        return 3000 + queue if queue < mm.QUEUES // 2 else None

    for _ in range(4):
        sc.strobe()
        report_polled(sc, lane_zero)
    sc.read([mm.DESC_PEAK], "before the rx reset")
    before = sc.model.peak

    def send():
        sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 2, comment="RESET.RX = 1")
        sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET.RX = 0")
        sc.peak_frames(["read"])

    # The strobe goes out with one bit of the first reset frame left
    report_polled(sc, lane_zero)
    sc.strobe(landing=(send, 151))
    require(sc.model.map_timing.exact and sc.model.peak[0] > 0 and before[0] > 0,
            "reset_rx: no fixed peak across the rx reset")
    sc.read([mm.DESC_PEAK], "after the map")


# ------------------------------------------------------------------------------
# reset_pad: chip reset in mid-traffic and first-cycle accesses
# ------------------------------------------------------------------------------

def case_reset_pad():
    sc = Scenario("reset_pad", "chip reset in mid-traffic, in test mode and accesses at its release")
    power_up(sc, watchdog=90000)
    traffic_setup(sc)

    sc.note("pad reset in mid-map")
    sc.prepare_strobe()
    sc.mark_map_start()
    start = sc.next_index
    sc.strobe(prepare=False)
    sc.emit(bp.OP_WAIT_DESC, (bp.MAP_TIMEOUT << 32) | (start + 12), "into the map")
    sc.ring(0, bp.CMD_READ, mm.ID, comment="frame cut by the reset")
    sc.emit(bp.OP_WAIT_RING_LEFT, 30, "frame in flight")
    sc.raw_reports([mm.report_word(0, 0, 0, 10), mm.report_word(1, 0, 0, 10)])
    sc.cut_map()
    sc.emit(bp.OP_TX_GUARD, 0, "tx checks off")
    sc.emit(bp.OP_RESET_PAD, 0, "rst_n low")
    sc.emit(bp.OP_CUT, 0, "map abandoned")
    sc.raw_reports([mm.report_word(0, 0, 0, 10)])
    sc.emit(bp.OP_TX_LOW, 30, "tx pads held low")
    for outcome in sc.outcomes:
        outcome.model.ring_reset = 0
        outcome.model.core_reset()
        outcome.model.sweeping = True
        outcome.read_state = "none"
        outcome.held = (0, 0)
    sc.ring_outstanding = False
    sc.ring(0, bp.CMD_WRITE, mm.BEACON_SLOTS, 5, comment="write in the first ring cycle after the release")
    sc.ring(0, bp.CMD_READ, mm.DESC_PEAK, comment="read DESC_PEAK right after the release")
    sc.ring(0, bp.CMD_FETCH, mm.DESC_PEAK, comment="fetch DESC_PEAK (0)")
    sc.emit(bp.OP_RESET_PAD, 1, "rst_n high")
    sc.wait_rx(7)
    value = mm.report_word(0, 0, 0, 10)
    sc.each(lambda model: model.strobe_ignored())
    sc.apply_report(value, "now")
    for position in range(4):
        sc.rx_byte((value >> (24 - 8 * position)) & 0xFF, strobe=position == 0,
                   comment="strobe and report in the first rx cycle after the release" if position == 0 else "")
    sc.rx_idle(1)
    sc.emit(bp.OP_TX_GUARD, 1, "tx checks on")
    sc.sync_ring()
    sc.wait_core(bp.SWEEP_WAIT)
    sc.end_sweep()
    sc.read([mm.BEACON_SLOTS])
    check_counters(sc, ["STROBES_ACCEPTED", "STROBES_IGNORED", "REPORTS_UNMATCHED", "MAPS"])

    sc.note("traffic after the reset")
    sc.write(mm.BEACON_SLOTS, 1)
    traffic_setup(sc)
    sc.strobe()

    # The pad reset clears RESET, so the core runs after it
    sc.note("pad reset while RESET.CORE holds the core")
    sc.finish_map()
    sc.emit(bp.OP_TX_GUARD, 0, "tx checks off around the reset")
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 3, comment="RESET = CORE and RX")
    sc.sync_ring()
    sc.read([mm.RING_STATUS])
    sc.pad_reset(cycles=12)
    sc.read([mm.RING_RESET, mm.RING_STATUS, mm.COUNTER_ADDRESS["MAPS"]])
    traffic_setup(sc)
    sc.strobe()
    test_mode_resets(sc)
    return sc


# Core cycles from the strobe time of an empty map to the cycle in which its
# end-of-map descriptor is formatted, taken from an RTL simulation. The
# pulses below cover one cycle on either side.
EMPTY_MAP_END = 271


def test_mode_resets(sc):
    # The core must stay in reset for two clk edges after the pad rises, also
    # when test_mode falls before the first of them
    sc.note("pad reset in test mode, left as the pad rises")
    sc.finish_map()
    sc.sync_ring()
    sc.emit(bp.OP_TX_GUARD, 0, "tx checks off")
    sc.emit(bp.OP_RESET_PAD, 0, "rst_n low")
    sc.emit(bp.OP_TEST_MODE, 1, "test_mode high")
    sc.wait_core(12)
    sc.reset_by_pad()
    sc.emit(bp.OP_RESET_PAD, 1, "rst_n high")
    sc.emit(bp.OP_TEST_MODE, 0, "test_mode low before the next clk edge")
    sc.emit(bp.OP_TX_LOW, 2, "tx pads low for two clk edges")
    sc.emit(bp.OP_TX_GUARD, 1, "tx checks on")
    sc.wait_core(bp.SWEEP_WAIT, "initialization sweep")

    # In test mode a pulse between two clk edges resets the core. One at the
    # end of an empty map abandons it, and no descriptor may follow.
    for offset in (-1, 0, 1):
        cycles = EMPTY_MAP_END + offset
        sc.note("pad reset pulse in test mode, %d core cycles after the strobe" % cycles)
        sc.prepare_strobe()
        sc.mark_map_start()
        # The strobe is driven after the next rx edge, so that the wait
        # below counts clk edges from its strobe time
        sc.wait_rx(2)
        sc.strobe(prepare=False)
        sc.wait_rx(1)
        sc.wait_core(cycles - 8)
        sc.emit(bp.OP_TX_GUARD, 0, "tx checks off")
        sc.emit(bp.OP_TEST_MODE, 1, "test_mode high")
        sc.wait_core(8)
        sc.cut_map()
        sc.emit(bp.OP_RESET_PAD, bp.RESET_PULSE, "rst_n pulse")
        sc.emit(bp.OP_CUT, 0, "map abandoned")
        sc.reset_by_pad()
        sc.emit(bp.OP_TX_LOW, bp.TX_IDLE | 8, "no descriptor after the pulse")
        sc.emit(bp.OP_TEST_MODE, 0, "test_mode low")
        sc.emit(bp.OP_TX_LOW, bp.TX_IDLE | 40, "none after test mode either")
        sc.emit(bp.OP_TX_GUARD, 1, "tx checks on")
        sc.wait_core(bp.SWEEP_WAIT, "initialization sweep")
    sc.strobe()


# ------------------------------------------------------------------------------
# ring: register ring protocol
# ------------------------------------------------------------------------------

def case_ring():
    sc = Scenario("ring", "register ring frames, statuses and ring registers")
    power_up(sc, watchdog=90000)
    sc.ring(0, bp.CMD_FETCH, mm.ID, comment="fetch before any read")
    sc.ring(3, bp.CMD_WRITE, mm.BEACON_SLOTS, 0x0F, comment="write for a chip further on")
    sc.ring(1, bp.CMD_RESERVED, mm.BEACON_SLOTS, 0x0F, comment="reserved command for a chip further on")
    sc.ring(0, bp.CMD_WRITE, mm.BEACON_SLOTS, 0xF0, done=1, status=2, comment="frame already served")
    sc.ring(0, bp.CMD_RESERVED, mm.BEACON_SLOTS, 0xFF, comment="reserved command")
    sc.ring(15, bp.CMD_READ, mm.ID, comment="read for the last chip")
    sc.sync_ring()
    sc.read([mm.BEACON_SLOTS, mm.ID])

    # Frames with gaps of several idle bits
    sc.ring(0, bp.CMD_WRITE, mm.DEFAULT_QUANTA, 0x01230456)
    sc.ring_gap(7)
    sc.ring(0, bp.CMD_WRITE, mm.ID, 0x12345678, comment="write to a read-only register")
    sc.ring_gap(1)
    sc.ring(0, bp.CMD_WRITE, 0x18, 0xFFFFFFFF, comment="write to an unused address")
    sc.ring(0, bp.CMD_WRITE, mm.DESC_PEAK, 0xFFFFFFFF, comment="write to DESC_PEAK before any map")
    sc.sync_ring()
    sc.read([mm.DEFAULT_QUANTA, mm.ID, 0x18, mm.DESC_PEAK, 0x7F, 0xC4, mm.STATUS])

    # Ring registers
    sc.read([mm.RING_RESET, mm.RING_STATUS])
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 2, comment="RESET.RX = 1")
    sc.sync_ring()
    sc.read([mm.RING_RESET, mm.RING_STATUS])
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 3, comment="RESET = CORE and RX")
    sc.ring(0, bp.CMD_WRITE, mm.CAPS, 0x00100010, comment="write in core reset")
    sc.ring(0, bp.CMD_READ, mm.CAPS, comment="read in core reset")
    sc.ring(0, bp.CMD_READ, mm.RING_STATUS)
    sc.ring(0, bp.CMD_FETCH, mm.RING_STATUS)
    sc.ring(2, bp.CMD_WRITE, mm.CAPS, 0x00100010, comment="passing frame in core reset")
    sc.ring(0, bp.CMD_WRITE, mm.RING_RESET, 0, comment="RESET = 0")
    sc.ring(0, bp.CMD_READ, mm.DEFAULT_QUANTA, comment="read right after the release")
    sc.ring(0, bp.CMD_FETCH, mm.DEFAULT_QUANTA)
    sc.sync_ring()
    sc.wait_core(bp.SWEEP_WAIT)
    sc.end_sweep()
    sc.read([mm.RING_STATUS, mm.CAPS, mm.CONTROL])

    # Counter write clears, even with data
    sc.strobe()
    sc.strobe()
    sc.read([mm.COUNTER_ADDRESS["MAPS"]])
    sc.write(mm.COUNTER_ADDRESS["MAPS"], 0x55)
    sc.read([mm.COUNTER_ADDRESS["MAPS"], mm.COUNTER_ADDRESS["STROBES_ACCEPTED"]])
    quanta_in_sweep(sc)
    return sc


# First queue of each lane that the sweep below writes after the
# DEFAULT_QUANTA write has landed, from an RTL simulation
QUANTA_SWEPT_FROM = 181


def quanta_in_sweep(sc):
    # CONTROL.INIT lands early in the walk of an empty map, so the sweeps wait
    # for the walk's end, and a DEFAULT_QUANTA write in the next frame lands
    # in mid-sweep. Every outcome gives each lane the new quanta from one
    # queue upward, and the reads rule out all but one.
    sc.note("DEFAULT_QUANTA written during the sweeps")
    old = sc.model.registers[mm.DEFAULT_QUANTA]
    new = 0x00900030

    def send():
        sc.ring(0, bp.CMD_WRITE, mm.CONTROL, 3, comment="CONTROL.INIT during the walk")
        sc.set_sweeping(True)
        sc.ring(0, bp.CMD_WRITE, mm.DEFAULT_QUANTA, new, comment="DEFAULT_QUANTA during the sweeps")

    # The strobe goes out 14 ring bits before the INIT frame ends
    sc.strobe(landing=(send, 64))
    sc.finish_map()
    sc.sync_ring()
    sc.end_sweep()
    split = []
    for outcome in sc.outcomes:
        for first in range(QUANTA_SWEPT_FROM - 3, QUANTA_SWEPT_FROM + 4):
            other = outcome.clone()
            for queue in range(mm.QUEUES):
                value = new if queue % (mm.QUEUES // 2) >= first else old
                other.model.quantum[queue] = value & 0xFFFF
                other.model.rate[queue] = value >> 16
            other.notes.append("new quanta from queue %d of each lane" % first)
            split.append(other)
    sc.outcomes = split
    read_words(sc, [(mm.TARGET_QUANTA, queue) for queue in range(QUANTA_SWEPT_FROM - 3, QUANTA_SWEPT_FROM + 3)])


# ------------------------------------------------------------------------------
# random: random configuration and traffic between maps
# ------------------------------------------------------------------------------

def case_random(seed):
    rng = random.Random(seed)
    sc = Scenario("random_%d" % seed, "random configuration and traffic, seed %d" % seed)
    power_up(sc, watchdog=90000)
    slot_count = rng.randrange(1, 9)
    slots = [(rng.randrange(16), rng.randrange(32)) for _ in range(slot_count)]
    beacons = 0
    for _ in range(rng.randrange(0, 4)):
        beacons |= 1 << rng.randrange(32)
    quantum = rng.choice((64, 200, 512, 1000, 3000))
    rate = rng.choice((quantum // 2 + 1, quantum, 2 * quantum, 5000))
    caps = (rng.choice((quantum, 2 * quantum, 8192, 65535)), rng.choice((rate, 3 * rate, 8192, 65535)))
    configure(sc, slots=slots, poll_interval=rng.choice((1, 1, 2)), quanta=(quantum, rate),
              caps=caps, beacons=beacons)
    for terminal in rng.sample(range(16), 3):
        bytes_per_tile = rng.choice((1, 7, 13, 50, 64, 100, 255, 511))
        subchannels = rng.choice((ALL_SUBCHANNELS, 0x00FF, 0x8001, 1 << rng.randrange(16),
                                  rng.randrange(1, 0x10000)))
        sc.set_profile(terminal, bytes_per_tile, subchannels, rng.choice((0, 1, 2)))
    for queue in rng.sample(range(64), 2):
        sc.mem_write(mm.TARGET_QUANTA, queue, (rng.randrange(1, 4000) << 16) | rng.randrange(1, 4000))

    for number in range(10):
        sc.strobe()
        words = []
        for back, share in ((2, 0.6), (1, 0.1), (3, 0.1)):
            if len(sc.maps) < back:
                continue
            descriptors, parity = sc.maps[-back]
            for index in range(len(descriptors)):
                if rng.random() < share:
                    backlog = rng.choice((0, rng.randrange(1, 200), rng.randrange(200, 5000),
                                          rng.randrange(5000, 65536)))
                    words.append(mm.report_word(index, parity, rng.randrange(8), backlog))
        if rng.random() < 0.3:
            words.append(mm.report_word(rng.randrange(256), rng.randrange(2), rng.randrange(8), 100))
        rng.shuffle(words)
        if words:
            sc.reports(words[:60])
        if number == 4:
            sc.write(mm.BEACON_SLOTS, rng.randrange(1 << 32))
            sc.write(mm.DEFAULT_QUANTA, (rng.randrange(1, 3000) << 16) | rng.randrange(1, 3000))
    check_counters(sc)
    return sc


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

CASES = {
    "workload":    case_workload,
    "basic":       case_basic,
    "report_race": case_report_race,
    "history":     case_history,
    "caps":        case_caps,
    "slot_race":   case_slot_race,
    "cap_zero":    case_cap_zero,
    "polling":     case_polling,
    "strobes":     case_strobes,
    "reset_core":  case_reset_core,
    "reset_rx":    case_reset_rx,
    "reset_pad":   case_reset_pad,
    "ring":        case_ring,
}


def build(name):
    if name.startswith("random_"):
        return case_random(int(name.split("_")[1]))
    return CASES[name]()


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASE_DIR)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES) + ["random_%d" % seed for seed in RANDOM_SEEDS]
    os.makedirs(arguments.out, exist_ok=True)
    stale = []
    for name in names:
        scenario = build(name)
        text = scenario.render(GENERATOR)
        path = os.path.join(arguments.out, name + ".mem")
        if arguments.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
            continue
        with open(path, "w") as handle:
            handle.write(text)
        print("%-12s %5d descriptors %4d frames %d outcome(s)" % (
            name, scenario.next_index, scenario.frames, len(scenario.outcomes)))
    if stale:
        print("out of date: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
