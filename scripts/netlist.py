import glob
import os
import re

from layout import platform_dir

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise NetlistError(f"unreadable text {skipped.strip()[:40]!r}")
        token = match.group(0)
        found.append(token[1:] if token.startswith("\\") else token)
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unreadable text {text[position:].strip()[:40]!r}")
    return found


class _Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def skip_to(self, end=";"):
        while self.take() != end:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        # bits most significant first
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            count = int(width) if width else 32
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base]) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return [f"1'b{(number >> i) & 1}" for i in range(count - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            reader = _Reader(_tokens(stream.read()))
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    token = reader.take()
                    if token != ",":
                        module.ports.append(token)
                reader.take(")")
            reader.take(";")
            while True:
                token = reader.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                    span = reader.range()
                    while True:
                        name = reader.take()
                        if token in ("input", "output", "inout"):
                            module.direction[name] = token
                        if span is not None:
                            module.ranges[name] = span
                        if reader.take() == ";":
                            break
                elif token == "assign":
                    left = reader.expression(module)
                    reader.take("=")
                    right = reader.expression(module)
                    reader.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                    module.assigns += list(zip(left, right))
                else:
                    instance = Instance(token, None)
                    if reader.peek() == "#":
                        reader.take("#")
                        depth = 0
                        while True:
                            part = reader.take()
                            depth += {"(": 1, ")": -1}.get(part, 0)
                            if depth == 0:
                                break
                    instance.name = reader.take()
                    reader.take("(")
                    while reader.peek() != ")":
                        if reader.peek() == ",":
                            reader.take(",")
                            continue
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        instance.pins[pin] = reader.expression(module)
                        reader.take(")")
                    reader.take(")")
                    reader.take(";")
                    module.instances.append(instance)
            modules[module.name] = module
    return modules


def cell_models(folder):
    # the kit's sequential models race in verilator (see models/asap7_sequential.sv), so
    # only its combinational ones are taken, renamed for each flavour
    kit = os.path.join(platform_dir(), "verilog", "stdcell")
    sources = sorted(f for f in glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")) if "_SEQ_" not in f)
    if not sources:
        raise NetlistError(f"no cell models under {kit}")
    target = os.path.join(folder, "cells.v")
    with open(target, "w") as out:
        out.write("// generated by scripts/netlist.py from the kit's models, one copy a flavour\n")
        for flavour in ("R", "L", "SL"):
            for source in sources:
                with open(source) as stream:
                    text = stream.read()
                text = re.sub(r"(?s)\bprimitive\b.*?\bendprimitive\b", "", text)
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    return [target, os.path.join(os.path.dirname(os.path.abspath(__file__)), "models", "asap7_sequential.sv")]
