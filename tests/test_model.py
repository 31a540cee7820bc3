"""Checks of the reference model, each also run on a wrong variant to see it fail."""
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dstx_model as model  # noqa: E402


def sat18(value):
    return min(max(value, -(1 << 17)), (1 << 17) - 1)


# IQ correction against rational arithmetic

def correction_reference(i, q, coefs):
    def rail(gain_i, gain_q, offset):
        exact = Fraction(gain_i * i + gain_q * q, 4096) + offset
        return sat18(int((exact + Fraction(1, 2)).__floor__()))
    return (rail(coefs["a"], coefs["b"], coefs["offset_i"]),
            rail(coefs["c"], coefs["d"], coefs["offset_q"]))


def correction_cases():
    rng = random.Random(11)
    cases = [(1, 0, dict(model.DEFAULT_COEFS, a=2048)),
             (-1, 0, dict(model.DEFAULT_COEFS, a=2048)),
             (-3, 0, dict(model.DEFAULT_COEFS, a=2048)),
             (32767, -32768, dict(model.DEFAULT_COEFS, a=32767, b=-32768)),
             (-32768, -32768, dict(model.DEFAULT_COEFS, c=-32768, d=-32768, offset_q=-131072))]
    for _ in range(2000):
        coefs = {name: rng.randrange(-32768, 32768) for name in "abcd"}
        coefs["offset_i"] = rng.randrange(-131072, 131072)
        coefs["offset_q"] = rng.randrange(-131072, 131072)
        cases.append((rng.randrange(-32768, 32768), rng.randrange(-32768, 32768), coefs))
    return cases


def correction_matches(function):
    return all(function(i, q, c) == correction_reference(i, q, c) for i, q, c in correction_cases())


def round_half_even_correction(i, q, coefs):
    return tuple(sat18(round(Fraction(x * i + y * q, 4096) + offset))
                 for x, y, offset in ((coefs["a"], coefs["b"], coefs["offset_i"]),
                                      (coefs["c"], coefs["d"], coefs["offset_q"])))


def test_correction():
    assert correction_matches(model.correct)
    assert not correction_matches(round_half_even_correction)


# Half-bands against a direct-form convolution

def halfband_reference(taps, samples):
    pairs = model.halfband_pairs(taps)
    k = len(pairs)
    impulse = np.zeros(4 * k - 1, dtype=np.int64)
    centre = 2 * k - 1
    impulse[centre] = 1 << 15
    for j, c in enumerate(pairs, start=1):
        impulse[centre + 2 * j - 1] = c
        impulse[centre - 2 * j + 1] = c
    stuffed = np.zeros(2 * len(samples), dtype=np.int64)
    stuffed[::2] = samples
    full = np.convolve(stuffed, impulse)[:2 * len(samples) - 1]
    full = np.concatenate(([0], full))
    return [sat18((int(v) + (1 << 14)) >> 15) for v in full]


def halfband_output(stage, samples):
    return [y for x in samples for y in stage.push(int(x))]


def halfband_inputs():
    rng = random.Random(12)
    ramp = [rng.randrange(-131072, 131072) for _ in range(300)]
    steps = [131071] * 20 + [-131072] * 20 + [131071] * 20
    return ramp + steps


@pytest.mark.parametrize("taps", [19, 23, 27, 31, 11, 7])
def test_halfband(taps):
    samples = halfband_inputs()
    assert halfband_output(model.HalfBand(taps), samples) == halfband_reference(taps, samples)
    assert max(halfband_reference(taps, samples)) == 131071

    short = model.HalfBand(taps)
    short.coefs = short.coefs[:-1] + [0]
    assert halfband_output(short, samples) != halfband_reference(taps, samples)


def test_halfband_reset():
    stage = model.HalfBand(23)
    halfband_output(stage, [1000] * 10)
    stage.reset()
    assert stage.push(5) == (0, 0)


# Modulator: two steps per cycle against two single steps

