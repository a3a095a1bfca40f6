#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Cell counts by kind and flavour
# ============================================================================

import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
LINE = re.compile(r"^\s*(\d+)\s+(\d[\d.eE+-]*|-)\s+(\S+)\s*$")


def read_cells(path):
    """Return {master: (count, area)} from a yosys stat report or a cell list."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("=== design hierarchy ==="):
            lines = lines[index:]
    for index, line in enumerate(lines):
        if line.endswith(" cells"):
            lines = lines[index + 1:]
            break
    cells = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            continue
        count, master = int(match.group(1)), match.group(3)
        area = 0.0 if match.group(2) == "-" else float(match.group(2))
        if "_ASAP7_75t_" in master or master.startswith("fake") or master == "rast_tile":
            old = cells.get(master, (0, 0.0))
            cells[master] = (old[0] + count, old[1] + area)
    return cells


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flops"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if "_ASAP7_75t_" not in master:
        return "macros"
    return "logic"


def summary(cells):
    groups = {}
    flavours = {}
    for master, (count, area) in cells.items():
        group = groups.setdefault(kind(master), [0, 0.0])
        group[0] += count
        group[1] += area
        if "_ASAP7_75t_" in master and kind(master) != "physical":
            flavour = FLAVOURS[master.split("_ASAP7_75t_")[1]]
            flavours[flavour] = flavours.get(flavour, 0) + count
    return groups, flavours


def write(cells, title, out):
    groups, flavours = summary(cells)
    placed = sum(count for name, (count, _) in groups.items() if name not in ("physical", "macros"))
    area = sum(area for name, (_, area) in groups.items() if name not in ("physical", "macros"))
    lines = [title, "", f"{'Group':<14}{'Cells':>9}{'Area um2':>12}"]
    for name in ("logic", "flops", "clock gates", "physical", "macros"):
        if name in groups:
            lines.append(f"{name:<14}{groups[name][0]:>9}{groups[name][1]:>12.1f}")
    lines.append(f"{'total':<14}{placed:>9}{area:>12.1f}")
    lines += ["", "Total and area leave out physical cells and macros.", "",
              f"{'Flavour':<14}{'Cells':>9}{'Share':>12}"]
    for flavour in sorted(flavours):
        lines.append(f"{flavour:<14}{flavours[flavour]:>9}{100.0 * flavours[flavour] / placed:>11.1f}%")
    out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: cell_report.py CELL_LIST TITLE")
    write(read_cells(sys.argv[1]), sys.argv[2], sys.stdout)
