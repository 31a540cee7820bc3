#!/usr/bin/env python3
"""Power at the workload by group, clock rate and unit, from sign-off runs."""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
CLOCK_PORTS = ("core_clk", "ring_clk")
TOLERANCE = 0.005
TSV_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

# ASAP7 output pins; every other pin of a kit cell is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUF|INV|CKINV|HB[0-9])")

TILE_UNITS = ["u_correct"] + [f"g_rail[{rail}].u_hb{stage}" for rail in (0, 1) for stage in (1, 2, 3)] \
    + ["u_mod_i", "u_mod_q", "u_ring"]
RATES = ((0.75, "full rate"), (0.375, "half rate"), (0.1875, "quarter rate"), (0.0, "lower rate"))


class InputError(Exception):
    pass


# Sign-off run files

def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report, figures, notes


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in TSV_COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in TSV_COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            name, cell, *values = (fields[i] for i in index)
            try:
                internal, switching, leakage, total = (float(value) for value in values)
            except ValueError:
                raise InputError(f"{path}:{number}: a power value does not parse: {line.strip()}")
            if not all(math.isfinite(v) and v >= 0 for v in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: negative or non-finite power: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-6 * total + 1e-15:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts: {line.strip()}")
            if name in rows:
                raise InputError(f"{path}:{number}: {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no instance rows")
    return rows


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    line_form = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with path.open() as script:
        for number, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            # The settings end with the loop that applies them.
            if line.startswith("foreach "):
                break
            if not line.strip():
                continue
            match = line_form.match(line)
            if not match:
                raise InputError(f"{path}:{number}: does not parse: {line[:120]}")
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: toggle rate or duty does not parse: {line[:120]}")
            activity[tcl_unescape(match.group(1))] = (rate, duty)
        else:
            raise InputError(f"{path}: ends without the loop that applies the activity")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Netlist

def split_top_level(text, separator):
    parts, depth, start, escaped = [], 0, 0, False
    for position, char in enumerate(text):
        if escaped:
            escaped = not char.isspace()
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [name for part in split_top_level(expression[1:-1], ",") for name in net_names(part)]
    if not expression or re.match(r"^\d+'[bhd]", expression):
        return [None]
    return [expression[1:].strip() if expression.startswith("\\") else expression]


def read_netlist(folder):
    path = folder / "layout" / "final.v"
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    ports = {"input": [], "output": []}
    instances = {}
    instance_form = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    for statement in split_top_level(text, ";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("module", "wire", "inout"):
            continue
        if keyword in ("input", "output"):
            declaration = re.match(r"^\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not declaration:
                raise InputError(f"{path}: port declaration does not parse: {statement[:120]}")
            high, low, name = declaration.groups()
            if high is None:
                ports[keyword].append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                ports[keyword] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            continue
        match = instance_form.match(statement)
        if not match:
            raise InputError(f"{path}: statement does not parse: {statement[:120]}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for connection in split_top_level(body, ","):
            connection = connection.strip()
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                raise InputError(f"{path}: connection of {name} does not parse: {connection[:120]}")
            pins[pin.group(1)] = [net for net in net_names(pin.group(2)) if net]
        if name in instances:
            raise InputError(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return ports, instances


# Clock network, traced from the clock ports through repeaters and clock gates

def trace_clocks(ports, instances):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if not KIT_CELL.search(cell) or pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append((name, pin))
    network, sinks, stray = {}, {}, Counter()
    for clock in CLOCK_PORTS:
        if clock not in ports["input"]:
            raise InputError(f"netlist: no clock port {clock}")
        stack = [clock]
        while stack:
            net = stack.pop()
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if REPEATER_CELL.match(cell) and pin == "A":
                    follow = "Y"
                elif CLOCK_GATE_CELL.match(cell) and pin == "CLK":
                    follow = "GCLK"
                else:
                    if REGISTER_CELL.match(cell) and pin == "CLK" or not KIT_CELL.search(cell):
                        sinks[(name, pin)] = clock
                    else:
                        stray[cell] += 1
                    continue
                if name not in network:
                    network[name] = clock
                    stack += pins.get(follow, [])
    return network, sinks, stray


def rate_class(activity, key, clock, context):
    if key not in activity:
        raise InputError(f"activity: no entry for {key} ({context})")
    ratio = activity[key][0] / activity[clock][0]
    label = next(label for floor, label in RATES if ratio >= floor)
    return f"{clock} {label}"


# Tile units: named cells by their hierarchy, flat cells by the nearest
# named cell or output port that they drive, in breadth-first layers
# from the loads back; a tie goes to the first unit in TILE_UNITS.

def unit_of_name(name):
    for unit in TILE_UNITS:
        if name.startswith(unit + "."):
            return unit
    return None


def assign_units(ports, instances, groups):
    driver = {}
    for name, (cell, pins) in instances.items():
        if KIT_CELL.search(cell):
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        driver[net] = name
    order = TILE_UNITS + ["rest", "spare cells"]
    unit, source = {}, {}
    for name, (cell, pins) in instances.items():
        named = unit_of_name(name)
        if groups[name] == "spare cells":
            unit[name] = source[name] = "spare cells"
        elif groups[name] == "clock network":
            unit[name] = "clock tree"
            if named:
                source[name] = named
        elif named:
            unit[name] = source[name] = named
        elif groups[name] == "registers":
            unit[name] = source[name] = "rest"
    layer = [(name, source[name]) for name in source]
    votes = defaultdict(Counter)
    for port in ports["output"]:
        if port in driver and driver[port] not in unit:
            votes[driver[port]]["rest"] += 1
    assigned_by_connection = 0
    while layer or votes:
        for name, unit_name in layer:
            for nets in instances[name][1].values():
                for net in nets:
                    cell_name = driver.get(net)
                    if cell_name and cell_name not in unit:
                        votes[cell_name][unit_name] += 1
        layer = []
        for name, counts in votes.items():
            best = max(counts.values())
            winner = min((unit_name for unit_name, count in counts.items() if count == best), key=order.index)
            unit[name] = winner
            layer.append((name, winner))
        assigned_by_connection += len(layer)
        votes = defaultdict(Counter)
    drive_nothing = [name for name in instances if name not in unit]
    for name in drive_nothing:
        unit[name] = "rest"
    return unit, assigned_by_connection, len(drive_nothing)


# Configuration: extra macro power that sign-off adds to a macro's Liberty

def macro_extra_mw(config_name):
    extra, pending = {}, [PROJECT / "signoff" / f"{config_name}.toml"]
    while pending:
        path = pending.pop()
        if not path.is_file():
            raise InputError(f"{path}: configuration missing (macro power of {config_name})")
        with path.open("rb") as handle:
            config = tomllib.load(handle)
        include = config.get("include", [])
        pending += [PROJECT / item for item in ([include] if isinstance(include, str) else include)]
        extra.update(config.get("power", {}).get("macro_mw", {}))
    return extra


# One level's breakdown

def breakdown(folder):
    folder = Path(folder)
    report, figures, notes = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)
    ports, instances = read_netlist(folder)
    level = report.get("top", "?")

    missing = sorted(set(instances) - set(rows))
    if missing:
        raise InputError(f"{folder}/power/instances.tsv: {len(missing)} instances of the netlist have no row, "
                         f"first {missing[0]}")
    foreign = sorted(name for name in set(rows) - set(instances) if not PHYSICAL_CELL.match(rows[name][0]))
    if foreign:
        raise InputError(f"{folder}/power/instances.tsv: {len(foreign)} rows are not in the netlist, "
                         f"first {foreign[0]}")
    for clock in CLOCK_PORTS:
        if clock not in activity:
            raise InputError(f"{folder}/activity/activity.tcl: no activity for the port {clock}")

    network, sinks, stray = trace_clocks(ports, instances)

    # Macros: a hardened partition counts with its own run's figure, and
    # any other macro with its Liberty power plus the configuration's
    # macro_mw.
    partition_mw = {}
    for note in notes:
        counted = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if counted:
            partition_mw[counted.group(1)] = float(counted.group(2))
    extra_mw = None

    groups, mw, leak_uw, rate = {}, Counter(), Counter(), {}
    counts = Counter()
    macro_rows, macro_notes = Counter(), {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if name not in instances:
            groups[name] = "fill, decap and tap cells"
        elif not KIT_CELL.search(cell):
            if cell in partition_mw:
                if total:
                    raise InputError(f"{name} ({cell}) has {total} W in instances.tsv and also counts "
                                     f"with its own run")
                groups[name] = f"{cell} macros"
                macro_notes[cell] = f"{cell} counts {partition_mw[cell]:.3f} mW each, as its own run gives, " \
                    "and its leakage is left out of the report's"
                total = partition_mw[cell] * 1e-3
            else:
                if extra_mw is None:
                    extra_mw = macro_extra_mw(report.get("name", folder.name))
                groups[name] = f"{cell} macros"
                macro_notes[cell] = f"{cell} counts its Liberty power ({total * 1e3:.3f} mW for {name}) " \
                    f"and the configuration's {extra_mw.get(cell, 0.0):.2f} mW each"
                total += extra_mw.get(cell, 0.0) * 1e-3
            macro_rows[name] = total
        elif name.startswith("spare"):
            groups[name] = "spare cells"
        elif name in network:
            groups[name] = "clock network"
            output = "GCLK" if CLOCK_GATE_CELL.match(cell) else "Y"
            rate[name] = rate_class(activity, f"{name}.{output}", network[name], f"{cell} in the clock network")
        elif name.startswith("hold"):
            groups[name] = "hold buffers"
        elif REGISTER_CELL.match(cell):
            groups[name] = "registers"
            clock = sinks.get((name, "CLK"))
            if clock is None:
                raise InputError(f"{name} ({cell}): its clock pin is not reached from {' or '.join(CLOCK_PORTS)}")
            rate[name] = rate_class(activity, f"{name}.CLK", clock, f"clock pin of {cell}")
        else:
            groups[name] = "logic"
        mw[groups[name]] += total * 1e3
        leak_uw[groups[name]] += leakage * 1e6
        counts[groups[name]] += 1
        if name in rate:
            key = (groups[name], rate[name])
            mw[key] += total * 1e3
            leak_uw[key] += leakage * 1e6
            counts[key] += 1

    # Sums against the report
    total_mw = sum(value for key, value in mw.items() if isinstance(key, str))
    checks = [("power_mw", total_mw)]
    for column, figure in ((1, "internal_power_mw"), (2, "switching_power_mw"), (3, "leakage_power_mw")):
        checks.append((figure, sum(row[column] for row in rows.values()) * 1e3))
    if macro_rows:
        checks.append(("macro_power_mw", sum(macro_rows.values()) * 1e3))
    for figure, value in checks:
        expected = figures[figure]
        if abs(value - expected) > TOLERANCE * max(abs(expected), 1e-9):
            raise InputError(f"{folder}: groups sum to {value:.4f} mW against the report's {figure} "
                             f"{expected:.4f} mW (more than {TOLERANCE:.1%} apart)")

    result = {"folder": str(folder), "name": report.get("name", folder.name), "level": level,
              "total": figures["power_mw"], "mw": mw, "leak": leak_uw, "counts": counts,
              "figures": figures, "stray": stray, "units": None, "macros": macro_notes}

    if level == "dstx_tile":
        unit, by_connection, drive_nothing = assign_units(ports, instances, groups)
        unit_mw, unit_leak, unit_counts = Counter(), Counter(), Counter()
        for name, (cell, internal, switching, leakage, total) in rows.items():
            if name in instances:
                unit_mw[unit[name]] += total * 1e3
                unit_leak[unit[name]] += leakage * 1e6
                unit_counts[unit[name]] += 1
        if abs(sum(unit_mw.values()) - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
            raise InputError(f"{folder}: units sum to {sum(unit_mw.values()):.4f} mW against "
                             f"{figures['power_mw']:.4f} mW")
        result["units"] = (unit_mw, unit_leak, unit_counts, by_connection, drive_nothing)
    return result


# Tables

def change(old, new):
    text = f"{new - old:+.3f}"
    return "+0.000" if text == "-0.000" else text


def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width)
                 for i, (cell, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


GROUP_ORDER = ["clock network", "registers", "hold buffers", "logic", "spare cells", "fill, decap and tap cells"]


def group_keys(results):
    present = {key for result in results for key in result["mw"]}
    keys = []
    names = [name for name in GROUP_ORDER if name in present]
    macros = sorted(key for key in present if isinstance(key, str) and key not in GROUP_ORDER)
    for name in names + macros:
        keys.append(name)
        if name in ("clock network", "registers"):
            keys += sorted((key for key in present if isinstance(key, tuple) and key[0] == name), key=rate_order)
    return keys


def rate_order(key):
    clock, tier = key[1].split(" ", 1)
    return CLOCK_PORTS.index(clock), [name for _, name in RATES].index(tier)


def label(key):
    return f"  {key[1]}" if isinstance(key, tuple) else key


def render(results):
    lines = []
    base = results[0]
    title = f"Power at the workload, TT: {base['level']}"
    lines += [title, "=" * len(title), ""]
    for result in results:
        lines.append(f"{result['name']}: {result['total']:.3f} mW from {result['folder']}")
    lines.append("")

    keys = group_keys(results)
    if len(results) == 1:
        header = ["group", "cells", "mW", "share", "leakage uW"]
        rows = [[label(key), base["counts"][key], f"{base['mw'][key]:.3f}",
                 f"{100 * base['mw'][key] / base['total']:.1f}%", f"{base['leak'][key]:.1f}"] for key in keys]
        rows.append(["total", sum(base["counts"][k] for k in keys if isinstance(k, str)),
                     f"{base['total']:.3f}", "100.0%", f"{base['figures']['leakage_power_mw'] * 1e3:.1f}"])
    else:
        new = results[1]
        header = ["group", "cells", "cells new", "mW", "mW new", "change", "leakage uW", "leakage new"]
        rows = [[label(key), base["counts"][key], new["counts"][key], f"{base['mw'][key]:.3f}",
                 f"{new['mw'][key]:.3f}", change(base['mw'][key], new['mw'][key]),
                 f"{base['leak'][key]:.1f}", f"{new['leak'][key]:.1f}"] for key in keys]
        rows.append(["total", "", "", f"{base['total']:.3f}", f"{new['total']:.3f}",
                     change(base['total'], new['total']),
                     f"{base['figures']['leakage_power_mw'] * 1e3:.1f}",
                     f"{new['figures']['leakage_power_mw'] * 1e3:.1f}"])
    lines += ["By group", "--------", ""] + simple_table(header, rows) + [""]

    if base["units"]:
        unit_names = TILE_UNITS + ["clock tree", "rest", "spare cells"]
        if len(results) == 1:
            unit_mw, unit_leak, unit_counts, _, _ = base["units"]
            header = ["unit", "cells", "mW", "share", "leakage uW"]
            rows = [[unit, unit_counts[unit], f"{unit_mw[unit]:.3f}",
                     f"{100 * unit_mw[unit] / base['total']:.1f}%", f"{unit_leak[unit]:.1f}"]
                    for unit in unit_names]
        else:
            header = ["unit", "cells", "cells new", "mW", "mW new", "change"]
            old, young = base["units"], new["units"]
            rows = [[unit, old[2][unit], young[2][unit], f"{old[0][unit]:.3f}", f"{young[0][unit]:.3f}",
                     change(old[0][unit], young[0][unit])] for unit in unit_names]
        lines += ["By unit", "-------", ""] + simple_table(header, rows) + [""]

    lines += ["Notes", "-----", ""]
    for result in results:
        figures = result["figures"]
        lines.append(f"{result['name']}: the report's own split is clock {figures['clock_power_mw']:.3f}, "
                     f"sequential {figures['sequential_power_mw']:.3f}, combinational "
                     f"{figures['combinational_power_mw']:.3f} and macros {figures['macro_power_mw']:.3f} mW.")
        for note in result["macros"].values():
            lines.append(f"{result['name']}: {note}.")
        if result["stray"]:
            lines.append(f"{result['name']}: clock nets also reach " +
                         ", ".join(f"{count} {cell}" for cell, count in sorted(result["stray"].items())) +
                         ", counted outside the clock network.")
        if result["units"]:
            _, _, _, by_connection, drive_nothing = result["units"]
            lines.append(f"{result['name']}: {by_connection} cells without a unit in their name follow "
                         f"the nearest named cell or output they drive, {drive_nothing} drive none and "
                         f"count as rest.")
    lines += ["Clock rates are the toggle rates at each register's clock pin and each clock cell's "
              "output, against the clock port's.",
              f"Every table sums to the report's power_mw within {TOLERANCE:.1%}."]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="sign-off run folders: the base, then a later release")
    parser.add_argument("--out", help="file for the table as well as stdout")
    arguments = parser.parse_args()
    if len(arguments.folders) > 2:
        parser.error("at most two folders: the base and a later release")
    try:
        results = [breakdown(folder) for folder in arguments.folders]
        if len({result["level"] for result in results}) > 1:
            raise InputError("the folders are of different levels: " +
                             ", ".join(f"{r['name']} ({r['level']})" for r in results))
    except InputError as error:
        print(f"power breakdown: FAIL: {error}", file=sys.stderr)
        return 1
    text = "\n".join(render(results)) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
