#!/usr/bin/env python3
"""Detailed routing of a functional ECO with every other net held, by way of a scratch DEF.

The router keeps no wire that it may change, so the placed ECO database is written as DEF, every
net outside the route set becomes a special net whose shapes are special wiring, and only the
route set stays open. Its wiring is then written back into the placed database.

  scratch  the scratch DEF and guides. A held net that the router could not see through, one
           whose wires overlap a new cell's pin or obstruction or come closer to it than the
           layer's spacing, joins the route set; a clock net there is never freed, the new cell
           is mirrored about its vertical axis instead. Nets and cells that the router named in
           an earlier route (the named list) are freed or mirrored as well.
  named    the held nets and new cells that a route's violation report names, added to the
           named list; a clock or supply net keeps its wires and the new cell under the
           violation is mirrored. A violation that neither resolves, between routed nets or
           at a cell already mirrored, frees the held nets whose wires on M1 to M3 pass over
           a new cell beside it, since they take the tracks of that cell's pin access. With
           none to free, the new cell under the violation is named to move, which only the
           placement step can do, so the stage must run again. Exits 1 when it names nothing
           that the next route can use
  wires    the routed nets' wiring of the scratch route, one element a line, for the splice
  compare  the NETS entries of the placed and the spliced DEF: only the route set may differ
"""

import argparse
import collections
import re
import sys

DEFAULT_WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
KEYWORDS = {"NEW", "TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL", "(", ")", "*", ";"}
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
BUCKET = 2000


# ---------------------------------------------------------------------------------------------
# Files

def read_list(path):
    """Names, one a line; '#' starts a comment."""
    names = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    return names


def read_named(path, moves=None):
    """The named list: 'net NAME', 'mirror CELL' and 'move CELL' lines. The placement step
    takes the moves, so only those who ask get them."""
    nets, cells = [], []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("net", "mirror", "move"):
            sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        if words[0] == "move":
            if moves is not None:
                moves.append(words[1])
            continue
        (nets if words[0] == "net" else cells).append(words[1])
    return nets, cells


class Geometry:
    """What eco_functional_export.tcl writes about the placed database."""

    def __init__(self, path):
        self.spacing = {}
        self.nets = {}
        self.cells = {}
        self.masters = {}
        self.shapes = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        for number, line in enumerate(open(path), 1):
            words = line.split()
            kind = words[0] if words else ""
            if kind == "units":
                self.units = int(words[1])
            elif kind == "layer":
                self.spacing[words[1]] = int(words[3])
            elif kind == "net":
                self.nets[words[1]] = (words[2], words[3])
            elif kind == "cell":
                self.cells[words[1]] = (words[2], words[3], tuple(int(value) for value in words[4:8]))
            elif kind == "master":
                self.masters[words[1]] = (int(words[2]), int(words[3]))
            elif kind == "shape":
                self.shapes[words[1]].append((words[2], words[3], tuple(int(value) for value in words[4:8])))
            elif kind == "via":
                self.vias[words[1]].append((words[2], tuple(int(value) for value in words[3:7])))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
        if not self.cells:
            sys.exit(f"{path}: no new cells")

    def frozen_net(self, name):
        """A clock or supply net, or one with a non-default rule, keeps its wires."""
        sig_type, rule = self.nets[name]
        return sig_type in ("CLOCK", "POWER", "GROUND") or rule != "-"

    def cell_shapes(self, cell, orient=None):
        master, placed_orient, box = self.cells[cell]
        orient = orient or placed_orient
        if orient not in MIRROR:
            sys.exit(f"{cell}: orientation {orient} is not handled")
        width, height = self.masters[master]
        if (box[2] - box[0], box[3] - box[1]) != (width, height):
            sys.exit(f"{cell}: box {box} does not match its master's size")
        shapes = []
        for pin, layer, (xl, yl, xh, yh) in self.shapes[master]:
            if orient in ("FN", "S"):
                xl, xh = width - xh, width - xl
            if orient in ("FS", "S"):
                yl, yh = height - yh, height - yl
            shapes.append((layer, pin, (box[0] + xl, box[1] + yl, box[0] + xh, box[1] + yh)))
        return shapes


