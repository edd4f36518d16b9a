#!/usr/bin/env python3
"""Cocoa-EXC directed testbench cases"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cocoa_exc_model as m  # noqa: E402

SLOTS = m.SLOTS
SPACING = 16
EARLIEST_LANDING = 1
LATEST_LANDING = 13

KINDS = {
    "write": 1, "write_error": 2, "read": 3, "read_error": 4, "poll": 5,
    "idle": 6, "busy": 7, "other": 8, "bunch_reset": 9, "hreset": 10,
    "both_reset": 11, "bridge_sweep": 12, "clear_probe": 13, "end": 15,
}
CHAIN = 0x80

# record flag that marks the measured window of the workload, and the flags
# of a record that gives the delay of the kicks after it
MEASURE = 8
DELAY_RECORD = 15


class Case:
    """A program of slots for the north-edge driver and a list of bus operations."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.stimulus_seed = self.random.randrange(1, 1 << 32)
        self.program = []
        self.ops = []
        self.length = 0
        self.turn_zero = None
        self.turn_starts = []
        self.measure = None
        self.stop_at_end = False

    # north-edge program

    def run(self, slots, tag=0, every=1, kick_mode=0, position_shift=4, constant=0,
            marker=False, late=False, every_marker=False):
        while slots > 4095:
            self.run(4095, tag, every, kick_mode, position_shift, constant, marker, late,
                     every_marker)
            tag = (tag + 4095) & 0xFFF
            slots -= 4095
            marker = False
            late = False
        if slots <= 0:
            return
        self.program.append({
            "slots": slots, "tag": tag & 0xFFF, "every": every, "kick_mode": kick_mode,
            "position_shift": position_shift, "constant": constant & 0xFFFF,
            "marker": int(marker), "late": int(late), "every_marker": int(every_marker),
        })
        self.length += slots

    def idle(self, slots):
        self.run(slots, every=0)

    def turn(self, parts=None, length=SLOTS, **style):
        """One turn of the feedback filter, its marker on slot 0.

        parts lists (first slot, slots, options) runs; the slots between them
        take the default style, and options may set a tag of their own.
        """
        if self.turn_zero is None:
            self.turn_zero = self.length
        self.turn_starts.append(self.length)
        position = 0
        for first, slots, options in sorted(parts or [], key=lambda part: part[0]) \
                + [(length, 0, {})]:
            if first > position:
                self.run(first - position, tag=position, marker=position == 0, **style)
                position = first
            if slots:
                merged = dict(style)
                merged.update(options)
                tag = merged.pop("tag", first)
                self.run(slots, tag=tag, marker=first == 0, **merged)
                position = first + slots

    def at(self, turn, slot):
        return self.turn_zero + turn * SLOTS + slot

    def in_turn(self, turn, slot):
        """Slot of a turn played by turn(), whatever the lengths of the turns before it."""
        return self.turn_starts[turn] + slot

    def preview(self, taps, eco):
        """The model run on the program and ops so far."""
        scenario = {"stimulus_seed": self.stimulus_seed, "program": self.program,
                    "ops": sorted(self.ops, key=lambda op: op["slot"])}
        model, _ = m.run_scenario(scenario, taps, eco)
        return model

    # bus operations

    def op(self, slot, kind, address=0, data=0, size=2, mask=0xFFFFFFFF, fine=0,
           chain=False, clocks=4, land=None):
        op = {"slot": slot, "kind": kind, "address": address, "data": data, "size": size,
              "mask": mask, "fine": fine, "chain": chain, "clocks": clocks}
        if land is not None:
            op["land"] = land
        self.ops.append(op)
        return slot + SPACING

    def write(self, slot, address, data, size=2, fine=0):
        return self.op(slot, "write", address, data, size, fine=fine)

    def read(self, slot, address, size=2, mask=0xFFFFFFFF, fine=0):
        return self.op(slot, "read", address, 0, size, mask, fine=fine)

    def writes(self, slot, pairs, fine=None):
        for address, data in pairs:
            slot = self.write(slot, address, data,
                              fine=self.random.randrange(25) if fine is None else fine)
        return slot

    def poll(self, slot, address, value, mask=0xFFFFFFFF):
        return self.op(slot, "poll", address, value, 2, mask)

    # settings

    def coefficients(self, scale=1000):
        return [[self.random.randint(-scale, scale) for _ in range(32)] for _ in range(2)]

    def settings_writes(self, coefficients=None, classes=None, gains=None, limiter=None,
                        delay=None, seed=None):
        pairs = []
        if coefficients is not None:
            for f in range(2):
                base = m.COEF0_BASE if f == 0 else m.COEF1_BASE
                for i, c in enumerate(coefficients[f]):
                    pairs.append((base + 4 * i, c & 0xFFFF))
        if classes is not None:
            for c, (amplitude, select) in classes.items():
                pairs.append((m.CLASS_BASE + 4 * (c - 1), amplitude | select << 16))
        if gains is not None:
            for j, g in enumerate(gains):
                pairs.append((m.GAIN_BASE + 4 * j, g))
        if limiter is not None:
            pairs.append((m.LIMITER, limiter[0] | limiter[1] << 8))
        if delay is not None:
            pairs.append((m.DELAY, delay))
        if seed is not None:
            pairs.append((m.PRBS_SEED, seed))
        return pairs

    def mask_writes(self, classes):
        """Bytes of the mask for a dict slot -> class (other slots of a byte off)."""
        values = {}
        for slot, slot_class in classes.items():
            b = slot // 4
            values[b] = values.get(b, 0) | slot_class << (2 * (slot % 4))
        return [(m.MASK_BASE + 4 * b, value) for b, value in sorted(values.items())]

    def start(self, ready_slot=560):
        """Wait for the memory clear to end."""
        self.poll(ready_slot, m.FABRIC_STATUS, 1)
        return ready_slot + SPACING

    def unlocked(self, mask=None, **style):
        """Unlocked traffic through the clear, and the mask written before the lock."""
        pairs = self.mask_writes(mask or {})
        slots = 700 + SPACING * len(pairs)
        style.setdefault("every", 11)
        self.run(slots, tag=0, **style)
        slot = self.start()
        self.writes(slot, pairs)


def train(first, slots, slot_class):
    return {slot: slot_class for slot in range(first, first + slots)}


# cases


