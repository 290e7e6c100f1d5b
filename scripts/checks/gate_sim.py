#!/usr/bin/env python3
# ==================================================================
# gate_sim.py    Icarus runs of the reset, BIST and scan benches
# ==================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MACRO_MODELS = {
    "fakeram7_256x32":    "sim/macros/fakeram7_256x32.sv",
    "fakeregfile_64x64":  "sim/macros/fakeregfile_64x64.sv",
    "fakeregfile_128x64": "sim/macros/fakeregfile_128x64.sv",
}

# A planted fault must set exactly the BIST fail bits of its macro type.
# The 256x32 macros are the vSID banks (bits 7:0) and vASID banks (11:8),
# the 64x64 files hold queue state (13:12) and completion records
# (17:16), and the 128x64 files the command buffer (15:14).
FAULTS = {
    "fakeram7_256x32":    ("sim/macros/fakeram7_256x32_stuck.sv",      0x00FFF),
    "fakeregfile_64x64":  ("sim/macros/fakeregfile_64x64_stuck.sv",    0x33000),
    "fakeregfile_128x64": ("tests/checks/fakeregfile_128x64_stuck.sv", 0x0C000),
}

BENCHES = {
    "xprop": ("xprop_tb", "tests/checks/xprop_tb.v", "XPROP"),
    "bist":  ("bist_tb",  "tests/checks/bist_tb.v",  "BIST"),
    "scan":  ("scan_tb",  "tests/checks/scan_tb.v",  "SCAN"),
}

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "supply0", "supply1", "tri", "wand", "wor", "parameter", "localparam"}


def fail(message):
    print(f"gate_sim: {message}", file=sys.stderr)
    sys.exit(1)


def defined_modules(path):
    text = Path(path).read_text(errors="replace")
    return set(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", text, re.M))


def used_cells(path):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", choices=sorted(BENCHES))
    parser.add_argument("--design", required=True, help="rtl, or a gate-level netlist")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--models", required=True, help="folder of cells.v and vendor_cells.v")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="macro model with a planted fault")
    parser.add_argument("--expect", help="BIST fail bits expected, hex; default from the fault")
    parser.add_argument("--chains", help="chain table of the scan bench")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    arguments = parser.parse_args()

    top, bench, word = BENCHES[arguments.bench]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    models = Path(arguments.models)
    cells = [models / "cells.v", models / "vendor_cells.v"]
    for path in cells + [Path(bench)]:
        if not path.is_file():
            fail(f"{path} is missing")

    # Design sources
    if arguments.design == "rtl":
        design = json.loads(Path("design.json").read_text())["files"]
        label = "RTL"
    else:
        if not Path(arguments.design).is_file():
            fail(f"netlist {arguments.design} is missing")
        design = [arguments.design]
        label = f"netlist {arguments.design}"

    # Macro models, one of them faulty if asked
    macros = dict(MACRO_MODELS)
    expected = 0
    if arguments.fault:
        macros[arguments.fault], expected = FAULTS[arguments.fault]
        label += f", faulty {arguments.fault} model {macros[arguments.fault]}"
    if arguments.expect is not None:
        expected = int(arguments.expect, 16)

    # Every cell of the netlist needs a model
    if arguments.design != "rtl":
        known = set()
        for path in cells + [Path(p) for p in macros.values()] + [Path(arguments.design)]:
            known |= defined_modules(path)
        missing = sorted(used_cells(arguments.design) - known)
        if missing:
            fail(f"no model for {len(missing)} cells of the netlist: {' '.join(missing[:20])}")

    plusargs = []
    if arguments.bench == "bist":
        plusargs.append(f"+expect={expected:05X}")
    if arguments.bench == "scan":
        if not arguments.chains or not Path(arguments.chains).is_file():
            fail("the scan bench needs the chain table of the database (--chains)")
        plusargs.append(f"+chains={arguments.chains}")

    # Compile
    image = out / "sim.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, bench,
               *design, *macros.values(), *[str(path) for path in cells]]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]), file=sys.stderr)
        fail(f"{label} does not compile, see {out / 'compile.log'}")

    # Run
    command = ["vvp", "-n", str(image), *plusargs]
    (out / "sim.cmd").write_text(" ".join(command) + "\n")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{word} simulation of {label} ran past {arguments.timeout} s")
    log = run.stdout + run.stderr
    (out / "sim.log").write_text(log)

    lines = [line for line in log.splitlines() if line.startswith(word)]
    print(f"gate_sim: {arguments.bench} on {label}")
    for line in lines:
        print(f"  {line}")
    verdict = lines[-1] if lines else ""
    if f"{word} FAIL" in lines:
        fail(f"{word} FAIL on {label}, see {out / 'sim.log'}")
    if run.returncode != 0 or verdict != f"{word} PASS":
        fail(f"{word} run on {label} ended without a verdict (exit {run.returncode}), see {out / 'sim.log'}")


if __name__ == "__main__":
    main()