def too_close(a, b, spacing):
    gap_x = max(0, a[0] - b[2], b[0] - a[2])
    gap_y = max(0, a[1] - b[3], b[1] - a[3])
    return gap_x < spacing and gap_y < spacing


class ShapeIndex:
    """Boxes on a grid of buckets, by layer."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.layers = set()

    def add(self, layer, box, owner):
        self.layers.add(layer)
        for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.buckets[layer, bx, by].append((box, owner))

    def near(self, layer, box, spacing):
        if layer not in self.layers:
            return set()
        found = set()
        for bx in range((box[0] - spacing) // BUCKET, (box[2] + spacing) // BUCKET + 1):
            for by in range((box[1] - spacing) // BUCKET, (box[3] + spacing) // BUCKET + 1):
                for other, owner in self.buckets.get((layer, bx, by), ()):
                    if too_close(box, other, spacing):
                        found.add(owner)
        return found


# ---------------------------------------------------------------------------------------------
# DEF

def split_sections(lines):
    sections = {}
    current = None
    for index, line in enumerate(lines):
        word = line.split(None, 1)[0] if line.strip() else ""
        if current is None and word in ("SPECIALNETS", "NETS", "NONDEFAULTRULES", "COMPONENTS"):
            current = word
            sections[word] = [index, None]
        elif current is not None and line.startswith("END " + current):
            sections[current][1] = index
            current = None
    for name in ("SPECIALNETS", "NETS", "COMPONENTS"):
        if name not in sections or sections[name][1] is None:
            sys.exit(f"no complete {name} section in the DEF")
    return sections


def net_entries(lines, start, end):
    entry = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and not entry:
            entry = [line]
        elif entry:
            entry.append(line)
        else:
            sys.exit("unparsed line in NETS: " + line)
        if entry and entry[-1].rstrip().endswith(";"):
            yield entry
            entry = []
    if entry:
        sys.exit("unterminated net " + entry[0])


def nondefault_widths(lines, section):
    widths = {}
    if section is None:
        return widths
    rule = None
    for line in lines[section[0] + 1:section[1]]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            widths[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            widths[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return widths


def shapes_of_wiring(tokens, widths, net):
    """Rectangles and vias of a regular wiring token list, as DEF and odb draw them."""
    rects = []
    vias = []
    position = 0
    layer = None
    width = None
    point = None
    path_points = []

    def finish_path():
        for (x1, y1, e1), (x2, y2, e2) in zip(path_points, path_points[1:]):
            half = width // 2
            if y1 == y2:
                low, high = ((x1, e1), (x2, e2)) if x1 <= x2 else ((x2, e2), (x1, e1))
                rects.append((layer, low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
            elif x1 == x2:
                low, high = ((y1, e1), (y2, e2)) if y1 <= y2 else ((y2, e2), (y1, e1))
                rects.append((layer, x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                sys.exit(f"diagonal segment in {net}")
        path_points.clear()

    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or position == 0:
            finish_path()
            if token == "NEW":
                position += 1
            layer = tokens[position]
            position += 1
            width = widths.get(layer, DEFAULT_WIDTH[layer])
            point = None
            while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if tokens[position] == "TAPER":
                    width = DEFAULT_WIDTH[layer]
                    position += 1
                else:
                    if tokens[position] == "TAPERRULE":
                        width = DEFAULT_WIDTH[layer]
                    position += 2
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            point = (x, y)
            path_points.append((x, y, extension))
            position = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[position + 2:position + 6]]
            rects.append((layer, point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3]))
            position += 7
        elif token == "MASK":
            position += 2
        elif token == "VIRTUAL":
            finish_path()
            position += 1
        elif token in KEYWORDS:
            sys.exit(f"unexpected {token} in {net}")
        else:
            vias.append((layer, token, point))
            finish_path()
            position += 1
            if position < len(tokens) and tokens[position] not in ("NEW", "RECT"):
                sys.exit(f"wire continues after a via in {net}")
    finish_path()
    return rects, vias


def special_wiring(rects, vias, net):
    pieces = []
    for layer, xl, yl, xh, yh in rects:
        horizontal = xh - xl >= yh - yl
        if (yh - yl if horizontal else xh - xl) % 2:
            horizontal = not horizontal
        if horizontal and (yh - yl) % 2 == 0:
            y = (yl + yh) // 2
            pieces.append(f"{layer} {yh - yl} + SHAPE COREWIRE ( {xl} {y} ) ( {xh} {y} )")
        elif not horizontal and (xh - xl) % 2 == 0:
            x = (xl + xh) // 2
            pieces.append(f"{layer} {xh - xl} + SHAPE COREWIRE ( {x} {yl} ) ( {x} {yh} )")
        else:
            sys.exit(f"no even side in a shape of {net}")
    for layer, via, (x, y) in vias:
        pieces.append(f"{layer} 0 + SHAPE COREWIRE ( {x} {y} ) {via}")
    return "      + ROUTED " + "\n      NEW ".join(pieces)


def held_shapes(geometry, rects, vias, net):
    """Every box of a held net's wiring, with its layer."""
    boxes = [(layer, (xl, yl, xh, yh)) for layer, xl, yl, xh, yh in rects]
    for _, via, (x, y) in vias:
        if via not in geometry.vias:
            sys.exit(f"via {via} of {net} has no shapes in the geometry file")
        for layer, (xl, yl, xh, yh) in geometry.vias[via]:
            boxes.append((layer, (x + xl, y + yl, x + xh, y + yh)))
    return boxes