def single_steps(state, inputs):
    s1, s2, s3 = state
    decisions = []
    for u in inputs:
        v = 1 if s3 >= 0 else -1
        decisions.append(int(v > 0))
        s1, s2, s3 = s1 + u - v * model.F1, s2 + s1 - v * model.F2, s3 + s2 - v * model.F3
    return decisions, (s1, s2, s3)


def two_step_matches(modulator, inputs):
    state = (0, 0, 0)
    for u0, u1 in zip(inputs[::2], inputs[1::2]):
        decisions, state = single_steps(state, [u0, u1])
        if list(modulator.step(u0, u1)) != decisions:
            return False
        if (modulator.s1, modulator.s2, modulator.s3) != state:
            return False
    return not modulator.overload


class FirstStepTwice(model.Modulator):
    def step(self, u0, u1):
        return super().step(u0, u0)


def test_modulator_two_steps():
    rng = random.Random(13)
    inputs = [rng.randrange(-model.STABLE_INPUT, model.STABLE_INPUT + 1) for _ in range(20000)]
    assert two_step_matches(model.Modulator(), inputs)
    assert not two_step_matches(FirstStepTwice(), inputs)


def clamp_per_step(state, u0, u1):
    state = list(state)
    bits = []
    for u in (u0, u1):
        s1, s2, s3 = state
        v = 1 if s3 >= 0 else -1
        bits.append(int(v > 0))
        state = [min(max(x, low), high) for x, (low, high) in
                 zip((s1 + u - v * model.F1, s2 + s1 - v * model.F2, s3 + s2 - v * model.F3),
                     map(model.signed_range, model.STATE_BITS))]
    return bits, tuple(state)


def test_modulator_clamps_once_a_cycle():
    modulator = model.Modulator()
    state = (0, 0, 0)
    differs = False
    for cycle in range(400):
        u = 131071 if cycle < 300 else 0
        start = (modulator.s1, modulator.s2, modulator.s3)
        modulator.step(u, u)
        for value, bits in zip((modulator.s1, modulator.s2, modulator.s3), model.STATE_BITS):
            low, high = model.signed_range(bits)
            assert low <= value <= high
        differs |= clamp_per_step(start, u, u)[1] != (modulator.s1, modulator.s2, modulator.s3)
    assert modulator.overload
    assert differs


class ForgetfulFlag(model.Modulator):
    def step(self, u0, u1):
        self.overload = False
        return super().step(u0, u1)


@pytest.mark.parametrize("kind", [model.Modulator, ForgetfulFlag])
def test_overload_is_sticky(kind):
    modulator = kind()
    for cycle in range(100):
        modulator.step(131071, 131071)
    assert modulator.overload
    modulator.s1 = modulator.s2 = modulator.s3 = 0
    for cycle in range(100):
        modulator.step(0, 0)
    assert modulator.overload == (kind is model.Modulator)
    modulator.clear_overload()
    assert not modulator.overload


def test_modulator_limits():
    modulator = model.Modulator()
    for _ in range(20000):
        modulator.step(model.STABLE_INPUT, model.STABLE_INPUT)
    assert not modulator.overload

    modulator = model.Modulator()
    for _ in range(2000):
        modulator.step(131071, 131071)
    assert modulator.overload


# Mixer and chain

def test_mixer_order():
    assert model.mix((1, 0), (0, 1)) == 0b0101
    assert model.mix((0, 1), (1, 0)) == 0b1010
    assert model.mix((1, 1), (1, 1)) == 0b0011


def zero_frames_keep_reset_state(chain, frames=64):
    for _ in range(frames):
        chain.frame(0, 0)
        if any((m.s1, m.s2, m.s3) != (0, 0, 0) for m in chain.modulators):
            return False
    return True


def test_zero_input_keeps_reset_state():
    assert zero_frames_keep_reset_state(model.Chain())
    shifted = model.Chain()
    shifted.modulators[0].s3 = -1
    assert not zero_frames_keep_reset_state(shifted)


