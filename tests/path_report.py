# Worst paths, hold buffers and IR spots of a sign-off run, as tables for its run record.
# Run as: openroad -no_splash -no_init -exit -python tests/path_report.py [SIGNOFF_OUT [RESULTS]]

import csv
import json
import math
import os
import re
import sys

import odb

MODES = ("full", "reduced", "shift")
PATH_COUNT = 5
TOLERANCE_NS = 0.001
RAIL_TOLERANCE_MV = 0.05

# Path ends as the timer describes them, and the rows of a full_clock_expanded report
START_END = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+(\(.*\)))?$")
CLOCKED = re.compile(r"\((?:(input|output) port|.*?) ?(?:clocked by|against (?:rising|falling)-edge clock) (\S+)\)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^(\S+) \((\S+)\)$")
CLOCK_EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
LABELS = {
    "clock source latency", "clock network delay (propagated)", "clock network delay (ideal)",
    "input external delay", "output external delay", "data arrival time", "data required time",
    "clock uncertainty", "clock reconvergence pessimism", "max_delay", "min_delay",
    "library setup time", "library hold time", "library recovery time", "library removal time",
    "clock gating setup time", "clock gating hold time", "time borrowed from endpoint",
}
FIFO = re.compile(r"^u_\w+_fifo\.")
HOLD_BUFFER = re.compile(r"^hold\d+$")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def parse_report(path):
    """Every path of a report_checks report, with its ends, clocks, data path pins and slack."""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    with open(path) as file:
        lines = file.read().split("\n")

    paths = []
    current = None
    pending = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        where = f"{path}:{number}"
        if current is None:
            if not text or text.startswith("[WARNING"):
                continue
            if not text.startswith("Startpoint:"):
                raise ReportError(f"{where}: unparsed line outside a path: {text}")
            current = {"rows": [], "where": where, "arrival": True}

        match = START_END.match(text)
        if match:
            side = match.group(1).lower()
            if side in current:
                raise ReportError(f"{where}: second {match.group(1)} before the slack of the path at {current['where']}")
            current[side] = match.group(2)
            if match.group(3):
                current[side + "_text"] = match.group(3)
            else:
                pending = side
            continue
        if pending:
            if not (text.startswith("(") and text.endswith(")")):
                raise ReportError(f"{where}: no description under the {pending}")
            current[pending + "_text"] = text
            pending = None
            continue
        if text.startswith("Path Group: "):
            current["group"] = text[len("Path Group: "):]
            continue
        if text.startswith("Path Type: "):
            current["type"] = text[len("Path Type: "):]
            continue
        if not text or set(text) == {"-"} or text.split() == ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]:
            continue

        tokens = text.split()
        count = 0
        while count < len(tokens) and NUMBER.match(tokens[count]):
            count += 1
        if count == 0:
            raise ReportError(f"{where}: unparsed path line: {text}")
        rest = tokens[count:]
        if rest and rest[0] in ("^", "v"):
            rest = rest[1:]
        description = " ".join(rest)
        if SLACK.match(description):
            current["slack"] = float(tokens[0])
            for key in ("startpoint", "endpoint", "startpoint_text", "endpoint_text", "group", "type"):
                if key not in current:
                    raise ReportError(f"{where}: the path at {current['where']} has no {key.replace('_text', ' description')}")
            paths.append(current)
            current = None
            continue
        if description == "data arrival time":
            current["arrival"] = False
            continue
        pin = PIN_ROW.match(description)
        if pin and ("/" in pin.group(1) or pin.group(2) in ("in", "out")):
            if current["arrival"]:
                current["rows"].append((pin.group(1), pin.group(2)))
            continue
        if description in LABELS or CLOCK_EDGE.match(description):
            continue
        raise ReportError(f"{where}: unparsed path line: {text}")

    if current is not None:
        raise ReportError(f"{path}: the path at {current['where']} ends before its slack line")
    return paths


