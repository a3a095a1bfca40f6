# ============================================================================
# test_own_checks.py
# Own check scripts on good and bad inputs
# ============================================================================

import os
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "own_checks")
TILE_LEF = os.path.join(CASES, "rast_tile_abstract.lef")


def run_check(script, *arguments):
    # Same kit default as the Makefile
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run([sys.executable, os.path.join(REPO, "scripts", script), *arguments],
                            capture_output=True, text=True, cwd=REPO, env=environment)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else ""


def case(name):
    return os.path.join(CASES, name)


# ============================================================================
# Four-state simulation
# ============================================================================

def four_state(tmp_path, top):
    return run_check("check_four_state.py", "--build", str(tmp_path),
                     os.path.join(REPO, "rtl", "rast_pkg.sv"), case(top))


def test_four_state_good(tmp_path):
    code, last = four_state(tmp_path, "four_state_good_top.sv")
    assert code == 0 and last.startswith("PASS four_state"), last


def test_four_state_unreset_valid(tmp_path):
    code, last = four_state(tmp_path, "four_state_unreset_valid.sv")
    assert code != 0 and last.startswith("FAIL four_state cov_valid unknown"), last


def test_four_state_compile_error(tmp_path):
    broken = tmp_path / "broken_top.sv"
    broken.write_text("module rast (input logic clk);\n  assign = clk;\nendmodule\n")
    code, last = run_check("check_four_state.py", "--build", str(tmp_path), str(broken))
    assert code != 0 and last.startswith("FAIL four_state iverilog cannot compile"), last
    assert "broken_top.sv:2" in last, last


# ============================================================================
# Vt share
# ============================================================================

def test_vt_share_good():
    code, last = run_check("check_vt_share.py", case("vt_share_good.v"))
    assert code == 0 and last.startswith("PASS vt_share") and "SLVT 33.3% of 6 cells" in last, last


def test_vt_share_slvt_heavy():
    code, last = run_check("check_vt_share.py", case("vt_share_slvt_heavy.v"))
    assert code != 0 and last.startswith("FAIL vt_share") and "SLVT 40.0% of 5 cells" in last, last


def test_vt_share_unmapped(tmp_path):
    netlist = tmp_path / "unmapped.v"
    netlist.write_text("module unmapped (a, y);\n  input a;\n  output y;\n"
                       "  INVx1_ASAP7_75t_L u_inv (.A(a), .Y(y));\n  \\$_AND_ u_and (.A(a), .B(a), .Y());\n"
                       "endmodule\n")
    code, last = run_check("check_vt_share.py", str(netlist))
    assert code != 0 and last.startswith("FAIL vt_share") and "unmapped" in last, last


# ============================================================================
# Tile row and starting utilization
# ============================================================================

def test_tile_row_good():
    code, last = run_check("check_tile_row.py", "row", case("tile_row_good.def"), "--lef", TILE_LEF)
    assert code == 0 and last.startswith("PASS tile_row"), last


def test_tile_row_wide_channel():
    code, last = run_check("check_tile_row.py", "row", case("tile_row_wide_channel.def"), "--lef", TILE_LEF)
    assert code != 0 and last.startswith("FAIL tile_row") and "12.000 um" in last, last


def test_tile_utilization_good():
    code, last = run_check("check_tile_row.py", "utilization", case("tile_utilization_good.def"))
    assert code == 0 and last.startswith("PASS tile_utilization") and "58.00%" in last, last


def test_tile_utilization_low():
    code, last = run_check("check_tile_row.py", "utilization", case("tile_utilization_low.def"))
    assert code != 0 and last.startswith("FAIL tile_utilization") and "57.00%" in last, last


# ============================================================================
# Unreadable inputs
# ============================================================================

@pytest.mark.parametrize("arguments, name", [
    (["check_vt_share.py", "missing.v"], "vt_share"),
    (["check_tile_row.py", "row", "missing.def", "--lef", TILE_LEF], "tile_row"),
    (["check_tile_row.py", "utilization", "missing.def"], "tile_utilization"),
    (["check_four_state.py", "missing.sv"], "four_state"),
])
def test_missing_input(arguments, name):
    code, last = run_check(*arguments)
    assert code != 0 and last.startswith(f"FAIL {name}"), last


# ============================================================================
# Bump feed points
# ============================================================================

def test_bumps_match(tmp_path):
    code, last = run_check("check_bumps.py", case("bumps_grid.toml"), case("bumps_grid.toml"))
    assert code == 0 and last.startswith("PASS bumps 297 feed points"), last


def test_bumps_stale_outline(tmp_path):
    # Feed points generated from an earlier, smaller outline: no bump column
    # east of 459 um (run r22's IR figure was taken with this file)
    code, last = run_check("check_bumps.py", case("bumps_stale_outline.toml"),
                           case("bumps_grid.toml"))
    assert code != 0 and last.startswith("FAIL bumps"), last


def test_bumps_missing_net(tmp_path):
    broken = tmp_path / "broken.toml"
    broken.write_text("[power]\nsources.VDD = [[\"M9\", 1.0, 2.0]]\n")
    code, last = run_check("check_bumps.py", str(broken), case("bumps_grid.toml"))
    assert code != 0 and last.startswith("FAIL bumps") and "sources.VSS" in last, last
