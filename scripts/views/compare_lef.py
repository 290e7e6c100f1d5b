#!/usr/bin/env python3
# ==================================================================
# compare_lef.py    Pins and outline of two LEF abstracts compared
# ==================================================================

import re
import sys
from pathlib import Path


def read(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        sys.exit(f"LEF FAIL {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *words[1:5]))
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        sys.exit(f"LEF FAIL {path} has no PIN")
    return size.groups(), pins


old_size, old = read(sys.argv[1])
new_size, new = read(sys.argv[2])
differences = []
if old_size != new_size:
    differences.append(f"size {' x '.join(old_size)} became {' x '.join(new_size)}")
for name in sorted(set(old) | set(new)):
    if name not in new:
        differences.append(f"pin {name} is gone")
    elif name not in old:
        differences.append(f"pin {name} is new")
    elif old[name] != new[name]:
        use = old[name][0]
        differences.append(f"{use.lower()} pin {name}: {len(old[name][1])} shapes became {len(new[name][1])}, "
                           f"{len(set(old[name][1]) ^ set(new[name][1]))} differ")

signal = sum(1 for use, _ in new.values() if use not in ("POWER", "GROUND"))
supply = sum(len(shapes) for use, shapes in new.values() if use in ("POWER", "GROUND"))
print(f"LEF size {' x '.join(new_size)} um, {signal} signal pins, {supply} supply pin shapes")
for line in differences:
    print(f"LEF differs: {line}")
if differences:
    print(f"LEF FAIL {len(differences)} differences from {sys.argv[1]}")
    sys.exit(1)
print(f"LEF PASS outline, signal pins and supply pins the same as {sys.argv[1]}")