# ---------------------------------------------------------------------------------------------
# Subcommands

def scratch(args):
    geometry = Geometry(args.geometry)
    route = set()
    for name in args.route:
        route.update(read_list(name))
    named_nets, named_cells = read_named(args.named)
    for cell in named_cells:
        if cell not in geometry.cells:
            sys.exit(f"named cell {cell} is not a new cell")
    report = open(args.report, "a")

    lines = open(args.def_file).read().split("\n")
    sections = split_sections(lines)
    ndr = nondefault_widths(lines, sections.get("NONDEFAULTRULES"))
    special_start, special_end = sections["SPECIALNETS"]
    nets_start, nets_end = sections["NETS"]

    # Every wired net outside the patch's route set, with its shapes
    wired = {}
    headers = {}
    for entry in net_entries(lines, nets_start, nets_end):
        text = " ".join(line.strip() for line in entry)
        name = text.split()[1]
        if name not in geometry.nets:
            sys.exit(f"net {name} of the DEF is not in the geometry file")
        if "+ ROUTED" not in text:
            headers[name] = (text.rstrip().rstrip(";").rstrip(), None)
            continue
        header, wiring = text.split("+ ROUTED", 1)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        widths = ndr[rule.group(1)] if rule else {}
        tokens = wiring.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if tokens[-1] != ";" or "+" in tokens:
            sys.exit(f"unexpected wiring of {name}")
        rects, vias = shapes_of_wiring(tokens[:-1], widths, name)
        headers[name] = (header.rstrip(), (rects, vias))
        if name not in route:
            wired[name] = held_shapes(geometry, rects, vias, name)
    missing = route - set(headers)
    if missing:
        sys.exit(f"nets to route not in the DEF: {sorted(missing)[:10]}")
    for name in named_nets:
        if name not in headers:
            sys.exit(f"named net {name} is not in the DEF")
        if geometry.frozen_net(name):
            sys.exit(f"named net {name} is a clock net or has a non-default rule and keeps its wires")

    # Held wires next to the new cells' shapes, with each cell in its final orientation
    cell_index = ShapeIndex()
    mirrored = set(named_cells)

    def build_index():
        cell_index.buckets.clear()
        cell_index.layers.clear()
        for cell in geometry.cells:
            orient = geometry.cells[cell][1]
            if cell in mirrored:
                orient = MIRROR[orient]
            for layer, pin, box in geometry.cell_shapes(cell, orient):
                cell_index.add(layer, box, cell)

    def find_conflicts():
        found = collections.defaultdict(set)
        for net, boxes in wired.items():
            for layer, box in boxes:
                for cell in cell_index.near(layer, box, geometry.spacing.get(layer, 0)):
                    found[net].add(cell)
        return found

    build_index()
    found = find_conflicts()
    # A new cell whose shapes meet a clock net is mirrored, once
    for net, cells in sorted(found.items()):
        if geometry.frozen_net(net):
            for cell in sorted(cells):
                if cell in mirrored:
                    sys.exit(f"{cell} meets clock net {net} in both orientations")
                mirrored.add(cell)
                print(f"{cell} meets clock net {net}: mirrored", file=report)
    build_index()
    found = find_conflicts()
    freed = set(named_nets)
    for net, cells in sorted(found.items()):
        if geometry.frozen_net(net):
            sys.exit(f"clock net {net} still meets new cells {sorted(cells)}")
        if net not in freed:
            print(f"held net {net} meets new cells {' '.join(sorted(cells))}: freed", file=report)
        freed.add(net)
    for name in named_nets:
        print(f"held net {name} named by the router: freed", file=report)

    # Mirror in the DEF's COMPONENTS
    pending = set(mirrored)
    start, end = sections["COMPONENTS"]
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ["-"] and words[1] in pending:
            orient = words[-2]
            if words[-1] != ";" or orient not in MIRROR:
                sys.exit(f"unparsed component line: {lines[index]}")
            lines[index] = lines[index][:lines[index].rstrip().rfind(orient)] + f"{MIRROR[orient]} ;"
            pending.discard(words[1])
            print(f"{words[1]} {orient} -> {MIRROR[orient]}", file=report)
    if pending:
        sys.exit(f"cells to mirror not found in COMPONENTS: {sorted(pending)}")

    routed = route | freed
    held = []
    open_entries = []
    shape_count = 0
    for name, (header, wiring) in headers.items():
        if wiring is None or name in routed:
            open_entries.append("    " + header.split("+ ROUTED")[0].rstrip() + " ;")
            continue
        rects, vias = wiring
        shape_count += len(rects) + len(vias)
        header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
        held.append("    " + header + "\n" + special_wiring(rects, vias, name) + " ;")

    power_count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {power_count + len(held)} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(held)
    out.append("END SPECIALNETS")
    out.append(f"NETS {len(open_entries)} ;")
    out.extend(open_entries)
    out.extend(lines[nets_end:])
    with open(args.out_def, "w") as handle:
        handle.write("\n".join(out))
    with open(args.out_route, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(routed)))
    with open(args.out_mirror, "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(mirrored)))

    kept = 0
    with open(args.guides) as source, open(args.out_guides, "w") as target:
        name = None
        keep = False
        for line in source:
            stripped = line.strip()
            if name is None:
                name = stripped
                keep = name in routed
                kept += keep
            elif stripped == ")":
                if keep:
                    target.write(line)
                name = None
                continue
            if keep:
                target.write(line)
    summary = (f"held {len(held)} nets with {shape_count} shapes; route set {len(route)} nets of the patch "
               f"and {len(freed - route)} freed ({len(freed & route)} of the named already in it); "
               f"{len(mirrored)} new cells mirrored; guides of {kept} nets")
    print(summary)
    print(summary, file=report)


ACCESS_LAYERS = ("M1", "M2", "M3")
ACCESS_REACH = 500
ACCESS_MARGIN = 270


def held_wiring(path, geometry, routed):
    """Shapes of every held net that may be freed, from the placed DEF."""
    lines = open(path).read().split("\n")
    sections = split_sections(lines)
    ndr = nondefault_widths(lines, sections.get("NONDEFAULTRULES"))
    nets_start, nets_end = sections["NETS"]
    index = ShapeIndex()
    for entry in net_entries(lines, nets_start, nets_end):
        text = " ".join(line.strip() for line in entry)
        name = text.split()[1]
        if name in routed or "+ ROUTED" not in text or geometry.frozen_net(name):
            continue
        header, wiring = text.split("+ ROUTED", 1)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        widths = ndr[rule.group(1)] if rule else {}
        tokens = wiring.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        rects, vias = shapes_of_wiring(tokens[:-1], widths, name)
        for layer, box in held_shapes(geometry, rects, vias, name):
            if layer in ACCESS_LAYERS:
                index.add(layer, box, name)
    return index


def named(args):
    geometry = Geometry(args.geometry)
    routed = set(read_list(args.route))
    moves = []
    nets, cells = read_named(args.named, moves)
    mirrored = set(read_list(args.mirror))
    wiring = None
    added_moves = []
    text = open(args.drc).read()
    pattern = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - "
                         r"\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)")
    violations = pattern.findall(text)
    if len(violations) != text.count("violation type:"):
        sys.exit(f"{args.drc}: {text.count('violation type:')} violations but {len(violations)} parsed")
    added_nets, added_cells, unresolved = [], [], 0
    for kind, sources, *corners, layer in violations:
        box = tuple(round(float(value) * geometry.units) for value in corners)
        held = [source[4:] for source in sources.split() if source.startswith("net:") and source[4:] not in routed]
        resolved = False
        for net in held:
            if net not in geometry.nets:
                sys.exit(f"{args.drc}: unknown net {net}")
            if not geometry.frozen_net(net):
                if net not in nets and net not in added_nets:
                    added_nets.append(net)
                resolved = True
                continue
            # A clock or supply net over a new cell's pin: mirror the new cell under the violation
            for cell, (_, _, cell_box) in sorted(geometry.cells.items()):
                if too_close(cell_box, box, 1) and cell not in mirrored and cell not in cells + added_cells:
                    added_cells.append(cell)
                    resolved = True
        if not resolved:
            # Free the held wires over the new cells beside the violation
            if wiring is None:
                wiring = held_wiring(args.def_file, geometry, routed)
            for cell, (_, _, cell_box) in sorted(geometry.cells.items()):
                if not too_close(cell_box, box, ACCESS_REACH):
                    continue
                area = (cell_box[0] - ACCESS_MARGIN, cell_box[1] - ACCESS_MARGIN,
                        cell_box[2] + ACCESS_MARGIN, cell_box[3] + ACCESS_MARGIN)
                for access_layer in ACCESS_LAYERS:
                    for net in sorted(wiring.near(access_layer, area, 0)):
                        if net not in nets and net not in added_nets:
                            added_nets.append(net)
                            resolved = True
        if not resolved:
            for cell, (_, _, cell_box) in sorted(geometry.cells.items()):
                if too_close(cell_box, box, 1) and cell not in moves and cell not in added_moves:
                    added_moves.append(cell)
                    resolved = True
        if not resolved:
            unresolved += 1
    with open(args.named, "a") as handle:
        for net in added_nets:
            handle.write(f"net {net}\n")
        for cell in added_cells:
            handle.write(f"mirror {cell}\n")
        for cell in added_moves:
            handle.write(f"move {cell}\n")
    print(f"{len(violations)} violations: {len(added_nets)} held nets freed, {len(added_cells)} new cells "
          f"mirrored, {len(added_moves)} new cells to move, {unresolved} not resolved")
    if added_moves:
        print("cells to move need the stage to run again with them in flow/eco_functional_named.txt")
    if not added_nets and not added_cells:
        sys.exit(1)


