#!/usr/bin/env python3
# ============================================================================
# check_tile_row.py
# Tile row channels and tile starting utilization
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TURNED = {"W", "E", "FW", "FE"}
PLACED = {"PLACED", "FIXED", "COVER"}
KIT_LEFS = "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"


class InputError(Exception):
    pass


# ============================================================================
# LEF and DEF
# ============================================================================

def read_lef_sizes(paths):
    """Width and height in microns of every MACRO and SITE."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise InputError("no MACRO or SITE size in the LEF files")
    return sizes


def read_def(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError("no UNITS DISTANCE MICRONS in the DEF")
    dbu = float(units.group(1))

    rows = []
    for line in re.findall(r"^\s*ROW\s+[^;]*;", text, re.M):
        match = re.match(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise InputError(f"unparsed row: {line.strip()[:80]}")
        rows.append((match.group(1), int(match.group(4)) * int(match.group(5))))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError("no COMPONENTS section in the DEF")
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {' '.join(words)[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if place:
            location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
        else:
            location = None
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise InputError(f"COMPONENTS declares {section.group(1)} but lists {len(components)}")
    return rows, components


def load_def(path):
    """DEF text, written first by OpenROAD when given a database."""
    if not path.endswith(".odb"):
        with open(path) as handle:
            return handle.read()
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "write_def.tcl")
        out = os.path.join(folder, "design.def")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{path}}}\nwrite_def {{{out}}}\n")
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(out):
            raise InputError(f"openroad could not write a DEF: {(run.stderr or run.stdout).strip()[-200:]}")
        with open(out) as handle:
            return handle.read()


def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise InputError("FLOW_HOME is not set and no --lef is given")
    paths = sorted(glob.glob(os.path.join(flow_home, KIT_LEFS)))
    if not paths:
        raise InputError(f"no kit LEF under {flow_home}")
    return paths


# ============================================================================
# Tile row
# ============================================================================

def check_row(args, sizes, components):
    boxes = []
    for name, master, location in components:
        if master != args.master:
            continue
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        if location is None:
            raise InputError(f"{name} is not placed")
        width, height = sizes[master]
        x, y, orient = location
        if orient in TURNED:
            width, height = height, width
        boxes.append((x, y, x + width, y + height, name))

    failures = []
    if len(boxes) != args.count:
        failures.append(f"{len(boxes)} instances of {args.master}, not {args.count}")
    if not boxes:
        return failures, "no tile"

    boxes.sort()
    bottoms = {round(box[1], 3) for box in boxes}
    tops = {round(box[3], 3) for box in boxes}
    if len(bottoms) != 1 or len(tops) != 1:
        failures.append(f"tiles do not stand in one row: bottoms {sorted(bottoms)}, tops {sorted(tops)}")

    gaps = []
    for left, right in zip(boxes, boxes[1:]):
        gap = right[0] - left[2]
        gaps.append(gap)
        print(f"{left[4]} to {right[4]}: {gap:.3f} um")
        if gap < 0:
            failures.append(f"{left[4]} and {right[4]} overlap by {-gap:.3f} um")
        elif gap > args.channel + 1e-6:
            failures.append(f"channel of {gap:.3f} um between {left[4]} and {right[4]}")
    widest = max(gaps) if gaps else 0.0
    return failures, f"{len(boxes)} tiles, widest channel {widest:.3f} um (limit {args.channel:g} um)"


# ============================================================================
# Starting utilization
# ============================================================================

def check_utilization(args, sizes, rows, components):
    if not rows:
        raise InputError("no ROW in the DEF, so no core area")
    core = 0.0
    for site, sites in rows:
        if site not in sizes:
            raise InputError(f"no LEF size for site {site}")
        core += sites * sizes[site][0] * sizes[site][1]

    cells = 0
    area = 0.0
    for name, master, location in components:
        if not CELL.match(master) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise InputError(f"no LEF size for {master}")
        cells += 1
        area += sizes[master][0] * sizes[master][1]
    if cells == 0:
        raise InputError("no standard cell in the DEF")

    utilization = 100.0 * area / core
    print(f"cells {cells}, cell area {area:.1f} um2, core area {core:.1f} um2")
    failures = []
    if abs(utilization - args.target) > args.tolerance + 1e-9:
        failures.append(f"utilization {utilization:.2f}% is not {args.target:g}% within {args.tolerance:g} points")
    return failures, f"utilization {utilization:.2f}% (target {args.target:g} +- {args.tolerance:g}%)"


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Tile row channels and tile starting utilization")
    parser.add_argument("check", choices=["row", "utilization"])
    parser.add_argument("design", help="DEF, or an OpenROAD database (.odb)")
    parser.add_argument("--lef", action="append", default=[], help="LEF with sizes, repeatable, in place of the kit's")
    parser.add_argument("--master", default="rast_tile")
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--channel", type=float, default=10.0, help="widest channel in um")
    parser.add_argument("--target", type=float, default=58.0, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=0.5, help="in percentage points")
    args = parser.parse_args()
    name = "tile_row" if args.check == "row" else "tile_utilization"

    try:
        sizes = read_lef_sizes(args.lef if args.lef else kit_lefs())
        rows, components = read_def(load_def(args.design))
        if args.check == "row":
            failures, summary = check_row(args, sizes, components)
        else:
            failures, summary = check_utilization(args, sizes, rows, components)
    except (OSError, InputError) as error:
        print(f"FAIL {name} {args.design}: {error}")
        return 1

    for failure in failures:
        print(f"error: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {name} {args.design}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
