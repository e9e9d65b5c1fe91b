# Holds a floorplanned or placed tpa_top to the floorplan and scan targets.
# Run as: openroad -python flow/check_floorplan.py [options] DESIGN.odb|DESIGN.def

import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeram7_64x28.lef",
]

TARGET_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
# Placement repair adds buffers; beyond this share of the free area legalization starts to cost slack
PLACED_UTILIZATION_LIMIT = 0.65
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
# Fixed at RTL freeze
OUTLINE_UM = (233.064, 156.480)
SITE_WIDTH = 0.054
MACRO_STEP = 2.16
CHANNEL = (9.5, 10.5)
TOP_SIGNAL_LEVEL = 7
CHAINS = 16

WEST_PINS = ["pcie_in_*", "pcie_out_*", "pcie_pm_*"]
EAST_PINS = ["usb_in_*", "usb_out_*", "usb_credit_*"]
NORTH_PINS = ["*_clk", "ring_*", "*_rst_n", "rate_sel_*", "scan_*", "test_mode"]
NORTH_CORNER_PINS = ["ring_in_*", "ring_out_*", "*_rst_n", "rate_sel_*", "scan_*", "test_mode"]

failures = []


def report(name, problems, detail=""):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} problem(s)")
        for problem in problems[:12]:
            print(f"     {problem}")
    else:
        print(f"PASS {name}" + (f": {detail}" if detail else ""))


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        db = odb.read_db(db, path)
    else:
        for lef in LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, lef))
        odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    a = rect(a)
    b = rect(b)
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def area(box):
    return float(box.dx()) * box.dy()


def check_outline(block, microns):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    problems = []
    size = (microns(die.dx()), microns(die.dy()))
    if die.xMin() != 0 or die.yMin() != 0 or any(abs(got - fixed) > 0.0005 for got, fixed in zip(size, OUTLINE_UM)):
        problems.append(f"die at ({microns(die.xMin()):.3f}, {microns(die.yMin()):.3f}), "
                        f"{size[0]:.3f} x {size[1]:.3f} um, fixed outline {OUTLINE_UM[0]:.3f} x {OUTLINE_UM[1]:.3f} um")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        problems.append(f"aspect {aspect:.3f}, target {ASPECT}")
    if core.xMin() != die.xMin() or core.yMin() != die.yMin() or core.xMax() != die.xMax():
        problems.append("core does not start at the die's corner or reach its east edge")
    report("outline", problems, f"{microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, aspect {aspect:.3f}")


def find_keepout(block):
    hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft()]
    return rect(hard[0].getBBox()) if len(hard) == 1 else None


def check_utilization(block, keepout, placed, microns):
    core = block.getCoreArea()
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        cells += float(master.getWidth()) * master.getHeight()
    free = area(core) - (area(keepout) if keepout else 0.0)
    if free <= 0:
        report("utilization", ["the core holds no free area beside the keep-out"])
        return
    utilization = cells / free
    problems = []
    if placed:
        low = TARGET_UTILIZATION - UTILIZATION_TOLERANCE
        if not low <= utilization <= PLACED_UTILIZATION_LIMIT:
            problems.append(f"{100 * utilization:.1f}% outside {100 * low:.0f} to {100 * PLACED_UTILIZATION_LIMIT:.0f}%")
    elif abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"{100 * utilization:.1f}%, target {100 * TARGET_UTILIZATION:.0f}%")
    stage = "placed" if placed else "floorplan"
    report(f"utilization ({stage})", problems, f"{100 * utilization:.1f}% of the core less the keep-out")