def clock_of(text, where):
    match = CLOCKED.search(text)
    if not match:
        raise ReportError(f"{where}: no clock in {text}")
    return match.group(2), match.group(1)


def clock_roots(sdc_path):
    """Each clock's source clock, from the constraints as the sign-off run read them."""
    if not os.path.isfile(sdc_path):
        raise ReportError(f"missing {sdc_path}")
    roots = {}
    with open(sdc_path) as file:
        for line in file:
            if line.startswith("create_clock"):
                name = re.search(r"-name (\S+)", line)
                if not name:
                    raise ReportError(f"{sdc_path}: unnamed clock: {line.strip()}")
                roots[name.group(1)] = name.group(1)
            elif line.startswith("create_generated_clock"):
                name = re.search(r"-name (\S+)", line)
                master = re.search(r"-master_clock \[get_clocks \{?([^}\] ]+)\}?\]", line)
                if not name or not master:
                    raise ReportError(f"{sdc_path}: generated clock without a name or master: {line.strip()}")
                roots[name.group(1)] = master.group(1)
    if not roots:
        raise ReportError(f"{sdc_path}: no clocks")

    def root(clock):
        seen = set()
        while roots.get(clock, clock) != clock:
            if clock in seen:
                raise ReportError(f"{sdc_path}: generated clocks in a loop at {clock}")
            seen.add(clock)
            clock = roots[clock]
        return clock

    return {clock: root(clock) for clock in roots}


def classify(path, roots):
    start = path["startpoint"]
    launch, start_port = clock_of(path["startpoint_text"], path["where"])
    capture, end_port = clock_of(path["endpoint_text"], path["where"])
    for clock in (launch, capture):
        if clock not in roots:
            raise ReportError(f"{path['where']}: clock {clock} is not in the constraints")

    # The flat netlist keeps module names on registers and macros only, so a path counts as
    # passing a FIFO or an SRAM when one of its ends is in one
    end = path["endpoint"]
    cells = {}
    for pin, cell in path["rows"]:
        for name in (start, end):
            if pin == name or pin.startswith(name + "/"):
                cells[name] = cell
    if end not in cells:
        raise ReportError(f"{path['where']}: end point {end} is not among the path's pins")
    if start not in cells and not start_port:
        raise ReportError(f"{path['where']}: start point {start} is not among the path's pins")

    classes = []
    if any(cell.startswith("fakeram") for cell in cells.values()):
        classes.append("SRAM")
    if roots[launch] != roots[capture] or FIFO.match(start) or FIFO.match(end):
        classes.append("crossing")
    if start_port or end_port:
        classes.append("port")
    return {
        "slack": path["slack"],
        "start": start,
        "end": end,
        "launch": launch,
        "capture": capture,
        "class": ", ".join(classes) or "registers",
    }


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def worst_paths(signoff, figures):
    out = []
    for mode in MODES:
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            folder = os.path.join(signoff, "timing", mode, corner)
            roots = clock_roots(os.path.join(folder, "effective.sdc"))
            paths = [classify(path, roots) for path in parse_report(os.path.join(folder, f"{check}.rpt"))]
            if len(paths) < PATH_COUNT:
                raise ReportError(f"{folder}/{check}.rpt: {len(paths)} paths, fewer than {PATH_COUNT}")
            paths.sort(key=lambda path: path["slack"])

            # The report holds each path group's worst paths, so its worst must be the run's figure
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise ReportError(f"the sign-off report has no figure {key}")
            if abs(paths[0]["slack"] - figures[key]) > TOLERANCE_NS:
                raise ReportError(f"{folder}/{check}.rpt: worst slack {paths[0]['slack']:.4f} ns against {figures[key]:.4f} ns in the sign-off report")

            title = f"Mode {mode}, {check} at {corner}"
            out.append(title)
            out.append("~" * len(title))
            out.append("")
            rows = [(f"{path['slack'] * 1000:+.1f}", path["start"], path["end"], path["launch"], path["capture"], path["class"])
                    for path in paths[:PATH_COUNT]]
            out.append(table(("slack (ps)", "start point", "end point", "launch", "capture", "class"), rows))
            out.append("")
    return out


