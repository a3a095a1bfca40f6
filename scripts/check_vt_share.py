#!/usr/bin/env python3
# ============================================================================
# check_vt_share.py
# SLVT share of standard cells at one level
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_verilog(text, top):
    """Masters of a structural netlist, each submodule counted per instance."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(%s)(.*?)\bendmodule\b" % IDENTIFIER, text, re.S):
        body = match.group(2)
        header_end = body.find(";")
        statements = body[header_end + 1:].split(";")
        masters = Counter()
        for statement in statements:
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            instance = re.match(r"^\s*(%s)\s+(?:#\s*\(.*?\)\s*)?(%s)\s*\(" % (IDENTIFIER, IDENTIFIER),
                                statement, re.S)
            if not instance:
                raise InputError(f"unparsed statement in module {match.group(1)}: {' '.join(words)[:80]}")
            masters[instance.group(1)] += 1
        modules[match.group(1)] = masters
    if not modules:
        raise InputError("no module in the netlist")

    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise InputError(f"cannot tell the top module among {roots}; give --top")
        top = roots[0]
    if top not in modules:
        raise InputError(f"module {top} is not in the netlist")

    def flatten(name):
        counts = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, leaf_count in flatten(master).items():
                    counts[leaf] += count * leaf_count
            else:
                counts[master] += count
        return counts

    return flatten(top)


def read_def(text):
    """Masters of the COMPONENTS section of a DEF."""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise InputError("no COMPONENTS section in the DEF")
    masters = Counter()
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"unparsed component: {' '.join(words)[:80]}")
        masters[words[2]] += 1
    if sum(masters.values()) != int(section.group(1)):
        raise InputError(f"COMPONENTS declares {section.group(1)} but lists {sum(masters.values())}")
    return masters


def read_cell_list(text):
    """Masters of a cell list of lines 'count area master'."""
    masters = Counter()
    for line in text.splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*(\d+)\s+[\d.eE+-]+\s+(\S+)\s*$", line)
        if not match:
            raise InputError(f"unparsed line in the cell list: {line.strip()[:80]}")
        masters[match.group(2)] += int(match.group(1))
    return masters


def read_masters(path, top):
    with open(path) as handle:
        text = handle.read()
    if path.endswith((".v", ".sv")):
        return read_verilog(text, top)
    if path.endswith(".def"):
        return read_def(text)
    return read_cell_list(text)


# ============================================================================
# Share
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of one level")
    parser.add_argument("netlist", help="Verilog netlist (.v), DEF (.def) or cell list")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = read_masters(args.netlist, args.top)
    except (OSError, InputError) as error:
        print(f"FAIL vt_share {args.netlist}: {error}")
        return 1

    flavours = Counter()
    physical = 0
    macros = Counter()
    for master, count in masters.items():
        match = CELL.match(master)
        if master.lstrip("\\").startswith("$"):
            print(f"FAIL vt_share {args.netlist}: unmapped cell {master}")
            return 1
        if not match:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            flavours[FLAVOURS[match.group(1)]] += count

    counted = sum(flavours.values())
    if counted == 0:
        print(f"FAIL vt_share {args.netlist}: no standard cell counted")
        return 1

    print(f"{'Flavour':<10}{'Cells':>10}{'Share':>9}")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:<10}{flavours[flavour]:>10}{100.0 * flavours[flavour] / counted:>8.1f}%")
    print(f"{'counted':<10}{counted:>10}")
    print(f"left out: {physical} physical cells, {sum(macros.values())} macros "
          f"({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))})")

    share = 100.0 * flavours["SLVT"] / counted
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt_share {args.netlist}: SLVT {share:.1f}% of {counted} cells (limit {args.limit:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
