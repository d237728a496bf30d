#!/usr/bin/env python3
import sys

if len(sys.argv) < 3:
    sys.exit("usage: tools/trace_table.py TRACE.vcd SIGNAL..")
path, signals = sys.argv[1], sys.argv[2:]

# names by code, one scope for each design
names = {}
scopes = []
frames = []
changes = {}
with open(path) as trace:
    for line in trace:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], []).append(f"{scopes[-1]}.{words[4]}")
        elif words[0].startswith("#"):
            frames.append(int(words[0][1:]))
        elif len(words) == 1 and words[0][0] in "01xz":
            for name in names.get(words[0][1:], []):
                changes.setdefault(name, {})[frames[-1]] = words[0][0]

if not frames:
    sys.exit(f"trace table fail: {path} has no frames")

# the golden's run only: in the candidate's scope the values do not follow the netlist's names
# (its ack carries the golden's busy), so that half of the trace is not read
rows = []
for signal in signals:
    name = f"golden.{signal}"
    if name not in changes:
        sys.exit(f"trace table fail: {name} is not in {path}")
    value = "?"
    row = []
    for frame in frames:
        value = changes[name].get(frame, value)
        row.append(value)
    rows.append((signal, row))

width = max(len(name) for name, _ in rows)
print(f"{'frame':<{width}}  " + " ".join(f"{frame % 10}" for frame in frames))
for name, row in rows:
    print(f"{name:<{width}}  " + " ".join(row))