def wires(args):
    lines = open(args.def_file).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    text = " ".join(line.strip() for line in lines[start + 1:end])
    entries = [entry.strip() for entry in text.split(" ;") if entry.strip()]
    routed = 0
    with open(args.out, "w") as out:
        for entry in entries:
            if not entry.startswith("- "):
                sys.exit("unparsed net entry: " + entry[:80])
            name = entry.split()[1]
            if "+ NONDEFAULTRULE" in entry:
                sys.exit(f"{name} has a non-default rule, which the splice does not encode")
            out.write(f"net {name}\n")
            if "+ ROUTED" not in entry:
                continue
            routed += 1
            tokens = entry.split("+ ROUTED", 1)[1].replace("(", " ( ").replace(")", " ) ").split()
            if "+" in tokens:
                sys.exit(f"unexpected attribute after the wiring of {name}")
            position = 0
            while position < len(tokens):
                if tokens[position] == "NEW":
                    position += 1
                layer = tokens[position]
                position += 1
                if tokens[position] in KEYWORDS - {"("}:
                    sys.exit(f"unexpected {tokens[position]} in {name}")
                points = []
                while position < len(tokens) and tokens[position] == "(":
                    close = tokens.index(")", position)
                    points.append(tokens[position + 1:close])
                    position = close + 1
                previous = None
                flat = []
                for point in points:
                    x = previous[0] if point[0] == "*" else point[0]
                    y = previous[1] if point[1] == "*" else point[1]
                    flat.append(" ".join([x, y, point[2] if len(point) > 2 else "-"]))
                    previous = (x, y)
                if position < len(tokens) and tokens[position] == "RECT":
                    rect = " ".join(tokens[position + 2:position + 6])
                    out.write(f"rect {layer} {flat[0]} {rect}\n")
                    position += 7
                elif position < len(tokens) and tokens[position] != "NEW":
                    if tokens[position] in KEYWORDS:
                        sys.exit(f"unexpected {tokens[position]} in {name}")
                    if len(flat) != 1:
                        sys.exit(f"via after a wire in {name}")
                    out.write(f"via {layer} {flat[0]} {tokens[position]}\n")
                    position += 1
                else:
                    if len(flat) != 2:
                        sys.exit(f"path of {len(flat)} points in {name}")
                    out.write(f"path {layer} {flat[0]} {flat[1]}\n")
    print(f"{len(entries)} nets in the scratch route, {routed} with wiring")


