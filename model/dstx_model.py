#!/usr/bin/env python3
"""Bit-exact reference model of one Scorodite-DSTX chain and its buffer."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gen_coefs import halfband_pairs  # noqa: E402

SAMPLE_MIN = -(1 << 17)
SAMPLE_MAX = (1 << 17) - 1
FULL_SCALE = 1 << 17

HB2_TAPS = 11
HB3_TAPS = 7

F1 = 1 << 17
F2 = 1 << 20
F3 = 1 << 22
STATE_BITS = (21, 24, 25)

# A constant input of 0.75 of full scale runs 400,000 cycles without a
# clamp.
STABLE_INPUT = 98304

PREFILL = 64
DEPTH = 256
FIFO_WORDS = 20
COUNT_MODULUS = 1 << 10

DEFAULT_COEFS = {"a": 16384, "b": 0, "c": 0, "d": 16384,
                 "offset_i": 0, "offset_q": 0}


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def check_signed(value, bits, name):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {bits} signed bits")


def sat18(value):
    return min(max(value, SAMPLE_MIN), SAMPLE_MAX)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_word(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# IQ correction

def check_coefs(coefs):
    for name in ("a", "b", "c", "d"):
        check_signed(coefs[name], 16, name)
    for name in ("offset_i", "offset_q"):
        check_signed(coefs[name], 18, name)


def correct_rounded(i, q, coefs):
    """I' and Q' rounded, before saturation."""
    check_signed(i, 16, "i")
    check_signed(q, 16, "q")
    check_coefs(coefs)
    i_sum = coefs["a"] * i + coefs["b"] * q + (coefs["offset_i"] << 12) + 2048
    q_sum = coefs["c"] * i + coefs["d"] * q + (coefs["offset_q"] << 12) + 2048
    return i_sum >> 12, q_sum >> 12


def correct(i, q, coefs):
    i_rounded, q_rounded = correct_rounded(i, q, coefs)
    return sat18(i_rounded), sat18(q_rounded)


def clamps(value):
    return not SAMPLE_MIN <= value <= SAMPLE_MAX


# Half-band interpolator

class HalfBand:
    def __init__(self, taps):
        self.taps = taps
        self.coefs = halfband_pairs(taps)
        self.pairs = len(self.coefs)
        self.reset()

    def reset(self):
        # history[0] is x[n], history[t] is x[n-t]
        self.history = [0] * (2 * self.pairs)
        self.clamped = False

    def push(self, x):
        check_signed(x, 18, "half-band input")
        self.history = [x] + self.history[:-1]
        k = self.pairs
        even = self.history[k]
        total = 0
        for j in range(1, k + 1):
            total += self.coefs[j - 1] * (self.history[k - j] + self.history[k + j - 1])
        rounded = (total + (1 << 14)) >> 15
        self.clamped = clamps(rounded)
        return even, sat18(rounded)


# Modulator

class Modulator:
    def __init__(self):
        self.reset()

    def reset(self):
        self.s1 = 0
        self.s2 = 0
        self.s3 = 0
        self.overload = False

    def clear_overload(self):
        self.overload = False

    def clamp(self, value, bits):
        low, high = signed_range(bits)
        if value < low or value > high:
            self.overload = True
        return min(max(value, low), high)

    def step(self, u0, u1):
        check_signed(u0, 18, "u0")
        check_signed(u1, 18, "u1")
        s1, s2, s3 = self.s1, self.s2, self.s3

        v0 = 1 if s3 >= 0 else -1
        t3 = s3 + s2 - v0 * F3
        v1 = 1 if t3 >= 0 else -1

        n1 = s1 + u0 + u1 - (v0 + v1) * F1
        n2 = s2 + 2 * s1 + u0 - v0 * (F1 + F2) - v1 * F2
        n3 = s3 + 2 * s2 + s1 - v0 * (F2 + F3) - v1 * F3

        # The sums are two bits wider than the registers and never wrap.
        check_signed(t3, STATE_BITS[2] + 2, "t3")
        for value, bits in zip((n1, n2, n3), STATE_BITS):
            check_signed(value, bits + 2, "modulator sum")

        self.s1 = self.clamp(n1, STATE_BITS[0])
        self.s2 = self.clamp(n2, STATE_BITS[1])
        self.s3 = self.clamp(n3, STATE_BITS[2])
        return int(v0 > 0), int(v1 > 0)


def mix(i_bits, q_bits):
    i0, i1 = i_bits
    q0, q1 = q_bits
    return i0 | (q0 << 1) | ((1 - i1) << 2) | ((1 - q1) << 3)


# Clip flags

class ClipFlags:
    """Sticky clip flags of both rails, closed one frame window at a time.

    Frame m's window is the four core cycles in which its HB3 outputs enter
    the modulators, and frame m's status_clear bit holds the flags clear in
    it.  In that window the flags take the clamps of the correction of
    samples m+3 and m+4, of HB1 of sample m+2, HB2 of m+1 and HB3 of m, so a
    window closes only when sample m+4 is known.  Windows before frame 0
    belong to no frame and never clear.
    """

    LOOKAHEAD = 4

    def __init__(self):
        self.reset()

    def reset(self):
        self.clamps = []
        self.clears = []
        self.flags = (False, False)
        # windows[k] holds the flags after the window of frame k - LOOKAHEAD
        self.windows = []

    def take(self, clamps, status_clear):
        """clamps holds per rail the (correction, HB1, HB2, HB3) clamps of
        one sample, status_clear the bit taken with it."""
        self.clamps.append(clamps)
        self.clears.append(bool(status_clear))
        self.close(len(self.clamps) - 1 - self.LOOKAHEAD)

    def clamped(self, sample, stage, rail):
        return 0 <= sample < len(self.clamps) and self.clamps[sample][rail][stage]

    def close(self, window):
        if window >= 0 and self.clears[window]:
            self.flags = (False, False)
        else:
            self.flags = tuple(self.flags[rail]
                               or self.clamped(window + 4, 0, rail)
                               or self.clamped(window + 3, 0, rail)
                               or self.clamped(window + 2, 1, rail)
                               or self.clamped(window + 1, 2, rail)
                               or self.clamped(window, 3, rail)
                               for rail in range(2))
        self.windows.append(self.flags)

    def after(self, frame):
        """Flags after frame's window, or None while it is still open."""
        index = frame + self.LOOKAHEAD
        return self.windows[index] if 0 <= index < len(self.windows) else None


