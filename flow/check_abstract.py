"""Checks the hand-off LEF abstract of tpa_top against its netlist and the fixed outline."""

import re
import sys

# Outline fixed at RTL freeze, in um
DIE = (233.064, 156.480)
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def netlist_ports(path):
    """Bits of each port of tpa_top in the Verilog netlist."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+tpa_top\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path}: no module tpa_top")
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def read_abstract(path):
    """Size, pins with their use and layers, and the obstructions of the first macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    use = None
    section = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "layers": set()}
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
            if section == "pin":
                pins[pin]["layers"].add(layer)
        elif words[0] == "RECT" and section == "obs":
            obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
        elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
    return size, pins, obstructions


def main():
    if len(sys.argv) != 3:
        print("usage: check_abstract.py ABSTRACT.lef NETLIST.v")
        return 1
    lef_path, netlist_path = sys.argv[1:]
    failures = []
    try:
        ports = netlist_ports(netlist_path)
        size, pins, obstructions = read_abstract(lef_path)
    except (OSError, ValueError) as error:
        print(f"ABSTRACT FAIL cannot read the views: {error}")
        return 1

    # Outline
    if size is None or any(abs(got - want) > 0.0005 for got, want in zip(size, DIE)):
        failures.append(f"size {size}, expected {DIE[0]} x {DIE[1]} um")

    # Signal pins against the ports
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if signals != ports:
        failures.append(f"{len(signals)} signal pins for {len(ports)} ports; "
                        f"missing {sorted(ports - signals)[:5]}, extra {sorted(signals - ports)[:5]}")
    for name in sorted(signals & ports):
        if not pins[name]["layers"] or not pins[name]["layers"] <= SIGNAL_LAYERS:
            failures.append(f"pin {name} on {sorted(pins[name]['layers'])}")

    # Supply pins on the top straps only
    for name, use in SUPPLIES.items():
        if name not in pins:
            failures.append(f"no supply pin {name}")
        elif pins[name]["use"] != use or pins[name]["layers"] != SUPPLY_LAYERS:
            failures.append(f"supply pin {name}: use {pins[name]['use']}, layers {sorted(pins[name]['layers'])}")

    # Obstructions on M1 to M7, none over the loop filter's keep-out (a fifth of the width by a
    # third of the height at the south-east corner)
    if set(obstructions) != SIGNAL_LAYERS:
        failures.append(f"obstructions on {sorted(obstructions)}, expected {sorted(SIGNAL_LAYERS)}")
    keepout = (DIE[0] * 4 / 5, 0.0, DIE[0], DIE[1] / 3)
    for layer, rects in sorted(obstructions.items()):
        covered = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
        for x1, y1, x2, y2 in rects:
            if x1 < -0.0005 or y1 < -0.0005 or x2 > DIE[0] + 0.0005 or y2 > DIE[1] + 0.0005:
                failures.append(f"obstruction on {layer} leaves the die: {x1} {y1} {x2} {y2}")
            if x1 < keepout[2] and x2 > keepout[0] and y1 < keepout[3] and y2 > keepout[1]:
                failures.append(f"obstruction on {layer} over the keep-out: {x1} {y1} {x2} {y2}")
        if covered < 0.9 * DIE[0] * DIE[1] * (1 - 1 / 15):
            failures.append(f"obstructions on {layer} cover only {covered:.0f} um2")

    print(f"ABSTRACT {len(signals)} signal pins, {len(ports)} ports, supplies "
          f"{sorted(set(SUPPLIES) & set(pins))}, obstructions on {sorted(obstructions)}, size {size}")
    for failure in failures:
        print(f"ABSTRACT FAIL {failure}")
    if failures:
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
