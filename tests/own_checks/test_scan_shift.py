# ============================================================================
# test_scan_shift.py
# Scan shift simulation on good and broken netlists
# ============================================================================

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "scan_shift")


def scan_shift(tmp_path, top, *netlists):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [sys.executable, os.path.join(REPO, "scripts", "scan_shift.py"), top,
               *[os.path.join(CASES, name) for name in netlists], "--build", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPO, env=environment)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else result.stderr


# ============================================================================
# Good netlists
# ============================================================================

def test_tile(tmp_path):
    code, last = scan_shift(tmp_path, "rast_tile", "rast_tile.v")
    assert code == 0 and last.startswith("PASS scan_shift 2 chains, 5 flops, longest 3"), last


def test_top_with_tiles(tmp_path):
    code, last = scan_shift(tmp_path, "rast", "rast.v", "rast_tile.v")
    assert code == 0 and last.startswith("PASS scan_shift 5 chains, 12 flops, longest 3"), last


# ============================================================================
# Broken netlists
# ============================================================================

def test_broken_chain(tmp_path):
    code, last = scan_shift(tmp_path, "rast_tile", "rast_tile_broken_chain.v")
    assert code != 0 and last.startswith("FAIL scan_shift chain 0 reaches 2 scan inputs"), last


def test_flop_out_of_shift(tmp_path):
    code, last = scan_shift(tmp_path, "rast_tile", "rast_tile_inverted_enable.v")
    assert code != 0 and last.startswith("FAIL scan_shift 1 chains fail, first chain 1 gives x"), last


def test_tile_flop_out_of_shift_at_top(tmp_path):
    code, last = scan_shift(tmp_path, "rast", "rast.v", "rast_tile_inverted_enable.v")
    assert code != 0 and last.startswith("FAIL scan_shift 2 chains fail, first chain 1"), last


def test_crossed_top_pins(tmp_path):
    code, last = scan_shift(tmp_path, "rast", "rast_crossed_pins.v", "rast_tile.v")
    assert code != 0 and last.startswith("FAIL scan_shift chain 2 ends at scan_out[3]"), last


def test_missing_netlist(tmp_path):
    code, last = scan_shift(tmp_path, "rast_tile", "missing.v")
    assert code != 0 and last.startswith("FAIL scan_shift netlist"), last


def test_missing_tile_module(tmp_path):
    code, last = scan_shift(tmp_path, "rast", "rast.v")
    assert code != 0 and last.startswith("FAIL scan_shift u_tile_0: no model for rast_tile"), last