def workload(case):
    r = case.random
    coefficients = case.coefficients()
    classes = {1: (0x6000, 0), 2: (0x9000, 1), 3: (0xC000, 1)}
    mask = {}
    mask.update(train(200, 200, 1))
    mask.update(train(1200, 120, 2))
    mask.update(train(2400, 60, 1))
    mask.update(train(3300, 264, 3))
    case.unlocked(mask, kick_mode=2)
    gains = [0x8000 - 0x300 * j for j in range(32)]
    # four turns, every slot carries a sample but for a few empty stretches
    case.turn([(1500, 40, {"every": 0}), (2000, 300, {"every": 3})], kick_mode=1, every=8)
    case.turn(kick_mode=1)
    case.turn(kick_mode=1)
    case.turn([(700, 20, {"tag": 705}), (2600, 30, {"every": 0})], kick_mode=1)
    case.turn([(500, 3064, {"every": 0})], kick_mode=1)
    case.run(100, tag=0, marker=True)
    slot = case.at(0, 40)
    slot = case.writes(slot, [(m.SERVO_CONTROL, 0x10), (m.SERVO_TARGET_LO, 400_000_000),
                              (m.SERVO_STEP, 0x400), (m.SERVO_LIMITS, 0xE0002000)])
    slot = case.writes(slot, case.settings_writes(coefficients, classes, gains, (9, 14), 0,
                                                  0x1234567))
    case.write(max(slot, case.at(0, 3000)), m.COMMIT, 1)
    # servo on from turn 1, a second gain table at turn 3
    slot = case.at(1, 300)
    slot = case.write(slot, m.SERVO_CONTROL, 0x11)
    slot = case.read(slot, m.STATUS, mask=0x0000000F)
    slot = case.at(2, 200)
    slot = case.writes(slot, case.settings_writes(
        gains=[r.randrange(0x4000, 0x10000) for _ in range(32)], limiter=(12, 13)))
    slot = case.write(slot, m.COMMIT, 1)
    slot = case.at(3, 300)
    for address in (m.SERVO_SUM_HI, m.SERVO_SUM_LO, m.SERVO_AMPLITUDE, m.RELOCK_COUNT):
        slot = case.read(slot, address)
    slot = case.at(4, 300)
    for address in (m.SERVO_SUM_HI, m.SERVO_SUM_LO, m.SERVO_AMPLITUDE,
                    m.TAG_MISMATCH_COUNT, m.STATUS):
        slot = case.read(slot, address)
    case.measure = (case.at(2, 0), case.at(2, SLOTS - 1))


def limiter_gain(case):
    """Staged limiter settings rewritten during traffic, every kick checked."""
    r = case.random
    coefficients = case.coefficients()
    classes = {1: (0x8000, 0), 2: (0x5000, 1), 3: (0xFFFF, 0)}
    mask = {}
    mask.update(train(0, 64, 2))
    mask.update(train(300, 200, 1))
    mask.update(train(3400, 164, 3))
    case.unlocked(mask, kick_mode=1)
    turns = 6
    for _ in range(turns):
        case.turn([(800, 2600, {"every": 13})], kick_mode=0)
    case.run(50, tag=0, marker=True)
    slot = case.writes(case.at(0, 100), case.settings_writes(coefficients, classes))
    case.write(slot, m.COMMIT, 1)
    fine = 0
    gains = []
    for turn in range(1, turns - 1):
        # turn 4 flips every bit of turn 3's table
        if turn == 2:
            gains = [0x8000 + (0x7FFF if j % 2 else -0x7000) for j in range(32)]
        elif turn == 4:
            gains = [g ^ 0xFFFF for g in gains]
        else:
            gains = [r.randrange(0, 0x10000) for _ in range(32)]
        k = r.choice([0, 1, 3, 7, 12, 17])
        s = r.randrange(0, 40)
        # With k = 0 the sum is the last kick squared, so s = 25 walks the
        # index over the whole table
        if turn in (1, 3):
            k, s = turn // 3, 25 + turn // 3
        slot = case.at(turn, 60)
        pairs = case.settings_writes(gains=gains, limiter=(k, s))
        r.shuffle(pairs)
        for address, data in pairs:
            slot = case.write(slot, address, data, fine=fine % 25)
            fine += 3
        slot = case.read(slot, m.LIMITER)
        for j in range(32):
            slot = case.read(slot, m.GAIN_BASE + 4 * j)
        case.write(max(slot, case.at(turn, 1500 + 200 * turn)), m.COMMIT, 1)
    case.read(case.at(turns - 1, 1000), m.TAG_MISMATCH_COUNT)


def limiter_extremes(case):
    """Directed leak case, saturation, gain 0, full table, k and s at their ends, and a window
    shift of 1 under small kicks."""
    r = case.random
    big = [[r.choice([32767, -32768, 20000, -20000]) for _ in range(32)] for _ in range(2)]
    classes = {1: (0xFFFF, 0), 2: (0xFFFF, 1), 3: (0x8000, 0)}
    mask = {}
    mask.update(train(400, 200, 1))
    mask.update(train(2000, 200, 2))
    mask.update(train(3000, 200, 3))
    case.unlocked(mask, kick_mode=0)
    sparse = {"every": 0}
    # turn 1 ends with a lone kick of 4 on an ungated slot, so P = 16 with k = 0
    case.turn([(100, 300, sparse), (600, 1400, sparse), (2200, 800, sparse),
               (3200, 364, sparse)])
    case.turn([(100, 300, sparse), (600, 1400, sparse), (2200, 800, sparse),
               (3200, 363, sparse), (3563, 1, {"kick_mode": 31, "constant": 4})])
    # turn 2 starts with k = 4: a kick of 0, then 1000, on ungated slots
    case.turn([(0, 1, {"kick_mode": 31, "constant": 0}),
               (1, 1, {"kick_mode": 31, "constant": 1000}),
               (2, 60, {"kick_mode": 31, "constant": 1000}),
               (100, 300, sparse), (600, 1400, sparse), (2200, 800, sparse),
               (3200, 364, sparse)], kick_mode=16)
    for _ in range(4):
        case.turn([(100, 300, sparse), (600, 1400, sparse), (2200, 800, sparse),
                   (3200, 364, sparse)], kick_mode=16)
    # turn 7 with kicks of -1 and 0
    case.turn([(100, 300, sparse), (600, 1400, sparse), (2200, 800, sparse),
               (3200, 364, sparse)], kick_mode=15)
    case.run(60, tag=0, marker=True, kick_mode=16)
    slot = case.writes(case.at(0, 100), case.settings_writes(big, classes))
    slot = case.writes(slot, case.settings_writes(limiter=(0, 0)))
    case.write(slot, m.COMMIT, 1)
    leak_table = [0x8000 - 0x500 * j for j in range(32)]
    settings = [
        (2, leak_table, (4, 0)),
        (3, [0xFFFF] * 32, (20, 40)),
        (4, [0] * 32, (1, 0)),
        (5, [r.randrange(0x10000) for _ in range(32)], (17, 35)),
        (6, [r.choice([0, 0xFFFF, 0x8000, 1]) for _ in range(32)], (0, 63)),
    ]
    for turn, gains, limiter in settings:
        slot = max(slot, case.at(turn - 1, 100))
        slot = case.writes(slot, case.settings_writes(gains=gains, limiter=limiter))
        slot = case.read(slot, m.LIMITER)
        slot = case.write(slot, m.COMMIT, 1)
    case.read(case.at(6, 1000), m.TAG_MISMATCH_COUNT)

    # Turn 7 runs at k = 1 and s = 1 with kicks and noise of a few units, so the index reads bits 1
    # to 5 of the sum. Neighbouring entries alternate between gains of 0 and 2, so a sum off by 2
    # changes the kick of every gated slot with noise, in the ECO revision too.
    small = {1: (0x20, 0), 2: (0x20, 1), 3: (0x20, 0)}
    alternate = [0xFFFF if j % 2 else 0 for j in range(32)]
    slot = case.writes(case.at(6, 1200), case.settings_writes(
        case.coefficients(), small, alternate, (1, 1)))
    slot = case.read(slot, m.LIMITER)
    case.write(slot, m.COMMIT, 1)


