# ============================================================================
# test_bench_checks.py
# Bench checks on stimulus that breaks them
# ============================================================================

import json
import os
import shutil
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    if shutil.which("verilator") is None:
        pytest.fail("verilator not found")
    with open(os.path.join(REPO, "design.json"), encoding="utf-8") as handle:
        design = json.load(handle)
    build = tmp_path_factory.mktemp("bench")
    sources = [os.path.join(REPO, name) for name in design["files"] + design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", design["bench"]["timescale"],
               "--top-module", design["bench"]["top"], "--Mdir", str(build), "-o", "bench",
               *sources]
    result = subprocess.run(command, capture_output=True, text=True, cwd=REPO)
    assert result.returncode == 0, result.stderr[-2000:]
    return os.path.join(build, "bench")


def run_bench(bench, *plusargs):
    result = subprocess.run([bench, *plusargs], capture_output=True, text=True, cwd=REPO,
                            timeout=120)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    return lines


# Gaps between the workload's primitives starve the walker, so the
# output has clocks without a word although no design fault is present.
def test_workload_bubble_check_fails_on_gaps(bench):
    lines = run_bench(bench, "+test=workload", "+workload_gap=400")
    assert lines and lines[-1].startswith("BENCH FAIL workload"), lines[-5:]
    assert any("clocks without a word between the first and the last" in line
               for line in lines), lines[-5:]


def test_workload_passes_back_to_back(bench):
    lines = run_bench(bench, "+test=workload")
    assert lines and lines[-1] == "BENCH PASS", lines[-5:]


# Gaps between the empty lines of one_beat's rate groups leave the walker
# idle, so the rate check fails although no design fault is present.
def test_rate_check_fails_on_gaps(bench):
    lines = run_bench(bench, "+test=one_beat", "+rate_gap=2")
    assert lines and lines[-1].startswith("BENCH FAIL one_beat"), lines[-5:]
    assert any("empty_lines: 600 words in" in line and "at the walker's rate" in line
               for line in lines), lines[-5:]


def test_rate_groups_pass_back_to_back(bench):
    for test in ("one_beat", "clipped"):
        lines = run_bench(bench, f"+test={test}")
        assert lines and lines[-1] == "BENCH PASS", lines[-5:]
        assert any(line.startswith("FIGURE") and "_clocks" in line for line in lines), lines[-5:]
