# ============================================================================
# test_clock_tree.py
# Clock tree report on a small top with tiles and an SRAM
# ============================================================================

import os
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "clock_tree")


def clock_tree(design="rast.v", sdc="rast.sdc"):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "CLOCK_DESIGN": os.path.join(CASES, design),
        "CLOCK_TOP": "rast",
        "CLOCK_SDC": os.path.join(CASES, sdc),
        "CLOCK_CLOCKS": "clk aclk",
        "CLOCK_BLOCK": "rast_tile",
        "CLOCK_BLOCK_LEF": os.path.join(CASES, "rast_tile.lef"),
        "CLOCK_BLOCK_LIBERTY": os.path.join(CASES, "rast_tile_ss.lib"),
    })
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
               os.path.join(REPO, "scripts", "clock_tree.tcl")]
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPO, env=environment)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, lines[-1] if lines else result.stderr


def row(lines, clock, group):
    for line in lines:
        words = line.split()
        if words[:2] == [clock, group]:
            return words[2:]
    return None


def test_good():
    code, lines, last = clock_tree()
    assert code == 0 and last.startswith("PASS clock_tree clk insertion 57.2 to 297.4 ps"), last
    assert row(lines, "clk", "registers")[0] == "1", lines
    assert row(lines, "clk", "macros")[0] == "1", lines
    # Tile 1 hangs on the clock port, tile 0 behind the buffer, and each
    # adds the 200 to 240 ps of its view
    assert row(lines, "clk", "blocks") == ["2", "200.0", "268.7", "297.4", "97.4"], lines
    assert row(lines, "aclk", "all")[0] == "1", lines
    assert "FIGURE clock_clk_skew_ps 240.1" in lines


def test_unclocked_register():
    code, _, last = clock_tree("rast_unclocked.v")
    assert code != 0 and last == "FAIL clock_tree 1 register clock pins reached by none of clk aclk", last


def test_missing_clock():
    code, _, last = clock_tree(sdc="rast_no_aclk.sdc")
    assert code != 0 and last.startswith("FAIL clock_tree clock aclk is not defined"), last


def test_missing_design():
    code, _, last = clock_tree(design="missing.odb")
    assert code != 0 and last.startswith("FAIL clock_tree") and "missing.odb not found" in last, last
