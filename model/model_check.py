#!/usr/bin/env python3
# ==============================================================================
# model_check.py
# Hand-worked scheduling examples checked against the model
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mac_model as mm
import bench_program as bp

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append("%s: got %r, expected %r" % (name, got, wanted))


def fresh(quantum=4096, rate=4096, deficit_cap=8192, token_cap=8192):
    model = mm.MacModel()
    model.write_register(mm.CAPS, (token_cap << 16) | deficit_cap)
    model.write_register(mm.DEFAULT_QUANTA, (rate << 16) | quantum)
    model.write_register(mm.CONTROL, 3)
    return model


def walk(model):
    if not model.strobe_begin():
        raise mm.ModelError("strobe ignored")
    return model.walk()


def grants(result):
    return [descriptor for descriptor in result["descriptors"] if not descriptor & (1 << 23)]


# ------------------------------------------------------------------------------
# Cap at the longest unreserved run, and the bytes charged
# ------------------------------------------------------------------------------

# Beacon slot 0 leaves a run of 31 slots. G = min(3000, 4096, 4096) = 3000,
# ceil(3000 / 64) = 47 tiles, capped to 31, so 31 * 64 = 1984 bytes are placed.
model = fresh()
model.backlog[5] = 3000
result = walk(model)
expect("cap descriptor", grants(result), [mm.grant_descriptor(5, 0, 1, 31)])
expect("cap charge", (model.charge[5], model.backlog[5], model.deficit[5], model.tokens[5]),
       (1984, 1016, 2112, 2112))

# A report that predates the charge: E = 3000 - 1984 = 1016, so 16 tiles
model.backlog[5] = 3000
model.report_parity[5] = 1
result = walk(model)
expect("predating report", grants(result), [mm.grant_descriptor(5, 0, 1, 16)])

# A report that follows the charge (same parity as the charge): E = 700
model.backlog[5] = 700
model.report_parity[5] = model.charge_parity[5]
result = walk(model)
expect("following report", grants(result), [mm.grant_descriptor(5, 0, 1, 11)])

# ------------------------------------------------------------------------------
# Ceiling, saturation and no usable subchannel
# ------------------------------------------------------------------------------

# G = min(5000, min(0 + 65, 100), 65) = 65 bytes, 2 tiles of 64, all placed
model = fresh(quantum=65, rate=65, deficit_cap=100, token_cap=8192)
model.backlog[0] = 5000
result = walk(model)
expect("ceiling", grants(result), [mm.grant_descriptor(0, 0, 1, 2)])
expect("ceiling charge", model.charge[0], 65)
# Deficit 0 + 65 = 65, then min(65 + 65, 100) = 100 on the next walk
model.profile[0] = mm.profile_word(64, 0)
walk(model)
walk(model)
expect("deficit saturation", model.deficit[0], 100)
expect("no subchannel count", model.counters.low["NO_SUBCHANNEL"], 2)

# ------------------------------------------------------------------------------
# Walk order and start position
# ------------------------------------------------------------------------------

expect("position 5", mm.position_queue(5), 258)
expect("queue 258", mm.walk_position(258), 5)

# Queues 0 and 8 may use subchannel 0 only. Queue 0 (position 0) takes its
# 31 free slots, queue 8 (position 16) is refused, and the next walk starts
# at position 16, where queue 8 now goes first.
model = fresh(quantum=2000, rate=2000)
model.profile[0] = mm.profile_word(64, 1)
model.profile[1] = mm.profile_word(64, 1)
model.backlog[0] = 60000
model.backlog[8] = 60000
result = walk(model)
expect("first walk", grants(result), [mm.grant_descriptor(0, 0, 1, 31)])
expect("start after refusal", model.start_position, 16)
result = walk(model)
expect("second walk", grants(result), [mm.grant_descriptor(8, 0, 1, 31)])
expect("start back at 0", model.start_position, 0)

# ------------------------------------------------------------------------------
# Polling
# ------------------------------------------------------------------------------

# Two slots, interval 2. Strobe 0: counts 1, nobody eligible. Strobe 1:
# counts 2, terminals 0 and 1 polled, pointer 2. Strobe 2: terminal 0 and 1
# at 1, terminals 2 and 3 polled.
model = fresh()
model.write_register(mm.REPORT_SLOT0, (1 << 9) | (3 << 5) | 7)
model.write_register(mm.REPORT_SLOT0 + 2, (1 << 9) | (4 << 5) | 9)
model.profile = [mm.profile_word(64, 0xFFFF, 2)] * mm.TERMINALS
polls = [walk(model)["descriptors"][:-1] for _ in range(3)]
expect("polls", polls, [[], [mm.poll_descriptor(0, 3, 7), mm.poll_descriptor(1, 4, 9)],
                        [mm.poll_descriptor(2, 3, 7), mm.poll_descriptor(3, 4, 9)]])

# ------------------------------------------------------------------------------
# Report lookup and the stale rule
# ------------------------------------------------------------------------------

# Map 2 names terminal 2 at index 0 (parity 0), and map 1 terminal 0.
expect("lookup", model.lookup(mm.report_word(0, 0, 5, 100)), 21)
expect("unmatched index", model.report(mm.report_word(2, 0, 5, 100)), "unmatched")

