#!/usr/bin/env python3
"""Register fan-in cones of two synthesized netlists of tpa_top.

Compares every register's next-state function in the release netlist and the patched one by
random simulation over matched register outputs, ports and macro outputs, and writes the
fan-in cones of the changed and new registers of the patched netlist as a Tcl file for
flow/eco_functional.tcl. A register whose flop loses its asynchronous pins is compared on the
pins that both flops have, and goes to the Tcl file as a flop to replace.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys
import types
from pathlib import Path

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# Liberty: pin directions and functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                next_open = text.find("{", position)
                next_close = text.find("}", position)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    position = next_open + 1
                else:
                    depth -= 1
                    position = next_close + 1
            body = text[start:position]
            sequential = re.search(r"\n\s*(ff|latch|statetable|memory)\s*[\(\{]", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_end = body.find("\n", pin_start)
                chunk = body[pin_start:pin_start + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"[^_]function\s*:\s*\"([^\"]*)\"", chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            buses = {}
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                buses[bus.group(1)] = direction.group(1) if direction else "input"
            cells[name] = {"sequential": sequential or bool(buses), "pins": pins, "buses": buses}
    return cells


def liberty_expression(function):
    """A Python expression over pin names for a Liberty function string."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", function)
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
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    return disjunction()


# Flat Verilog netlist as written by Yosys