def test_chain_dc_passes_exactly():
    chain = model.Chain()
    for _ in range(40):
        chain.frame(-12345, 6789)
    i_rail, q_rail = chain.last_modulator_input
    assert i_rail == [-4 * 12345] * 8 and q_rail == [4 * 6789] * 8


def coefficient_switch_outputs(switch_frame, apply_late=False):
    rng = random.Random(14)
    samples = [(rng.randrange(-8000, 8000), rng.randrange(-8000, 8000)) for _ in range(60)]
    chain = model.Chain()
    lanes = []
    for frame, (i, q) in enumerate(samples):
        if frame == switch_frame + (1 if apply_late else 0):
            chain.set_coefs(a=12000, b=-3000, c=2500, d=15000, offset_i=700, offset_q=-900)
        lanes += chain.frame(i, q)
    return samples, lanes


def test_coefficients_apply_from_next_frame():
    samples, lanes = coefficient_switch_outputs(30)
    new = dict(a=12000, b=-3000, c=2500, d=15000, offset_i=700, offset_q=-900)
    corrected = [model.correct(i, q, model.DEFAULT_COEFS if n < 30 else new)
                 for n, (i, q) in enumerate(samples)]
    reference = model.Chain()
    expected = []
    for i18, q18 in corrected:
        rails = [reference.interpolate(reference.rails[r], x) for r, x in enumerate((i18, q18))]
        for j in range(4):
            bits = [reference.modulators[r].step(rails[r][2 * j], rails[r][2 * j + 1]) for r in range(2)]
            expected.append(model.mix(*bits))
    assert lanes == expected
    assert coefficient_switch_outputs(30, apply_late=True)[1] != expected


def test_chain_reset():
    chain = model.Chain()
    first = chain.run([(9000, -9000)] * 20)
    chain.set_coefs(a=0)
    chain.reset()
    assert chain.run([(9000, -9000)] * 20) == first


# Chain buffer

def run_buffer(buffer, cycles, words=None, run=None, flag_clear=None):
    fed = []
    for cycle in range(cycles):
        sample, event = buffer.cycle(cycle % 4, 1 if run is None else run(cycle),
                                     None if words is None else words(cycle),
                                     flag_clear=bool(flag_clear and flag_clear(cycle)))
        if cycle % 4 == 0:
            fed.append((sample, event.split("+")[0]))
    return fed