# Chain

class Chain:
    """One tile's data path, advanced by one frame per call of frame().

    frame() takes the frame's sample and returns the lane's four values for
    cycles 0 to 3 of that frame, with no pipeline latency.  A set_coefs()
    between two frames applies from the next frame, and enabled = False
    holds the filters and modulators cleared and the lane at 0 for whole
    frames.  status_clear = True likewise holds the overload flags clear in
    the frames taken with it and the clip flags in those frames' windows
    (see ClipFlags).
    """

    def __init__(self, hb1_taps=23, coefs=None):
        self.hb1_taps = hb1_taps
        self.default_coefs = dict(DEFAULT_COEFS if coefs is None else coefs)
        check_coefs(self.default_coefs)
        self.rails = []
        for _ in range(2):
            self.rails.append([HalfBand(hb1_taps), HalfBand(HB2_TAPS), HalfBand(HB3_TAPS)])
        self.modulators = [Modulator(), Modulator()]
        self.clip = ClipFlags()
        self.reset()

    def reset(self):
        self.coefs = dict(self.default_coefs)
        self.enabled = True
        self.status_clear = False
        self.last_modulator_input = None
        self.last_flags = []
        self.last_clamps = None
        self.clip.reset()
        for stages in self.rails:
            for stage in stages:
                stage.reset()
        for modulator in self.modulators:
            modulator.reset()

    def clear_datapath(self):
        for stages in self.rails:
            for stage in stages:
                stage.reset()
        for modulator in self.modulators:
            modulator.s1 = modulator.s2 = modulator.s3 = 0

    def set_coefs(self, coefs=None, **changes):
        changes = dict(coefs or {}, **changes)
        coefs = dict(self.coefs)
        for name, value in changes.items():
            if name not in coefs:
                raise KeyError(name)
            coefs[name] = value
        check_coefs(coefs)
        self.coefs = coefs

    @property
    def overload_i(self):
        return self.modulators[0].overload

    @property
    def overload_q(self):
        return self.modulators[1].overload

    def clear_overload(self):
        for modulator in self.modulators:
            modulator.clear_overload()

    @property
    def clip_i(self):
        """clip_i after the last closed window, four frames behind."""
        return self.clip.flags[0]

    @property
    def clip_q(self):
        return self.clip.flags[1]

    def interpolate(self, stages, x):
        return self.interpolate_clamps(stages, x)[0]

    def interpolate_clamps(self, stages, x):
        values = [x]
        clamped = []
        for stage in stages:
            outputs = []
            hit = False
            for v in values:
                outputs.extend(stage.push(v))
                hit = hit or stage.clamped
            values = outputs
            clamped.append(hit)
        return values, clamped

    def frame(self, i16, q16):
        # A disabled frame still passes the correction, which can clamp.
        i_rounded, q_rounded = correct_rounded(i16, q16, self.coefs)
        if not self.enabled:
            self.clear_datapath()
            if self.status_clear:
                self.clear_overload()
            self.last_modulator_input = None
            self.last_flags = [(self.overload_i, self.overload_q)] * 4
            self.last_clamps = ((clamps(i_rounded), False, False, False),
                                (clamps(q_rounded), False, False, False))
            self.clip.take(self.last_clamps, self.status_clear)
            return [0, 0, 0, 0]

        i_rail, i_clamps = self.interpolate_clamps(self.rails[0], sat18(i_rounded))
        q_rail, q_clamps = self.interpolate_clamps(self.rails[1], sat18(q_rounded))
        self.last_modulator_input = (i_rail, q_rail)
        self.last_clamps = (tuple([clamps(i_rounded)] + i_clamps),
                            tuple([clamps(q_rounded)] + q_clamps))
        self.clip.take(self.last_clamps, self.status_clear)

        lanes = []
        self.last_flags = []
        for j in range(4):
            i_bits = self.modulators[0].step(i_rail[2 * j], i_rail[2 * j + 1])
            q_bits = self.modulators[1].step(q_rail[2 * j], q_rail[2 * j + 1])
            if self.status_clear:
                self.clear_overload()
            lanes.append(mix(i_bits, q_bits))
            self.last_flags.append((self.overload_i, self.overload_q))
        return lanes

    def run(self, samples):
        lanes = []
        for i16, q16 in samples:
            lanes.extend(self.frame(i16, q16))
        return lanes