def load_block(results):
    design = os.path.join(results, "6_final.odb")
    if not os.path.isfile(design):
        raise ReportError(f"missing {design}")
    db = odb.read_db(odb.dbDatabase.create(), design)
    chip = db.getChip() if db else None
    if chip is None:
        raise ReportError(f"cannot read {design}")
    return chip.getBlock()


def hold_buffers(block):
    """Buffers that hold repair inserted, placed by the pins that they drive through one another."""
    buffers = {inst.getId(): inst for inst in block.getInsts() if HOLD_BUFFER.match(inst.getName())}
    if not buffers:
        raise ReportError("no hold buffers (instances named hold<N>) in the routed database")
    masters = {}
    for inst in buffers.values():
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1

    ends = {}

    def driven(inst):
        if inst.getId() in ends:
            return ends[inst.getId()]
        ends[inst.getId()] = set()
        found = set()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal() or iterm.getNet() is None:
                continue
            net = iterm.getNet()
            for sink in net.getITerms():
                if not sink.isInputSignal():
                    continue
                if sink.getInst().getId() in buffers:
                    found |= driven(sink.getInst())
                else:
                    found.add(("pin", plain(sink.getInst().getName()) + "/" + sink.getMTerm().getName(),
                               sink.getInst().getMaster().isBlock()))
            for port in net.getBTerms():
                found.add(("port", port.getName(), False))
        ends[inst.getId()] = found
        return found

    def place(end):
        kind, name, macro = end
        if macro:
            return "SRAM inputs"
        if kind == "pin" and FIFO.match(name):
            return "crossing FIFOs"
        return "elsewhere"

    def owner(end):
        kind, name, _ = end
        if kind == "port":
            return "ports"
        instance = name.rsplit("/", 1)[0]
        if "." in instance:
            return instance.split(".")[0]
        return re.sub(r"\d+", "<N>", instance)

    order = ("SRAM inputs", "crossing FIFOs", "elsewhere")
    counts = {where: 0 for where in order}
    pins = {where: set() for where in order}
    owners = {}
    undriven = 0
    for inst in buffers.values():
        found = driven(inst)
        if not found:
            undriven += 1
            continue
        places = {place(end) for end in found}
        counts[next(where for where in order if where in places)] += 1
        for end in found:
            pins[place(end)].add(end[1])
            if place(end) == "elsewhere":
                owners.setdefault(owner(end), set()).add(end[1])
    if undriven:
        raise ReportError(f"{undriven} hold buffers drive no pin")

    out = ["Hold buffers", "------------", ""]
    out.append(f"Hold repair names its buffers hold<N>. The routed database has {len(buffers):,} of them "
               f"({', '.join(f'{count:,} {master}' for master, count in sorted(masters.items()))}). "
               "Each is placed by the pins that it drives, through any hold buffers after it, "
               "and one that drives pins of two kinds counts under the first in the table.")
    out.append("")
    rows = [(where, f"{counts[where]:,}", f"{len(pins[where]):,}") for where in order]
    rows.append(("total", f"{sum(counts.values()):,}", f"{sum(len(value) for value in pins.values()):,}"))
    out.append(table(("drives", "buffers", "pins driven"), rows))
    out.append("")
    if owners:
        largest = sorted(owners.items(), key=lambda item: (-len(item[1]), item[0]))[:6]
        out.append("The pins driven elsewhere belong mostly to these instances (flat cells by name pattern):")
        out.append("")
        out.append(table(("instance", "pins driven"), [(name, f"{len(found):,}") for name, found in largest]))
        out.append("")
    return out


