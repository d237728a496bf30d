#!/usr/bin/env python3
"""ECO 1's netlist edits on the base's routed slice.

usage: eco1_edits.py BASE.def ECO_SYNTH.v EDITS.tcl

The label walker's nets are found by what they compute. The stage-2 header registers
that feed the walker are driven with random and aimed headers, every net that depends
on them alone is simulated from the cells' Liberty functions, and each net is matched
against the walker's found decision, each position's first-indicator select and the
zero terms of each entry's label bits. The edits build the new decision beside the
latest select: a NOR of each position's inverted select and its entry's reserved term,
joined by NOR4s, takes the old decision's place at its roots, and the key's label part
in bits 3:0 is forced to its idle value without an entropy label (a reserved label is
zero in bits 19:4). The edited netlist is then simulated against the synthesis of the
changed RTL on every key bit, and any difference stops the script. Writes the edit list
that flow/ecmp_slice/eco1.tcl applies.
"""

import functools
import glob
import gzip
import os
import random
import re
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import CheckError, kit_lefs, platform_dir, read_def, read_lefs  # noqa: E402
from netlist import read_verilog  # noqa: E402

VECTORS = 8192
MASK = (1 << VECTORS) - 1
SEED = 1

COUNT_LSB = 9
COUNT_WIDTH = 4
ENTRY_LSB = 13
ENTRY_WIDTH = 32
ENTRIES = 8
LABEL_WIDTH = 20
INDICATOR = 7
RESERVED_BITS = 4
KEY_WIDTH = 320

# a zero detect whose group lies farther than this from the new decision drives its wire
# through a buffer; the old decision's root loads within reach of the new one, and no more
# of them than this, take it without a buffer
DETECT_REACH_UM = 6.0
ROOT_REACH_UM = 8.0
ROOT_DIRECT_LOADS = 4
# positions whose selects come latest, joined beside the new decision
LATE_POSITION = 3

SPARE_PREFIX = "spare_"
TIE_CELLS = ("TIELO", "TIEHI")


