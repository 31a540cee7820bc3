"""Check of the hand-off views against each other; the report ends in PASS or FAIL."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db

sys.path.insert(0, str(Path(__file__).parent))
from views_manifest import signoff_matches  # noqa: E402

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
# Checks at each corner, as sign-off judges them
BOUNDARY_CHECKS = (("slow", "setup"), ("typical", "setup"), ("typical", "hold"), ("fast", "hold"))

FLAT_VERDICT = re.compile(r"^(PASS|FAIL) (\w+) (\w+): .*, (\d+) nets without parasitics$")
FLAT_LEVEL = re.compile(r"^  (top|tile): (\S+), (\S+) \((.+)\)$")
FLAT_PATH = re.compile(r"^ *(-?\d+\.\d) ps  (\S+) -> (\S+)  \((input|output) at (\S+)\)$")


class Report:
    def __init__(self):
        self.failed = False

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed |= not passed

    def line(self, text):
        print(f"  {text}")


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/")[-1])


def at_port(path):
    """Whether a path starts or ends at a top port, whose budget counts
    from the mean clock arrival over the registers that the session times:
    with the tiles' registers in flat timing, without them at the top."""
    start, end = path[2], path[3]
    return "/" not in start or "/" not in end


def read_flat(path):
    """Header, verdict and the worst slack per tile port bus of one flat report."""
    header = {}
    verdict = None
    boundary = {"setup": {}, "hold": {}}
    section = None
    for text in path.read_text().splitlines():
        match = FLAT_LEVEL.match(text)
        if match:
            header[match[1]] = (match[2], match[3], match[4])
        match = FLAT_VERDICT.match(text)
        if match:
            verdict = (match[1], int(match[4]))
        heading = re.match(r"^Worst (setup|hold) paths across a tile boundary$", text)
        if heading:
            section = heading[1]
            continue
        if section is None:
            continue
        if not text.strip() or text.startswith("Worst"):
            section = None
            continue
        match = FLAT_PATH.match(text)
        if not match:
            raise ValueError(f"{path}: unparsed line in the boundary section: {text}")
        bus = bus_of(match[5])
        slack = float(match[1])
        if bus not in boundary[section] or slack < boundary[section][bus][0]:
            boundary[section][bus] = (slack, match[5], match[2], match[3])
    return header, verdict, boundary


def read_views_timing(path):
    """Annotation and the worst slack per tile port bus of one views session."""
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path}: no closing line")
    missing = None
    worst = {}
    boundary = {"setup": {}, "hold": {}}
    for text in lines[1:-1]:
        fields = text.split()
        if fields[0] == "annotation":
            missing = int(fields[1])
        elif fields[0] == "missing":
            continue
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "boundary" and len(fields) == 8:
            _, check, slack, pin, _, clock, start, end = fields
            bus = bus_of(pin)
            if bus not in boundary[check] or float(slack) < boundary[check][bus][0]:
                boundary[check][bus] = (float(slack), pin, start, end, clock)
        else:
            raise ValueError(f"{path}: unparsed line: {text}")
    if missing is None:
        raise ValueError(f"{path}: no annotation line")
    return missing, worst, boundary


