#!/usr/bin/env python3
"""Pipeline latency of every lane from the latency bench's log and the model."""
import argparse
import functools
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dstx_model as model  # noqa: E402

EXTRA_FRAMES = 80


def read_log(path):
    taps = None
    impulse = None
    lanes = {}
    traces = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if not words:
                continue
            if words[0] == "TAPS":
                taps = int(words[1])
            elif words[0] == "IMPULSE":
                impulse = (int(words[1]), int(words[2]))
            elif words[0] == "LANE":
                lanes[int(words[1])] = {"read_edge": int(words[3]), "frame": int(words[5]),
                                        "difference": int(words[7])}
            elif words[0] == "TRACE":
                lane, offset = int(words[1]), int(words[2])
                traces.setdefault(lane, {})[offset] = (words[3], words[4])
    return taps, impulse, lanes, traces


@functools.lru_cache(maxsize=None)
def model_lanes(taps, frame, sample):
    zero = model.Chain(hb1_taps=taps)
    pulse = model.Chain(hb1_taps=taps)
    samples = [(0, 0)] * (frame + EXTRA_FRAMES)
    reference = zero.run(samples)
    samples[frame] = sample
    impulse = pulse.run(samples)
    return impulse, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    taps, impulse_sample, lanes, traces = read_log(args.log)
    if taps is None or impulse_sample is None or len(lanes) != args.chains:
        print(f"LATENCY FAIL the log gives {len(lanes)} of {args.chains} lanes")
        return 1

    faults = 0
    latencies = {}
    for lane in range(args.chains):
        found = lanes[lane]
        frame = found["frame"]
        impulse, reference = model_lanes(taps, frame, impulse_sample)

        # first model cycle, counted from the impulse frame, that the sample changes
        start = 4 * frame
        changed = [c - start for c in range(start, len(impulse)) if impulse[c] != reference[c]]
        if not changed or found["difference"] < 0:
            print(f"LANE {lane} no difference, model {bool(changed)}, bench {found['difference']}")
            faults += 1
            continue
        latency = found["difference"] - changed[0]
        latencies[lane] = latency

        # Both copies' traces must be the model's lanes shifted by that latency.
        mismatches = 0
        compared = 0
        for offset, (impulse_value, reference_value) in sorted(traces[lane].items()):
            cycle = start + offset - latency
            if 0 <= cycle < len(impulse):
                compared += 1
                if impulse_value != f"{impulse[cycle]:x}" or reference_value != f"{reference[cycle]:x}":
                    mismatches += 1
        print(f"LANE {lane} frame {frame} read edge {found['read_edge']}: first change {found['difference']} "
              f"edges after the read, model {changed[0]} cycles into the frame, L = {latency}, "
              f"{mismatches} of {compared} traced cycles off the model")
        if mismatches != 0:
            faults += 1

    values = sorted(set(latencies.values()))
    if len(values) != 1:
        print(f"LATENCY FAIL lanes differ: {latencies}")
        return 1
    if values[0] < 0 or values[0] > args.limit:
        print(f"LATENCY FAIL L = {values[0]} is outside 0 to {args.limit}")
        return 1
    if faults != 0:
        print(f"LATENCY FAIL {faults} lanes do not follow the model")
        return 1
    print(f"LATENCY PASS L = {values[0]} on all {args.chains} lanes, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
