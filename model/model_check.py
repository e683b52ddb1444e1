#!/usr/bin/env python3
# ==============================================================================
# model_check.py
# Hand-worked scheduling examples checked against the model
# ==============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mac_model as mm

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

if failures:
    for failure in failures:
        print("FAIL " + failure)
    sys.exit(1)
print("model check passed")
