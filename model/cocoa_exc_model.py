#!/usr/bin/env python3
"""Cocoa-EXC reference model"""

import argparse
import json
import sys

SLOTS = 3564
LOOKAHEAD = 8
MASK48 = (1 << 48) - 1
MASK32 = 0xFFFFFFFF
PRBS_MASK = (1 << 31) - 1
K_MAX = 17
TAIL_SLOTS = 90

# register offsets
ID = 0x000
FABRIC_STATUS = 0x004
COMMIT = 0x040
STATUS = 0x044
RELOCK_COUNT = 0x048
TAG_MISMATCH_COUNT = 0x04C
DELAY = 0x050
LIMITER = 0x054
PRBS_SEED = 0x058
CLASS_BASE = 0x060
SERVO_CONTROL = 0x070
SERVO_TARGET_LO = 0x074
SERVO_TARGET_HI = 0x078
SERVO_STEP = 0x07C
SERVO_LIMITS = 0x080
SERVO_SUM_LO = 0x084
SERVO_SUM_HI = 0x088
SERVO_AMPLITUDE = 0x08C
GAIN_BASE = 0x100
COEF0_BASE = 0x200
COEF1_BASE = 0x300
MASK_BASE = 0x1000
ID_VALUE = 0x434F4341

# expected kick record flags
DROPPABLE = 1
ALTERNATIVE = 2
ANY_KICK = 4


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def prbs_leap(state, steps=32):
    bit = 0
    for _ in range(steps):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & PRBS_MASK
    return state, state & 1


def fir(history, coefficients, taps):
    total = 0
    for i in range(taps):
        c = coefficients[i]
        total += c if (history >> i) & 1 else -c
    return total


def scale(filtered, amplitude):
    return sat16((filtered * amplitude + (1 << 15)) >> 16)


def limiter_step(power, feedback, noise, table, k, s, eco):
    idx = min(31, power >> s)
    gain = table[idx]
    if eco:
        y = sat16(feedback + ((noise * gain + (1 << 14)) >> 15))
    else:
        y = sat16(((feedback + noise) * gain + (1 << 14)) >> 15)
    power = (power - (power >> k) + y * y) & MASK48
    return y, power


def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state & MASK32


def stimulus(state, kick_mode, position_shift, constant):
    """Advance the stimulus generator for one valid sample."""
    state = xorshift32(state)
    raw = state & 0xFFFF
    if kick_mode < 16:
        kick = signed16(raw) >> kick_mode
    elif kick_mode == 16:
        kick = (32767, -32768, -32767, 0)[raw & 3]
    else:
        kick = signed16(constant)
    position = signed16(state >> 16) >> position_shift
    return state, kick, position


class Settings:
    """One full set of staged settings."""

    def __init__(self, taps):
        self.coef = [[0] * taps, [0] * taps]
        self.amplitude = [0, 0, 0, 0]
        self.filter_select = [0, 0, 0, 0]
        self.gain = [0x8000] * 32
        self.k = 0
        self.s = 0
        self.delay = 0
        self.seed = 1

    def copy(self):
        other = Settings(len(self.coef[0]))
        other.coef = [list(self.coef[0]), list(self.coef[1])]
        other.amplitude = list(self.amplitude)
        other.filter_select = list(self.filter_select)
        other.gain = list(self.gain)
        other.k = self.k
        other.s = self.s
        other.delay = self.delay
        other.seed = self.seed
        return other


class ModelError(Exception):
    pass


