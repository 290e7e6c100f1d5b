#!/usr/bin/env python3
# ==================================================================
# vt_share.py    SLVT share of the standard cells
# ==================================================================

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.35

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")

# Taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = """
read_db {database}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
  puts $out [[$inst getMaster] getName]
}}
close $out
exit 0
"""


def fail(message):
    print(f"VT FAIL {message}")
    sys.exit(1)


def masters_of_netlist(path):
    masters = Counter()
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                masters[match.group(1)] += 1
    return masters


def masters_of_database(path, work):
    work.mkdir(parents=True, exist_ok=True)
    listing = work / "masters.txt"
    script = work / "masters.tcl"
    listing.unlink(missing_ok=True)
    script.write_text(DUMP.format(database=path, listing=listing))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=1200)
    if run.returncode != 0 or not listing.is_file():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        fail(f"openroad could not read {path}")
    return Counter(listing.read_text().split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="gate-level netlist (.v) or database (.odb)")
    parser.add_argument("--work", default="build/checks/vt", help="folder for the cell listing")
    arguments = parser.parse_args()

    path = Path(arguments.design)
    if not path.is_file():
        fail(f"{path} is missing")
    if path.suffix == ".odb":
        masters = masters_of_database(path, Path(arguments.work))
    else:
        masters = masters_of_netlist(path)

    flavours = Counter()
    left_out = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if not match:
            if master.startswith("fake"):
                left_out["macros"] += count
            continue
        if PHYSICAL.match(match.group(1)):
            left_out["physical"] += count
            continue
        flavours[match.group(2)] += count

    total = sum(flavours.values())
    if total == 0:
        fail(f"no ASAP7 standard cells found in {path}")
    share = flavours["SL"] / total
    print(f"VT {path}")
    print(f"VT {'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("L", "R", "SL"):
        print(f"VT {flavour:<8} {flavours[flavour]:>8} {100 * flavours[flavour] / total:>6.1f}%")
    print(f"VT {'total':<8} {total:>8}")
    print(f"VT left out: {left_out['macros']} macros, {left_out['physical']} taps, fillers and decaps")
    if share > LIMIT:
        fail(f"SLVT share {100 * share:.1f}% is above {100 * LIMIT:.0f}%")
    print(f"VT PASS SLVT share {100 * share:.1f}% is within {100 * LIMIT:.0f}%")


if __name__ == "__main__":
    main()