# A report naming map 1 that precedes strobe 3 is matched, but reaches the
# lane after walk 3 (parity 1) read its queue, so it is stale.
expect("late report", model.report(mm.report_word(0, 1, 4, 100), "late"), "late")
walk(model)
expect("stale", model.counters.low["REPORTS_STALE"], 1)
expect("stale backlog kept", model.backlog[4], 0)

# Between maps, the last walk started (3, parity 1) has read every queue:
# a report naming map 3 is stale, one naming map 2 is taken.
expect("stale between maps", model.report(mm.report_word(0, 1, 6, 100)), "stale")
expect("taken between maps", model.report(mm.report_word(0, 0, 6, 100)), "accepted")
expect("taken backlog", model.backlog[22], 100)

# Strobe 4 reuses bank 0: map 2 can no longer be named
model.strobe_begin()
expect("bank reused", model.report(mm.report_word(0, 0, 5, 100)), "unmatched")
model.walk()

# ------------------------------------------------------------------------------
# Descriptor FIFO peak
# ------------------------------------------------------------------------------

# Steps take two positions unless both request: positions 0 and 1 request, so
# step 0 takes position 0 alone, step 1 takes 1 and 2, step 2 takes 3 and 4,
# and 5 and 6 go alone
step_of, last_step, single = mm.walk_steps([True, True, False, True, False, True, True])
expect("steps", (step_of, last_step, single), ([0, 1, 1, 2, 2, 3, 4], 4, [0, 3, 4]))
expect("steps of a full walk", mm.walk_steps([True] * 512)[1], 511)
expect("steps of an empty walk", mm.walk_steps([False] * 512)[1], 255)

# Three descriptors in cycles 12 to 14: taken every six cycles from the first
# cycle after tx_clk rises, and gone at the end of that cycle
expect("leaves, phase 0", mm.leave_cycles([12, 13, 14], 0), [13, 19, 25])
expect("leaves, phase 1", mm.leave_cycles([12, 13, 14], 1), [14, 20, 26])
expect("occupancy", mm.occupancy([12, 13, 14], [13, 19, 25]), [0] * 12 + [1, 1] + [2] * 5 + [1] * 6 + [0])

# Every position requests and the first 248 are placed: grant k enters in
# cycle 12 + k, so 248 have entered by cycle 259, when 42 (phase 0) or 41
# (phase 1) have left, the first at 13 or 14 and then one every six cycles.
# The report opportunities come 266 cycles later and find the FIFO lower.
full = mm.MapTiming([True] * 512, list(range(248)), 8, False)
expect("full map entries", (full.entries[247], full.entries[248], full.entries[-1]), (259, 525, 533))
expect("full map peak", full.peak_range(), (206, 207))

# No position requests: the 8 report opportunities and the end of map enter
# in cycles 269 to 277, two leave by then
empty = mm.MapTiming([False] * 512, [], 8, False)
expect("empty map peak", empty.peak_range(), (7, 7))

# A report in the walk leaves only the burst of the last nine descriptors
# fixed, and the peak may be anything from its 7 to the undelayed bound
delayed = mm.MapTiming([True] * 512, list(range(248)), 8, True)
expect("delayed map peak", (delayed.exact, delayed.peak_range()[0]), (False, 7))
require_high = delayed.peak_range()[1]
if not 207 <= require_high <= 209:
    failures.append("delayed map bound: %d" % require_high)

# A write loads the occupancy of its landing cycle, and a read sees the
# cycles from there to the one before its own; before any write, the value
# held when the map started counts too
levels = [0, 1, 2, 3, 2, 1, 0]
expect("write then read", bp.peak_events(levels, [bp.CMD_WRITE, bp.CMD_READ], (3, 5), (5, 5)),
       ([None, (3, 3)], (3, 3)))
expect("write in the drain", bp.peak_events(levels, [bp.CMD_WRITE], (4,), (5, 5)), ([None], (2, 2)))
expect("read before a write", bp.peak_events(levels, [bp.CMD_READ], (2,), (0, 5)), ([(1, 5)], (3, 5)))

# A frame whose last bit is sent 10 ring bits after the strobe's wait ends:
# the ring edge after the one that samples it comes 600 ns after that wait's
# ring edge, and its fourth clk edge 622 to 629 ns after. The time base comes
# 37 to 58 ns after the same edge, so the access lands in cycle 77 to 80, or
# 76 to 81 with a late synchronizer on either side.
landings = bp.landing_cycles(10, [0])
expect("landing cycles", (min(landings)[0], max(landings)[0]), (76, 81))

# Register: reset value, write while idle and the peak after a map
model = fresh()
expect("ID", model.read_register(mm.ID), 0x4D414302)
expect("peak after reset", model.read_range(mm.DESC_PEAK), (0, 0))
model.write_register(mm.REPORT_SLOT0, (1 << 9) | (3 << 5) | 7)
model.profile = [mm.profile_word(64, 0xFFFF, 1)] * mm.TERMINALS
walk(model)
# One opportunity and the end of map enter in cycles 269 and 270. The first
# leaves at 270 when tx_clk rises at 269, else at 271.
expect("peak of one opportunity", model.read_range(mm.DESC_PEAK), (1, 2))
model.write_register(mm.DESC_PEAK, 0x1FF)
expect("peak after a write", model.read_range(mm.DESC_PEAK), (0, 0))
walk(model)
model.core_reset()
expect("peak after a core reset", model.read_range(mm.DESC_PEAK), (0, 0))

if failures:
    for failure in failures:
        print("FAIL " + failure)
    sys.exit(1)
print("model check passed")
