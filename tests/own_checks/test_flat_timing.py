# ============================================================================
# test_flat_timing.py
# Flat timing on a two-tile test top
# ============================================================================

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(REPO, "tests", "cases", "flat_timing")


def flat_timing(tmp_path, tile_spef="rast_tile.spef", sdc="rast.sdc", *options):
    command = [sys.executable, os.path.join(REPO, "scripts", "flat_timing.py"),
               "--top-netlist", os.path.join(CASES, "rast.v"),
               "--tile-netlist", os.path.join(CASES, "rast_tile.v"),
               "--top-spef", os.path.join(CASES, "rast.spef"),
               "--tile-spef", os.path.join(CASES, tile_spef),
               "--sdc", os.path.join(CASES, sdc), "--build", str(tmp_path), *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines, lines[-1] if lines else result.stderr


def test_good(tmp_path):
    code, lines, last = flat_timing(tmp_path)
    assert code == 0 and last.startswith("PASS flat_timing setup at SS WNS 151.9 ps"), last
    assert "hold at FF WNS 21.3 ps" in last, last
    assert "Parasitics: 2 drivers unannotated, 2 of them with no load" in lines
    assert "FIGURE flat_setup_into_tiles_wns_ps 151.9" in lines
    assert "FIGURE flat_hold_out_of_tiles_wns_ps 21.3" in lines
    crossing = [line for line in lines if "u_tile_0    u_tile_1" in line]
    assert crossing and crossing[0].split()[0] == "151.9", lines


def test_missing_spef(tmp_path):
    code, _, last = flat_timing(tmp_path, "missing.spef")
    assert code != 0 and last.startswith("FAIL flat_timing") and "missing.spef not found" in last, last


def test_unannotated_net(tmp_path):
    code, _, last = flat_timing(tmp_path, "rast_tile_missing_net.spef", "rast.sdc", "--check", "setup")
    assert code != 0 and "FAIL flat_timing 2 unannotated and 0 partially annotated drivers" in last, last


def test_unconstrained_endpoint(tmp_path):
    code, _, last = flat_timing(tmp_path, "rast_tile.spef", "rast_no_output_delay.sdc", "--check", "setup")
    assert code != 0 and "1 unconstrained endpoint" in last, last


def test_negative_slack(tmp_path):
    code, _, last = flat_timing(tmp_path, "rast_tile.spef", "rast_short_period.sdc", "--check", "setup")
    assert code != 0 and "setup at SS WNS -28.1 ps" in last and "beyond the margin of 0" in last, last


def test_negative_slack_within_margin(tmp_path):
    code, _, last = flat_timing(tmp_path, "rast_tile.spef", "rast_short_period.sdc", "--margin", "30",
                                  "--check", "setup")
    assert code == 0 and last.startswith("PASS flat_timing setup at SS WNS -28.1 ps"), last
