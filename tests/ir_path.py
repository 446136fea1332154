#!/usr/bin/env python3
import argparse
import collections
import csv
import itertools
import math
import os
import re
import sys

UPPER = ("M6", "M7", "M8", "M9")
ORDER = ("M6", "V6", "M7", "V7", "M8", "V8", "M9")

# half-width of the window round a sink, in nm
WINDOW = 40000

# drop left at the bump, as a share of the worst drop
CLOSURE = 0.005


class InputError(Exception):
    pass


class LeftWindow(InputError):
    pass


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return open(path, newline="")


def number(text, path, line_number, what):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise InputError(f"{path}:{line_number}: {text!r} is not a {what}")
    return value


def micron(text, path, line_number):
    return round(number(text, path, line_number, "coordinate") * 1000)


# supply, layer resistances and bump boxes of the analysis
def read_analysis(path):
    with opened(path) as handle:
        text = handle.read()
    volts = re.search(r'^set ::so::volts "([-+0-9.eE]+)"', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and ohms and sources):
        raise InputError(f"{path} gives no supply, layer resistances or sources")
    pairs = re.findall(r'"(\w+)" "([-+0-9.eE]+)"', ohms.group(1))
    boxes = [(layer, *map(int, box)) for layer, *box in
             re.findall(r'\[list "(\w+)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))]
    if not pairs or not boxes:
        raise InputError(f"{path} has an unreadable resistance or source list")
    layers = {layer: number(value, path, 0, "resistance") for layer, value in pairs}
    return number(volts.group(1), path, 0, "supply"), layers, boxes


# supply pin shapes of the hard blocks, in the block's own coordinates
def read_views(paths, net):
    views = {}
    for path in paths:
        macro = layer = None
        in_pin = False
        with opened(path) as handle:
            for line_number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    views[macro] = {"size": None, "shapes": []}
                elif words[0] == "SIZE" and macro:
                    views[macro]["size"] = (micron(words[1], path, line_number), micron(words[3], path, line_number))
                elif words[0] == "PIN":
                    in_pin = words[1] == net
                elif words[0] == "END" and len(words) > 1 and words[1] == net:
                    in_pin = False
                elif in_pin and words[0] == "LAYER":
                    layer = words[1]
                elif in_pin and words[0] == "RECT" and layer in UPPER:
                    views[macro]["shapes"].append((layer, *(micron(word, path, line_number) for word in words[1:5])))
    for macro, view in views.items():
        if view["size"] is None or not view["shapes"]:
            raise InputError(f"{macro} has no size or no {net} shapes on M6 to M9")
    return views


def place(box, origin, orientation, size):
    x0, y0, x1, y1 = box
    ox, oy = origin
    width, height = size
    if orientation == "N":
        return ox + x0, oy + y0, ox + x1, oy + y1
    if orientation == "S":
        return ox + width - x1, oy + height - y1, ox + width - x0, oy + height - y0
    if orientation == "FN":
        return ox + width - x1, oy + y0, ox + width - x0, oy + y1
    if orientation == "FS":
        return ox + x0, oy + height - y1, ox + x1, oy + height - y0
    raise InputError(f"blocks turned {orientation} are not handled")


# straps, via arrays and hard-block pins of one net
def read_layout(path, net, views):
    vias = {}
    shapes = collections.defaultdict(list)
    arrays = []
    section = None
    current = None
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                if words[1] == "SPECIALNETS":
                    break
                continue
            if section == "VIAS":
                if words[0] == "-":
                    current = words[1]
                    vias[current] = {"cut": None, "cuts": 0, "rowcol": None}
                if "LAYERS" in words:
                    vias[current]["cut"] = words[words.index("LAYERS") + 2]
                if "ROWCOL" in words:
                    index = words.index("ROWCOL")
                    vias[current]["rowcol"] = int(words[index + 1]) * int(words[index + 2])
                for cut in re.findall(r"\+ RECT (V\d+)", line):
                    vias[current]["cut"] = cut
                    vias[current]["cuts"] += 1
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in views:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise InputError(f"{path}:{line_number}: unreadable placement of {words[1]}")
                view = views[words[2]]
                for layer, *box in view["shapes"]:
                    shapes[layer].append(place(box, (int(match.group(1)), int(match.group(2))), match.group(3),
                                               view["size"]))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current = words[1]
                    continue
                if current != net:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+) .*?\( (-?\d+) (-?\d+) \)"
                                  r"(?: \( (-?\d+|\*) (-?\d+|\*) \))?(?: (\w+))?", line)
                if not match:
                    continue
                layer, width, x0, y0, x1, y1, via = match.groups()
                x0, y0, width = int(x0), int(y0), int(width)
                if x1 is not None:
                    x1 = x0 if x1 == "*" else int(x1)
                    y1 = y0 if y1 == "*" else int(y1)
                    across_x = width // 2 if y0 != y1 else 0
                    across_y = width // 2 if x0 != x1 else 0
                    shapes[layer].append((min(x0, x1) - across_x, min(y0, y1) - across_y,
                                          max(x0, x1) + across_x, max(y0, y1) + across_y))
                elif via:
                    if via not in vias:
                        raise InputError(f"{path}:{line_number}: via {via} is not defined")
                    arrays.append((via, x0, y0))
    if not vias or not shapes:
        raise InputError(f"{path} has no vias or no {net} shapes")
    cut_arrays = collections.defaultdict(list)
    for via, x, y in arrays:
        definition = vias[via]
        cuts = definition["rowcol"] or definition["cuts"]
        if not definition["cut"] or not cuts:
            raise InputError(f"{path}: via {via} has no cut layer or no cuts")
        cut_arrays[definition["cut"]].append((x, y, cuts))
    return shapes, cut_arrays


