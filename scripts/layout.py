import glob
import os
import re


class CheckError(Exception):
    pass


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    if os.environ.get("FLOW_HOME"):
        return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set")


def kit_lefs():
    lefs = sorted(glob.glob(os.path.join(platform_dir(), "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform_dir(), "lef", "fakeram*.lef")))
    if not lefs:
        raise CheckError(f"no cell LEF under {platform_dir()}/lef")
    return lefs


class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.kind = None
        self.pins = {}

    @property
    def is_block(self):
        return self.kind is not None and self.kind.startswith("BLOCK")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        master = None
        pin = None
        skipping = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and master is None:
                    name = words[1] if words[0] == "MACRO" else "SITE " + words[1]
                    master = masters.setdefault(name, Master(name))
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and master.name.split()[-1] == words[1]:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for master in masters.values():
        if master.width is None:
            raise CheckError(f"LEF macro {master.name} has no SIZE")
    return masters


# DEF orientations as a transform of a point about the origin
TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
ROTATED = {"W", "E", "FW", "FE"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.direction = None
        self.layer = None
        self.box = None


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}

    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no rows")
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def _statements(lines):
    text = " ".join(lines)
    return [part.split() for part in re.split(r"\s;\s|\s;$", text) if part.strip()]


def read_def(path, masters=None):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    design = Design()
    sections = {}
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == current:
                    current = None
                else:
                    sections[current].append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                current = words[0]
                sections[current] = []
            elif words[0] == "DESIGN":
                design.name = words[1]
            elif words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    raise CheckError(f"DIEAREA is not a rectangle: {line.strip()}")
                design.die = tuple(numbers)
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy
                try:
                    site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
                except (IndexError, ValueError):
                    raise CheckError(f"unreadable row: {line.strip()}")
                design.rows.append([x, y, x + count * step, y, site])
    for required in ("COMPONENTS", "PINS"):
        if required not in sections:
            raise CheckError(f"{path} has no {required} section")
    if design.units is None or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")

    # a row is one site high
    for row in design.rows if masters is not None else []:
        site = masters.get("SITE " + row[4])
        if site is None:
            raise CheckError(f"no LEF for the site {row[4]}")
        row[3] = row[1] + round(site.height * design.units)
    design.rows = [tuple(r[:4]) for r in design.rows]

    for words in _statements(sections["COMPONENTS"]):
        if words[0] != "-":
            raise CheckError(f"unreadable component: {' '.join(words[:6])}")
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
        component = Component(name, master, status, x, y, orient)
        if masters is not None:
            if master not in masters:
                raise CheckError(f"no LEF for {master} ({name})")
            if status is not None:
                cell = masters[master]
                width = round(cell.width * design.units)
                height = round(cell.height * design.units)
                if orient in ROTATED:
                    width, height = height, width
                component.box = (x, y, x + width, y + height)
        design.components[name] = component

    for words in _statements(sections["PINS"]):
        if words[0] != "-":
            raise CheckError(f"unreadable pin: {' '.join(words[:6])}")
        pin = Pin(words[1])
        rect = None
        place = None
        for index, word in enumerate(words):
            if word == "USE":
                pin.use = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "LAYER" and rect is None:
                pin.layer = words[index + 1]
                numbers = [w for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                rect = [int(n) for n in numbers[:4]]
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if rect is not None and place is not None:
            transform = TRANSFORMS[place[2]]
            corners = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
            xs = [place[0] + c[0] for c in corners]
            ys = [place[1] + c[1] for c in corners]
            pin.box = (min(xs), min(ys), max(xs), max(ys))
        design.pins[pin.name] = pin

    for words in _statements(sections.get("NETS", [])):
        if words[0] != "-":
            raise CheckError(f"unreadable net: {' '.join(words[:6])}")
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                break
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design.nets[words[1]] = connections
    return design


def edge_of(box, die):
    edges = []
    if box[0] <= die[0]:
        edges.append("west")
    if box[2] >= die[2]:
        edges.append("east")
    if box[1] <= die[1]:
        edges.append("south")
    if box[3] >= die[3]:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def suffix_number(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None