def split_names(text):
    """Net names of one connection: a net, an escaped name or a concatenation, MSB first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    names = []
    for match in re.finditer(r"\\(\S+)|([A-Za-z_][\w$]*(?:\s*\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)", text):
        if match.group(1):
            names.append(match.group(1))
        elif match.group(2):
            names.append(re.sub(r"\s+", "", match.group(2)))
        else:
            names.append(match.group(3))
    return names


def read_netlist(path, liberty):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[pin.group(1)] = split_names(pin.group(2))
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"{path}: assign statements are not handled")
    return ports, instances


class Design:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path, liberty)
        self.liberty = liberty
        self.driver = {}
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            cell = liberty.get(master)
            if cell is None:
                sys.exit(f"{path}: no Liberty cell {master} for {name}")
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                if direction != "output":
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    self.driver[net] = (name, bit)
            if cell["sequential"]:
                self.registers[register_name(name)] = name

    def direction(self, master, pin):
        cell = self.liberty[master]
        if pin in cell["buses"]:
            return cell["buses"][pin]
        if pin in cell["pins"]:
            return cell["pins"][pin][0]
        sys.exit(f"{master} has no pin {pin}")

    def is_leaf_cell(self, master):
        return self.liberty[master]["sequential"] or master.startswith("fakeram")

    def leaf_key(self, net):
        """Leaf name of a net that no combinational cell drives."""
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            return "constant:" + ("1" if int(net.split("'")[1][1:], 16) else "0")
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if self.is_leaf_cell(master):
                if master.startswith("fakeram"):
                    return f"macro:{name}/{pin}"
                return f"register:{register_name(name)}/{pin}"
            return None
        if self.ports.get(net) == "input":
            return f"port:{net}"
        return "undriven:" + net

    def cone(self, net, cells, leaves):
        """Combinational cells and leaf nets behind a net."""
        stack = [net]
        while stack:
            current = stack.pop()
            key = self.leaf_key(current)
            if key is not None:
                leaves[current] = key
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, nets in pins.items():
                if self.direction(master, pin) == "input":
                    stack.extend(nets)

    def evaluate(self, net, values):
        """Simulated value of a net; register outputs are keyed by register, not by cell."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                values[current] = leaf_value(key)
                stack.pop()
                continue
            name, out_pin = self.driver[current]
            master, pins = self.instances[name]
            missing = [n for pin, nets in pins.items() if self.direction(master, pin) == "input"
                       for n in nets if n not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: values[nets[0]] for pin, nets in pins.items()
                      if self.direction(master, pin) == "input"}
            function = self.liberty[master]["pins"][out_pin][1]
            values[current] = eval(expression(function), {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return values[net]


_expressions = {}


def expression(function):
    if function not in _expressions:
        _expressions[function] = compile(liberty_expression(function), function, "eval")
    return _expressions[function]


def register_name(instance):
    return instance.split("$")[0]


def leaf_value(key):
    """Patterns of a leaf, the same in both designs. A register's QN is the inverse of its state."""
    if key.startswith("constant:"):
        return MASK if key.endswith("1") else 0
    base, _, pin = key.rpartition("/")
    state = random.Random(hashlib.sha256(base.encode()).digest()).getrandbits(PATTERNS)
    if key.startswith("register:") and pin == "QN":
        return state ^ MASK
    if key.startswith("register:"):
        return state
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(PATTERNS)


def cell_function(master):
    """A cell's name without its drive strength and threshold voltage."""
    return re.sub(r"x\d+[a-z]*_ASAP7_75t_\w+$", "", master)


def tcl_word(text):
    return "{" + text + "}"


def cover(function, pins):
    """Rows of a BLIF cover for a Liberty function over the given pins."""
    code = expression(function)
    rows = []
    for value in range(1 << len(pins)):
        inputs = {pin: (value >> index) & 1 for index, pin in enumerate(pins)}
        if eval(code, {"MASK": 1}, {"v": inputs}) & 1:
            rows.append(("".join(str(inputs[pin]) for pin in pins) + " 1").strip())
    return rows


def cone_network(design, registers, key_map, prefix):
    """The next-state logic of every register as BLIF gates over the leaves."""
    inputs = set()
    gates = []
    outputs = {}

    def net_name(net):
        key = design.leaf_key(net)
        if key is None:
            return prefix + net
        if key.startswith("constant:"):
            return "constant:" + key[-1]
        key = key_map.get(key, key)
        inputs.add(key)
        return "leaf:" + key

    for name, (master, pins) in design.instances.items():
        if design.is_leaf_cell(master):
            continue
        for pin, nets in pins.items():
            if design.direction(master, pin) != "output":
                continue
            function = design.liberty[master]["pins"][pin][1]
            used = sorted(set(re.findall(r"[A-Za-z_]\w*", function)))
            names = [net_name(pins[p][0]) for p in used]
            gates.append(".names " + " ".join(names + [prefix + nets[0]]) + "\n"
                         + "\n".join(cover(function, used)))
    for register, instance in sorted(registers.items()):
        master, pins = design.instances[instance]
        for pin, nets in sorted(pins.items()):
            if design.direction(master, pin) != "input":
                continue
            for index, net in enumerate(nets):
                output = f"next:{register}/{pin}" + (f"[{len(nets) - 1 - index}]" if len(nets) > 1 else "")
                outputs[output] = net_name(net)
    return inputs, outputs, gates


def write_network(path, module, inputs, outputs, gates):
    with open(path, "w") as handle:
        handle.write(f".model {module}\n.inputs " + " ".join("leaf:" + key for key in sorted(inputs)) + "\n")
        handle.write(".outputs " + " ".join(outputs) + "\n")
        handle.write(".names constant:1\n1\n.names constant:0\n")
        handle.write("\n".join(gates) + "\n")
        for output, source in outputs.items():
            handle.write(f".names {source} {output}\n1 1\n")
        handle.write(".end\n")


def d_pattern(design, register, values, key_map):
    master, pins = design.instances[design.registers[register]]
    return tuple(design.evaluate(net, values) for pin in sorted(pins)
                 if design.direction(master, pin) == "input" for net in pins[pin])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="release netlist")
    parser.add_argument("--new", required=True, help="patched netlist")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="registers that the RTL change touches")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="registers whose flop loses its asynchronous clear and set")
    parser.add_argument("--work", required=True, help="folder for the proof")
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    liberty = read_liberty(args.liberty)
    old = Design(args.old, liberty)
    new = Design(args.new, liberty)
    lines = []
    status = 0

    # Register names
    def unnamed(name):
        return re.fullmatch(r"_\d+_", name) is not None

    only_old = sorted(n for n in old.registers if n not in new.registers or unnamed(n))
    only_new = sorted(n for n in new.registers if n not in old.registers or unnamed(n))
    common = sorted(n for n in old.registers if n in new.registers and not unnamed(n))
    lines.append(f"registers and macros: {len(old.registers)} in the release netlist, "
                 f"{len(new.registers)} in the patched one, {len(common)} named alike")
    for name in common:
        if old.registers[name] != new.registers[name]:
            lines.append(f"cell name changed: {old.registers[name]} -> {new.registers[name]}")

    # Registers without a name of their own are paired in creation order, the others by
    # their next-state patterns; the proof below then checks every pair
    pairs = {}
    unnamed_old = sorted((n for n in only_old if unnamed(n)), key=lambda n: int(n[1:-1]))
    unnamed_new = sorted((n for n in only_new if unnamed(n)), key=lambda n: int(n[1:-1]))
    if len(unnamed_old) != len(unnamed_new):
        lines.append(f"ERROR: {len(unnamed_old)} unnamed registers in the release netlist, {len(unnamed_new)} in the patched one")
        status = 1
    for old_name, new_name in zip(unnamed_old, unnamed_new):
        pairs[new_name] = old_name
    key_map = {}

    def update_key_map():
        key_map.clear()
        for new_name, old_name in pairs.items():
            for pin in ("QN", "Q"):
                key_map[f"register:{new_name}/{pin}"] = f"register:{old_name}/{pin}"

    update_key_map()
    named_old = [n for n in only_old if n not in unnamed_old]
    named_new = [n for n in only_new if n not in unnamed_new]
    old_values = {}
    new_values = {}
    original_leaf_key = Design.leaf_key

    def mapped_leaf_key(self, net):
        key = original_leaf_key(self, net)
        return key_map.get(key, key) if key else key

    # Only the patched netlist's leaves are renamed: an unnamed register of the release netlist
    # can carry the name of a different one in the patched netlist
    new.leaf_key = types.MethodType(mapped_leaf_key, new)
    for name in named_new:
        matches = []
        for candidate in named_old:
            if candidate in pairs.values():
                continue
            pairs[name] = candidate
            update_key_map()
            if d_pattern(old, candidate, {}, key_map) == d_pattern(new, name, {}, key_map):
                matches.append(candidate)
            del pairs[name]
        if len(matches) == 1:
            pairs[name] = matches[0]
    update_key_map()
    del new.leaf_key
    for new_name, old_name in sorted(pairs.items()):
        lines.append(f"paired: {old_name} (release) with {new_name} (patched)")
    added = [n for n in only_new if n not in pairs]
    dropped = [n for n in only_old if n not in pairs.values()]
    for name in added:
        lines.append(f"only in the patched netlist: {name}")
    for name in dropped:
        lines.append(f"ERROR: only in the release netlist: {name}")
        status = 1

    # Flops that lose their asynchronous pins keep every other pin
    replaced = set(args.replace)
    for name in sorted(replaced):
        if name not in common:
            lines.append(f"ERROR: {name} is not a register of both netlists")
            status = 1
            continue
        old_pins = set(old.instances[old.registers[name]][1])
        new_pins = set(new.instances[new.registers[name]][1])
        if not new_pins < old_pins or not old_pins - new_pins <= {"RESETN", "SETN"}:
            lines.append(f"ERROR: {name} has pins {sorted(new_pins)} in the patched netlist, not those of the release netlist less its clear and set")
            status = 1

    # Next-state functions: random patterns find most differences, and a SAT proof over
    # every other register input of both netlists finds the rest, one counterexample a round
    matched = {name: old.registers[name] for name in common}
    matched.update({old_name: old.registers[old_name] for old_name in pairs.values()})
    matched_new = {name: new.registers[name] for name in common}
    matched_new.update({old_name: new.registers[new_name] for new_name, old_name in pairs.items()})
    new.leaf_key = types.MethodType(mapped_leaf_key, new)
    old_values = {}
    new_values = {}
    differing = set()
    for name in sorted(matched):
        old_master, old_pins = old.instances[matched[name]]
        new_master, new_pins = new.instances[matched_new[name]]
        if name in replaced:
            lines.append(f"replaced: {name}, a {old_master} in the release netlist and a {new_master} in the patched one")
        elif cell_function(old_master) != cell_function(new_master):
            lines.append(f"ERROR: {name} is a {old_master} in the release netlist and a {new_master} in the patched one")
            status = 1
        for pin in old_pins:
            if old.direction(old_master, pin) != "input" or pin not in new_pins:
                continue
            for index, (old_net, new_net) in enumerate(zip(old_pins[pin], new_pins[pin])):
                if old.evaluate(old_net, old_values) != new.evaluate(new_net, new_values):
                    bit = f"[{len(old_pins[pin]) - 1 - index}]" if len(old_pins[pin]) > 1 else ""
                    differing.add(f"{name}/{pin}{bit}")
    del new.leaf_key
    lines.append(f"random patterns: {len(differing)} register inputs differ")

    release = cone_network(old, matched, {}, "release:")
    patched = cone_network(new, matched_new, key_map, "patched:")
    for output in [name for name in release[1] if name not in patched[1]]:
        register = output[len("next:"):].rpartition("/")[0]
        if register not in replaced:
            lines.append(f"ERROR: {output[len('next:'):]} has no pin in the patched netlist")
            status = 1
        del release[1][output]
    leaves_of_both = release[0] | patched[0]
    import subprocess
    for round_number in range(1, 21):
        outputs = [name for name in release[1] if name[len("next:"):] not in differing]
        for module, parts in (("release", release), ("patched", patched)):
            write_network(work / f"{module}.blif", module, leaves_of_both,
                          {name: parts[1][name] for name in outputs}, parts[2])
        log_path = work / f"prove_{round_number}.log"
        result = subprocess.run(["yosys-abc", "-c", f"cec {work / 'release.blif'} {work / 'patched.blif'}"],
                                capture_output=True, text=True, timeout=3600)
        log = result.stdout + result.stderr
        log_path.write_text(log)
        if "Networks are equivalent" in log:
            lines.append(f"proof round {round_number}: the other {len(outputs)} register inputs are equal (ABC cec)")
            break
        failing = re.search(r"Verification failed for at least \d+ outputs?:(.*)", log)
        found_now = set()
        if failing and "NOT EQUIVALENT" in log:
            found_now = {name[len("next:"):] for name in failing.group(1).split() if name.startswith("next:")}
        if not found_now:
            lines.append(f"ERROR: proof round {round_number} gave no result and no failing output, see {log_path}")
            status = 1
            break
        lines.append(f"proof round {round_number}: differs at " + " ".join(sorted(found_now)))
        differing |= found_now
    else:
        lines.append("ERROR: twenty proof rounds did not end")
        status = 1

    changed = {}
    for item in sorted(differing):
        register, _, pin = item.rpartition("/")
        changed.setdefault(register, []).append(pin)
    for register, pins_changed in sorted(changed.items()):
        lines.append(f"changed: {register} ({' '.join(pins_changed)})")

    expected = set(args.expect)
    found = set(changed) | set(added)
    for name in sorted(found - expected):
        lines.append(f"ERROR: {name} changed but is not in the expected list")
        status = 1
    for name in sorted(expected - found):
        lines.append(f"ERROR: {name} is expected to change but does not")
        status = 1

    # Cones of the changed inputs of the changed and new registers in the patched netlist.
    # Leaves name the release netlist's registers, which are the database's.
    reverse = {old_name: new_name for new_name, old_name in pairs.items()}
    for name in added:
        master, pins = new.instances[new.registers[name]]
        changed[name] = [pin for pin in pins if new.direction(master, pin) == "input" and pin != "CLK"]
    cells = set()
    leaves = {}
    targets = []
    for name in sorted(changed):
        instance = new.registers[reverse.get(name, name)]
        master, pins = new.instances[instance]
        nets = {}
        for pin in changed[name]:
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus and bus.group(1) in pins and len(pins[bus.group(1)]) > 1:
                bits = pins[bus.group(1)]
                net = bits[len(bits) - 1 - int(bus.group(2))]
            else:
                net = pins[pin][0]
            nets[pin] = net
            new.cone(net, cells, leaves)
        database_name = old.registers[name] if name in old.registers else instance
        targets.append((name, database_name, master, nets))
    for net, key in list(leaves.items()):
        key = key_map.get(key, key)
        if key.startswith("undriven:"):
            lines.append(f"ERROR: cone leaf {net} has no driver")
            status = 1
        if key.startswith("register:"):
            register, _, pin = key[len("register:"):].rpartition("/")
            if register in old.registers:
                key = f"register:{old.registers[register]}/{pin}"
            elif register in new.registers:
                key = f"register:{new.registers[register]}/{pin}"
        leaves[net] = key
    lines.append(f"cones: {len(cells)} cells, {len(leaves)} leaf nets")

    with open(args.tcl, "w") as handle:
        handle.write("set cone_registers {\n")
        for name, instance, master, pins in targets:
            pin_list = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in sorted(pins.items()))
            clock = ""
            if name in added:
                clock = new.instances[instance][1].get("CLK", [""])[0]
            handle.write(f"  {{{tcl_word(name)} {tcl_word(instance)} {master} {{{pin_list}}} {int(name in added)} {tcl_word(clock)}}}\n")
        handle.write("}\nset cone_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            pin_list = " ".join(f"{pin} {tcl_word(nets[0])}" for pin, nets in sorted(pins.items()))
            handle.write(f"  {{{tcl_word(name)} {master} {{{pin_list}}}}}\n")
        handle.write("}\nset replaced_registers {\n")
        for name in sorted(replaced):
            instance = new.registers[name]
            handle.write(f"  {{{tcl_word(old.registers[name])} {tcl_word(instance)} {new.instances[instance][0]}}}\n")
        handle.write("}\nset cone_leaves {\n")
        for net, key in sorted(leaves.items()):
            kind, _, reference = key.partition(":")
            handle.write(f"  {{{tcl_word(net)} {kind} {tcl_word(reference)}}}\n")
        handle.write("}\n")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