def rail_drop(signoff, net):
    folder = os.path.join(signoff, "ir")
    log = os.path.join(folder, f"{net}.log")
    voltages = os.path.join(folder, f"{net}.voltage.csv")
    for path in (log, voltages):
        if not os.path.isfile(path):
            raise ReportError(f"missing {path}")
    with open(log) as file:
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", file.read(), re.M)
    if not supply:
        raise ReportError(f"{log}: no supply voltage")
    supply = float(supply.group(1))

    worst = None
    with open(voltages, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{voltages}: unexpected columns {header}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise ReportError(f"{voltages}:{number}: unparsed line {row}")
            drop = abs(supply - volts)
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, plain(row[0]))
    if worst is None:
        raise ReportError(f"{voltages}: no voltages")
    nominal = supply if supply > 0 else None
    return worst, nominal


def ir_spots(signoff, block, figures):
    drops = {net: rail_drop(signoff, net) for net in ("VDD", "VSS")}
    nominal = drops["VDD"][1]
    if nominal is None:
        raise ReportError("VDD has no supply voltage")
    if "ir_drop_mv" not in figures:
        raise ReportError("the sign-off report has no figure ir_drop_mv")
    worst_mv = max(drop[0][0] for drop in drops.values()) * 1000
    if abs(worst_mv - figures["ir_drop_mv"]) > RAIL_TOLERANCE_MV:
        raise ReportError(f"worst drop {worst_mv:.3f} mV against {figures['ir_drop_mv']:.3f} mV in the sign-off report")

    units = block.getDbUnitsPerMicron()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((plain(inst.getName()), inst.getMaster().getName(),
                           box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))
    if not macros:
        raise ReportError("no macros in the routed database")

    def nearest(x, y):
        best = None
        for name, master, x1, y1, x2, y2 in macros:
            distance = math.hypot(max(x1 - x, 0, x - x2), max(y1 - y, 0, y - y2))
            if best is None or distance < best[0]:
                best = (distance, name, master)
        distance, name, master = best
        if distance < 0.5:
            return f"on {name} ({master})"
        return f"{distance:.1f} um from {name} ({master})"

    out = ["Static IR drop", "--------------", ""]
    rows = []
    for net, ((drop, x, y, instance), _) in drops.items():
        rows.append((net, f"{drop * 1000:.2f}", f"{100 * drop / nominal:.2f}", f"({x:.1f}, {y:.1f})", instance, nearest(x, y)))
    out.append(table(("rail", "drop (mV)", "drop (%)", "location (um)", "instance", "nearest macro"), rows))
    out.append("")
    out.append(f"The drop is taken against {nominal:.2f} V at the M1 pins of the voltage map.")
    out.append("")
    return out


def main():
    signoff = sys.argv[1] if len(sys.argv) > 1 else "build/signoff"
    results = sys.argv[2] if len(sys.argv) > 2 else "build/flow_be/results/asap7/tpa_top/base"
    try:
        summary = os.path.join(signoff, "report.json")
        if not os.path.isfile(summary):
            raise ReportError(f"missing {summary}")
        with open(summary) as file:
            figures = json.load(file).get("figures") or {}

        out = ["Worst paths", "-----------", ""]
        out.append("These are the five worst setup paths at SS and hold paths at FF in each mode, taken from the "
                   "sign-off run's reports, which hold the five worst of every path group. A path is SRAM if it "
                   "starts or ends at a macro, crossing if its clocks come from different sources or it starts "
                   "or ends in a crossing FIFO, port if it starts or ends at a port, and registers otherwise.")
        out.append("")
        out += worst_paths(signoff, figures)
        block = load_block(results)
        out += hold_buffers(block)
        out += ir_spots(signoff, block, figures)
    except ReportError as error:
        print(f"path_report: {error}")
        print("path_report: FAIL")
        return 1

    print("\n".join(out))
    print("path_report: PASS")
    return 0


sys.exit(main())