def delay_change(case):
    """Delay 0 -> 15 -> 0 -> 7 -> 8 during traffic, a servo-class train at delay 15, and a
    gain table taken at delay 8."""
    coefficients = case.coefficients()
    classes = {1: (0x7000, 0), 2: (0xA000, 1)}
    mask = {}
    mask.update(train(3500, 64, 2))
    mask.update(train(0, 40, 2))
    mask.update(train(1000, 100, 1))
    case.unlocked(mask, kick_mode=2)
    busy = {"every": 1}
    sparse = {"every": 11}
    for _ in range(6):
        case.turn([(60, 900, sparse), (1200, 2280, sparse)], kick_mode=2, **busy)
    case.run(80, tag=0, marker=True, kick_mode=2)
    slot = case.writes(case.at(0, 100), [(m.SERVO_CONTROL, 0x10)])
    slot = case.writes(slot, case.settings_writes(coefficients, classes, delay=0))
    case.write(slot, m.COMMIT, 1)
    # The change to 8 empties the line, and the sample of slot 0 leaves eight slots after the mark
    for turn, delay in ((1, 15), (2, 0), (3, 7), (4, 8)):
        slot = case.writes(case.at(turn, 1500), case.settings_writes(delay=delay))
        slot = case.read(slot, m.STATUS, mask=0xF00)
        case.write(slot, m.COMMIT, 1)
    for turn in (2, 3, 4, 5):
        slot = case.at(turn, 1300)
        for address in (m.SERVO_SUM_HI, m.SERVO_SUM_LO, m.STATUS):
            slot = case.read(slot, address, mask=0xF00 if address == m.STATUS else 0xFFFFFFFF)

    # A gain table alone at delay 8 applies from the kick of slot 0 on, when the mark
    # reaches the limiter with that sample.
    slot = case.writes(case.at(5, 1500), case.settings_writes(gains=[0x3000] * 32))
    slot = case.write(slot, m.COMMIT, 1)
    case.read(slot, m.STATUS, mask=0xF04)
    case.read(case.at(6, 40), m.STATUS, mask=0xF04)