def check_keepout(block, keepout, microns):
    die = block.getDieArea()
    problems = []
    if keepout is None:
        report("keep-out", ["no single hard placement blockage"])
        return
    if keepout.xMax() != die.xMax() or keepout.yMin() != die.yMin():
        problems.append("blockage is not at the south-east corner")
    if keepout.dx() < die.dx() // 5 or keepout.dy() < die.dy() // 3:
        problems.append(f"blockage {microns(keepout.dx()):.2f} x {microns(keepout.dy()):.2f} um is under a fifth by a third")

    covered = set()
    for obstruction in block.getObstructions():
        layer = obstruction.getBBox().getTechLayer()
        box = rect(obstruction.getBBox())
        if box.xMin() <= keepout.xMin() and box.yMin() <= keepout.yMin() and box.xMax() >= keepout.xMax() and box.yMax() >= keepout.yMax():
            covered.add(layer.getRoutingLevel())
    for level in range(1, TOP_SIGNAL_LEVEL + 1):
        if level not in covered:
            problems.append(f"no routing obstruction over the keep-out on M{level}")

    for inst in block.getInsts():
        if overlaps(inst.getBBox(), keepout):
            problems.append(f"instance {inst.getName()} in the keep-out")

    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layer = via.getBottomLayer()
                else:
                    layer = sbox.getTechLayer()
                if layer.getRoutingLevel() <= TOP_SIGNAL_LEVEL and overlaps(sbox, keepout):
                    problems.append(f"{net.getName()} shape on {layer.getName()} in the keep-out")
        wire = net.getWire()
        if wire is not None:
            for layer, box in wire_shapes(wire):
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= TOP_SIGNAL_LEVEL and overlaps(box, keepout):
                    problems.append(f"{net.getName()} wire on {layer.getName()} in the keep-out")

    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() <= TOP_SIGNAL_LEVEL and overlaps(box, keepout):
                    problems.append(f"pin {bterm.getName()} in the keep-out")
    report("keep-out", problems, f"{microns(keepout.dx()):.2f} x {microns(keepout.dy()):.2f} um, empty on M1 to M7")


def wire_shapes(wire):
    """Each routing shape of a net's wire as (layer, box); a via counts on its bottom layer."""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        step = odb.dbWirePathShape()
        while iterator.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via.getBottomLayer(), shape.getBox()
            else:
                yield shape.getTechLayer(), shape.getBox()
            step = odb.dbWirePathShape()
        path = odb.dbWirePath()


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def sram_rows(block):
    rows = {"u_tx_buffer": [], "u_rx_buffer": []}
    descriptors = {"u_tx_buffer": [], "u_rx_buffer": []}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        for prefix in rows:
            if inst.getName().startswith(prefix):
                if master == "fakeram_256x64":
                    rows[prefix].append(inst)
                elif master == "fakeram7_64x28":
                    descriptors[prefix].append(inst)
    for prefix in rows:
        rows[prefix].sort(key=lambda inst: inst.getBBox().xMin())
    return rows, descriptors


def check_macros(block, keepout, microns):
    die = block.getDieArea()
    rows, descriptors = sram_rows(block)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    if len(macros) != 18:
        problems.append(f"{len(macros)} macros, expected 18")
    step = round(MACRO_STEP * block.getDbUnitsPerMicron())
    site = round(SITE_WIDTH * block.getDbUnitsPerMicron())
    for inst in macros:
        box = inst.getBBox()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if (box.xMin() - die.xMin()) % site or (box.yMin() - die.yMin()) % step:
            problems.append(f"{inst.getName()} at {microns(box.xMin()):.3f} {microns(box.yMin()):.3f} is off the site and track grid")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            problems.append(f"{inst.getName()} leaves the die")
        for other in macros:
            if other.getName() < inst.getName() and overlaps(box, other.getBBox()):
                problems.append(f"{inst.getName()} overlaps {other.getName()}")
    for prefix, edge in (("u_tx_buffer", "north"), ("u_rx_buffer", "south")):
        row = rows[prefix]
        if len(row) != 8:
            problems.append(f"{prefix}: {len(row)} SRAMs, expected 8")
            continue
        for inst in row:
            box = inst.getBBox()
            flush = box.yMax() == die.yMax() if edge == "north" else box.yMin() == die.yMin()
            if not flush:
                problems.append(f"{inst.getName()} is not flush with the {edge} edge")
        if row[0].getBBox().xMin() != die.xMin():
            problems.append(f"{prefix} row does not start at the west edge")
        for index in range(0, 8, 2):
            first, second = row[index], row[index + 1]
            if first.getOrient() != "MY" or second.getOrient() != "R0":
                problems.append(f"pair {first.getName()} {second.getName()} is {first.getOrient()} {second.getOrient()}, expected MY R0")
            channel = microns(second.getBBox().xMin() - first.getBBox().xMax())
            if not CHANNEL[0] <= channel <= CHANNEL[1]:
                problems.append(f"channel of {channel:.2f} um after {first.getName()}")
            if index > 0:
                gap = microns(first.getBBox().xMin() - row[index - 1].getBBox().xMax())
                if not 0 <= gap < SITE_WIDTH:
                    problems.append(f"pairs not back to back before {first.getName()} ({gap:.3f} um)")
        if keepout is not None and any(overlaps(inst.getBBox(), keepout) for inst in row):
            problems.append(f"{prefix} row reaches the keep-out")
        if len(descriptors[prefix]) != 1:
            problems.append(f"{prefix}: {len(descriptors[prefix])} descriptor macros, expected 1")
            continue
        box = descriptors[prefix][0].getBBox()
        row_west = row[0].getBBox().xMin()
        row_east = row[-1].getBBox().xMax()
        if edge == "north":
            distance = row[0].getBBox().yMin() - box.yMax()
        else:
            distance = box.yMin() - row[0].getBBox().yMax()
        if not 0 <= microns(distance) <= 2.0 or box.xMin() < row_west or box.xMax() > row_east:
            problems.append(f"{descriptors[prefix][0].getName()} is not beside its SRAM row")
    report("macros", problems, "two rows of four mirrored pairs, descriptor macros beside their rows")
    return rows


