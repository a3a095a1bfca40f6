#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# ============================================================================

import glob
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # The database API comes with OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-no_splash", "-python", *sys.argv])

UPRIGHT = {"R0", "MX", "MY", "R180"}
PINS_WEST = {"R0", "MX"}
EDGES = ("south", "west", "east", "north")
BUFFERS = re.compile(r"^(BUF|HB)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{.*\}|\S+)\s*$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def layer_order(tech, name):
    return tech.findLayer(name).getRoutingLevel()


# ============================================================================
# Settings against the limits
# ============================================================================

def check_settings(check, settings, limits, tech):
    routing = limits["routing"]
    check.expect(settings["max_routing_layer"] == routing["top_layer"],
                 f"max_routing_layer {settings['max_routing_layer']} is not the limit {routing['top_layer']}")
    check.expect(settings["supply_pin_layer"] == routing["top_supply_layer"],
                 f"supply_pin_layer {settings['supply_pin_layer']} is not {routing['top_supply_layer']}")
    for key in [k for k in settings if k.startswith("pin_layer")]:
        check.expect(layer_order(tech, settings[key]) <= layer_order(tech, routing["top_layer"]),
                     f"{key} {settings[key]} lies above the top routing layer")
    if "core_utilization" in settings:
        check.expect(abs(float(settings["core_utilization"]) - 0.58) < 1e-6,
                     f"core_utilization {settings['core_utilization']} is not the starting 0.58")
    if "tile_channel" in settings:
        check.expect(float(settings["tile_channel"]) <= 10.0,
                     f"tile_channel {settings['tile_channel']} um is wider than 10 um")
    if "die_aspect" in settings:
        check.expect(abs(float(settings["die_aspect"]) - 2.4) < 1e-6,
                     f"die_aspect {settings['die_aspect']} is not 2.4")
    if "strip_height_min" in settings:
        check.expect(float(settings["strip_height_min"]) >= 52.0,
                     f"strip_height_min {settings['strip_height_min']} um is below 52 um")


# ============================================================================
# Outline, utilization and keep-outs
# ============================================================================

def check_placement(check, block, settings, level):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    if level == "rast":
        aspect = die.dx() / die.dy()
        check.expect(abs(aspect - 2.4) < 0.01, f"die aspect ratio {aspect:.3f} is not 2.4")

    halo = float(settings.get("macro_halo", "0")) * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    keepouts = []
    for macro in macros:
        box = macro.getBBox()
        keepouts.append((macro.getName(), box.xMin() - halo, box.yMin() - halo,
                         box.xMax() + halo, box.yMax() + halo))

    cell_area = 0
    unplaced = 0
    intruders = []
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            cells += 1
            slvt += master.getName().endswith("_SL")
        if not inst.isPlaced():
            unplaced += 1
            continue
        cell_area += master.getWidth() * master.getHeight()
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(f"{inst.getName()} in the keep-out of {name}")
    check.expect(unplaced == 0, f"{unplaced} cells are not placed")
    check.expect(not intruders, "cells in macro keep-outs: " + ", ".join(intruders[:5]))

    free = core.dx() * core.dy()
    for name, x0, y0, x1, y1 in keepouts:
        free -= (x1 - x0) * (y1 - y0)
    utilization = cell_area / free
    limit = float(settings["utilization_max"])
    print(f"utilization {utilization:.3f} of the free core (limit {limit:.2f})")
    check.expect(utilization <= limit, f"utilization {utilization:.3f} is above {limit:.2f}")
    share = 100.0 * slvt / max(1, cells)
    cap = float(settings["slvt_cap_pct"])
    print(f"SLVT {share:.1f}% of {cells} cells (cap {cap:.0f}%)")
    check.expect(share <= cap, f"SLVT cells are {share:.1f}% of the cells, above {cap:.0f}%")


# ============================================================================
# Macros
# ============================================================================

def check_macros(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        orient = inst.getOrient()
        check.expect(orient in UPRIGHT, f"{inst.getName()} is turned ({orient})")
        if master.getName().startswith("fake"):
            check.expect(orient in PINS_WEST, f"{inst.getName()} has its pins away from the west ({orient})")
            strip_top = float(settings["strip_top"]) * dbu
            check.expect(inst.getBBox().yMax() <= strip_top, f"{inst.getName()} reaches above the south strip")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getName()} is not fixed ({inst.getPlacementStatus()})")


# ============================================================================
# Pins
# ============================================================================

def pin_box(bterm):
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            return box
    return None


def read_pin_rows(check, path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^(\w+)\s+\w+\s+(\S+)$", line.strip())
            if not match:
                continue
            edge, name = match.groups()
            check.expect(edge in EDGES, f"{path} line {number}: unknown edge {edge}")
            check.expect(name not in rows, f"{path} line {number}: second row of {name}")
            rows.setdefault(name, edge)
    return rows


def pin_edge(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    return None


def check_pins(check, block, settings, level, tech, pin_file):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    top_level = layer_order(tech, settings["max_routing_layer"])
    supply_layer = settings["supply_pin_layer"]
    rows = read_pin_rows(check, pin_file) if level == "rast" else {}
    order = {edge: [] for edge in EDGES}
    signals = set()

    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            check.expect(layers == {supply_layer}, f"supply pins of {name} on {' '.join(sorted(layers))}")
            continue
        signals.add(name)
        box = pin_box(bterm)
        if not check.expect(box is not None, f"pin {name} is not placed"):
            continue
        check.expect(box.getTechLayer().getRoutingLevel() <= top_level,
                     f"pin {name} on {box.getTechLayer().getName()} above the top routing layer")
        edge = pin_edge(box, die)
        if not check.expect(edge is not None, f"pin {name} is not on the die boundary"):
            continue
        if level == "rast_tile":
            reach = float(settings["pin_side_reach"]) * dbu
            check.expect(edge == "south" or (edge in ("west", "east") and box.yMax() <= reach),
                         f"pin {name} on the {edge} edge, away from the south strip")
            continue
        if not check.expect(name in rows, f"pin {name} has no row in {pin_file}"):
            continue
        if check.expect(rows[name] == edge, f"pin {name} on the {edge} edge, not {rows[name]}"):
            order[edge].append((box.xMin() if edge in ("south", "north") else box.yMin(), name))

    if level == "rast":
        for name in rows:
            check.expect(name in signals, f"row of {name} in {pin_file} names no pin of the design")

        # Each edge runs from south to north or from west to east
        for edge, pins in order.items():
            placed = [name for _, name in sorted(pins)]
            on_edge = set(placed)
            wanted = [name for name, row in rows.items() if row == edge and name in on_edge]
            for have, want in zip(placed, wanted):
                if not check.expect(have == want, f"{edge} pins leave the order of {pin_file} at {have}, "
                                                  f"where {want} was expected"):
                    break


# ============================================================================
# Scan chains
# ============================================================================

def loads_through_buffers(net):
    """Sink iterms and bterms of a net, looking through buffers."""
    sinks, bterms = [], list(net.getBTerms())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if BUFFERS.match(inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    more_sinks, more_bterms = loads_through_buffers(out.getNet())
                    sinks += more_sinks
                    bterms += more_bterms
        else:
            sinks.append(iterm)
    return sinks, bterms


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        inputs = [it for it in source.getITerms() if it.isInputSignal() and it.getNet()]
        clock_pin = source.findITerm("CLK") or (inputs[0] if inputs else None)
        net = clock_pin.getNet() if clock_pin else None
    return None


def check_scan(check, block, settings):
    chains = settings["scan_chains"].replace("{", " ").replace("}", " ").split()
    limit = int(settings["scan_chain_limit"])
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check.expect(not others, f"{len(others)} flops are not scan flops")
    seen = set()
    clock = None
    for word in chains:
        if not word.isdigit():
            clock = word
            continue
        port = block.findBTerm(f"scan_in[{word}]")
        net = port.getNet() if port else None
        length = 0
        clocks = set()
        ended = False
        while net is not None:
            sinks, bterms = loads_through_buffers(net)
            scan_inputs = [it for it in sinks if it.getMTerm().getName() == "SI"]
            if any(b.getName() == f"scan_out[{word}]" for b in bterms) and not scan_inputs:
                ended = True
                break
            if not check.expect(len(scan_inputs) == 1, f"chain {word} forks or breaks after {length} flops"):
                break
            inst = scan_inputs[0].getInst()
            if not check.expect(inst.getName() not in seen, f"chain {word} loops at {inst.getName()}"):
                break
            seen.add(inst.getName())
            clocks.add(clock_root(inst))
            length += 1
            net = inst.findITerm("QN").getNet()
        check.expect(ended, f"chain {word} does not reach scan_out[{word}]")
        check.expect(length <= limit, f"chain {word} holds {length} flops, above {limit}")
        check.expect(clocks <= {clock}, f"chain {word} mixes clocks {sorted(map(str, clocks))}")
        print(f"scan chain {word} on {clock}: {length} flops")
    missing = flops - seen
    check.expect(not missing, f"{len(missing)} scan flops are on no chain")


# ============================================================================
# Main
# ============================================================================

def main(argv):
    overrides = argv[3:]
    settings_files = [path for path in overrides if path.endswith(".tcl")]
    pin_files = [path for path in overrides if path.endswith(".pins")]
    if (len(argv) < 2 or len(settings_files) > 1 or len(pin_files) > 1
            or len(settings_files) + len(pin_files) != len(overrides)):
        sys.exit("usage: check_floorplan.py LEVEL [DATABASE [SETTINGS.tcl] [PINS.pins]]\n"
                 "DATABASE defaults to the newer of the placed and global checkpoints,\n"
                 "SETTINGS, read last, replaces the values that it sets, and PINS is read\n"
                 "at the top in place of flow/rast.pins")
    level = argv[1]
    if len(argv) > 2:
        database = argv[2]
    else:
        found = [path for path in (f"build/{level}/placed.odb", f"build/{level}/global.odb") if os.path.exists(path)]
        if not found:
            sys.exit(f"check_floorplan: no placed database of {level}")
        database = max(found, key=os.path.getmtime)
    pin_file = pin_files[0] if pin_files else "flow/rast.pins"
    print(f"check_floorplan {level}: {database}")
    settings = {}
    for path in sorted(glob.glob(f"flow/settings/{level}/*.tcl")):
        settings.update(read_settings(path))
    for path in settings_files:
        settings.update(read_settings(path))
    # Outline of the database's own build
    settings.update(read_settings(os.path.join(os.path.dirname(database), "outline.tcl")))
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()

    check = Check()
    check_settings(check, settings, limits, tech)
    check_placement(check, block, settings, level)
    check_macros(check, block, settings)
    check_pins(check, block, settings, level, tech, pin_file)
    check_scan(check, block, settings)

    for failure in check.failures:
        print("FAIL " + failure)
    print(f"check_floorplan {level}: {'FAIL' if check.failures else 'PASS'}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main(sys.argv)