def worst_instance(path, net, supply):
    worst = None
    with opened(path) as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path} has no voltage header")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 6:
                raise InputError(f"{path}:{line_number}: {len(row)} fields where 6 are expected")
            volts = number(row[5], path, line_number, "voltage")
            drop = supply - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], micron(row[3], path, line_number), micron(row[4], path, line_number), volts)
    if worst is None:
        raise InputError(f"{path} holds no voltages")
    return worst


def half_unit(text):
    mantissa, _, exponent = text.partition("e")
    if not exponent or float(mantissa) == 0:
        return 1e-18
    return 0.5 * 10 ** (int(exponent) - (len(mantissa.split(".")[1]) if "." in mantissa else 0))


def read_currents(path):
    edges = []
    adjacent = collections.defaultdict(list)
    with opened(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[-1] != "Current":
            raise InputError(f"{path} has no current header")
        for line_number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise InputError(f"{path}:{line_number}: {len(row)} fields where 7 are expected")
            if row[0] not in UPPER and row[3] not in UPPER:
                continue
            amps = number(row[6], path, line_number, "current")
            first = (row[0], micron(row[1], path, line_number), micron(row[2], path, line_number))
            second = (row[3], micron(row[4], path, line_number), micron(row[5], path, line_number))
            index = len(edges)
            edges.append((first, second, abs(amps), half_unit(row[6])))
            adjacent[first].append(index)
            adjacent[second].append(index)
    if not edges:
        raise InputError(f"{path} holds no currents on M6 to M9")
    return edges, adjacent


class Grid:
    def __init__(self, edges, adjacent, ohms, shapes, cut_arrays, sources):
        self.edges = edges
        self.adjacent = adjacent
        self.ohms = ohms
        self.shapes = shapes
        self.cut_arrays = cut_arrays
        self.sources = sources
        self.patterns = {}
        self.resistances = {}
        self.buckets = {}

    def other(self, index, node):
        first, second = self.edges[index][:2]
        return second if first == node else first

    def is_source(self, node):
        return any(layer == node[0] and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                   for layer, x0, y0, x1, y1 in self.sources)

    # the ways of signing the currents that leave a node so that they balance, each up to one flip. the file
    # gives magnitudes only, rounded to four figures, and currents below that rounding take the sign that
    # balances best.
    def pattern(self, node):
        if node in self.patterns:
            return self.patterns[node]
        incident = self.adjacent[node]
        tolerance = 1.05 * sum(self.edges[index][3] for index in incident) + 1e-15
        significant = [index for index in incident if self.edges[index][2] > tolerance]
        small = [index for index in incident if index not in significant]
        solutions = []
        if not significant:
            solutions.append({index: 1 for index in incident})

        # small currents can add up to more than the rounding (the middle row of sub-vias under a 2.6 um M9
        # strap), so a pattern is kept when some signing of them balances it
        small_sums = [(sum(sign * self.edges[index][2] for index, sign in zip(small, signs)), signs)
                      for signs in itertools.product((1, -1), repeat=len(small))]
        for signs in itertools.product((1, -1), repeat=max(len(significant) - 1, 0)):
            if not significant:
                break
            signs = dict(zip(significant, (1,) + signs))
            residual = sum(sign * self.edges[index][2] for index, sign in signs.items())
            offset, small_signs = min(small_sums, key=lambda pair: abs(residual + pair[0]))
            if abs(residual + offset) <= tolerance:
                signs.update(zip(small, small_signs))
                solutions.append(signs)
        self.patterns[node] = (solutions, tolerance)
        return self.patterns[node]

    def nearest_array(self, layer, x, y):
        if layer not in self.buckets:
            self.buckets[layer] = collections.defaultdict(list)
            for array in self.cut_arrays.get(layer, ()):
                self.buckets[layer][(array[0] // 5000, array[1] // 5000)].append(array)
        column, row = int(x // 5000), int(y // 5000)
        near = [array for step in itertools.product((-1, 0, 1), repeat=2)
                for array in self.buckets[layer].get((column + step[0], row + step[1]), ())]
        if not near:
            raise InputError(f"no {layer} array lies near ({x / 1000:.3f}, {y / 1000:.3f})")
        return min(near, key=lambda array: (array[0] - x) ** 2 + (array[1] - y) ** 2)

    def resistance(self, index):
        if index in self.resistances:
            return self.resistances[index]
        first, second, _, _ = self.edges[index]
        layer = first[0]
        dx, dy = abs(first[1] - second[1]), abs(first[2] - second[2])
        along_x = dx >= dy
        best = None
        for x0, y0, x1, y1 in self.shapes.get(layer, ()):
            if all(x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for node in (first, second)):
                long_x = x1 - x0 >= y1 - y0
                across = (y1 - y0) if along_x else (x1 - x0)
                key = (long_x == along_x, across)
                if best is None or key > best[0]:
                    best = (key, across)
        if best is None:
            raise InputError(f"no {layer} shape holds both ends of {describe(first)} to {describe(second)}")
        self.resistances[index] = self.ohms[layer] * (dx if along_x else dy) / best[1]
        return self.resistances[index]


def describe(node):
    return f"{node[0]} ({node[1] / 1000:.3f}, {node[2] / 1000:.3f})"


def cut_layer(first, second):
    return "V" + str(min(int(first[0][1:]), int(second[0][1:])))


# the straps' middle nodes that draw the worst block's current: unbalanced nodes on the lines through its terminal
def sink_nodes(grid, x, y):
    candidates = [node for node in grid.adjacent if node[0] in UPPER and (node[1] == x or node[2] == y)]
    sinks = [node for node in candidates if not grid.pattern(node)[0] and not grid.is_source(node)]
    chosen = []
    for along, axis in ((x, 1), (y, 2)):
        line = sorted((node for node in sinks if node[axis] == along), key=lambda node: node[3 - axis])
        if len(line) < 2:
            continue
        steps = sorted(b[3 - axis] - a[3 - axis] for a, b in zip(line, line[1:]))
        gap = 3 * steps[len(steps) // 2]
        clusters = [[line[0]]]
        for a, b in zip(line, line[1:]):
            if b[3 - axis] - a[3 - axis] > gap:
                clusters.append([])
            clusters[-1].append(b)
        target = y if axis == 1 else x
        for cluster in clusters:
            if cluster[0][3 - axis] - gap <= target <= cluster[-1][3 - axis] + gap:
                chosen.extend(cluster)
    if not chosen:
        raise InputError(f"no unbalanced supply node lies on the lines through ({x / 1000:.3f}, {y / 1000:.3f})")
    return chosen


# the direction of every current in the window, spread from the sinks, whose currents all run into them. direction
# maps an edge to its upstream end, the one nearer the bumps in drop.
def orient(grid, nodes, sinks):
    direction = {index: grid.other(index, sink) for sink in sinks for index in grid.adjacent[sink]}
    pending = collections.deque(grid.other(index, sink) for sink in sinks for index in grid.adjacent[sink])
    settled = set(sinks)
    waiting = collections.Counter()
    chosen = {}
    while pending:
        node = pending.popleft()
        if node in settled or node not in nodes:
            continue
        solutions, tolerance = grid.pattern(node)
        if not solutions or grid.is_source(node):
            settled.add(node)
            continue
        known = {index: (1 if direction[index] == node else -1) for index in grid.adjacent[node]
                 if index in direction and grid.edges[index][2] > tolerance}
        fits = [(signs, flip) for signs in solutions for flip in (1, -1)
                if all(signs[index] * flip == sign for index, sign in known.items())]
        if not fits:
            raise InputError(f"the currents at {describe(node)} cannot be directed consistently")
        if len(fits) > 1 or not known:
            waiting[node] += 1
            if waiting[node] < 8:
                pending.append(node)
            continue
        signs, flip = fits[0]
        for index in grid.adjacent[node]:
            if index not in direction and grid.edges[index][2] > tolerance:
                direction[index] = node if signs[index] * flip > 0 else grid.other(index, node)
                pending.append(grid.other(index, node))
        chosen[node] = (signs, flip)
        settled.add(node)

    # currents within a node's rounding take its best balance
    for node, (signs, flip) in chosen.items():
        for index in grid.adjacent[node]:
            if index not in direction:
                direction[index] = node if signs[index] * flip > 0 else grid.other(index, node)
    return direction


# from a sink back to a bump, each step up the largest current that feeds the node
def walk(grid, sink, direction, nodes):
    path = []
    node = sink
    seen = {sink}
    while not grid.is_source(node):
        feeds = [index for index in grid.adjacent[node] if direction.get(index) not in (None, node)
                 and grid.other(index, node) not in seen]
        if not feeds:
            raise InputError(f"the walk from {describe(sink)} ended at {describe(node)} without a bump")
        index = max(feeds, key=lambda index: grid.edges[index][2])
        upstream = grid.other(index, node)
        if upstream not in nodes:
            raise LeftWindow(f"the walk from {describe(sink)} left the window at {describe(upstream)}")
        path.append((upstream, node, index))
        seen.add(upstream)
        node = upstream
    return path


# drop from the bumps over the window: metal edges by their shapes, and each via array, whose sub-vias the file
# does not size, by its cut count
def drops(grid, nodes, direction, sink, sink_drop):
    metal = collections.defaultdict(set)
    via = collections.defaultdict(set)
    outward = set()
    for node in nodes:
        for index in grid.adjacent[node]:
            first, second = grid.edges[index][:2]
            if first[0] not in UPPER or second[0] not in UPPER:
                continue
            if first not in nodes or second not in nodes or index not in direction:
                if first[0] != second[0]:
                    outward.add((node, cut_layer(first, second)))
                continue
            if first[0] == second[0]:
                metal[first[0]].add(index)
            else:
                via[cut_layer(first, second)].add(index)

    # every bump node is held at the supply, so the bumps in the window form one piece
    bumps = sorted(node for node in nodes if grid.is_source(node))
    relative = {}
    component = {}
    mismatch = 0.0
    for layer in {node[0] for node in bumps}:
        metal.setdefault(layer, set())
    for layer, indices in metal.items():
        links = collections.defaultdict(list)
        held = [node for node in bumps if node[0] == layer]
        for first, second in zip(held, held[1:]):
            links[first].append((second, 0.0))
            links[second].append((first, 0.0))
        for index in indices:
            first, second = grid.edges[index][:2]
            rise = grid.edges[index][2] * grid.resistance(index)
            if direction[index] == second:
                rise = -rise
            links[first].append((second, rise))
            links[second].append((first, -rise))
        for root in links:
            if root in relative:
                continue
            relative[root] = 0.0
            component[root] = root
            stack = [root]
            while stack:
                node = stack.pop()
                for neighbour, rise in links[node]:
                    if neighbour in relative:
                        mismatch = max(mismatch, abs(relative[neighbour] - relative[node] - rise))
                    else:
                        relative[neighbour] = relative[node] + rise
                        component[neighbour] = root
                        stack.append(neighbour)
    for node in nodes:
        if node not in relative:
            relative[node] = 0.0
            component[node] = node

    # each via array joins one bottom and one top component, and its cuts fix the offset between them
    offsets = collections.defaultdict(list)
    roughness = {}
    via_ohms = {}
    for layer, indices in via.items():
        groups = collections.defaultdict(list)
        for index in indices:
            first, second = grid.edges[index][:2]
            bottom, top = (first, second) if first[0] < second[0] else (second, first)
            groups[grid.nearest_array(layer, (first[1] + second[1]) / 2, (first[2] + second[2]) / 2)].append(
                (index, bottom, top))
        for (_, _, cuts), members in groups.items():
            if any((node, layer) in outward for _, bottom, top in members for node in (bottom, top)):
                continue
            lows = {component[bottom] for _, bottom, _ in members}
            highs = {component[top] for _, _, top in members}
            if len(lows) != 1 or len(highs) != 1:
                continue
            # an array that carries little current can be lost in the file's rounding, which matters only on
            # the path, where its drop is then missing
            try:
                offset, rough = solve_array(grid, members, relative, direction, cuts, grid.ohms[layer])
            except InputError:
                continue
            low, high = lows.pop(), highs.pop()
            offsets[low].append((high, offset))
            offsets[high].append((low, -offset))
            for index, bottom, top in members:
                roughness[index] = rough
                fall = relative[bottom] - relative[top] - offset
                if direction[index] != top:
                    fall = -fall
                if grid.edges[index][2] > 0 and fall > 0:
                    via_ohms[index] = fall / grid.edges[index][2]

    absolute = {component[sink]: sink_drop - relative[sink]}
    stack = [component[sink]]
    loop = 0.0
    while stack:
        root = stack.pop()
        for neighbour, offset in offsets[root]:
            value = absolute[root] + offset
            if neighbour in absolute:
                loop = max(loop, abs(absolute[neighbour] - value))
            else:
                absolute[neighbour] = value
                stack.append(neighbour)
    potential = {node: absolute[component[node]] + relative[node] for node in nodes if component[node] in absolute}
    return potential, mismatch, loop, roughness, via_ohms


# the offset of the top component's drops over the bottom one's at which the sub-vias hold exactly the array's
# cuts. the file gives each sub-via's current but not its share of the cuts.
def solve_array(grid, members, relative, direction, cuts, ohms):
    terms = []
    for index, bottom, top in members:
        amps = grid.edges[index][2]
        if amps > 2 * grid.edges[index][3]:
            sign = 1 if direction[index] == top else -1
            terms.append((amps, sign, relative[bottom] - relative[top]))
    if not terms:
        raise InputError("a via array carries no current")

    def held(offset):
        falls = [sign * (step - offset) for _, sign, step in terms]
        if min(falls) <= 0:
            return [math.inf]
        return [ohms * term[0] / fall for term, fall in zip(terms, falls)]

    upper = min([step for _, sign, step in terms if sign > 0], default=None)
    lower = max([step for _, sign, step in terms if sign < 0], default=None)
    if upper is None:
        upper = lower + 0.1
    if lower is None:
        lower = upper - 0.1
    if not lower < upper:
        raise InputError("the sub-vias of an array cannot all carry their currents as directed")
    span = upper - lower
    fractions = sorted({step / 400 for step in range(1, 400)} | {10.0 ** -power for power in range(3, 13)}
                       | {1 - 10.0 ** -power for power in range(3, 13)})
    samples = [lower + span * fraction for fraction in fractions]
    roots = []
    for a, b in zip(samples, samples[1:]):
        if (sum(held(a)) - cuts) * (sum(held(b)) - cuts) <= 0:
            for _ in range(100):
                middle = (a + b) / 2
                if (sum(held(a)) - cuts) * (sum(held(middle)) - cuts) <= 0:
                    b = middle
                else:
                    a = middle
            roots.append((a + b) / 2)
    if not roots:
        raise InputError(f"no drop across a via array gives it its {cuts} cuts")

    def roughness(offset):
        return max(abs(count - round(count)) for count in held(offset))

    offset = min(roots, key=roughness)
    return offset, roughness(offset)


def window(grid, points, reach):
    box = (min(point[1] for point in points) - reach, min(point[2] for point in points) - reach,
           max(point[1] for point in points) + reach, max(point[2] for point in points) + reach)
    return {node for node in grid.adjacent if node[0] in UPPER and box[0] <= node[1] <= box[2]
            and box[1] <= node[2] <= box[3]}


def split(grid, sink, sinks, sink_drop):
    # the window grows until the walk reaches a bump inside it
    for reach in (WINDOW, 2 * WINDOW, 4 * WINDOW):
        nodes = window(grid, [sink], reach)
        direction = orient(grid, nodes, [node for node in sinks if node in nodes])
        try:
            path = walk(grid, sink, direction, nodes)
            break
        except LeftWindow as error:
            left = error
    else:
        raise left
    potential, mismatch, loop, roughness, _ = drops(grid, nodes, direction, sink, sink_drop)
    parts = {}
    for upstream, downstream, index in path:
        first, second = grid.edges[index][:2]
        name = first[0] if first[0] == second[0] else cut_layer(first, second)
        if upstream not in potential or downstream not in potential:
            raise InputError(f"no drop is known at {describe(upstream)} or {describe(downstream)}")
        rise = potential[downstream] - potential[upstream]
        if name in parts:
            parts[name][1] = upstream
            parts[name][2] += rise
        else:
            parts[name] = [downstream, upstream, rise]
    bump = path[-1][0]
    crossed = max((roughness[index] for _, _, index in path if index in roughness), default=0.0)
    return parts, bump, potential[bump], mismatch, loop, crossed


# each layer's share of the drop: the power it dissipates round the block over the block's current, which is also
# the drop's sensitivity to that layer's resistance. the shares add up to the drop where the block's own current
# dominates the window.
def shares(grid, sinks, sink_drop):
    nodes = window(grid, sinks, WINDOW)
    direction = orient(grid, nodes, sinks)
    _, _, _, _, via_ohms = drops(grid, nodes, direction, sinks[0], sink_drop)
    amps = sum(grid.edges[index][2] for sink in sinks for index in grid.adjacent[sink])
    power = dict.fromkeys(ORDER, 0.0)
    unsized = 0
    for index in {index for node in nodes for index in grid.adjacent[node]}:
        first, second, current, _ = grid.edges[index]
        if first not in nodes or second not in nodes:
            continue
        if first[0] == second[0]:
            power[first[0]] += current ** 2 * grid.resistance(index)
        elif index in via_ohms:
            power[cut_layer(first, second)] += current ** 2 * via_ohms[index]
        elif current > 0:
            unsized += 1
    return {name: watts / amps for name, watts in power.items()}, unsized


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of the worst node along its path to a bump.")
    parser.add_argument("--analysis", required=True,
                        help="folder of the IR analysis, with NET.voltage.csv, NET.current.csv and NET.tcl")
    parser.add_argument("--layout", required=True, help="the analysed layout as DEF")
    parser.add_argument("--view", action="append", default=[], help="LEF view of a hard block (repeatable)")
    parser.add_argument("--all-straps", action="store_true", help="also print the split at every strap of the block")
    parser.add_argument("nets", nargs="+", choices=("VDD", "VSS"))
    arguments = parser.parse_args()

    failed = False
    for net in arguments.nets:
        try:
            base = os.path.join(arguments.analysis, net)
            supply, ohms, sources = read_analysis(base + ".tcl")
            drop, instance, x, y, volts = worst_instance(base + ".voltage.csv", net, supply)
            edges, adjacent = read_currents(base + ".current.csv")
            views = read_views(arguments.view, net)
            shapes, cut_arrays = read_layout(arguments.layout, net, views)
            grid = Grid(edges, adjacent, ohms, shapes, cut_arrays, sources)
            sinks = sink_nodes(grid, x, y)
            drawn = sum(grid.edges[index][2] for sink in sinks for index in grid.adjacent[sink])
            print(f"{net}: worst {instance} at ({x / 1000:.3f}, {y / 1000:.3f}), {volts:.6f} V, drop"
                  f" {drop * 1000:.2f} mV ({100 * drop / supply:.2f}% of {supply:g} V); {len(sinks)} strap middles"
                  f" draw {drawn * 1000:.2f} mA")

            def nearness(node):
                return (abs(node[1] - x) + abs(node[2] - y), -sum(grid.edges[i][2] for i in grid.adjacent[node]))

            chosen = sorted(sinks, key=nearness)
            results = []
            for sink in (chosen if arguments.all_straps else chosen[:1]):
                amps = sum(grid.edges[index][2] for index in grid.adjacent[sink])
                results.append((sink, amps, *split(grid, sink, sinks, drop)))
            sink, _, parts, bump, *_ = results[0]
            share, unsized = shares(grid, sinks, drop)
            print(f"{'part':6} {'from':24} {'to':24} {'mV':>7} {'%':>6} {'share mV':>9} {'share %':>8}")
            for name in ORDER:
                start, end, rise = parts.get(name, (None, None, 0.0))
                ends = [describe(node) if node else "-" for node in (start, end)]
                print(f"{name:6} {ends[0]:24} {ends[1]:24} {rise * 1000:7.2f} {100 * rise / supply:6.2f}"
                      f" {share[name] * 1000:9.2f} {100 * share[name] / supply:8.2f}")
            total = sum(part[2] for part in parts.values())
            print(f"{'total':6} {describe(sink):24} {describe(bump):24} {total * 1000:7.2f} {100 * total / supply:6.2f}"
                  f" {sum(share.values()) * 1000:9.2f} {100 * sum(share.values()) / supply:8.2f}")

            if arguments.all_straps:
                print(f"{'strap':28} {'mA':>6} " + " ".join(f"{name:>6}" for name in ORDER) + f" {'bump':>24}")
                mean = dict.fromkeys(ORDER, 0.0)
                for sink, amps, parts, bump, *_ in results:
                    rises = [parts[name][2] if name in parts else 0.0 for name in ORDER]
                    print(f"{describe(sink):28} {amps * 1000:6.2f} "
                          + " ".join(f"{rise * 1000:6.2f}" for rise in rises) + f" {describe(bump):>24}")
                    for name, rise in zip(ORDER, rises):
                        mean[name] += rise * amps / drawn
                print(f"{'mean by current':28} {drawn * 1000:6.2f} "
                      + " ".join(f"{mean[name] * 1000:6.2f}" for name in ORDER))

            closure = max(abs(result[4]) for result in results)
            mismatch = max(result[5] for result in results)
            loop = max(result[6] for result in results)
            roughness = max(result[7] for result in results)
            print(f"checks: drop left at the bump {closure * 1000:.3f} mV, metal loops within {mismatch * 1e6:.1f} uV,"
                  f" via loops within {loop * 1e6:.1f} uV, sub-via cuts within {roughness:.2f} of whole numbers,"
                  f" {unsized} sub-vias left out of the shares")
            if closure <= CLOSURE * drop:
                print(f"PASS {net}: the split closes on the analysis's drop within {closure * 1000:.3f} mV")
            else:
                print(f"FAIL {net}: the split leaves {closure * 1000:.3f} mV of the analysis's drop at the bump")
                failed = True
        except InputError as error:
            print(f"FAIL {net}: {error}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