def check_pins(block, rows, keepout, microns):
    die = block.getDieArea()
    width = die.dx()
    problems = []
    south_top = max((inst.getBBox().yMax() for inst in rows["u_rx_buffer"]), default=die.yMin())
    north_bottom = min((inst.getBBox().yMin() for inst in rows["u_tx_buffer"]), default=die.yMax())
    north_east = max((inst.getBBox().xMax() for inst in rows["u_tx_buffer"]), default=die.xMin())
    keepout_top = keepout.yMax() if keepout else die.yMin()
    north = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            problems.append(f"{name} is not placed")
            continue
        level = box.getTechLayer().getRoutingLevel()
        if level > TOP_SIGNAL_LEVEL:
            problems.append(f"{name} on {box.getTechLayer().getName()}")
        centre_y = (box.yMin() + box.yMax()) // 2
        if matches(name, WEST_PINS):
            if box.xMin() != die.xMin() or not south_top <= centre_y <= north_bottom:
                problems.append(f"{name} is not on the west edge between the SRAM rows")
        elif matches(name, EAST_PINS):
            if box.xMax() != die.xMax() or centre_y < keepout_top:
                problems.append(f"{name} is not on the east edge above the keep-out")
        elif matches(name, NORTH_PINS):
            if box.yMax() != die.yMax():
                problems.append(f"{name} is not on the north edge")
            north[name] = (box.xMin() + box.xMax()) // 2
            if matches(name, NORTH_CORNER_PINS) and north[name] < north_east:
                problems.append(f"{name} is not over the north-east corner")
        else:
            problems.append(f"{name} has no edge assigned")
    if "core_clk" in north and abs(north["core_clk"] - die.xMin() - width / 2) > width / 20:
        problems.append("core_clk is not in the middle of the north edge")
    for pair, side in ((("pcie_g4_clk", "pcie_g3_clk"), "west"), (("usb_g3_clk", "usb_g2_clk"), "east")):
        if not all(name in north for name in pair):
            continue
        first, second = (north[name] - die.xMin() for name in pair)
        near = max(first, second) < width / 5 if side == "west" else min(first, second) > width * 4 / 5
        if not near or abs(first - second) > 2 * block.getDbUnitsPerMicron():
            problems.append(f"{pair[0]} and {pair[1]} are not side by side near the {side} end")
    report("pins", problems, "PCIe west, USB4 east above the keep-out, clocks, ring and test north")


def check_routing_settings(config):
    problems = []
    if config is None:
        report("routing layers", ["no flow configuration given"])
        return
    settings = {}
    with open(config) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*)", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected M7")
    if settings.get("MIN_ROUTING_LAYER") not in ("M1", "M2"):
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    report("routing layers", problems, "signals on M1 to M7")


def check_signal_wires(block):
    problems = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer, box in wire_shapes(wire):
            if layer.getType() == "ROUTING" and layer.getRoutingLevel() > TOP_SIGNAL_LEVEL:
                problems.append(f"{net.getName()} on {layer.getName()}")
                break
    report("signal wires", problems, "none above M7")


def plain_prefixes(rtlil):
    prefixes = []
    with open(rtlil) as handle:
        for line in handle:
            found = re.match(r"module \\(tpa_sync|tpa_reset_sync|tpa_clock_mux)\$[^.]+\.(\S+)$", line)
            if found:
                prefixes.append(found.group(2) + ".")
    return prefixes


def driver_through_buffers(net):
    for _ in range(64):
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        # A gated clock belongs to the clock ahead of its gate
        if re.match(r"ICG", master):
            net = inst.findITerm("CLK").getNet()
            continue
        if not re.match(r"BUF", master):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def ports_through_buffers(net, depth=0):
    ports = [bterm.getName() for bterm in net.getBTerms()]
    if depth < 8:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"BUF", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    ports += ports_through_buffers(output, depth + 1)
    return ports