class CocoaExcModel:
    """Slot-level model of one Cocoa-EXC from the bunch reset on.

    The model steps once per slot of the feedback filter. Register writes are
    applied at the slot at which they land on the bunch side.
    """

    def __init__(self, taps=32, eco=False):
        self.taps = taps
        self.eco = eco
        self.records = []
        self.closed_sums = []
        self.reset()

    # reset and state

    def reset(self):
        taps = self.taps
        self.staged = Settings(taps)
        self.applied = Settings(taps)
        self.staged_amplitude_written = [False] * 4
        self.staged_seed_written = False
        self.mask = [0] * 1024
        self.slot_mask = [0] * 1024
        self.history = [0] * SLOTS
        self.history_known = [True] * SLOTS
        self.prbs = 1
        self.prbs_known = True
        self.power = 0
        self.power_known = True
        self.limiter = Settings(taps)
        self.line = []
        self.line_delay = 0
        self.commit_pending = False
        self.commit_busy = False
        self.relock_count = 0
        self.mismatch_count = 0
        self.mismatch_uncertain = False
        self.servo_enable = 0
        self.servo_class = 0
        self.servo_target = 0
        self.servo_step = 0
        self.servo_min = 0
        self.servo_max = 0xFFFF
        self.servo_sum = 0
        self.servo_running = 0
        self.servo_pending = None
        self.amplitude_register = [0, 0, 0, 0]
        self.boundaries = []
        self.locked = False
        self.count = 0
        self.phase_off = False
        self.noise_start = None
        self.uncertain_window = None
        self.ready = False
        self.clear_left = None
        self.reset_window = None

    # register file

    def staging_address(self, address):
        if address in (DELAY, LIMITER, PRBS_SEED, COMMIT):
            return True
        if CLASS_BASE <= address <= CLASS_BASE + 8:
            return True
        if GAIN_BASE <= address < GAIN_BASE + 128:
            return True
        if COEF0_BASE <= address < COEF0_BASE + 4 * self.taps:
            return True
        if COEF1_BASE <= address < COEF1_BASE + 4 * self.taps:
            return True
        return False

    def mapped(self, address):
        word = address & ~3
        if word in (ID, FABRIC_STATUS, COMMIT, STATUS, RELOCK_COUNT, TAG_MISMATCH_COUNT,
                    DELAY, LIMITER, PRBS_SEED, SERVO_CONTROL, SERVO_TARGET_LO,
                    SERVO_TARGET_HI, SERVO_STEP, SERVO_LIMITS, SERVO_SUM_LO,
                    SERVO_SUM_HI, SERVO_AMPLITUDE):
            return True
        if word in (CLASS_BASE, CLASS_BASE + 4, CLASS_BASE + 8):
            return True
        if GAIN_BASE <= word < GAIN_BASE + 128:
            return True
        if COEF0_BASE <= word < COEF0_BASE + 4 * self.taps:
            return True
        if COEF1_BASE <= word < COEF1_BASE + 4 * self.taps:
            return True
        return MASK_BASE <= word < MASK_BASE + 4096

    def response(self, address, size, write):
        """Expected response of a transfer: 'okay' or 'error'."""
        if size > 2 or address % (1 << size):
            return "error"
        if not self.mapped(address):
            return "error"
        word = address & ~3
        if word not in (ID, FABRIC_STATUS) and not self.ready:
            return "error"
        if write and self.commit_busy and self.staging_address(word):
            return "error"
        return "okay"

    def read(self, address):
        word = address & ~3
        if word == ID:
            return ID_VALUE
        if word == FABRIC_STATUS:
            return int(self.ready)
        if word == COMMIT:
            return int(self.commit_busy)
        if word == STATUS:
            return (int(self.ready) | int(self.locked) << 1 | int(self.commit_busy) << 2
                    | int(self.servo_pending is not None) << 3
                    | self.line_delay << 8)
        if word == RELOCK_COUNT:
            return self.relock_count
        if word == TAG_MISMATCH_COUNT:
            if self.mismatch_uncertain:
                raise ModelError("TAG_MISMATCH_COUNT read after an uncertain count")
            return self.mismatch_count
        if word == DELAY:
            return self.staged.delay
        if word == LIMITER:
            return self.staged.k | self.staged.s << 8
        if word == PRBS_SEED:
            return self.staged.seed
        if CLASS_BASE <= word <= CLASS_BASE + 8:
            c = (word - CLASS_BASE) // 4 + 1
            return self.staged.amplitude[c] | self.staged.filter_select[c] << 16
        if word == SERVO_CONTROL:
            return self.servo_enable | self.servo_class << 4
        if word == SERVO_TARGET_LO:
            return self.servo_target & MASK32
        if word == SERVO_TARGET_HI:
            return self.servo_target >> 32
        if word == SERVO_STEP:
            return self.servo_step
        if word == SERVO_LIMITS:
            return self.servo_min | self.servo_max << 16
        if word == SERVO_SUM_LO:
            return self.servo_sum & MASK32
        if word == SERVO_SUM_HI:
            return self.servo_sum >> 32
        if word == SERVO_AMPLITUDE:
            return self.amplitude_register[self.servo_class]
        if GAIN_BASE <= word < GAIN_BASE + 128:
            return self.staged.gain[(word - GAIN_BASE) // 4]
        if COEF0_BASE <= word < COEF0_BASE + 4 * self.taps:
            return self.staged.coef[0][(word - COEF0_BASE) // 4] & 0xFFFF
        if COEF1_BASE <= word < COEF1_BASE + 4 * self.taps:
            return self.staged.coef[1][(word - COEF1_BASE) // 4] & 0xFFFF
        if MASK_BASE <= word < MASK_BASE + 4096:
            return self.mask[(word - MASK_BASE) // 4]
        raise ModelError("read of unmapped address 0x%x" % address)

    def write(self, address, size, data):
        """Apply an AHB write that was answered with OKAY."""
        if self.response(address, size, True) != "okay":
            raise ModelError("write to 0x%x of size %d gets ERROR" % (address, size))
        lanes = ((1 << (1 << size)) - 1) << (address & 3)
        byte_mask = 0
        for lane in range(4):
            if lanes >> lane & 1:
                byte_mask |= 0xFF << (8 * lane)
        word = address & ~3

        def merge(old):
            return (old & ~byte_mask | data & byte_mask) & MASK32

        if word in (ID, FABRIC_STATUS, STATUS, SERVO_SUM_LO, SERVO_SUM_HI, SERVO_AMPLITUDE):
            return
        if word == COMMIT:
            if merge(0) & 1:
                self.commit_pending = True
                self.commit_busy = True
            return
        if word == RELOCK_COUNT:
            self.relock_count = 0
            return
        if word == TAG_MISMATCH_COUNT:
            if self.mismatch_uncertain:
                raise ModelError("TAG_MISMATCH_COUNT cleared after an uncertain count")
            self.mismatch_count = 0
            return
        if word == DELAY:
            self.staged.delay = merge(self.staged.delay) & 0xF
        elif word == LIMITER:
            value = merge(self.staged.k | self.staged.s << 8)
            self.staged.k = min(K_MAX, value & 0x1F)
            self.staged.s = value >> 8 & 0x3F
        elif word == PRBS_SEED:
            self.staged.seed = merge(self.staged.seed) & PRBS_MASK
            self.staged_seed_written = True
        elif CLASS_BASE <= word <= CLASS_BASE + 8:
            c = (word - CLASS_BASE) // 4 + 1
            value = merge(self.staged.amplitude[c] | self.staged.filter_select[c] << 16)
            self.staged.amplitude[c] = value & 0xFFFF
            self.staged.filter_select[c] = value >> 16 & 1
            if byte_mask & 0xFFFF:
                self.staged_amplitude_written[c] = True
        elif word == SERVO_CONTROL:
            value = merge(self.servo_enable | self.servo_class << 4)
            self.servo_enable = value & 1
            self.servo_class = value >> 4 & 3
        elif word == SERVO_TARGET_LO:
            self.servo_target = self.servo_target & ~MASK32 | merge(self.servo_target & MASK32)
        elif word == SERVO_TARGET_HI:
            high = merge(self.servo_target >> 32) & 0xFFF
            self.servo_target = self.servo_target & MASK32 | high << 32
        elif word == SERVO_STEP:
            self.servo_step = merge(self.servo_step) & 0xFFFF
        elif word == SERVO_LIMITS:
            value = merge(self.servo_min | self.servo_max << 16)
            self.servo_min = value & 0xFFFF
            self.servo_max = value >> 16
        elif GAIN_BASE <= word < GAIN_BASE + 128:
            j = (word - GAIN_BASE) // 4
            self.staged.gain[j] = merge(self.staged.gain[j]) & 0xFFFF
        elif COEF0_BASE <= word < COEF0_BASE + 4 * self.taps:
            i = (word - COEF0_BASE) // 4
            self.staged.coef[0][i] = signed16(merge(self.staged.coef[0][i] & 0xFFFF))
        elif COEF1_BASE <= word < COEF1_BASE + 4 * self.taps:
            i = (word - COEF1_BASE) // 4
            self.staged.coef[1][i] = signed16(merge(self.staged.coef[1][i] & 0xFFFF))
        elif MASK_BASE <= word < MASK_BASE + 4096:
            b = (word - MASK_BASE) // 4
            self.mask[b] = merge(self.mask[b]) & 0xFF

    # memory clear

    def start_clear(self):
        self.ready = False
        self.clear_left = 2 + 1024

    def advance_clocks(self, clocks):
        if self.clear_left is not None:
            self.clear_left -= clocks
            if self.clear_left <= 0:
                self.clear_left = None
                self.ready = True

    # turn boundary of the noise pipeline

    def take_boundary(self, absolute):
        """Noise pipeline starts slot 0 of a turn, LOOKAHEAD slots before its sample.

        A pending commit is taken here. The slots still in the look-ahead were
        made with the old set, so the new one reaches the sample stream when
        slot 0 would have, even if a relock discards the slot meanwhile.
        """
        marked = None
        seed = None
        if self.commit_pending:
            self.commit_pending = False
            marked = self.staged.copy()
            if self.staged_seed_written:
                seed = self.staged.seed
        boundary = {"due": absolute + LOOKAHEAD, "marked": marked,
                    "written": list(self.staged_amplitude_written), "amplitude": None,
                    "seed": seed, "discarded": False}
        self.boundaries.append(boundary)
        self.take_amplitudes(boundary)
        if marked is not None:
            self.staged_amplitude_written = [False] * 4
            self.staged_seed_written = False

    def take_amplitudes(self, boundary):
        """The class amplitudes that apply from the boundary on.

        A written amplitude of the commit wins over a pending servo result.
        The servo and SERVO_AMPLITUDE see the new values from here on, and a
        result computed after the boundary waits for the next one.
        """
        amplitude = list(self.amplitude_register)
        written = boundary["written"] if boundary["marked"] is not None else [False] * 4
        for c in (1, 2, 3):
            if written[c]:
                amplitude[c] = boundary["marked"].amplitude[c]
        if self.servo_pending is not None:
            servo_class, value = self.servo_pending
            if not written[servo_class]:
                amplitude[servo_class] = value
        self.servo_pending = None
        self.amplitude_register = amplitude
        boundary["amplitude"] = amplitude

    def apply_boundary(self, boundary):
        """The taken boundary reaches the sample stream."""
        applied = self.applied
        applied.amplitude = list(boundary["amplitude"])
        marked = boundary["marked"]
        if marked is not None:
            applied.coef = [list(marked.coef[0]), list(marked.coef[1])]
            applied.filter_select = list(marked.filter_select)
        if boundary["seed"] is not None:
            self.prbs = boundary["seed"]
            self.prbs_known = not (boundary["discarded"] and self.prbs)
        return marked

    # noise pipeline

    def noise_for_slot(self, count):
        """Noise of one slot processed by the noise pipeline."""
        slot_class = self.class_of(count)
        if slot_class == 0:
            return 0, slot_class, True
        self.prbs, bit = prbs_leap(self.prbs)
        self.history[count] = (self.history[count] << 1 | bit) & MASK32
        known = self.prbs_known and self.history_known[count]
        if not self.prbs_known:
            self.history_known[count] = False
        filtered = fir(self.history[count],
                       self.applied.coef[self.applied.filter_select[slot_class]], self.taps)
        return scale(filtered, self.applied.amplitude[slot_class]), slot_class, known

    def class_of(self, count):
        return self.slot_mask[count // 4] >> (2 * (count % 4)) & 3

    def discard_lookahead(self, old_count):
        """A relock drops the look-ahead slots, whose PRBS draws were made."""
        gated = any(self.class_of((old_count + ahead) % SLOTS)
                    for ahead in range(1, LOOKAHEAD + 1))
        if gated and self.prbs:
            self.prbs_known = False
        # a seed loaded by a mark among them has moved on by the discarded draws
        for boundary in self.boundaries:
            boundary["discarded"] = boundary["discarded"] or gated

    def hypothetical_noise(self, count):
        """Noise a slot would get if the pipeline ran for it; None if unknown."""
        slot_class = self.class_of(count)
        if slot_class == 0:
            return 0
        if self.prbs or not self.prbs_known or not self.history_known[count]:
            return None
        history = self.history[count] << 1 & MASK32
        filtered = fir(history, self.applied.coef[self.applied.filter_select[slot_class]],
                       self.taps)
        return scale(filtered, self.applied.amplitude[slot_class])

    # one slot of the feedback filter

    def slot(self, absolute, sample, late):
        """Handle one slot; sample is None or (tag, kick, position, turn)."""
        self.advance_clocks(2 + int(late))
        if late:
            self.phase_off = True

        relock = False
        moved = False
        restart_at_zero = False
        old_count = self.count
        was_locked = self.locked
        if sample is not None:
            tag, kick, position, turn = sample
            if not self.locked:
                self.phase_off = False
                if turn:
                    if not self.ready:
                        raise ModelError("first turn marker during the memory clear")
                    self.locked = True
                    self.count = 0
                    restart_at_zero = True
            elif self.phase_off:
                relock = True
                moved = True
                self.phase_off = False
                if turn:
                    self.count = 0
                    restart_at_zero = True
            elif turn and self.count != 0:
                relock = True
                self.count = 0
                restart_at_zero = True
        if relock:
            self.relock_count = min(65535, self.relock_count + 1)
            self.discard_lookahead(old_count)
        count = self.count

        # Drop what is in flight in the delay line and the limiter. Which of
        # the last few kicks still leave is timing the model cannot know, so
        # they are marked droppable. The apply marks stay in the line, so that
        # a commit in flight still reaches the limiter.
        if moved:
            self.line = [self.empty_entry(entry) for entry in self.line]
            for record in self.records:
                if record["absolute"] >= absolute - self.line_delay - 3:
                    record["flags"] |= DROPPABLE
            self.power_known = False

        # restart the noise pipeline after a lock or relock
        if restart_at_zero:
            self.noise_start = absolute + LOOKAHEAD
            self.uncertain_window = None
        elif relock:
            start = absolute + LOOKAHEAD
            while (count + start - absolute) % 4:
                start += 1
            self.noise_start = start
            self.uncertain_window = (absolute, start + 4)

        running = self.locked and self.ready and self.noise_start is not None
        available = running and absolute >= self.noise_start
        uncertain = (running and self.uncertain_window is not None
                     and self.uncertain_window[0] <= absolute < self.uncertain_window[1])

        if running and absolute + LOOKAHEAD >= self.noise_start \
                and (count + LOOKAHEAD) % SLOTS == 0:
            self.take_boundary(absolute)
        marked = None
        while self.boundaries and self.boundaries[0]["due"] <= absolute:
            taken = self.apply_boundary(self.boundaries.pop(0))
            marked = taken if taken is not None else marked

        noise, slot_class, known = 0, 0, True
        if available:
            noise, slot_class, known = self.noise_for_slot(count)
        elif running:
            slot_class = self.class_of(count)

        # servo, before the delay line, whose turn a relock to 0 closes too
        if was_locked and count == 0:
            self.close_servo_turn(absolute)
        if sample is not None and available and tag == count \
                and slot_class == self.servo_class and slot_class != 0:
            self.servo_running += position * position

        # delay line, flushed by the marked slot on a change
        if marked is not None and marked.delay != self.line_delay:
            self.line = []
            self.line_delay = marked.delay
        entry = {
            "absolute": absolute,
            "sample": sample,
            "noise": noise,
            "available": available,
            "known": known,
            "uncertain": uncertain,
            "count": count,
            "marked": marked,
            "delay": self.line_delay,
        }
        if uncertain:
            entry["other_noise"] = 0 if available else self.hypothetical_noise(count)
        self.line.append(entry)
        if len(self.line) > self.line_delay:
            self.limit(self.line.pop(0))

        if self.locked:
            self.count = (self.count + 1) % SLOTS

    def close_servo_turn(self, absolute):
        self.closed_sums.append((absolute, self.servo_running))
        self.servo_sum = self.servo_running
        self.servo_running = 0
        # class 0 has no amplitude to trim
        if self.servo_enable and self.servo_class:
            amplitude = self.amplitude_register[self.servo_class]
            if self.servo_sum < self.servo_target:
                amplitude = min(amplitude + self.servo_step, self.servo_max)
            elif self.servo_sum > self.servo_target:
                amplitude = max(amplitude - self.servo_step, self.servo_min)
            self.servo_pending = (self.servo_class, amplitude)

    @staticmethod
    def empty_entry(entry):
        return {"absolute": entry["absolute"], "sample": None, "noise": 0, "available": False,
                "known": True, "uncertain": False, "count": entry["count"],
                "marked": entry["marked"], "delay": entry["delay"]}

    # limiter

    def limit(self, entry):
        if entry["marked"] is not None:
            self.limiter = entry["marked"]
            self.commit_busy = False
        sample = entry["sample"]
        if sample is None:
            return
        tag, kick, position, turn = sample
        settings = self.limiter
        uniform_gain = len(set(settings.gain)) == 1
        noise = 0
        matched = tag == entry["count"]
        if entry["available"]:
            if matched:
                noise = entry["noise"]
            else:
                self.mismatch_count = min(65535, self.mismatch_count + 1)
        if entry["uncertain"] and not matched:
            self.mismatch_uncertain = True
        y, power = limiter_step(self.power, kick, noise, settings.gain, settings.k,
                                settings.s, self.eco)
        record = {"tag": tag, "kick": y, "flags": 0, "alternative": None,
                  "absolute": entry["absolute"], "delay": entry["delay"]}
        flags = 0
        if entry["available"] and matched and not entry["known"]:
            flags |= ANY_KICK
        if entry["uncertain"] and matched:
            other = entry["other_noise"]
            if other is None:
                flags |= ANY_KICK
            else:
                alternative, _ = limiter_step(self.power, kick, other, settings.gain,
                                              settings.k, settings.s, self.eco)
                if alternative != y:
                    flags |= ALTERNATIVE
                    record["alternative"] = alternative
                    self.power_known = False
        if not self.power_known and not uniform_gain:
            flags |= ANY_KICK
        if flags & ANY_KICK:
            self.power_known = False
        record["flags"] = flags
        self.power = power
        self.records.append(record)

    # bunch reset in the middle of a run

    def bunch_reset(self, absolute, clocks):
        for record in self.records:
            if record["absolute"] >= absolute - self.line_delay - 3:
                record["flags"] |= DROPPABLE
        records = self.records
        self.reset()
        self.records = records
        self.ready = False
        self.clear_left = clocks + 2 + 1024
        self.reset_window = (absolute, absolute + (clocks + 1) // 2 + 3)


RESETS = ("bunch_reset", "both_reset", "clear_probe", "bridge_sweep")


def run_scenario(scenario, taps=32, eco=False, land=6):
    """Run a scenario and return the model and the expected result of each op.

    Each bridge access is applied at the slot at which it lands, land slots
    after the op starts, or the op's own land where a case times it to a clock. A mask write acts on the noise pipeline, which runs
    LOOKAHEAD slots ahead, so the model applies it that much later in its own
    slot order. A commit is taken where the pipeline starts slot 0.
    """
    model = CocoaExcModel(taps, eco)
    model.start_clear()
    ops = sorted(enumerate(scenario["ops"]), key=lambda item: (item[1]["slot"], item[0]))
    results = [None] * len(scenario["ops"])
    later = {}
    by_slot = {}
    for index, op in ops:
        if op["kind"] in RESETS or op["kind"] == "hreset":
            by_slot.setdefault(op["slot"], []).append((index, op, "reset"))
        if op["kind"] in ("write", "write_error", "read", "poll", "hreset", "clear_probe"):
            # a race with the turn's close names the slot at which the access lands
            by_slot.setdefault(op["slot"] + op.get("land", land), []).append(
                (index, op, "access"))

    def access(index, op, absolute):
        kind = op["kind"]
        address = op["address"]
        size = op.get("size", 2)
        if kind == "clear_probe":
            model.mask[(address - MASK_BASE) // 4] = op["data"] & 0xFF
            model.slot_mask[(address - MASK_BASE) // 4] = op["data"] & 0xFF
            results[index] = ("okay", None)
            return
        write = kind in ("write", "write_error", "hreset")
        response = model.response(address, size, write)
        if kind == "poll":
            results[index] = ("okay", op["data"])
            return
        if write:
            results[index] = (response, None)
            if response != "okay":
                return
            word = address & ~3
            model.write(address, size, op["data"])
            if word >= MASK_BASE:
                b = (word - MASK_BASE) // 4
                later.setdefault(absolute + LOOKAHEAD, []).append(
                    lambda b=b, v=model.mask[b]: model.slot_mask.__setitem__(b, v))
        else:
            if response == "okay":
                results[index] = (response, model.read(address))
            else:
                results[index] = (response, None)

    state = scenario["stimulus_seed"]
    absolute = 0
    for run in scenario["program"]:
        for i in range(run["slots"]):
            for action in later.pop(absolute, []):
                action()
            for index, op, what in by_slot.get(absolute, []):
                if what == "reset":
                    if op["kind"] != "hreset":
                        model.bunch_reset(absolute, op.get("clocks", 4))
                        later.clear()
                    if op["kind"] != "clear_probe":
                        results[index] = ("okay", None)
                else:
                    access(index, op, absolute)
            sample = None
            every = run["every"]
            if every and i % every == 0:
                state, kick, position = stimulus(state, run["kick_mode"], run["position_shift"],
                                                 run["constant"])
                tag = (run["tag"] + i) & 0xFFF
                marker = (run["marker"] and i == 0) or run.get("every_marker", 0)
                sample = (tag, kick, position, int(bool(marker)))
            # Samples around a bunch reset may be lost in the input register
            # or its synchronizer.
            window = model.reset_window
            in_reset = window is not None and window[0] <= absolute < window[1]
            first = len(model.records)
            model.slot(absolute, sample, bool(run["late"]) and i == 0)
            if in_reset:
                for record in model.records[first:]:
                    record["flags"] |= DROPPABLE
            absolute += 1
    model.total_slots = absolute

    # the bench clocks on after the program, which empties the delay line
    for extra in range(TAIL_SLOTS):
        model.slot(absolute + extra, None, False)
    return model, results


def main():
    parser = argparse.ArgumentParser(description="Run a Cocoa-EXC scenario file")
    parser.add_argument("scenario", help="scenario in JSON")
    parser.add_argument("--eco", action="store_true", help="ECO limiter revision")
    parser.add_argument("--taps", type=int, default=32)
    arguments = parser.parse_args()
    with open(arguments.scenario) as handle:
        scenario = json.load(handle)
    model, _ = run_scenario(scenario, arguments.taps, arguments.eco)
    for record in model.records:
        print("%03x %6d" % (record["tag"], record["kick"]))
    print("relocks %d mismatches %d" % (model.relock_count, model.mismatch_count),
          file=sys.stderr)


if __name__ == "__main__":
    main()