# Chain buffer

class ChainBuffer:
    """One chain's buffer, advanced by one core_clk cycle per call of cycle().

    The inputs of cycle() are the values that the buffer acts on in that
    cycle (run, enable and flag_clear as applied, and the chain's word as
    the buffer has registered it off the spine).  Registers change at the
    edge that ends the cycle, and every test in a cycle reads them as they
    were at its start.

    A read strobe is a phase 0 cycle with run at 1.  Strobes are numbered
    from 0 in every run, and strobe m reads index m - P - delay.  The read
    compares with the committed count C at the start of the cycle.

    A word enters the FIFO at the end of its cycle.  The FIFO's head moves
    to the SRAM's write register in a cycle of phase 0, 1 or 2 and is
    written in the next one, so the SRAM is written in phases 1, 2 and 3
    and a word counts as committed once it has left the FIFO.  The FIFO
    full test and the lead test use the occupancy and the next read index
    at the start of the cycle.
    """

    def __init__(self, delay=0):
        self.delay = delay
        self.sram = [None] * DEPTH
        self.overflow = False
        self.underflow = False
        self.clear_run()

    def reset(self):
        # The SRAM keeps its contents through a reset.
        self.overflow = False
        self.underflow = False
        self.clear_run()

    def clear_run(self):
        self.strobe = 0
        self.clear_chain()

    def clear_chain(self):
        self.write_count = 0
        self.fifo = []
        self.starved = False

    @property
    def committed_count(self):
        return self.fifo[0][0] if self.fifo else self.write_count

    def read_index(self, strobe):
        return strobe - PREFILL - self.delay

    def counts(self):
        """W and C as 10-bit counts."""
        return self.write_count % COUNT_MODULUS, self.committed_count % COUNT_MODULUS

    def cycle(self, phase, run, word=None, enable=True, flag_clear=False):
        """Advance one cycle and return (sample, event).

        word is None, one 32-bit word, or a list of the words that reached
        this chain in one cycle (outside the bus contract: the first is
        taken and the others are dropped).  sample is None outside phase 0,
        else the (i, q) pair fed to the tile, with None for an SRAM word
        that was never written.  event names what the cycle did: "idle",
        "prefill", "read", "underflow" or "starved" for the strobe, and
        "drop" or "discard" for a word."""
        if not 0 <= self.delay <= 127:
            raise ValueError(f"delay {self.delay} outside 0..127")
        if word is None:
            words = []
        elif isinstance(word, int):
            words = [word]
        else:
            words = list(word)
        for value in words:
            if not 0 <= value < (1 << 32):
                raise ValueError(f"word {value:#x} is not 32 bits")

        sample = (0, 0) if phase == 0 else None
        events = []
        set_overflow = False
        set_underflow = False

        if not run:
            self.clear_run()
            if phase == 0:
                events.append("idle")
        elif not enable:
            self.clear_chain()
            if phase == 0:
                self.strobe += 1
                events.append("idle")
        else:
            committed = self.committed_count
            next_read = self.read_index(self.strobe)
            fifo_full = len(self.fifo) >= FIFO_WORDS
            starved = self.starved

            # read
            if phase == 0:
                index = next_read
                if index < 0:
                    events.append("prefill")
                elif starved or index >= committed + DEPTH:
                    self.starved = True
                    events.append("starved")
                    set_underflow = True
                elif index < committed:
                    stored = self.sram[index % DEPTH]
                    sample = None if stored is None else unpack_word(stored)
                    events.append("read")
                else:
                    events.append("underflow")
                    set_underflow = True
                self.strobe += 1

            # FIFO to SRAM
            if phase != 3 and self.fifo:
                index, stored = self.fifo.pop(0)
                self.sram[index % DEPTH] = stored

            # words in
            # A starved chain counts its words and discards them.
            if words:
                index = self.write_count
                self.write_count += len(words)
                if starved:
                    events.append("discard")
                elif fifo_full or index - max(next_read, 0) >= DEPTH or len(words) > 1:
                    set_overflow = True
                    events.append("drop")
                if not starved and not fifo_full and index - max(next_read, 0) < DEPTH:
                    self.fifo.append((index, words[0]))

        if flag_clear:
            self.overflow = False
            self.underflow = False
        else:
            self.overflow = self.overflow or set_overflow
            self.underflow = self.underflow or set_underflow
        return sample, "+".join(events) or None