def def_nets(def_file):
    nets = {}
    inside = False
    current = None
    for line in open(def_file):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        current = [line.strip()] if current is None else current + [line.strip()]
        if line.rstrip().endswith(";"):
            nets[current[0].split()[1]] = current
            current = None
    if not nets:
        sys.exit(f"{def_file}: no NETS section")
    return nets


def compare(args):
    before = def_nets(args.before)
    after = def_nets(args.after)
    routed = set(read_list(args.route))
    if set(before) != set(after):
        sys.exit(f"net lists differ: {len(set(before) ^ set(after))} nets")
    changed = sorted(name for name in before if before[name] != after[name])
    held_changed = [name for name in changed if name not in routed]
    print(f"{len(before)} nets; {len(routed)} in the route set, {len(changed)} of them changed; "
          f"{len(held_changed)} nets outside the route set changed")
    for name in held_changed[:20]:
        print("  changed outside the route set: " + name)
    if held_changed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--guides", required=True)
    command.add_argument("--geometry", required=True)
    command.add_argument("--route", nargs="+", required=True, help="files with the patch's nets, one a line")
    command.add_argument("--named", required=True)
    command.add_argument("--out-def", required=True)
    command.add_argument("--out-guides", required=True)
    command.add_argument("--out-route", required=True)
    command.add_argument("--out-mirror", required=True)
    command.add_argument("--report", required=True)
    command = commands.add_parser("named")
    command.add_argument("--drc", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--geometry", required=True)
    command.add_argument("--route", required=True)
    command.add_argument("--mirror", required=True)
    command.add_argument("--named", required=True)
    command = commands.add_parser("wires")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--before", required=True)
    command.add_argument("--after", required=True)
    command.add_argument("--route", required=True)
    args = parser.parse_args()
    {"scratch": scratch, "named": named, "wires": wires, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