def servo(case):
    """Servo over four turns at delay 0 and at delay 15, with commits at its boundaries."""
    coefficients = case.coefficients()
    classes = {1: (0x3000, 0), 2: (0x2000, 1)}
    mask = {}
    mask.update(train(400, 160, 1))
    mask.update(train(1600, 40, 2))
    case.unlocked(mask, kick_mode=3)
    turns = 10
    for _ in range(turns):
        case.turn([(0, 380, {"every": 5}), (600, 950, {"every": 13}),
                   (1700, 1864, {"every": 15})], kick_mode=3, position_shift=5)
    case.run(40, tag=0, marker=True)
    target = 160 * 350_000
    slot = case.writes(case.at(0, 100), [(m.SERVO_CONTROL, 0x10), (m.SERVO_TARGET_LO, target),
                              (m.SERVO_STEP, 0x0300), (m.SERVO_LIMITS, 0x90000800)])
    slot = case.writes(slot, case.settings_writes(coefficients, classes, delay=0))
    case.write(slot, m.COMMIT, 1)
    case.write(case.at(1, 1000), m.SERVO_CONTROL, 0x11)
    # turn 3: an unrelated commit at the boundary where a trim is pending
    slot = case.writes(case.at(2, 1000), [(m.CLASS_BASE + 4, 0x12000),
                                          (m.GAIN_BASE + 4 * 31, 0x7000)])
    case.write(slot, m.COMMIT, 1)
    # turn 5: a committed amplitude 0 against a pending trim
    slot = case.writes(case.at(4, 1000), [(m.CLASS_BASE, 0x00000)])
    case.write(slot, m.COMMIT, 1)
    # turn 6 on at delay 15
    slot = case.writes(case.at(5, 1000), case.settings_writes(delay=15))
    case.write(slot, m.COMMIT, 1)
    # turn 8: the target moves, so the trim turns round
    case.write(case.at(7, 1000), m.SERVO_TARGET_LO, target // 4)
    for turn in range(2, turns):
        slot = case.at(turn, 2000)
        for address in (m.SERVO_SUM_HI, m.SERVO_SUM_LO, m.SERVO_AMPLITUDE, m.STATUS):
            slot = case.read(slot, address, mask=0x8 if address == m.STATUS else 0xFFFFFFFF)


def commit_window(case):
    """A commit inside the look-ahead window applies everything one turn later."""
    first = case.coefficients()
    second = case.coefficients(3000)
    mask = {}
    mask.update(train(0, 48, 1))
    mask.update(train(3500, 64, 2))
    mask.update(train(1000, 100, 3))
    case.unlocked(mask, kick_mode=2)
    around = {"every": 1}
    for _ in range(5):
        case.turn([(48, 3452, {"every": 15})], kick_mode=2, **around)
    case.run(60, tag=0, marker=True, kick_mode=2)
    slot = case.writes(case.at(0, 100), case.settings_writes(
        first, {1: (0x6000, 0), 2: (0x6000, 1), 3: (0x2000, 0)}, delay=2))
    case.write(slot, m.COMMIT, 1)
    # turn 1: written inside the window, taken at the start of turn 3
    slot = case.writes(case.at(1, 200), case.settings_writes(
        second, {1: (0xF000, 1), 2: (0x1000, 0), 3: (0x9000, 1)},
        [0x6000 + 0x200 * j for j in range(32)], (5, 12), 9, 0x5555555))
    case.op(case.at(1, SLOTS - 7), "write", m.COMMIT, 1, fine=3)
    case.read(case.at(2, 500), m.STATUS, mask=0xF04)
    case.read(case.at(3, 500), m.STATUS, mask=0xF04)
    # turn 3: written just before the window, taken at the start of turn 4
    slot = case.writes(case.at(3, 600), case.settings_writes(
        first, {2: (0x4000, 1)}, [0x7000] * 32, (2, 20), 4))
    case.write(case.at(3, SLOTS - 34), m.COMMIT, 1)
    case.read(case.at(4, 500), m.STATUS, mask=0xF04)


def markers(case):
    """Early, late and phase-shifted turn markers during traffic, with a zero seed."""
    case.run(700, tag=0, kick_mode=2)
    case.start()
    coefficients = case.coefficients(2000)
    mask = {}
    mask.update(train(0, 16, 1))
    mask.update(train(3548, 16, 3))
    mask.update(train(1996, 12, 2))
    busy = {"every": 1}
    sparse = {"every": 15}
    case.turn([(300, 3100, sparse)], kick_mode=2, **busy)
    case.turn([(300, 3100, sparse)], kick_mode=2, **busy)
    case.turn([(300, 3100, sparse)], kick_mode=2, **busy)
    # turn 3 ends early: the marker comes where 3560 is expected
    case.turn([(300, 3100, sparse)], length=3560, kick_mode=2, **busy)
    # this turn runs six slots long, with tags past 3563
    case.turn([(300, 1500, sparse), (1990, 30, {}), (2100, 1300, sparse)], length=3570,
              kick_mode=2, **busy)
    # a sample one clock late at slot 2000
    case.turn([(300, 1690, sparse), (1990, 10, {}), (2000, 20, {"late": True}),
               (2100, 1300, sparse)], kick_mode=2, **busy)
    # the next marker one clock late
    case.turn([(0, 20, {"late": True}), (300, 3100, sparse)], kick_mode=2, **busy)
    case.turn([(300, 3100, sparse)], kick_mode=2, **busy)
    case.run(60, tag=0, marker=True, kick_mode=2)
    slot = case.writes(case.at(0, 100), case.settings_writes(
        coefficients, {1: (0xB000, 0), 2: (0x7000, 1), 3: (0xE000, 1)}, delay=2, seed=0))
    case.write(slot, m.COMMIT, 1)
    case.writes(case.at(1, 400), case.mask_writes(mask))
    slot = case.read(case.length - 12 * SPACING, m.RELOCK_COUNT)
    slot = case.read(slot, m.TAG_MISMATCH_COUNT)
    slot = case.write(slot, m.RELOCK_COUNT + 2, 0, size=0)
    slot = case.read(slot, m.RELOCK_COUNT)
    slot = case.read(slot, m.TAG_MISMATCH_COUNT)
    slot = case.write(slot, m.PRBS_SEED, 0)
    slot = case.write(slot, m.TAG_MISMATCH_COUNT, 0xFFFF)
    slot = case.read(slot, m.TAG_MISMATCH_COUNT)


def bridge_resets(case):
    """Each reset in every cycle of a bridge transfer, at its minimum length."""
    case.idle(600)
    case.start()
    case.op(640, "bridge_sweep")
    case.idle(60000)
    case.op(700, "end", mask=1)
    case.stop_at_end = True


def resets_traffic(case):
    """Each reset alone and both together in mid-traffic, with accesses right after."""
    coefficients = case.coefficients()
    mask = train(100, 400, 1)
    mask.update(train(2000, 200, 2))
    case.unlocked(mask, kick_mode=2)
    classes = {1: (0x9000, 0), 2: (0x9000, 1)}
    sparse = {"every": 9}
    for _ in range(2):
        case.turn([(600, 2900, sparse)], kick_mode=2)
    case.turn([(600, 900, sparse)], length=1500, kick_mode=2)
    slot = case.writes(case.at(0, 100), case.settings_writes(
        coefficients, classes, [0x9000 - 0x100 * j for j in range(32)], (6, 16), 3))
    case.write(slot, m.COMMIT, 1)
    # fabric reset in turn 2, with a write in the first cycle after it
    case.op(case.at(2, 800), "hreset", m.SERVO_STEP, 0x1357, clocks=4)
    case.read(case.at(2, 840), m.SERVO_STEP)
    case.read(case.at(2, 900), m.LIMITER)
    # bunch reset in turn 2, then unlocked traffic through the clear
    reset_slot = case.at(2, 1500)
    case.op(reset_slot, "bunch_reset", clocks=4)
    case.run(1200, tag=1500, kick_mode=2)
    case.run(3000, tag=7, kick_mode=2, late=True, every=3)
    case.poll(reset_slot + 600, m.FABRIC_STATUS, 1)
    for offset, address in enumerate((m.LIMITER, m.PRBS_SEED, m.SERVO_LIMITS,
                                      m.GAIN_BASE + 8, m.DELAY, m.SERVO_STEP)):
        case.read(reset_slot + 640 + SPACING * offset, address)
    case.read(reset_slot + 1000, m.MASK_BASE + 4 * 30)
    case.writes(reset_slot + 1100, case.mask_writes(mask))
    # relock and configure again after the bunch reset
    case.turn_zero = None
    for _ in range(2):
        case.turn([(600, 2900, sparse)], kick_mode=2)
    case.turn([(600, 600, sparse)], length=1200, kick_mode=2)
    slot = case.writes(case.at(0, 100), case.settings_writes(
        coefficients, {1: (0x5000, 1), 2: (0xF000, 0)}, delay=1, seed=0x2468ACE))
    case.write(slot, m.COMMIT, 1)
    # both resets together in turn 2
    both_slot = case.at(2, 1200)
    case.op(both_slot, "both_reset", clocks=4)
    case.run(1400, tag=1200, kick_mode=2, every=2)
    case.poll(both_slot + 600, m.FABRIC_STATUS, 1)
    case.read(both_slot + 640, m.LIMITER)
    case.read(both_slot + 660, m.RELOCK_COUNT)


def clear_access(case):
    """Accesses during and right after the clear, and kicks before the first marker."""
    # unlocked samples on both clocks of the slot
    case.run(300, tag=10, kick_mode=0, every=2)
    case.run(200, tag=310, kick_mode=0, late=True)
    case.run(100, tag=510, kick_mode=0, every=3, late=True)
    case.run(1100, tag=610, kick_mode=0, every=5)
    case.start()
    marked = list(range(0, 1024, 16)) + [1023]
    slot = case.writes(600, [(m.MASK_BASE + 4 * b, 0xA5 ^ b & 0xFF) for b in marked]
                       + [(m.SERVO_STEP, 0xA5)])
    # a bunch reset, then probing the clear from hclk
    probe = slot + SPACING
    case.op(probe, "clear_probe", m.MASK_BASE + 4 * 222, 0xE4)
    case.run(700, tag=1710, kick_mode=0, late=True, every=3)
    case.run(600, tag=2410, kick_mode=0, late=True, every=4)
    case.poll(probe + 900, m.FABRIC_STATUS, 1)
    slot = probe + 940
    for address in [m.MASK_BASE + 4 * 222, m.SERVO_STEP] + [m.MASK_BASE + 4 * b for b in marked]:
        slot = case.read(slot, address)
    case.run(1400, tag=3010, kick_mode=0, every=4)
    case.turn([(2000, 1564, {"every": 5})], kick_mode=3)
    case.turn([(2000, 1564, {"every": 5})], kick_mode=3)
    case.run(40, tag=0, marker=True)
    slot = case.writes(case.at(0, 200), case.mask_writes(train(0, 400, 1)))
    slot = case.writes(slot, case.settings_writes(
        case.coefficients(), {1: (0xC000, 1)}))
    case.write(slot, m.COMMIT, 1)


def ahb_protocol(case):
    """Sizes, wait states, errors, back-to-back transfers, IDLE and BUSY."""
    case.run(700, tag=0, kick_mode=2)
    case.start()
    for _ in range(3):
        case.turn([(0, SLOTS, {"every": 7})], kick_mode=2)
    case.run(50, tag=0, marker=True)
    chain = []

    def beat(kind, address=0, data=0, size=2, mask=0xFFFFFFFF):
        chain.append((kind, address, data, size, mask))

    def flush(slot):
        for index, (kind, address, data, size, mask) in enumerate(chain):
            case.op(slot, kind, address, data, size, mask, chain=index > 0)
        chain.clear()
        return slot + 200

    slot = case.at(0, 100)
    # sizes and byte lanes on a fabric register, staging registers and the mask
    beat("read", m.ID)
    beat("read", m.ID + 1, size=0)
    beat("read", m.ID + 2, size=1)
    beat("write", m.ID, 0)
    beat("read", m.ID)
    beat("write", m.SERVO_TARGET_LO, 0x11223344)
    beat("write", m.SERVO_TARGET_LO + 1, 0x0000AA00, size=0)
    beat("write", m.SERVO_TARGET_LO + 2, 0xBBCC0000, size=1)
    beat("read", m.SERVO_TARGET_LO)
    beat("read", m.SERVO_TARGET_LO + 3, size=0)
    beat("write", m.CLASS_BASE + 6, 0xFFFF0000, size=1)
    beat("read", m.CLASS_BASE + 4)
    beat("write", m.CLASS_BASE + 8, 0x0001ABCD)
    beat("write", m.CLASS_BASE + 8, 0x00000012, size=0)
    beat("read", m.CLASS_BASE + 8)
    beat("write", m.DELAY, 0xFFFFFFFF)
    beat("read", m.DELAY)
    beat("write", m.LIMITER, 0x00003F14)
    beat("read", m.LIMITER)
    beat("write", m.LIMITER + 1, 0x00000500, size=0)
    beat("read", m.LIMITER)
    beat("write", m.LIMITER, 0x0000FFFF, size=1)
    beat("read", m.LIMITER)
    beat("write", m.PRBS_SEED, 0xFFFFFFFF)
    beat("read", m.PRBS_SEED)
    beat("write", m.SERVO_CONTROL, 0xFFFFFFFF)
    beat("read", m.SERVO_CONTROL)
    beat("write", m.SERVO_CONTROL, 0x20)
    beat("write", m.SERVO_TARGET_HI, 0xFFFFFFFF)
    beat("read", m.SERVO_TARGET_HI)
    beat("write", m.SERVO_LIMITS + 2, 0x1234, size=1)
    beat("read", m.SERVO_LIMITS)
    beat("write", m.GAIN_BASE + 4 * 31 + 1, 0x00007F00, size=0)
    beat("read", m.GAIN_BASE + 4 * 31)
    beat("write", m.COEF1_BASE + 4 * 31, 0xFFFF8001)
    beat("read", m.COEF1_BASE + 4 * 31)
    beat("write", m.CLASS_BASE, 0x00000000)
    beat("write", m.CLASS_BASE, 0xFFFF1234, size=1)
    beat("read", m.CLASS_BASE)
    beat("write", m.CLASS_BASE + 2, 0x0001FFFF, size=0)
    beat("read", m.CLASS_BASE)
    beat("write", m.LIMITER, 0xFFFFFF03, size=0)
    beat("read", m.LIMITER)
    beat("write", m.PRBS_SEED + 3, 0x40FFFFFF, size=0)
    beat("read", m.PRBS_SEED)
    beat("write", m.SERVO_CONTROL, 0xFFFFFF00, size=0)
    beat("read", m.SERVO_CONTROL)
    beat("write", m.SERVO_TARGET_HI + 1, 0x000005FF, size=0)
    beat("read", m.SERVO_TARGET_HI)
    beat("write", m.COEF0_BASE + 4 * 9 + 2, 0x5555FFFF, size=1)
    beat("read", m.COEF0_BASE + 4 * 9)
    beat("write", m.STATUS, 0xFFFFFFFF)
    beat("write", m.SERVO_SUM_LO, 0xFFFFFFFF)
    beat("write", m.SERVO_AMPLITUDE, 0xFFFFFFFF)
    beat("read", m.SERVO_SUM_LO)
    slot = flush(slot) + 400
    # errors: alignment, size, unmapped, between good transfers
    beat("read", m.DELAY)
    beat("read", m.DELAY + 1, size=1)
    beat("write", m.DELAY + 2, 0, size=2)
    beat("read", m.STATUS + 3, size=2)
    beat("read", m.DELAY, size=3)
    beat("write", m.DELAY, 0, size=4)
    beat("read", m.ID, size=7)
    beat("read", 0x008)
    beat("write", 0x05C, 1)
    beat("read", 0x06C)
    beat("read", 0x090)
    beat("write", 0x180, 1)
    beat("read", m.COEF0_BASE + 4 * 32)
    beat("read", m.COEF1_BASE + 4 * 40)
    beat("read", 0x400)
    beat("read", 0xFFC)
    beat("read", m.ID)
    beat("read", m.LIMITER)
    slot = flush(slot) + 400
    # IDLE, BUSY and another subordinate's wait states between transfers
    beat("write", m.SERVO_STEP, 0x4444)
    beat("idle")
    beat("busy", m.SERVO_STEP, 0xDEAD)
    beat("read", m.SERVO_STEP)
    beat("other", m.SERVO_STEP, 0xBEEF, mask=3)
    beat("write", m.SERVO_STEP, 0x5555)
    beat("busy")
    beat("idle")
    beat("idle")
    beat("other", mask=0)
    beat("read", m.SERVO_STEP)
    beat("other", mask=5)
    beat("read", m.ID)
    beat("busy")
    beat("read", m.SERVO_STEP, size=1)
    slot = flush(slot) + 400
    # mask during traffic, and the read after a write of the same byte
    for b in (0, 1, 222, 890, 891, 1023):
        beat("write", m.MASK_BASE + 4 * b, (b * 37 + 5) & 0xFF)
        beat("read", m.MASK_BASE + 4 * b)
    beat("write", m.MASK_BASE + 4 * 5 + 1, 0xFF00, size=0)
    beat("read", m.MASK_BASE + 4 * 5)
    beat("write", m.MASK_BASE + 4 * 6, 0x3C, size=0)
    beat("read", m.MASK_BASE + 4 * 6, size=0)
    slot = flush(case.at(0, 1700))
    # counters: any write clears them
    beat("read", m.RELOCK_COUNT)
    beat("write", m.TAG_MISMATCH_COUNT + 1, 0, size=0)
    beat("read", m.TAG_MISMATCH_COUNT)
    slot = flush(slot)
    # a commit before the boundary makes staging writes fail until it is taken
    slot = case.at(1, 400)
    slot = case.write(slot, m.CLASS_BASE, 0x0000)
    slot = case.write(slot, m.COMMIT, 1)
    beat("read", m.COMMIT)
    beat("read", m.STATUS, mask=0x4)
    beat("write_error", m.GAIN_BASE, 0x1111)
    beat("write_error", m.COMMIT, 1)
    beat("write_error", m.LIMITER + 1, 0x01, size=0)
    beat("write_error", m.COEF0_BASE, 0x1)
    beat("write_error", m.PRBS_SEED, 0x1)
    beat("write_error", m.DELAY, 0x1)
    beat("write_error", m.CLASS_BASE + 4, 0x1)
    beat("read", m.GAIN_BASE)
    beat("write", m.SERVO_STEP, 0x6666)
    beat("read", m.SERVO_STEP)
    beat("write", m.MASK_BASE + 4 * 7, 0x99)
    beat("read", m.MASK_BASE + 4 * 7)
    slot = flush(slot)
    slot = case.at(2, 300)
    beat("read", m.COMMIT)
    beat("write", m.GAIN_BASE, 0x1111)
    beat("read", m.GAIN_BASE)
    beat("read", m.LIMITER)
    flush(slot)


def corner_cases(case):
    """Servo settings changed mid-turn, servo targets above 2^32, commits in flight across a
    relock, and both status counters taken to saturation, in that order."""
    mask = {}
    mask.update(train(400, 200, 1))
    mask.update(train(1600, 100, 2))
    mask.update(train(2400, 60, 3))
    case.unlocked(mask, kick_mode=2)
    dense = {"every": 1}
    wide = {"every": 1, "position_shift": 0}
    style = {"every": 9, "kick_mode": 2, "position_shift": 3}
    for turn in range(18):
        first = wide if 7 <= turn <= 11 else dense
        parts = [(400, 200, first), (1600, 100, dense), (2400, 60, dense)]
        if turn == 17:
            parts.append((6, 394, {"every": 1, "late": True}))
        case.turn(parts, length={13: 2000, 15: 3560}.get(turn, SLOTS), **style)
    slot = case.writes(case.at(0, 100), [(m.SERVO_CONTROL, 0x10), (m.SERVO_STEP, 0x200),
                                         (m.SERVO_LIMITS, 0x90000400)])
    slot = case.writes(slot, case.settings_writes(
        case.coefficients(), {1: (0x3000, 0), 2: (0x2000, 1), 3: (0x1000, 0)},
        [0x8000 - 0x280 * j for j in range(32)], (8, 14), 0))
    case.write(slot, m.COMMIT, 1)
    servo_mid_turn(case)
    servo_wide_target(case)
    commit_across_relock(case)
    counter_saturation(case)


def servo_reads(case, slot, status_mask=0x8):
    for address in (m.SERVO_SUM_HI, m.SERVO_SUM_LO, m.SERVO_AMPLITUDE, m.STATUS):
        slot = case.read(slot, address, mask=status_mask if address == m.STATUS else m.MASK32)
    return slot


def closed_sum(model, case, turn):
    """Sum that closes at slot 0 of the given turn."""
    return dict(model.closed_sums)[case.in_turn(turn, 0)]


def servo_mid_turn(case):
    """Turns 1 to 6: class, enable, target, step and limits written between the trains."""
    case.write(case.at(1, 1000), m.SERVO_CONTROL, 0x11)

    # Turn 2 counts class 1, then class 2, and the trim of turn 1 still goes to class 1.
    case.write(case.at(2, 1000), m.SERVO_CONTROL, 0x21)
    model = case.preview(case.taps, case.eco)
    below, above = closed_sum(model, case, 2), closed_sum(model, case, 3)
    assert below < above, (below, above)
    case.write(case.at(0, 300), m.SERVO_TARGET_LO, (below + above) // 2)
    servo_reads(case, case.at(2, 2000))

    # turn 3 closes with the servo off, turn 4 with it on again for class 1
    case.write(case.at(3, 1000), m.SERVO_CONTROL, 0x20)
    servo_reads(case, case.at(3, 2000))
    slot = case.write(case.at(4, 1000), m.SERVO_TARGET_LO, m.MASK32)
    servo_reads(case, slot)
    case.write(case.at(4, 2100), m.SERVO_STEP, 0x7000)
    case.write(case.at(4, 2500), m.SERVO_LIMITS, 0x50000400)
    case.write(case.at(4, 3000), m.SERVO_CONTROL, 0x11)

    # turn 5 switches to class 0, which trims nothing, while the class 1 trim is pending
    case.write(case.at(5, 1000), m.SERVO_CONTROL, 0x01)
    servo_reads(case, case.at(5, 2000))
    case.write(case.at(6, 1000), m.SERVO_CONTROL, 0x10)
    slot = servo_reads(case, case.at(6, 2000))
    case.writes(slot, [(m.SERVO_LIMITS, 0xFFFF0000), (m.SERVO_STEP, 0x100),
                       (m.SERVO_CONTROL, 0x11)])


def servo_wide_target(case):
    """Turns 7 to 12: full-scale positions and targets whose high word decides."""
    model = case.preview(case.taps, case.eco)
    targets = []
    for turn in range(7, 12):
        total = closed_sum(model, case, turn + 1)
        assert total >= 1 << 34, (turn, total)
        high, low = total >> 32, total & m.MASK32
        targets.append({
            7: high << 32 | low + 1 if low < m.MASK32 else (high + 1) << 32,
            8: (high + 1) << 32,
            9: (high - 1) << 32 | m.MASK32,
            10: total,
            11: (1 << 44) - 1,
        }[turn])
    for turn, target in zip(range(7, 12), targets):
        slot = case.at(turn, 2000)
        if turn == 11:
            slot = case.writes(slot, [(m.SERVO_TARGET_HI, m.MASK32), (m.SERVO_TARGET_LO, m.MASK32)])
        else:
            slot = case.writes(slot, [(m.SERVO_TARGET_HI, target >> 32),
                                      (m.SERVO_TARGET_LO, target & m.MASK32)])
        slot = case.read(slot, m.SERVO_TARGET_HI)
        slot = case.read(slot, m.SERVO_TARGET_LO)
        servo_reads(case, slot)
    servo_reads(case, case.at(12, 1000))
    servo_reads(case, case.at(13, 1000))


def commit_across_relock(case):
    """Turns 13 to 17: a commit pending at a relock to 0, one whose mark is in the look-ahead
    at an early marker, and one whose mark is in the delay line at a late sample."""
    status = 0xF0C

    # turn 13 ends at 2000 with a marker, before the pipeline starts its slot 0
    case.writes(case.at(13, 200), case.settings_writes(
        classes={1: (0x5800, 0)}, gains=[0x6000] * 32, delay=3))
    case.write(case.at(13, 1200), m.COMMIT, 1)
    slot = servo_reads(case, case.in_turn(14, 1000), status)
    slot = case.read(slot, m.RELOCK_COUNT)
    case.op(slot, "write_error", m.GAIN_BASE, 0x1234)
    servo_reads(case, case.in_turn(15, 1000), status)

    # turn 15 ends at 3560, four slots after the pipeline took the commit
    case.writes(case.in_turn(15, 200), case.settings_writes(gains=[0x4800] * 32, delay=15))
    case.write(case.in_turn(15, 1200), m.COMMIT, 1)
    slot = servo_reads(case, case.in_turn(16, 1000), status)
    case.read(slot, m.RELOCK_COUNT)

    # turn 17 moves the slot phase at slot 6, while the mark of slot 0 is in the line
    case.writes(case.in_turn(16, 200), case.settings_writes(gains=[0x7000] * 32))
    case.write(case.in_turn(16, 1200), m.COMMIT, 1)
    slot = servo_reads(case, case.in_turn(17, 1000), status)
    slot = case.read(slot, m.RELOCK_COUNT)
    case.read(slot, m.COMMIT)


def counter_saturation(case):
    """A relock in every slot, then a tag mismatch in every slot, each past 65535."""
    gap = 300
    slot = case.writes(case.in_turn(17, 2000), [(m.SERVO_CONTROL, 0x10), (m.RELOCK_COUNT, 0),
                                                (m.TAG_MISMATCH_COUNT, 0)])
    case.read(slot, m.RELOCK_COUNT)
    style = {"kick_mode": 2, "position_shift": 3}

    # a marker on every sample relocks the timer in every slot after the first
    case.run(65000, every_marker=True, **style)
    case.idle(gap)
    case.read(case.length - gap + 100, m.RELOCK_COUNT)
    case.run(700, tag=301, every_marker=True, **style)
    case.idle(gap)
    case.read(case.length - gap + 100, m.RELOCK_COUNT)

    # tags one past the count, after one more relock at the first marker
    for _ in range(18):
        case.turn([(0, SLOTS, {"tag": 1})], every=1, **style)
    case.idle(gap)
    case.read(case.length - gap + 100, m.TAG_MISMATCH_COUNT)
    case.run(2000, tag=gap + 1, **style)
    case.idle(gap)
    slot = case.length - gap + 60
    for address in (m.TAG_MISMATCH_COUNT, m.RELOCK_COUNT):
        slot = case.read(slot, address)
    slot = case.write(slot, m.TAG_MISMATCH_COUNT, 0)
    slot = case.read(slot, m.TAG_MISMATCH_COUNT)
    case.read(slot, m.RELOCK_COUNT)


# Races of the servo with the turn's close. A write timed to a clock lands, on the bench's
# clocks, CLOSE_RACE_SLOTS slots after its op starts: in the phase 1 clock of slot 0 or the
# phase 0 clock of slot 1, after the close, which the model takes as a landing in slot 1.
CLOSE_RACE_SLOTS = 7
CLOSE_RACE_FINE = 92


def around_zero_off(slot_class):
    """Every slot in a class but the twelve on each side of slot 0, so that a relock near slot 0
    discards no gated slot, no PRBS draw becomes unknown and every kick is checked."""
    return train(12, SLOTS - 24, slot_class)


def close_race(case, turn, address, data):
    """A write that the bunch side takes in the clock after the close, or the one after it."""
    case.op(case.at(turn, 1) - CLOSE_RACE_SLOTS, "write", address, data,
            fine=CLOSE_RACE_FINE, land=CLOSE_RACE_SLOTS)


def servo_class_race(case):
    """SERVO_CONTROL.class written just after a turn closes: the trim goes to the class that
    the close saw, computed from that class's amplitude."""
    mask = {slot: 1 if slot // 4 % 2 == 0 else 3 for slot in range(SLOTS)}
    case.unlocked(mask, kick_mode=2)
    for _ in range(7):
        case.turn(kick_mode=2, every=3)
    case.run(40, tag=0, marker=True, kick_mode=2)
    slot = case.writes(case.at(0, 100), [(m.SERVO_TARGET_LO, m.MASK32),
                                         (m.SERVO_TARGET_HI, 0xFFF), (m.SERVO_STEP, 800)])
    slot = case.writes(slot, case.settings_writes(case.coefficients(),
                                                  {1: (10000, 0), 3: (24000, 1)}, delay=2))
    case.write(slot, m.COMMIT, 1)
    # class 3 closes turn 2, and the write of class 1 lands just after the close
    case.write(case.at(1, 1000), m.SERVO_CONTROL, 0x31)
    close_race(case, 2, m.SERVO_CONTROL, 0x11)
    servo_reads(case, case.at(3, 1000))
    slot = case.write(case.at(3, 1200), m.SERVO_CONTROL, 0x30)
    servo_reads(case, slot)
    # class 3 closes turn 5, and the write of class 0 lands just after the close
    case.write(case.at(4, 1000), m.SERVO_CONTROL, 0x31)
    close_race(case, 5, m.SERVO_CONTROL, 0x01)
    servo_reads(case, case.at(6, 1000))
    slot = case.write(case.at(6, 1200), m.SERVO_CONTROL, 0x30)
    servo_reads(case, slot)
    slot = case.write(slot, m.SERVO_CONTROL, 0x10)
    servo_reads(case, slot)


def servo_relock_take(case):
    """A relock to count 0 a few slots after the noise pipeline's turn boundary: the close
    computes its trim from the amplitude that applies from that boundary on, and the trim
    waits for the next boundary."""
    case.unlocked(around_zero_off(1), kick_mode=2)
    style = {"kick_mode": 2, "every": 2, "position_shift": 5}
    # turn 2 ends at 3560, turn 5 at 3557
    for turn in range(8):
        case.turn(length={2: 3560, 5: 3557}.get(turn, SLOTS), **style)
    case.run(40, tag=0, marker=True, kick_mode=2)
    slot = case.writes(case.at(0, 100), [(m.SERVO_CONTROL, 0x10), (m.SERVO_TARGET_LO, 0),
                                         (m.SERVO_STEP, 1000)])
    slot = case.writes(slot, case.settings_writes(case.coefficients(), {1: (20000, 0)},
                                                  delay=4))
    case.write(slot, m.COMMIT, 1)
    # on for the close at the start of turn 2, which leaves 19,000 pending
    case.write(case.at(1, 1000), m.SERVO_CONTROL, 0x11)
    case.write(case.at(2, 1000), m.SERVO_STEP, 300)
    servo_reads(case, case.at(2, 1200))
    servo_reads(case, case.in_turn(3, 1000))
    servo_reads(case, case.in_turn(4, 1000))
    # a commit of class 1 taken at the boundary of turn 5, four slots before its end
    slot = case.writes(case.in_turn(5, 200), case.settings_writes(classes={1: (15000, 0)}))
    case.write(slot, m.COMMIT, 1)
    servo_reads(case, case.in_turn(6, 1000), 0xC)
    slot = servo_reads(case, case.in_turn(7, 1000))
    case.write(slot, m.SERVO_CONTROL, 0x10)


def servo_late_slot0(case):
    """Slot 0's sample one clock late, with its turn marker and without: the turn closes once,
    with its own sum."""
    case.unlocked(around_zero_off(1), kick_mode=2)
    style = {"kick_mode": 2, "position_shift": 6}
    case.turn(**style)
    case.turn(**style)
    # slot 0 of turn 2 comes one clock late with its marker
    case.turn([(0, 1, {"late": True})], **style)
    case.turn(**style)
    # slot 0 of turn 4 comes one clock late without a marker
    case.turn_starts.append(case.length)
    case.run(1, tag=0, late=True, **style)
    case.run(SLOTS - 1, tag=1, **style)
    case.turn(**style)
    case.run(40, tag=0, marker=True, kick_mode=2)
    slot = case.writes(case.at(0, 100), [(m.SERVO_CONTROL, 0x10), (m.SERVO_STEP, 700)])
    slot = case.writes(slot, case.settings_writes(case.coefficients(), {1: (20000, 0)},
                                                  delay=3))
    case.write(slot, m.COMMIT, 1)
    model = case.preview(case.taps, case.eco)
    for turn in (2, 4):
        total = closed_sum(model, case, turn)
        assert total > 0, (turn, total)
        slot = case.writes(case.at(turn - 1, 1000), [(m.SERVO_TARGET_HI, (total - 1) >> 32),
                                                     (m.SERVO_TARGET_LO, (total - 1) & m.MASK32),
                                                     (m.SERVO_CONTROL, 0x11)])
        servo_reads(case, case.at(turn, 1000))
        slot = case.write(case.at(turn, 1200), m.SERVO_CONTROL, 0x10)
        servo_reads(case, case.at(turn + 1, 1000))


CASES = [
    ("workload", workload),
    ("limiter_gain", limiter_gain),
    ("limiter_extremes", limiter_extremes),
    ("delay_change", delay_change),
    ("servo", servo),
    ("commit_window", commit_window),
    ("markers", markers),
    ("bridge_resets", bridge_resets),
    ("resets_traffic", resets_traffic),
    ("clear_access", clear_access),
    ("ahb_protocol", ahb_protocol),
    ("corner_cases", corner_cases),
    ("servo_class_race", servo_class_race),
    ("servo_relock_take", servo_relock_take),
    ("servo_late_slot0", servo_late_slot0),
]

# output files


def program_words(case):
    words = [case.stimulus_seed]
    for run in case.program:
        assert 0 < run["slots"] < 4096 and 0 <= run["every"] < 16, run
        assert run["kick_mode"] < 32 and run["position_shift"] < 16, run
        word = (run["slots"] << 52 | run["tag"] << 40 | run["every"] << 36
                | run["kick_mode"] << 31 | run["position_shift"] << 27 | run["late"] << 26
                | run["marker"] << 25 | run["every_marker"] << 24 | run["constant"])
        words.append(word)
    words.append(0)
    return words


def op_words(case, results):
    words = []
    for op, result in zip(case.ops, results):
        kind = op["kind"]
        response, value = result if result is not None else ("okay", None)
        data = op["data"]
        mask = op["mask"]
        if kind == "write" and response == "error":
            kind = "write_error"
        elif kind == "write_error":
            if response != "error":
                raise m.ModelError("write at slot %d expected to fail does not" % op["slot"])
        elif kind == "read":
            if response == "error":
                kind = "read_error"
                mask = 0
            else:
                data = value & mask
        elif kind in ("bunch_reset", "hreset", "both_reset"):
            mask = op["clocks"]
        code = KINDS[kind] | (CHAIN if op["chain"] else 0)
        words.append(op["slot"] << 96 | code << 88 | op["fine"] << 80 | op["size"] << 77
                     | op["address"] << 64 | (data & m.MASK32) << 32 | (mask & m.MASK32))
    stop = 1 if case.stop_at_end else 0
    last = max([op["slot"] for op in case.ops] + [0])
    words.append(last << 96 | KINDS["end"] << 88 | stop)
    return words


def kick_words(case, model):
    words = []
    delay = 0
    for record in model.records:
        if record["delay"] != delay:
            delay = record["delay"]
            words.append(DELAY_RECORD << 28 | delay)
        flags = record["flags"]
        if case.measure and record["absolute"] in case.measure:
            flags |= MEASURE
        words.append(flags << 28 | record["tag"] << 16 | record["kick"] & 0xFFFF)
        if flags & m.ALTERNATIVE:
            words.append(record["alternative"] & 0xFFFF)
    return [len(words)] + words


def build(name, function, seed, taps, eco):
    case = Case(name, seed)
    case.taps = taps
    case.eco = eco
    function(case)
    case.ops.sort(key=lambda op: op["slot"])
    scenario = {"stimulus_seed": case.stimulus_seed, "program": case.program, "ops": case.ops}
    outcomes = []
    for land in (EARLIEST_LANDING, 7, LATEST_LANDING):
        model, results = m.run_scenario(scenario, taps, eco, land)
        outcomes.append((model, results))
    reference_model, reference_results = outcomes[0]
    for model, results in outcomes[1:]:
        if [(r["tag"], r["kick"], r["flags"]) for r in model.records] != \
                [(r["tag"], r["kick"], r["flags"]) for r in reference_model.records]:
            first = next(i for i, (a, b) in enumerate(zip(model.records, reference_model.records))
                         if (a["tag"], a["kick"]) != (b["tag"], b["kick"]))
            raise m.ModelError("%s: kicks depend on bridge timing from record %d (slot %d)"
                               % (name, first, reference_model.records[first]["absolute"]))
        for index, (a, b) in enumerate(zip(results, reference_results)):
            if a != b:
                raise m.ModelError("%s: op %d at slot %d depends on bridge timing: %s %s"
                                   % (name, index, case.ops[index]["slot"], a, b))
    return case, reference_model, reference_results


# entries that the bench's arrays hold
BENCH_WORDS = {"prog": 4096, "ops": 8192, "kick": 262144}


def write_hex(path, words, digits, command):
    kind = os.path.basename(path).split(".")[-2]
    if len(words) > BENCH_WORDS[kind]:
        raise m.ModelError("%s: %d words, the bench reads %d" % (path, len(words),
                                                                  BENCH_WORDS[kind]))
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % command)
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases of the testbench")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--eco", action="store_true", help="ECO limiter revision")
    parser.add_argument("--taps", type=int, default=32)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--only", help="one case by name")
    arguments = parser.parse_args()
    command = "model/make_cases.py" + (" --eco" if arguments.eco else "")
    os.makedirs(arguments.out, exist_ok=True)
    for index, (name, function) in enumerate(CASES):
        if arguments.only and name != arguments.only:
            continue
        case, model, results = build(name, function, arguments.seed + index, arguments.taps,
                                     arguments.eco)
        write_hex(os.path.join(arguments.out, name + ".prog.hex"), program_words(case), 16,
                  command)
        write_hex(os.path.join(arguments.out, name + ".ops.hex"), op_words(case, results), 32,
                  command)
        write_hex(os.path.join(arguments.out, name + ".kick.hex"), kick_words(case, model), 8,
                  command)
        flagged = sum(1 for r in model.records if r["flags"])
        print("%-18s %6d slots %6d kicks %4d flagged %4d ops, relocks %d, mismatches %d"
              % (name, model.total_slots, len(model.records), flagged, len(case.ops),
                 model.relock_count, model.mismatch_count))


if __name__ == "__main__":
    main()