# cell functions from the kit's Liberty, pin directions from the LEF
def liberty_files():
    names = os.environ.get("SS_LIBS", "").split()
    if not names:
        names = sorted(glob.glob(os.path.join(platform_dir(), "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not names:
        raise CheckError("no SS Liberty found")
    return names


def read_cells(names, masters):
    functions = {}
    for path in liberty_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in names or name in functions:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            functions[name] = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end(): pin.end() + 4000].split("\n    pin")[0]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", tail)
                if function:
                    functions[name][pin.group(1)] = function.group(1)
    cells = {}
    for name in names:
        if name not in masters:
            raise CheckError(f"no LEF for {name}")
        cells[name] = {pin: (direction.lower(), functions.get(name, {}).get(pin))
                       for pin, direction in masters[name].pins.items()}
    return cells


@functools.lru_cache(maxsize=None)
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


def plain(name):
    return name.replace("\\", "").strip()


class Graph:
    def __init__(self, masters_of, connections, cells):
        # masters_of: instance -> master; connections: (instance, pin) -> net
        self.masters = masters_of
        self.cells = cells
        self.pin_net = dict(connections)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        self.pins_of = {}
        for (instance, pin), net in self.pin_net.items():
            self.pins_of.setdefault(instance, []).append(pin)
            direction = self.cells[self.masters[instance]].get(pin, (None, None))[0]
            if direction == "output":
                self.driver[net] = (instance, pin)
            elif direction == "input":
                self.loads.setdefault(net, []).append((instance, pin))

    def inputs(self, instance):
        master = self.masters[instance]
        return [p for p, (d, _) in self.cells[master].items() if d == "input"]

    def outputs(self, instance):
        master = self.masters[instance]
        return [p for p, (d, _) in self.cells[master].items() if d == "output"]

    def function(self, instance, pin):
        return self.cells[self.masters[instance]][pin][1]

    def is_register(self, instance):
        return any("IQ" in (f or "") for _, f in self.cells[self.masters[instance]].values())

    def registers(self, pattern):
        return [i for i in self.masters if self.is_register(i) and re.fullmatch(pattern, plain(i))]


def def_graph(path, masters):
    design = read_def(path, masters)
    used = {design.components[i].master for net in design.nets.values() for i, _ in net if i != "PIN"}
    cells = read_cells(used, masters)
    connections = {(i, p): net for net, pins in design.nets.items() for i, p in pins if i != "PIN"}
    masters_of = {name: c.master for name, c in design.components.items() if c.master in cells}
    graph = Graph(masters_of, connections, cells)
    graph.design = design
    return graph


def verilog_graph(path, masters, top):
    module = read_verilog([path])[top]
    used = {i.master for i in module.instances}
    cells = read_cells(used, masters)
    alias = {}
    for left, right in module.assigns:
        alias[left] = right
    connections = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                connections[(instance.name, pin)] = alias.get(bits[0], bits[0])
    graph = Graph({i.name: i.master for i in module.instances}, connections, cells)
    graph.ports = set(module.direction)
    return graph


def named_value(name, salt=""):
    # the same random value for a register or port of the same name in both netlists
    rng = random.Random(zlib.crc32((salt + plain(name)).encode()))
    return rng.getrandbits(VECTORS)


def simulate(graph, sources, targets):
    # sources: net -> value for register outputs and ports; cells evaluated on demand
    values = dict(sources)

    def value(net):
        if net in values:
            return values[net]
        if isinstance(net, str) and net.startswith("1'b"):
            values[net] = MASK if net.endswith("1") else 0
            return values[net]
        driver = graph.driver.get(net)
        if driver is None:
            values[net] = named_value(net, "port:")
            return values[net]
        instance, pin = driver
        function = graph.function(instance, pin)
        if graph.is_register(instance) or function is None:
            raise CheckError(f"net {net} reaches {instance} ({graph.masters[instance]}) without a value")
        variables = {}
        for input_pin in graph.inputs(instance):
            if input_pin in function:
                variables[input_pin] = value(graph.pin_net[(instance, input_pin)])
        values[net] = eval(compile_function(function), {}, {"v": variables}) & MASK
        return values[net]

    sys.setrecursionlimit(100000)
    return {net: value(net) for net in targets}


# the walker's inputs, random and aimed headers, and its decisions
def header_bit(name):
    match = re.fullmatch(r"header_s2\[(\d+)\]\$_DFF_P_", plain(name))
    return int(match.group(1)) if match else None


def label_position(entry, bit):
    return ENTRY_LSB + ENTRY_WIDTH * entry + bit


def walker_bits():
    bits = list(range(COUNT_LSB, COUNT_LSB + COUNT_WIDTH))
    for entry in range(ENTRIES):
        bits += [label_position(entry, bit) for bit in range(LABEL_WIDTH)]
    return bits


def random_headers():
    # indicators, reserved values, labels with one or two high bits among 19:4, and
    # random labels, so that a partial zero detect cannot pass for a whole one
    rng = random.Random(SEED)
    values = {bit: 0 for bit in walker_bits()}
    for vector in range(VECTORS):
        count = rng.randrange(16)
        for entry in range(ENTRIES):
            draw = rng.random()
            if draw < 0.35:
                label = INDICATOR
            elif draw < 0.55:
                label = rng.randrange(1 << RESERVED_BITS)
            elif draw < 0.8:
                label = 1 << rng.randrange(RESERVED_BITS, LABEL_WIDTH) | rng.randrange(1 << RESERVED_BITS)
            elif draw < 0.9:
                label = 1 << rng.randrange(RESERVED_BITS, LABEL_WIDTH) | 1 << rng.randrange(RESERVED_BITS, LABEL_WIDTH)
            else:
                label = rng.randrange(1 << LABEL_WIDTH)
            for bit in range(LABEL_WIDTH):
                if label >> bit & 1:
                    values[label_position(entry, bit)] |= 1 << vector
        for bit in range(COUNT_WIDTH):
            if count >> bit & 1:
                values[COUNT_LSB + bit] |= 1 << vector
    return values


def decisions(values):
    count = [values[COUNT_LSB + bit] for bit in range(COUNT_WIDTH)]

    def count_above(limit):
        above = 0
        equal = MASK
        for bit in reversed(range(COUNT_WIDTH)):
            if limit >> bit & 1:
                equal &= count[bit]
            else:
                above |= equal & count[bit]
                equal &= ~count[bit] & MASK
        return above

    hits = []
    for position in range(ENTRIES - 1):
        hit = count_above(position + 1)
        for bit in range(LABEL_WIDTH):
            value = values[label_position(position, bit)]
            hit &= value if INDICATOR >> bit & 1 else ~value & MASK
        hits.append(hit)
    selects = []
    before = 0
    for hit in hits:
        selects.append(hit & ~before & MASK)
        before |= hit
    return before, selects


def walker_signatures(graph, values):
    # every net that depends on the walker's registers alone, with its support
    signature = {}
    support = {}
    for instance in graph.masters:
        bit = header_bit(instance)
        if bit is not None and bit in values:
            for pin in graph.outputs(instance):
                net = graph.pin_net.get((instance, pin))
                if net is not None:
                    inverted = graph.function(instance, pin) == "IQN"
                    signature[net] = ~values[bit] & MASK if inverted else values[bit]
                    support[net] = frozenset([bit])
    state = {}

    def visit(net):
        if net in signature:
            return True
        if net in state:
            return state[net]
        state[net] = False
        driver = graph.driver.get(net)
        if driver is None:
            return False
        instance, pin = driver
        function = graph.function(instance, pin)
        if function is None or graph.is_register(instance) or instance.startswith(SPARE_PREFIX):
            return False
        pins = [p for p in graph.inputs(instance) if p in function]
        nets = [graph.pin_net.get((instance, p)) for p in pins]
        if None in nets or not all([visit(n) for n in nets]):
            return False
        variables = {p: signature[n] for p, n in zip(pins, nets)}
        signature[net] = eval(compile_function(function), {}, {"v": variables}) & MASK
        support[net] = frozenset().union(*(support[n] for n in nets))
        state[net] = True
        return True

    for net in list(graph.driver):
        visit(net)
    return signature, support


def carriers(signature, target):
    # nets that carry the target (True) or its inverse (False)
    matching = {}
    for net, value in signature.items():
        if value == target:
            matching[net] = True
        elif value == ~target & MASK:
            matching[net] = False
    return matching


def roots(graph, matching):
    # carriers whose driver takes the target from no other carrier
    found = []
    for net, polarity in matching.items():
        instance, _ = graph.driver[net]
        if not any(graph.pin_net.get((instance, p)) in matching for p in graph.inputs(instance)):
            found.append((net, polarity))
    return sorted(found)


def zero_cover(signature, support, values, entry):
    # nets that are 1 exactly when a set of the entry's label bits 19:4 is all zero, read
    # from the bits they depend on, largest first; a register's QN covers its own bit
    wanted = {label_position(entry, bit) for bit in range(RESERVED_BITS, LABEL_WIDTH)}
    candidates = []
    for net, bits in support.items():
        if not bits or not bits <= wanted:
            continue
        expected = MASK
        for bit in bits:
            expected &= ~values[bit] & MASK
        if signature[net] == expected:
            candidates.append((len(bits), net, bits))
    cover = []
    left = set(wanted)
    for size, net, bits in sorted(candidates, key=lambda c: (-c[0], c[1])):
        if bits <= left:
            cover.append(net)
            left -= bits
    if left:
        raise CheckError(f"entry {entry}: label bits {sorted(left)} have no zero-detect net")
    return cover


def reaches(graph, net, stops):
    # whether the combinational fanout of net reaches one of the stop nets
    seen = set()
    front = [net]
    while front:
        current = front.pop()
        for instance, _ in graph.loads.get(current, []):
            if graph.is_register(instance):
                continue
            for pin in graph.outputs(instance):
                out = graph.pin_net.get((instance, pin))
                if out is None or out in seen:
                    continue
                if out in stops:
                    return True
                seen.add(out)
                front.append(out)
    return False


class Spares:
    def __init__(self, graph):
        self.graph = graph
        self.free = {}
        design = graph.design
        for name, component in design.components.items():
            if not name.startswith(SPARE_PREFIX) or component.box is None or name not in graph.masters:
                continue
            tied = all(self.tied(graph.pin_net.get((name, pin))) for pin in graph.inputs(name))
            unused = all(not graph.loads.get(graph.pin_net.get((name, pin)), [])
                         for pin in graph.outputs(name))
            if tied and unused and not graph.is_register(name):
                kind = component.master.split("_ASAP7")[0]
                self.free.setdefault(kind, []).append(name)
        self.used = []
        self.held = {}

    def tied(self, net):
        driver = self.graph.driver.get(net)
        return driver is not None and self.graph.masters[driver[0]].startswith(TIE_CELLS)

    def take(self, kind, near, group=None):
        names = [n for n in self.free.get(kind, []) if group is None or group_of(n) == group]
        if not names:
            raise CheckError(f"no free spare {kind}" + (f" in group {group}" if group else ""))
        best = min(names, key=lambda n: distance(centre(self.graph, n), near))
        self.free[kind].remove(best)
        self.used.append(best)
        return best

    def groups(self):
        result = {}
        for kind, names in self.free.items():
            for name in names:
                result.setdefault(group_of(name), {}).setdefault(kind, []).append(name)
        return result

    def group_centre(self, group):
        names = [n for kind in self.groups().get(group, {}).values() for n in kind] + \
            [n for n in self.used if group_of(n) == group]
        points = [centre(self.graph, n) for n in names]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def groups_by_distance(self, needs, near):
        groups = self.groups()
        fits = [g for g, kinds in groups.items() if all(len(kinds.get(k, [])) >= n for k, n in needs.items())]
        return sorted(fits, key=lambda g: distance(self.group_centre(g), near))

    def hold(self, group, needs):
        # keep cells of a group out of reach until release
        for kind, count in needs.items():
            names = [n for n in self.free.get(kind, []) if group_of(n) == group][:count]
            if len(names) < count:
                raise CheckError(f"group {group} has fewer than {count} free {kind}")
            for name in names:
                self.free[kind].remove(name)
                self.held.setdefault(group, []).append((kind, name))

    def release(self, group):
        for kind, name in self.held.pop(group, []):
            self.free[kind].append(name)

    def nearest_kind(self, kinds, near):
        choices = [(distance(centre(self.graph, n), near), kind) for kind in kinds for n in self.free.get(kind, [])]
        if not choices:
            raise CheckError(f"no free spare of {', '.join(kinds)}")
        return min(choices)[1]

    def group_near(self, needs, near):
        # the nearest group that still has the cells that a detect needs
        groups = {}
        for kind, names in self.free.items():
            for name in names:
                groups.setdefault(group_of(name), {}).setdefault(kind, []).append(name)
        fits = [g for g, kinds in groups.items() if all(len(kinds.get(k, [])) >= n for k, n in needs.items())]
        if not fits:
            raise CheckError(f"no spare group has {needs}")
        return min(fits, key=lambda g: distance(centre(self.graph, groups[g][next(iter(needs))][0]), near))


def group_of(name):
    # spare_<group>_<kind>_<n>
    return plain(name).split("_")[1]


def centre(graph, instance):
    box = graph.design.components[instance].box
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Editor:
    def __init__(self, graph, spares):
        self.graph = graph
        self.spares = spares
        self.edits = []
        self.pin_net = dict(graph.pin_net)

    def net(self, name):
        self.edits.append(("net", name))
        return name

    def move(self, instance, pin, net):
        if self.pin_net.get((instance, pin)) is not None:
            self.edits.append(("disconnect", instance, pin))
        self.edits.append(("connect", instance, pin, net))
        self.pin_net[(instance, pin)] = net

    def gate(self, kind, inputs, output, near, group=None):
        name = self.spares.take(kind, near, group)
        pins = self.graph.inputs(name)
        if len(inputs) > len(pins):
            raise CheckError(f"{kind} has {len(pins)} inputs, {len(inputs)} asked")
        inputs = inputs + [inputs[-1]] * (len(pins) - len(inputs))
        for pin, net in zip(pins, inputs):
            self.move(name, pin, net)
        self.move(name, self.graph.outputs(name)[0], output)
        return name

    def centre_of(self, nets, pins=(), drivers=False):
        points = [centre(self.graph, i) for i, _ in pins]
        for net in nets:
            ends = [self.graph.driver[net]] if drivers else self.graph.loads.get(net, []) + [self.graph.driver[net]]
            for instance, _ in ends:
                points.append(centre(self.graph, instance))
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def safe(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", plain(name))


def plan_edits(graph, values):
    signature, support = walker_signatures(graph, values)
    found, selects = decisions(values)
    print(f"eco1: {len(signature)} nets depend on the walker's registers alone")

    found_carriers = carriers(signature, found)
    found_roots = roots(graph, found_carriers)
    if not found_roots:
        raise CheckError("no net carries the found decision")
    print("eco1: found on " + ", ".join(f"{n} ({'true' if p else 'inverted'})" for n, p in found_roots))
    select_carriers = []
    for position, select in enumerate(selects):
        matching = carriers(signature, select)
        if not matching:
            raise CheckError(f"no net carries the select of position {position}")
        select_carriers.append(matching)
        names = ", ".join(f"{n} ({'true' if p else 'inverted'})" for n, p in sorted(matching.items()))
        print(f"eco1: position {position}: select on {names}")
    decision_nets = set(found_carriers)
    for matching in select_carriers:
        decision_nets |= set(matching)

    spares = Spares(graph)
    print("eco1: free spares " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(spares.free.items())))
    editor = Editor(graph, spares)

    def key_loads(net, tree, follow):
        # the loads that build key bits; the rest feed the walker's own decisions. the
        # carrier's own buffers and inverters are left out, or, with follow, taken along
        keep, move = [], []
        for instance, pin in graph.loads.get(net, []):
            outputs = [graph.pin_net.get((instance, p)) for p in graph.outputs(instance)]
            if any(o in tree for o in outputs):
                if follow:
                    move.append((instance, pin))
                continue
            if any(o in decision_nets or reaches(graph, o, decision_nets) for o in outputs if o is not None):
                keep.append((instance, pin))
            else:
                move.append((instance, pin))
        return keep, move

    # the select of the last position comes latest, so the new decision is built beside it:
    # the groups nearest to it are taken first, for the decision's own gates
    last = sorted(select_carriers[-1].items(), key=lambda item: item[1])[0][0]
    hub = editor.centre_of([last], drivers=True)
    print(f"eco1: the new decision beside {plain(graph.driver[last][0])} at ({hub[0] / graph.design.units:.1f}, {hub[1] / graph.design.units:.1f}) um")
    near_hub = spares.groups_by_distance({"NOR4xp25": 1}, hub)
    if len(near_hub) < 2:
        raise CheckError("fewer than two spare groups with a free NOR4 near the walker")
    first, second = near_hub[:2]
    late_none = editor.net("eco1_found_none_late")
    early_none = editor.net("eco1_found_none_early")
    spares.hold(first, {"NOR4xp25": 1, "NAND2xp5": 1, "AND2x2": 1, "NOR2x1": 1, "AOI22xp5": 1, "BUFx2": 1})
    spares.hold(second, {"NOR4xp25": 1, "NOR2x1": 1, "AOI22xp5": 1, "BUFx2": 1})

    # zero detect of each label entry's bits 19:4, as 1 when reserved, in the group nearest
    # to the nets that it reads, the last entries first: up to four nets in a NAND4 and an
    # inverter, more in NAND4s joined by the NOR4. a detect far from the decision drives its
    # wire through the group's buffer
    zero_nets = [None] * (ENTRIES - 1)
    for position in reversed(range(ENTRIES - 1)):
        entry = position + 1
        cover = zero_cover(signature, support, values, entry)
        near = editor.centre_of(cover, drivers=True)
        parts = [cover[i:i + 4] for i in range(0, len(cover), 4)]
        if len(parts) > 4:
            raise CheckError(f"entry {entry}: {len(cover)} nets in the zero cover")
        needs = {"NAND4xp25": len(parts)}
        needs.update({"NOR4xp25": 1} if len(parts) > 1 else {"INVx1": 1})
        group = spares.group_near(needs, near)
        far = distance(spares.group_centre(group), hub) > DETECT_REACH_UM * graph.design.units
        if far:
            needs["BUFx2"] = 1
            group = spares.group_near(needs, near)
        nonzero = []
        for index, part in enumerate(parts):
            nonzero.append(editor.net(f"eco1_entry{entry}_nonzero{index}"))
            editor.gate("NAND4xp25", part, nonzero[-1], near, group)
        joined = editor.net(f"eco1_entry{entry}_zero")
        editor.gate("NOR4xp25" if len(parts) > 1 else "INVx1", nonzero, joined, near, group)
        if far:
            zero_nets[position] = editor.net(f"eco1_entry{entry}_reserved")
            editor.gate("BUFx2", [joined], zero_nets[position], near, group)
        else:
            zero_nets[position] = joined
        print(f"eco1: entry {entry}: bits 19:4 zero from {len(cover)} nets in group {group}"
              f"{' through its buffer' if far else ''} ({', '.join(plain(n) for n in cover)})")

    # each position's unreserved select for the decision, a NOR of its inverted select and
    # the entry's reserved term, from a NOR2 or an AOI22 with its inputs paired, beside the
    # decision; the NOR4s join them, the latest positions (3 to 6) in the group of the
    # decision's last gates
    spares.release(first)
    spares.release(second)
    goods = []
    for position, matching in enumerate(select_carriers):
        join = first if position >= LATE_POSITION else second
        beside = spares.group_centre(join)
        inverted = [net for net, polarity in matching.items() if not polarity]
        if inverted:
            source = min(inverted, key=lambda n: distance(editor.centre_of([n], drivers=True), beside))
        else:
            source = editor.net(f"eco1_select{position}_inverted")
            editor.gate("INVx1", [roots(graph, matching)[0][0]], source, beside)
        good = editor.net(f"eco1_found_good{position}")
        kind = spares.nearest_kind(("NOR2x1", "AOI22xp5"), beside)
        editor.gate(kind, [source, source, zero_nets[position], zero_nets[position]] if kind == "AOI22xp5"
                    else [source, zero_nets[position]], good, beside)
        goods.append(good)
    editor.gate("NOR4xp25", goods[LATE_POSITION:], late_none, hub, first)
    # the early positions' NOR4 drives only inside its group, and the buffer the wire
    early_joined = editor.net("eco1_found_none_early_joined")
    editor.gate("NOR4xp25", goods[:LATE_POSITION], early_joined, hub, second)
    editor.gate("BUFx2", [early_joined], early_none, hub, second)
    new_found = {
        True: editor.net("eco1_found"),
        False: editor.net("eco1_found_inverted"),
    }
    editor.gate("NAND2xp5", [late_none, early_none], new_found[True], hub, first)
    editor.gate("AND2x2", [late_none, early_none], new_found[False], hub, first)

    # a reserved label is zero in bits 19:4, so the key's label part can differ from the
    # changed RTL's only in bits 3:0: those the key check finds are forced to their idle
    # value by the new decision beside their loads (gate_labels)

    # the old decision's roots: loads beside the new decision take it directly, others
    # through a buffer of their own beside them
    moves = {root: key_loads(root, found_carriers, True) for root, _ in found_roots}
    for root, polarity in found_roots:
        keep, move = moves[root]
        if not move:
            continue
        where = editor.centre_of([], move)
        if distance(where, hub) <= ROOT_REACH_UM * graph.design.units and len(move) <= ROOT_DIRECT_LOADS:
            copy = new_found[polarity]
            how = "directly"
        else:
            copy = editor.net(f"eco1_found_{safe(root)}")
            editor.gate("BUFx2", [new_found[polarity]], copy, where)
            how = "through a buffer"
        for instance, pin in move:
            editor.move(instance, pin, copy)
        print(f"eco1: found: {len(move)} loads of {plain(root)} on the new decision {how}, {len(keep)} kept")
    editor.found = (found_roots[0][0], found_roots[0][1], new_found, hub)
    editor.signature = signature
    editor.support = support
    editor.carriers = decision_nets
    return editor


def gate_labels(editor, bits, key_nets, values):
    # key bits whose label part takes no gated select: the walker's last net ahead of the
    # key is forced to its value without a select whenever the new decision is low
    graph = editor.graph
    signature = editor.signature
    found_net, found_true, new_found, near = editor.found
    found = signature[found_net] if found_true else ~signature[found_net] & MASK
    counts = set(range(COUNT_LSB, COUNT_LSB + COUNT_WIDTH))
    gated = 0
    # the forced label nets stand beside the walker: they take the new decision through a
    # buffer of their own, off the old decision's roots
    copies = {}
    for bit in bits:
        boundary = []
        for net in cone(graph, key_nets[bit]):
            # the label's part depends on the label count, through the selects
            if net not in signature or net in editor.carriers or not editor.support[net] & counts:
                continue
            idle = signature[net] & ~found & MASK
            if idle not in (0, ~found & MASK):
                continue
            loads = [(i, p) for i, p in graph.loads.get(net, [])
                     if not i.startswith(SPARE_PREFIX) and editor.pin_net.get((i, p)) == net
                     and not any(graph.pin_net.get((i, o)) in signature for o in graph.outputs(i))]
            if loads:
                boundary.append((net, loads))
        if not boundary:
            raise CheckError(f"key bit {bit}: no label net to gate")
        for net, loads in boundary:
            # without an entropy label the net already holds its idle value, so the new
            # decision alone can force it
            idle = signature[net] & ~found & MASK
            if idle == ~found & MASK:
                kind, inputs = "OR2x2", [net, new_found[False]]
            else:
                kind, inputs = "AND2x2", [net, new_found[True]]
            gated_net = editor.net(f"eco1_label_{safe(net)}")
            polarity = kind == "AND2x2"
            if polarity not in copies:
                copies[polarity] = editor.net(f"eco1_found_labels{'' if polarity else '_inverted'}")
                editor.gate("BUFx2", [new_found[polarity]], copies[polarity], editor.centre_of([], loads))
            inputs = [net, copies[polarity]]
            editor.gate(kind, inputs, gated_net, editor.centre_of([], loads))
            for instance, pin in loads:
                editor.move(instance, pin, gated_net)
            gated += 1
            print(f"eco1: key bit {bit}: label net {plain(net)} forced without an entropy label ({kind})")
    return gated


def key_check(base, edited_connections, reference, values):
    # every key bit of the edited netlist against the changed RTL's synthesis
    edited = Graph(base.masters, edited_connections, base.cells)

    def sources(graph):
        result = {}
        for instance in graph.masters:
            if not graph.is_register(instance):
                continue
            bit = header_bit(instance)
            value = values[bit] if bit is not None and bit in values else named_value(instance)
            for pin in graph.outputs(instance):
                net = graph.pin_net.get((instance, pin))
                if net is not None:
                    result[net] = ~value & MASK if graph.function(instance, pin) == "IQN" else value
        return result

    def key_nets(graph):
        nets = {}
        for instance in graph.registers(r"key_s3\[\d+\]\$_DFF_P_"):
            bit = int(re.search(r"\[(\d+)\]", plain(instance)).group(1))
            nets[bit] = graph.pin_net[(instance, "D")]
        return nets

    ours = key_nets(edited)
    theirs = key_nets(reference)
    if set(ours) != set(theirs) or len(ours) < KEY_WIDTH - 8:
        raise CheckError(f"key registers differ: {len(ours)} in the layout, {len(theirs)} in the synthesis")
    mine = simulate(edited, sources(edited), list(ours.values()))
    golden = simulate(reference, sources(reference), list(theirs.values()))
    wrong = {}
    for bit in sorted(ours):
        difference = mine[ours[bit]] ^ golden[theirs[bit]]
        if difference:
            wrong[bit] = (difference & -difference).bit_length() - 1
    return len(ours), wrong, ours


def cone(graph, net):
    # combinational fan-in of a net
    seen = set()
    front = [net]
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = graph.driver.get(current)
        if driver is None or graph.is_register(driver[0]):
            continue
        front += [graph.pin_net[(driver[0], p)] for p in graph.inputs(driver[0]) if (driver[0], p) in graph.pin_net]
    return seen


def main():
    if len(sys.argv) != 4:
        print("usage: eco1_edits.py BASE.def ECO_SYNTH.v EDITS.tcl")
        return 2
    base_def, synth, out = sys.argv[1:]
    masters = read_lefs(kit_lefs())
    base = def_graph(base_def, masters)
    values = random_headers()
    editor = plan_edits(base, values)

    reference = verilog_graph(synth, masters, "ecmp_slice")
    compared, wrong, key_nets = key_check(base, editor.pin_net, reference, values)
    if wrong:
        gate_labels(editor, sorted(wrong), key_nets, values)
        compared, wrong, key_nets = key_check(base, editor.pin_net, reference, values)
    if wrong:
        first = min(wrong)
        raise CheckError(f"the edited netlist differs from the changed RTL in key bits {sorted(wrong)[:8]}, "
                         f"first bit {first} in header {wrong[first]}")
    print(f"eco1: the edited netlist equals the changed RTL's synthesis on {compared} key registers in {VECTORS} headers; "
          f"{len(editor.spares.used)} spares")

    with open(out, "w") as stream:
        stream.write(f"# generated by scripts/eco1_edits.py from {base_def}\n")
        stream.write("set eco_edits {\n")
        for edit in editor.edits:
            stream.write("  {" + " ".join("{" + str(word) + "}" for word in edit) + "}\n")
        stream.write("}\n")
        stream.write("set eco_spares {" + " ".join("{" + name + "}" for name in editor.spares.used) + "}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"eco1: {error}")
        sys.exit(1)