# Self-test

def zero_period_frames(hb1_taps=23, limit=4096):
    """Frames from reset after which an all-zero input leaves the chain's
    state unchanged from frame to frame, or None."""
    chain = Chain(hb1_taps)
    previous = None
    for frame in range(limit):
        state = tuple((m.s1, m.s2, m.s3) for m in chain.modulators)
        if state == previous:
            return frame - 1
        previous = state
        chain.frame(0, 0)
    return None


def selftest():
    failures = []
    checks = []

    def expect(condition, text):
        checks.append(text)
        if not condition:
            failures.append(text)

    expect(correct(1000, -1000, DEFAULT_COEFS) == (4000, -4000), "unity correction")
    expect(correct(32767, 0, dict(DEFAULT_COEFS, a=32767)) == (SAMPLE_MAX, 0), "correction saturates")
    expect(correct(1, 0, dict(DEFAULT_COEFS, a=2048)) == (1, 0), "half rounds up")
    expect(correct(-1, 0, dict(DEFAULT_COEFS, a=2048)) == (0, 0), "minus half rounds up")

    for taps in (19, 23, 27, 31, HB2_TAPS, HB3_TAPS):
        stage = HalfBand(taps)
        outputs = [stage.push(10000) for _ in range(3 * stage.pairs)]
        expect(outputs[-1] == (10000, 10000), f"HB {taps} DC gain")
        expect(outputs[stage.pairs - 1][0] == 0 and outputs[stage.pairs][0] == 10000,
               f"HB {taps} even-phase delay")

    modulator = Modulator()
    for n in range(20000):
        modulator.step(STABLE_INPUT, STABLE_INPUT)
    expect(not modulator.overload, "modulator clamps at a stable input")
    modulator = Modulator()
    for n in range(2000):
        modulator.step(SAMPLE_MAX, SAMPLE_MAX)
    expect(modulator.overload, "modulator never clamps at full scale")

    buffer = ChainBuffer(delay=0)
    fed = []
    for cycle in range(4 * (PREFILL + 8)):
        phase = cycle % 4
        word = pack_word(cycle // 4, -(cycle // 4)) if phase == 2 else None
        sample, _ = buffer.cycle(phase, 1, word)
        if sample is not None:
            fed.append(sample)
    expect(fed[:PREFILL] == [(0, 0)] * PREFILL, "prefill zeros")
    expect(fed[PREFILL:] == [(n, -n) for n in range(8)], "buffer order")
    expect(not buffer.overflow and not buffer.underflow, "buffer flags")

    expect(zero_period_frames() == 0, "zero input leaves the reset state at every frame")

    for text in failures:
        print("FAIL", text)
    print(f"{len(checks) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the built-in checks")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest())
    parser.print_help()


if __name__ == "__main__":
    main()