def uncertainties(path):
    """{(check, clock): ps} from the set_clock_uncertainty lines of an SDC."""
    found = {}
    for text in path.read_text().splitlines():
        match = re.match(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (?:\[get_clocks \{?)?(\w+)\}?\]?$", text)
        if match:
            found[match[1], match[3]] = float(match[2])
    return found


def lef_pins(path, macro):
    pins = set()
    inside = False
    for text in path.read_text().splitlines():
        fields = text.split()
        if fields[:2] == ["MACRO", macro]:
            inside = True
        elif fields[:2] == ["END", macro]:
            inside = False
        elif inside and len(fields) == 2 and fields[0] == "PIN":
            pins.add(fields[1])
    return pins


def gds_labels(path, cell_name):
    layout = klayout.db.Layout()
    layout.read(str(path))
    cell = layout.cell(cell_name)
    if cell is None:
        raise ValueError(f"{path}: no cell {cell_name}")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(klayout.db.Shapes.STexts):
            labels.add(shape.text_string)
    return labels


def main():
    parser = argparse.ArgumentParser()
    for name in ("views", "flat", "tile-signoff", "top-signoff", "tile-results", "top-results"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--share", type=float, required=True)
    args = parser.parse_args()
    views = Path(args.views)
    report = Report()
    print(f"Check of the views in {views}")
    print(f"  sign-off runs: {args.tile_signoff} (tile), {args.top_signoff} (top); flat timing: {args.flat}")

    # (a) Annotation: flat timing's count over the whole hierarchy, and
    # each view netlist with its own SPEF
    for mode in MODES:
        for corner, tag in CORNERS:
            path = Path(args.flat) / f"{mode}_{corner}.rpt"
            if not path.is_file():
                report.item(f"annotation/flat/{mode}/{tag}", False, f"no {path}; run make flat-timing on these sign-off runs")
                continue
            header, verdict, _ = read_flat(path)
            expected = {"top": (f"{args.top_signoff}/layout/final.v", f"{args.top_signoff}/parasitics/{tag}.spef", "sign-off"),
                        "tile": (f"{args.tile_signoff}/layout/final.v", f"{args.tile_signoff}/parasitics/{tag}.spef", "sign-off")}
            if header != expected:
                report.item(f"annotation/flat/{mode}/{tag}", False, f"{path} was timed on other inputs: {header}")
            elif verdict is None:
                report.item(f"annotation/flat/{mode}/{tag}", False, f"{path} has no verdict line")
            else:
                report.item(f"annotation/flat/{mode}/{tag}", verdict[1] == 0,
                            f"{verdict[1]} nets without parasitics (flat timing says {verdict[0]})")
    sessions = {}
    for level in ("dstx_tile", "dstx_top"):
        for corner, tag in CORNERS:
            path = views / "check" / f"{level}_{corner}.txt"
            if not path.is_file():
                report.item(f"annotation/{level}/{tag}", False, f"no {path}")
                continue
            sessions[level, corner] = read_views_timing(path)
            missing = sessions[level, corner][0]
            report.item(f"annotation/{level}/{tag}", missing == 0,
                        f"{missing} loaded drivers of {level}.v without parasitics in {level}_{corner}.spef")

    # (b) The tile's Liberty at the top against flat timing, worst slack
    # through each port bus of the tile. The difference is a modelling
    # error, like the ones that the clock uncertainty stands for, and may
    # take the given share of the specification's uncertainty for the
    # path's clock and check.
    allowance = uncertainties(views / "dstx_top_func.sdc")
    print(f"Tile ports: the top with the tile's Liberty against flat timing, "
          f"within {args.share:.0%} of the clock uncertainty of the func SDC")
    for corner, check in BOUNDARY_CHECKS:
        tag = dict(CORNERS)[corner]
        name = f"boundary/{check}/{tag}"
        flat_path = Path(args.flat) / f"func_{corner}.rpt"
        if ("dstx_top", corner) not in sessions or not flat_path.is_file():
            report.item(name, False, "a session or flat report is missing")
            continue
        flat = read_flat(flat_path)[2][check]
        model = sessions["dstx_top", corner][2][check]
        if not flat or not model:
            report.item(name, False, f"no paths: {len(flat)} buses flat, {len(model)} with the Liberty")
            continue
        misses = []
        compared = 0
        for bus in sorted(set(flat) | set(model), key=lambda bus: flat.get(bus, model.get(bus))[0]):
            if bus not in flat or bus not in model:
                misses.append(bus)
                report.line(f"{bus:14s} only {'flat' if bus in flat else 'with the Liberty'}")
                continue
            gap = model[bus][0] - flat[bus][0]
            clock = model[bus][4]
            if (check, clock) not in allowance:
                misses.append(bus)
                report.line(f"{bus:14s} no {check} uncertainty for {clock} in dstx_top_func.sdc")
                continue
            tolerance = args.share * allowance[check, clock]
            if at_port(flat[bus]) or at_port(model[bus]):
                kind = "from or to a top port, not compared"
            else:
                compared += 1
                kind = f"within {tolerance:.1f} ps"
                if abs(gap) > tolerance:
                    misses.append(bus)
                    kind = f"over {tolerance:.1f} ps"
            report.line(f"{bus:14s} {clock:8s} flat {flat[bus][0]:9.1f}  Liberty {model[bus][0]:9.1f}  difference {gap:+6.1f} ps"
                        f"  {kind}  ({flat[bus][1]}, {model[bus][1]})")
        flat_worst = min(slack for slack, *_ in flat.values())
        model_worst = min(slack for slack, *_ in model.values())
        report.item(name, compared > 0 and not misses,
                    f"worst {flat_worst:.1f} ps flat, {model_worst:.1f} ps with the Liberty; {compared} of {len(flat)} "
                    f"buses compared, {len(misses)} over their tolerance or unmatched")

    # (c) The tile's LEF pins against the labels of its GDS
    pins = lef_pins(views / "dstx_tile.lef", "dstx_tile")
    labels = gds_labels(views / "dstx_tile.gds", "dstx_tile")
    only_lef = sorted(pins - labels)
    only_gds = sorted(labels - pins)
    report.item("pins/lef_gds", bool(pins) and not only_lef and not only_gds,
                f"{len(pins)} LEF pins, {len(labels)} GDS labels; only in the LEF: {only_lef[:10]}, only in the GDS: {only_gds[:10]}")

    # (d) The pin tables of the routed levels against the committed order
    for level in ("dstx_tile", "dstx_top"):
        rows = [text.split("\t") for text in (views / f"{level}_pins.tsv").read_text().splitlines() if not text.startswith("#")]
        if not rows or rows[0] != ["side", "position", "layer", "pin"] or any(len(row) != 4 for row in rows[1:]):
            report.item(f"pins/order/{level}", False, f"unparsed table {level}_pins.tsv")
            continue
        committed = [text.split() for text in (views / f"{level}.pins").read_text().splitlines()
                     if text.strip() and not text.startswith("#")]
        differences = []
        for side in ("south", "east", "north", "west"):
            placed = [row[3] for row in rows[1:] if row[0] == side]
            ordered = [fields[2] for fields in committed if fields[0] == side]
            if placed != ordered:
                differences.append(side)
        report.item(f"pins/order/{level}", not differences,
                    f"{len(rows) - 1} pins; sides out of the committed order: {differences or 'none'}")

    # (e) The sign-off runs judged the layouts and constraints of these views
    for level, signoff, results in (("dstx_tile", args.tile_signoff, args.tile_results),
                                    ("dstx_top", args.top_signoff, args.top_results)):
        verdict, rows = signoff_matches(level, signoff, views, results)
        bad = [(what, state) for what, state in rows if state != "same"]
        for what, state in bad:
            report.line(f"{level}: {state}: {what}")
        report.item(f"signoff/{level}", not bad,
                    f"{signoff} (verdict {verdict}): {len(rows) - len(bad)} of {len(rows)} inputs are the views' own")

    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
