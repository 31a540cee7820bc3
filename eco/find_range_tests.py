#!/usr/bin/env python3
"""Find each stage's range test in the release tile's routed netlist.

The saturation at a stage's output register is driven by nets that the
netlist already computes from the stage's last registers. We simulate the
output register's input cone on random register values, mark the nets
whose value only ever rises with a clamp, and pick one or two that
together give the clamp exactly. The result is a table of the nets, their
polarity and the anchor register for each new clamp flop.
"""

import argparse
import gzip
import glob
import os
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


# Liberty output functions
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)', text):
            name = cell.group(1)
            start = cell.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*?)function\s*:\s*"([^"]+)"', body, re.S):
                if "direction : output" in pin.group(2) or "direction : output" in body[pin.start():pin.end()]:
                    functions.setdefault(name, {})[pin.group(1)] = pin.group(3)
    return functions


TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[!()*+^&|']|1|0)")


def compile_function(text):
    """Turn a Liberty function into a Python expression over vectors."""
    tokens = [token for token in TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(MASK ^ %s)" % primary()
        if token == "(":
            value = expression()
            take()
        elif token == "1":
            value = "MASK"
        elif token == "0":
            value = "0"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    def factor():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = "(%s & %s)" % (value, primary())
        return value

    def xor_term():
        value = factor()
        while peek() == "^":
            take()
            value = "(%s ^ %s)" % (value, factor())
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = "(%s | %s)" % (value, xor_term())
        return value

    return compile(expression(), text, "eval")


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.place = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            for line in handle:
                inst, master, pin, direction, net, x, y = line.rstrip("\n").split("\t")
                if inst == "PORT":
                    inst = "PORT:" + pin
                    direction = "OUTPUT" if direction == "INPUT" else "INPUT"
                self.master[inst] = master
                self.pins.setdefault(inst, {})[pin] = (direction, net)
                self.place[inst] = (int(x), int(y))
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def net_of(self, inst, pin):
        return self.pins[inst][pin][1]


def rtl_name(inst):
    return re.sub(r"\$.*", "", inst.replace("\\", ""))


def is_sequential(master):
    return master.startswith(("SDF", "DFF", "ICG", "DLL", "DHL", "ASYNC"))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def amplitude(rng, low, high):
    return rng.randint(-(1 << rng.randint(low, high)), 1 << rng.randint(low, high))


def stage_stimulus(stage, rng):
    """Random register values per vector, and the clamp they give."""
    values = {}
    clamp = 0
    for vector in range(VECTORS):
        if stage["kind"] == "correction":
            shifted = amplitude(rng, 14, 20)
            if vector % 16 == 0:
                shifted = rng.choice([131071, 131072, -131072, -131073])
            acc = (shifted << 12) | rng.getrandbits(12)
            registers = {"acc_q": (acc, 33)}
            high = shifted
        else:
            if stage["grouped"]:
                parts = [amplitude(rng, 28, 36) for _ in range(2)]
                registers = {"g_grouped.group_q[%d]" % index: (part, 38) for index, part in enumerate(parts)}
                total = signed(sum(parts), 38)
            else:
                parts = [amplitude(rng, 26, 34) for _ in range(stage["pairs"])]
                registers = {"product_q[%d]" % index: (part, 35) for index, part in enumerate(parts)}
                total = signed((1 << 14) + sum(signed(part, 35) for part in parts), 38)
            high = total >> 15
        if high > 131071 or high < -131072:
            clamp |= 1 << vector
        for name, (value, bits) in registers.items():
            for bit in range(bits):
                if (value >> bit) & 1:
                    key = "%s.%s[%d]" % (stage["prefix"], name, bit)
                    values[key] = values.get(key, 0) | (1 << vector)
    return values, clamp


def evaluate_cone(netlist, functions, roots, leaf_values):
    """Values of every net in the cone of the given nets."""
    value = {}
    order = []
    stack = [(net, False) for net in roots]
    while stack:
        net, expanded = stack.pop()
        if net in value:
            continue
        if net not in netlist.driver:
            raise SystemExit("undriven net %s in a cone" % net)
        inst, pin = netlist.driver[net]
        master = netlist.master[inst]
        if inst.startswith("PORT:") or is_sequential(master) or master.startswith("TIE"):
            if master.startswith("TIEHI"):
                value[net] = MASK
            elif master.startswith("TIELO"):
                value[net] = 0
            else:
                name = rtl_name(inst)
                if name not in leaf_values:
                    raise SystemExit("no value for leaf %s (%s)" % (name, master))
                stored = leaf_values[name]
                value[net] = stored if pin in ("Q",) else MASK ^ stored
            continue
        inputs = [other for other, (direction, _) in netlist.pins[inst].items() if direction == "INPUT"]
        if expanded:
            v = {p: value[netlist.net_of(inst, p)] for p in inputs}
            code = functions[master][pin]
            value[net] = eval(code, {"MASK": MASK, "v": v})
            order.append(net)
        else:
            stack.append((net, True))
            for p in inputs:
                stack.append((netlist.net_of(inst, p), False))
    return value, order


def depth_from(netlist, roots, limit):
    depth = {net: 0 for net in roots}
    frontier = list(roots)
    for level in range(1, limit + 1):
        following = []
        for net in frontier:
            if net not in netlist.driver:
                continue
            inst, _ = netlist.driver[net]
            if is_sequential(netlist.master[inst]) or inst.startswith("PORT:"):
                continue
            for pin, (direction, other) in netlist.pins[inst].items():
                if direction == "INPUT" and other not in depth:
                    depth[other] = level
                    following.append(other)
        frontier = following
    return depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hb1-taps", type=int, default=31)
    parser.add_argument("--hb2-taps", type=int, default=11)
    parser.add_argument("--hb3-taps", type=int, default=7)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    functions = {name: {pin: compile_function(text) for pin, text in pins.items()}
                 for name, pins in liberty_functions(arguments.liberty).items()}
    netlist = Netlist(arguments.table)
    rng = random.Random(arguments.seed)

    stages = []
    for rail in (0, 1):
        result = "result_i_q" if rail == 0 else "result_q_q"
        stages.append({"rail": rail, "name": "correction", "kind": "correction", "prefix": "u_correct",
                       "output": "u_correct.%s" % result})
        for number, taps in ((1, arguments.hb1_taps), (2, arguments.hb2_taps), (3, arguments.hb3_taps)):
            pairs = (taps + 1) // 4
            stages.append({"rail": rail, "name": "hb%d" % number, "kind": "halfband",
                           "prefix": "g_rail[%d].u_hb%d" % (rail, number), "pairs": pairs, "grouped": pairs > 3,
                           "output": "g_rail[%d].u_hb%d.odd_q" % (rail, number)})

    by_rtl = {}
    for inst in netlist.master:
        by_rtl.setdefault(rtl_name(inst), inst)

    lines = []
    for stage in stages:
        registers = [by_rtl["%s[%d]" % (stage["output"], bit)] for bit in range(18)]
        roots = [netlist.net_of(inst, "D") for inst in registers]
        leaf_values, clamp = stage_stimulus(stage, rng)
        leaf_values["core_reset_q"] = 0
        value, order = evaluate_cone(netlist, functions, roots, leaf_values)
        depth = depth_from(netlist, roots, 12)
        ones = bin(clamp).count("1")
        if ones < VECTORS // 8 or VECTORS - ones < VECTORS // 8:
            raise SystemExit("%s rail %d: stimulus clamps in %d of %d vectors" % (stage["name"], stage["rail"], ones, VECTORS))

        # Nets that rise only with a clamp, in either polarity, nearest the register first
        parts = []
        for net in order:
            for polarity, bits in (("+", value[net]), ("-", MASK ^ value[net])):
                if bits and not bits & ~clamp:
                    parts.append((depth.get(net, 99), net, polarity, bits))
        parts.sort(key=lambda item: (item[0], -bin(item[3]).count("1"), item[1]))
        choice = None
        for part in parts:
            if part[3] == clamp:
                choice = [part]
                break
        if choice is None:
            for index, first in enumerate(parts):
                for second in parts[index + 1:]:
                    if first[3] | second[3] == clamp:
                        cost = max(first[0], second[0])
                        if choice is None or cost < choice[2]:
                            choice = (first, second, cost)
                if choice is not None and choice[2] <= first[0]:
                    break
            if choice is not None:
                choice = list(choice[:2])
        if choice is None:
            raise SystemExit("%s rail %d: no net or pair of nets gives the clamp" % (stage["name"], stage["rail"]))
        anchor = registers[17]
        nets = " ".join("%s%s" % (polarity, net) for _, net, polarity, _ in choice)
        lines.append("%d\t%s\t%s\t%s" % (stage["rail"], stage["name"], anchor, nets))
        print("rail %d %-10s clamp in %4d of %d vectors: %s (depth %s)" % (
            stage["rail"], stage["name"], ones, VECTORS, nets, ",".join(str(item[0]) for item in choice)))

    with open(arguments.output, "w") as handle:
        handle.write("# rail\tstage\toutput register\trange test nets (+ true on a clamp, - false on a clamp)\n")
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