# Port buffers and hold buffers may stand between two links of a chain
def next_scan_input(net, scan_flops, depth=0):
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI" and iterm.getInst() in scan_flops:
            return iterm
    if depth < 8:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and re.match(r"BUF", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                found = next_scan_input(output, scan_flops, depth + 1) if output is not None else None
                if found is not None:
                    return found
    return None


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def check_scan(block, rtlil):
    if rtlil is None or not os.path.exists(rtlil):
        report("scan", [f"no elaborated hierarchy to tell synchronizers from other flops ({rtlil})"])
        return
    prefixes = plain_prefixes(rtlil)
    problems = []
    scan_flops = []
    plain = 0
    for inst in block.getInsts():
        if not is_flop(inst):
            continue
        name = inst.getName()
        in_plain_module = any(name.startswith(prefix) for prefix in prefixes)
        scan = inst.getMaster().getName().startswith("SDF")
        if in_plain_module and scan:
            problems.append(f"synchronizer or mux flop {name} is a scan flop")
        elif not in_plain_module and not scan:
            problems.append(f"{name} ({inst.getMaster().getName()}) is not a scan flop")
        elif scan:
            scan_flops.append(inst)
        else:
            plain += 1
    for inst in scan_flops:
        enable = inst.findITerm("SE").getNet()
        if enable is None or driver_through_buffers(enable) != "scan_en":
            problems.append(f"{inst.getName()} SE is not driven from scan_en")
    report("scan flops", problems, f"{len(scan_flops)} scan flops, {plain} synchronizer and mux flops")
    check_chains(block, scan_flops)


def check_chains(block, scan_flops):
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() != inst.findITerm("D").getNet()]
    if not stitched:
        print(f"NOTE chains: not stitched yet, SI follows D on all {len(scan_flops)} scan flops")
        return
    problems = []
    reached = set()
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        clocks = set()
        length = 0
        while net is not None:
            sink = next_scan_input(net, scan_flops)
            if sink is None:
                break
            inst = sink.getInst()
            if inst.getName() in reached:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            reached.add(inst.getName())
            clocks.add(driver_through_buffers(inst.findITerm("CLK").getNet()))
            length += 1
            net = inst.findITerm("QN").getNet()
        # The port buffer that synthesis put on each scan output stays in the chain
        ends = ports_through_buffers(net) if net else []
        if f"scan_out[{index}]" not in ends:
            problems.append(f"chain {index} does not end at scan_out[{index}]")
        if len(clocks) > 1:
            problems.append(f"chain {index} mixes clocks {sorted(str(clock) for clock in clocks)}")
    missing = len(scan_flops) - len(reached)
    if missing:
        problems.append(f"{missing} scan flops on no chain")
    report("scan chains", problems, f"{CHAINS} chains, one clock each")


def check_taps(block):
    problems = []
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("TAPCELL"):
            box = inst.getBBox()
            taps.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    for row in block.getRows():
        box = row.getBBox()
        ends = [span for span in taps.get(box.yMin(), []) if box.xMin() <= span[0] and span[1] <= box.xMax()]
        if not any(span[0] == box.xMin() for span in ends) or not any(span[1] == box.xMax() for span in ends):
            problems.append(f"row {row.getName()} lacks a tap at an end")
    report("taps", problems, f"{len(list(block.getRows()))} rows with taps at both ends")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed .odb, or .def")
    parser.add_argument("--floorplan", help="floorplan .odb, for the utilization target")
    parser.add_argument("--rtlil", help="elaborated hierarchy from synthesis")
    parser.add_argument("--config", help="flow configuration (config.mk)")
    args = parser.parse_args(sys.argv[1:])

    block = load(args.design)
    unit = block.getDbUnitsPerMicron()

    def microns(value):
        return value / unit

    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    placed = sum(inst.getPlacementStatus() == "PLACED" for inst in cells) > len(cells) / 2
    keepout = find_keepout(block)
    check_outline(block, microns)
    if args.floorplan:
        floorplan = load(args.floorplan)
        check_utilization(floorplan, find_keepout(floorplan), False, microns)
    check_utilization(block, keepout, placed, microns)
    check_keepout(block, keepout, microns)
    rows = check_macros(block, keepout, microns)
    if placed:
        check_pins(block, rows, keepout, microns)
    else:
        print("NOTE pins: placed after global placement, not judged on a floorplan")
    check_taps(block)
    check_routing_settings(args.config)
    check_signal_wires(block)
    check_scan(block, args.rtlil)

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
