#!/usr/bin/env python3
"""ECO 1's netlist edits on the base's routed slice.

usage: eco1_edits.py BASE.def EDITS.tcl

The label walker's nets are found by what they compute: the stage-2 header registers
that feed the walker are driven with random headers, every net that depends on them
alone is simulated from the cells' Liberty functions, and each net is matched against
the walker's decisions (entropy label found, the first indicator at each position) and
against zero detects of label bits. The edits then put each position's select and the
found decision behind spare gates, so that a reserved label below the first indicator
reads as no entropy label. Writes the edit list that flow/ecmp_slice/eco1.tcl applies.
"""

import functools
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import CheckError, kit_lefs, platform_dir, read_def, read_lefs  # noqa: E402

VECTORS = 4096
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

SPARE_PREFIX = "spare_"


# cell functions from the kit's Liberty
def liberty_files():
    names = os.environ.get("SS_LIBS", "").split()
    if not names:
        names = sorted(glob.glob(os.path.join(platform_dir(), "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not names:
        raise CheckError("no SS Liberty found")
    return names


def read_functions(names, masters):
    # pin directions from the LEF, output functions from Liberty where it has the cell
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
        cells[name] = {pin: (direction.lower(), functions.get(name, {}).get(pin))
                       for pin, direction in masters[name].pins.items()}
    return cells


@functools.lru_cache(maxsize=None)
def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression.strip(), text, "eval")


# the walker's inputs and its reference decisions
def header_bit(name):
    match = re.fullmatch(r"header_s2\\?\[(\d+)\\?\]\$_DFF_P_", name)
    return int(match.group(1)) if match else None


def walker_bits():
    bits = list(range(COUNT_LSB, COUNT_LSB + COUNT_WIDTH))
    for entry in range(ENTRIES):
        bits += [ENTRY_LSB + ENTRY_WIDTH * entry + bit for bit in range(LABEL_WIDTH)]
    return bits


def random_headers():
    rng = random.Random(SEED)
    values = {bit: 0 for bit in walker_bits()}
    for vector in range(VECTORS):
        count = rng.randrange(16)
        labels = []
        for entry in range(ENTRIES):
            draw = rng.random()
            if draw < 0.4:
                label = INDICATOR
            elif draw < 0.7:
                label = rng.randrange(1 << RESERVED_BITS)
            else:
                label = rng.randrange(1 << LABEL_WIDTH)
            labels.append(label)
        for bit in range(COUNT_WIDTH):
            if count >> bit & 1:
                values[COUNT_LSB + bit] |= 1 << vector
        for entry, label in enumerate(labels):
            for bit in range(LABEL_WIDTH):
                if label >> bit & 1:
                    values[ENTRY_LSB + ENTRY_WIDTH * entry + bit] |= 1 << vector
    return values


def label_bit(values, entry, bit):
    return values[ENTRY_LSB + ENTRY_WIDTH * entry + bit]


def decisions(values):
    count = [values[COUNT_LSB + bit] for bit in range(COUNT_WIDTH)]

    def count_above(limit):
        # count > limit, bit-serially over the vectors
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
            value = label_bit(values, position, bit)
            hit &= value if INDICATOR >> bit & 1 else ~value & MASK
        hits.append(hit)
    selects = []
    before = 0
    for hit in hits:
        selects.append(hit & ~before & MASK)
        before |= hit
    zeros = []
    for position in range(ENTRIES - 1):
        zero = MASK
        for bit in range(RESERVED_BITS, LABEL_WIDTH):
            zero &= ~label_bit(values, position + 1, bit) & MASK
        zeros.append(zero)
    return before, selects, zeros


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                master = design.components[instance].master
                direction = cells[master].get(pin, (None, None))[0]
                self.pin_net[(instance, pin)] = net
                if direction == "output":
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design.components[instance].master

    def centre(self, instance):
        box = self.design.components[instance].box
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def simulate(netlist, values):
    # walker nets: driven through combinational cells from the walker's registers alone
    signature = {}
    for (instance, pin), net in netlist.pin_net.items():
        bit = header_bit(instance)
        if bit is not None and pin == "QN" and bit in values:
            signature[net] = ~values[bit] & MASK
    state = {}

    def visit(net):
        if net in signature or state.get(net) == "done":
            return net in signature
        if state.get(net) == "open":
            return False
        state[net] = "open"
        driver = netlist.driver.get(net)
        result = False
        if driver is not None:
            instance, pin = driver
            master = netlist.master(instance)
            function = netlist.cells[master][pin][1]
            if function and not instance.startswith(SPARE_PREFIX) and "IQ" not in function:
                inputs = [p for p, (direction, _) in netlist.cells[master].items() if direction == "input"]
                nets = [netlist.pin_net.get((instance, p)) for p in inputs]
                if all(n is not None for n in nets) and all([visit(n) for n in nets]):
                    variables = {p: signature[n] for p, n in zip(inputs, nets)}
                    signature[net] = eval(compile_function(function), {}, {"v": variables}) & MASK
                    result = True
        state[net] = "done"
        return result

    for net in list(netlist.driver):
        visit(net)
    return signature


def roots(netlist, signature, target):
    # nets that carry the target, or its inverse, whose driver takes it from no other such net
    matching = {net: polarity for net, value in signature.items()
                for polarity, wanted in ((True, target), (False, ~target & MASK)) if value == wanted}
    found = []
    for net, polarity in matching.items():
        instance, pin = netlist.driver[net]
        master = netlist.master(instance)
        inputs = [netlist.pin_net.get((instance, p)) for p, (d, _) in netlist.cells[master].items() if d == "input"]
        if not any(n in matching for n in inputs):
            found.append((net, polarity))
    return sorted(found)


def zero_cover(netlist, signature, values, entry):
    # nets that are 1 exactly when a set of the entry's label bits 4 to 19 is all zero,
    # largest first, until the bits are covered; a register's QN covers its own bit
    wanted = set(range(RESERVED_BITS, LABEL_WIDTH))
    candidates = []
    for net, value in signature.items():
        if value == 0 or value == MASK:
            continue
        covered = set()
        for bit in wanted:
            zero = ~label_bit(values, entry, bit) & MASK
            if value & ~zero & MASK == 0:
                covered.add(bit)
        if not covered:
            continue
        expected = MASK
        for bit in covered:
            expected &= ~label_bit(values, entry, bit) & MASK
        if value == expected:
            candidates.append((len(covered), net, frozenset(covered)))
    cover = []
    left = set(wanted)
    for size, net, bits in sorted(candidates, key=lambda c: (-c[0], c[1])):
        if bits <= left:
            cover.append(net)
            left -= bits
    if left:
        raise CheckError(f"entry {entry}: label bits {sorted(left)} have no zero-detect net")
    return cover


class Spares:
    def __init__(self, netlist):
        self.netlist = netlist
        self.free = {}
        for name, component in netlist.design.components.items():
            if name.startswith(SPARE_PREFIX) and component.box is not None:
                self.free.setdefault(component.master.split("_ASAP7")[0], []).append(name)
        self.used = []

    def take(self, kind, near):
        names = self.free.get(kind, [])
        if not names:
            raise CheckError(f"no free spare {kind}")
        best = min(names, key=lambda n: abs(self.netlist.centre(n)[0] - near[0]) + abs(self.netlist.centre(n)[1] - near[1]))
        names.remove(best)
        self.used.append(best)
        return best


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    base, out = sys.argv[1:]
    masters = read_lefs(kit_lefs())
    design = read_def(base, masters)
    used = {design.components[i].master for connections in design.nets.values() for i, _ in connections if i != "PIN"}
    cells = read_functions(used, masters)
    netlist = Netlist(design, cells)
    values = random_headers()
    signature = simulate(netlist, values)
    found, selects, zeros = decisions(values)
    print(f"eco1: {len(signature)} nets depend on the walker's registers alone")

    found_roots = roots(netlist, signature, found)
    if len(found_roots) != 1 or not found_roots[0][1]:
        raise CheckError(f"the found decision should have one root of true polarity, has {found_roots}")
    select_roots = []
    for position, select in enumerate(selects):
        position_roots = roots(netlist, signature, select)
        if not position_roots:
            raise CheckError(f"no net carries the select of position {position}")
        select_roots.append(position_roots)
        names = ", ".join(f"{n} ({'true' if p else 'inverted'})" for n, p in position_roots)
        print(f"eco1: position {position}: select on {names}")

    spares = Spares(netlist)
    edits = []

    def load_centre(nets):
        points = []
        for net in nets:
            pins = list(netlist.loads.get(net, []))
            if net in netlist.driver:
                pins.append(netlist.driver[net])
            points += [netlist.centre(i) for i, _ in pins if i in design.components]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def spare_gate(kind, inputs, near):
        name = spares.take(kind, near)
        master = netlist.master(name)
        pins = [p for p, (d, _) in cells[master].items() if d == "input"]
        if len(inputs) > len(pins):
            raise CheckError(f"{kind} has {len(pins)} inputs, {len(inputs)} asked")
        inputs = inputs + [inputs[-1]] * (len(pins) - len(inputs))
        for pin, net in zip(pins, inputs):
            edits.append(("disconnect", name, pin))
            edits.append(("connect", name, pin, net))
        output = [p for p, (d, _) in cells[master].items() if d == "output"][0]
        return name, output

    def new_net(name):
        edits.append(("net", name))
        return name

    def split(net):
        # the old driver moves to a net of its own, and the spare will drive the loads
        instance, pin = netlist.driver[net]
        source = new_net(f"eco1_{re.sub(r'[^A-Za-z0-9_]', '_', net)}_source")
        edits.append(("disconnect", instance, pin))
        edits.append(("connect", instance, pin, source))
        return source

    def output_to(name, output, net):
        edits.append(("disconnect", name, output))
        edits.append(("connect", name, output, net))

    # zero detect of each label entry's bits 4 to 19, as z (1 when reserved)
    zero_nets = []
    for position in range(ENTRIES - 1):
        entry = position + 1
        cover = zero_cover(netlist, signature, values, entry)
        print(f"eco1: entry {entry}: bits 4-19 zero on {', '.join(cover)}")
        near = load_centre(cover)
        parts = [cover[i:i + 4] for i in range(0, len(cover), 4)]
        if len(parts) > 4:
            raise CheckError(f"entry {entry}: {len(cover)} nets in the zero cover")
        nonzero = []
        for index, part in enumerate(parts):
            name, output = spare_gate("NAND4xp25", part, near)
            nonzero.append(new_net(f"eco1_entry{entry}_nonzero{index}"))
            output_to(name, output, nonzero[-1])
        if len(nonzero) == 1:
            name, output = spare_gate("INVx1", nonzero, near)
        else:
            name, output = spare_gate("NOR4xp25", nonzero, near)
        zero_nets.append(new_net(f"eco1_entry{entry}_reserved"))
        output_to(name, output, zero_nets[-1])
        print(f"eco1: entry {entry}: zero detect of bits 4-19 from {len(cover)} nets, {len(parts)} NAND4 and a {'INV' if len(nonzero) == 1 else 'NOR4'}")

    # each position's select: inverted selects take an OR with z, true ones an AND with not z
    gated = []
    for position, position_roots in enumerate(select_roots):
        for net, polarity in position_roots:
            near = load_centre([net])
            source = split(net)
            if polarity:
                name, output = spare_gate("INVx1", [zero_nets[position]], near)
                inverse = new_net(f"eco1_entry{position + 1}_unreserved")
                output_to(name, output, inverse)
                name, output = spare_gate("AND2x2", [source, inverse], near)
            else:
                name, output = spare_gate("OR2x2", [source, zero_nets[position]], near)
            output_to(name, output, net)
            gated.append((position, net, polarity))
        print(f"eco1: position {position}: select gated by entry {position + 1}'s zero detect")

    # found: an unreserved label below the first indicator, from the gated selects
    inverted = [next(net for p, net, polarity in gated if p == position and not polarity) for position in range(ENTRIES - 1)]
    near = load_centre([found_roots[0][0]])
    first, first_output = spare_gate("NAND4xp25", inverted[:4], near)
    low = new_net("eco1_found_low")
    output_to(first, first_output, low)
    second, second_output = spare_gate("NAND4xp25", inverted[4:], near)
    high = new_net("eco1_found_high")
    output_to(second, second_output, high)
    source = split(found_roots[0][0])
    name, output = spare_gate("OR2x2", [low, high], near)
    output_to(name, output, found_roots[0][0])
    print(f"eco1: found on {found_roots[0][0]} from the gated selects, {len(spares.used)} spares in all")

    with open(out, "w") as stream:
        stream.write(f"# generated by scripts/eco1_edits.py from {base}\n")
        stream.write("set eco_edits {\n")
        for edit in edits:
            stream.write("  {" + " ".join("{" + str(word) + "}" for word in edit) + "}\n")
        stream.write("}\n")
        stream.write("set eco_spares {" + " ".join("{" + name + "}" for name in spares.used) + "}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"eco1: {error}")
        sys.exit(1)
