#!/usr/bin/env python3
# ==================================================================
# rehearsal_design.py    Patched sources and design file of a change
# ==================================================================

import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

patch, out = Path(sys.argv[1]), Path(sys.argv[2])
source = out / "src"
if source.exists():
    shutil.rmtree(source)

design = json.loads(Path("design.json").read_text())
patched = [f for f in design["files"] + [design["model"]] + design["bench"]["files"]
           if f.startswith(("rtl/", "model/"))]
for name in patched:
    (source / name).parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(name, source / name)
subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source), "-i", str(patch.resolve())],
               check=True)


def moved(name):
    return str(source / name) if name in patched else name


design["files"] = [moved(f) for f in design["files"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(f) for f in design["bench"]["files"]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(out / "verilog_files.txt").write_text(" ".join(os.path.abspath(f) for f in design["files"]) + "\n")
print(f"rehearsal_design: {len(patched)} sources copied to {source} and patched, design in {out / 'design.json'}")