def on_time(cycle):
    # sample n arrives in phase 1 of frame n
    return model.pack_word(cycle // 4 + 1, -(cycle // 4) - 1) if cycle % 4 == 1 else None


class DropWithoutCount(model.ChainBuffer):
    def cycle(self, phase, run, word=None, **options):
        before = self.write_count
        result = super().cycle(phase, run, word, **options)
        if result[1] and "drop" in result[1]:
            self.write_count = before
        return result


@pytest.mark.parametrize("delay", [0, 127])
def test_buffer_prefill_and_alignment(delay):
    fed = run_buffer(model.ChainBuffer(delay), 4 * (64 + delay + 40), on_time)
    prefill = 64 + delay
    assert all(s == (0, 0) and e == "prefill" for s, e in fed[:prefill])
    assert [s for s, _ in fed[prefill:]] == [(n + 1, -n - 1) for n in range(40)]

    wrong = model.ChainBuffer(delay)
    wrong.delay = delay + 1 if delay < 127 else delay - 1
    assert run_buffer(wrong, 4 * (64 + delay + 40), on_time) != fed


def test_buffer_underflow_resumes():
    def late(cycle):
        # two words a frame from frame 80 on
        frame = cycle // 4
        if frame < 80 or cycle % 2 != 1:
            return None
        return model.pack_word(2 * (frame - 80) + cycle % 4 // 2 + 1, 0)

    buffer = model.ChainBuffer(0)
    fed = run_buffer(buffer, 4 * 200, late)
    events = [e for _, e in fed]
    assert events[64:98] == ["underflow"] * 34 and buffer.underflow
    assert events[98:] == ["read"] * 102
    assert [s for s, _ in fed[98:]] == [(n + 1, 0) for n in range(34, 136)]
    assert not buffer.starved and not buffer.overflow


def test_buffer_overflow_keeps_alignment():
    def burst(cycle):
        return model.pack_word(cycle + 1, 0) if cycle < 300 else None

    good = model.ChainBuffer(0)
    fed = run_buffer(good, 4 * 400, burst)
    assert good.overflow
    assert good.counts()[0] == 300
    assert aligned(fed) == (300, 89)

    wrong = DropWithoutCount(0)
    assert sum(aligned(run_buffer(wrong, 4 * 400, burst))) < 300


def aligned(fed):
    # a kept word reads back at its own index, a dropped one as the old word
    reads = [s for s, e in fed if e == "read"]
    kept = sum(1 for n, s in enumerate(reads) if s == (n + 1, 0))
    stale = sum(1 for n, s in enumerate(reads) if s is None or s == (n - 255, 0))
    return kept + stale, stale


def test_buffer_starves_until_run_falls():
    buffer = model.ChainBuffer(0)
    fed = run_buffer(buffer, 4 * (64 + 300), run=lambda c: 1)
    assert [e for _, e in fed][64 + 255] == "underflow"
    assert [e for _, e in fed][64 + 256] == "starved"
    assert buffer.starved and buffer.underflow

    fed = run_buffer(buffer, 4 * 64, on_time, run=lambda c: 0 if c < 4 else 1)
    assert not buffer.starved and buffer.counts() == (63, 63)
    assert [e for _, e in fed] == ["idle"] + ["prefill"] * 63


def test_flag_clear_wins():
    buffer = model.ChainBuffer(0)
    run_buffer(buffer, 4 * 66, flag_clear=lambda c: c >= 4 * 64)
    assert not buffer.underflow
    run_buffer(buffer, 4)
    assert buffer.underflow


def test_selftest():
    assert model.selftest() == 0


# Clip flags

CLIP_SET = {"a": 16432, "b": 0, "c": 0, "d": 16385, "offset_i": 0, "offset_q": 0}

# Each sequence clamps at its stage in one sample and nowhere earlier.
CLIP_CASES = [
    (0, 0, [32673]),
    (0, 1, [26810, 23100, 6408, 30109, 9541, 17579, 10388, 20221, 14681, 17680]),
    (0, 2, [19872, 5563, 22191, 11063, 18353, 3830, 16409, 4527, 29149, 20349]),
    (0, 3, [22687, 26998, 4256, 23326, 10396, 25197, 5243, 30656, -1389, 22644]),
    (1, 0, [-32767]),
    (1, 1, [-4733, -10196, -21294, -5028, -22514, -16626, -30772, -13000, -25150, -27039]),
    (1, 2, [-29775, -22267, -11529, -18818, -9089, -17040, -10427, -24313, -10815, -18582]),
    (1, 3, [-28960, -22152, -11178, -22287, -5702, -23358, -14034, -25934, -21549, -9305]),
]

# frames from a clamping sample back to the windows that judge it
CLIP_LAGS = {0: (4, 3), 1: (2,), 2: (1,), 3: (0,)}


def clip_run(rail, values, clears=None, lead=8, chain=None):
    chain = chain or model.Chain(31, CLIP_SET)
    samples = [(0, 0)] * lead + [(v, 0) if rail == 0 else (0, v) for v in values] + [(0, 0)] * 40
    clamped = []
    for frame, sample in enumerate(samples + [(0, 0)] * 4):
        chain.status_clear = bool(clears and clears(frame))
        chain.frame(*sample)
        clamped.append(chain.last_clamps)
    flags = [chain.clip.after(frame) for frame in range(len(samples))]
    return clamped, flags


@pytest.mark.parametrize("rail, stage, values", CLIP_CASES)
def test_clip_each_stage(rail, stage, values):
    clamped, flags = clip_run(rail, values)
    hits = [(n, r, s) for n, rails in enumerate(clamped) for r in range(2) for s in range(4) if rails[r][s]]
    assert len(hits) == 1 and hits[0][1:] == (rail, stage)
    sample = hits[0][0]
    first = sample - max(CLIP_LAGS[stage])
    assert [f[rail] for f in flags] == [n >= first for n in range(len(flags))]
    assert not any(f[1 - rail] for f in flags)


def test_clip_limits_do_not_clamp():
    assert model.correct_rounded(32672, -32766, CLIP_SET) == (131071, -131072)
    chain = model.Chain(31, CLIP_SET)
    chain.frame(32672, -32766)
    assert chain.last_clamps == ((False,) * 4, (False,) * 4)
    for taps, value in ((31, 131071), (model.HB2_TAPS, -131072), (model.HB3_TAPS, 131071)):
        stage = model.HalfBand(taps)
        outputs = [stage.push(value) for _ in range(20)]
        assert outputs[-1] == (value, value) and not stage.clamped


@pytest.mark.parametrize("rail, stage, values", CLIP_CASES)
def test_clip_clear_timing(rail, stage, values):
    clamped, _ = clip_run(rail, values)
    sample = next(n for n, rails in enumerate(clamped) if rails[rail][stage])
    first_fall = sample - min(CLIP_LAGS[stage])
    last_rise = sample - max(CLIP_LAGS[stage])
    for edge in range(sample - 6, sample + 7):
        # clear until edge, then open
        _, flags = clip_run(rail, values, clears=lambda f: f < edge)
        assert any(f[rail] for f in flags) == (edge <= first_fall)
        # open until edge, then clear
        _, flags = clip_run(rail, values, clears=lambda f: f >= edge)
        assert any(f[rail] for f in flags) == (edge > last_rise)
        assert not flags[-1][rail]


def test_clip_flags_follow_core_reset():
    chain = model.Chain(31, CLIP_SET)
    clip_run(0, [32673], chain=chain)
    assert chain.clip_i and not chain.clip_q
    chain.reset()
    assert not chain.clip_i and chain.clip.windows == []


class ClipOneWindowLate(model.ClipFlags):
    def clamped(self, sample, stage, rail):
        return super().clamped(sample - 1, stage, rail)


def test_clip_timing_is_checked():
    rail, stage, values = CLIP_CASES[2]
    clamped, _ = clip_run(rail, values)
    sample = next(n for n, rails in enumerate(clamped) if rails[rail][stage])
    chain = model.Chain(31, CLIP_SET)
    chain.clip = ClipOneWindowLate()
    chain.reset()
    _, flags = clip_run(rail, values, clears=lambda f: f < sample, chain=chain)
    assert any(f[rail] for f in flags)
    _, flags = clip_run(rail, values, clears=lambda f: f < sample)
    assert not any(f[rail] for f in flags)


# Committed vectors

def vectors_current(generated, committed):
    names = sorted(os.listdir(generated))
    return all(open(os.path.join(generated, n)).read() == open(os.path.join(committed, n)).read()
               for n in names)


def test_vectors_are_current(tmp_path):
    sys.path.insert(0, os.path.dirname(model.__file__))
    import gen_vectors

    cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
    generated = tmp_path / "generated"
    gen_vectors.write_all(str(generated), gen_vectors.HB1_TAPS)
    assert vectors_current(generated, cases)

    corrupt = tmp_path / "corrupt"
    corrupt.mkdir()
    for name in os.listdir(generated):
        (corrupt / name).write_text((generated / name).read_text())
    lines = (corrupt / "workload_chain3_expected.hex").read_text().splitlines(keepends=True)
    lines[-1] = f"{int(lines[-1], 16) ^ 1:x}\n"
    (corrupt / "workload_chain3_expected.hex").write_text("".join(lines))
    assert not vectors_current(corrupt, cases)
