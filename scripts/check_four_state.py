#!/usr/bin/env python3
# ============================================================================
# check_four_state.py
# Icarus run of the top from an unknown start
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPO, "tests", "four_state", "four_state_tb.sv")
TIMEOUT = 300


class CheckFailure(Exception):
    pass


def design_sources():
    with open(os.path.join(REPO, "design.json")) as handle:
        files = json.load(handle)["files"]
    models = sorted(glob.glob(os.path.join(REPO, "rtl", "models", "*.sv")))
    return [os.path.join(REPO, path) for path in files] + models


def first_error(text):
    """First compile error as file:line and message."""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    errors = [line for line in lines if re.search(r":\d+:\s*(error|syntax error)", line)]
    unsupported = [line for line in lines if "sorry:" in line and "constant selects in always_" not in line]
    chosen = (errors or unsupported or lines or ["no message"])[0]
    return chosen.replace(REPO + os.sep, "")


# ============================================================================
# Compile and run
# ============================================================================

def run(sources, build):
    iverilog = shutil.which("iverilog")
    if iverilog is None or shutil.which("vvp") is None:
        raise CheckFailure("iverilog or vvp is not on PATH")
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout
    major = re.search(r"version (\d+)", version)
    if not major or int(major.group(1)) < 13:
        raise CheckFailure(f"{iverilog} is not Icarus 13 or later")
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        raise CheckFailure(f"missing source {missing[0]}")

    # The bench comes first, so its timescale holds for the RTL
    os.makedirs(build, exist_ok=True)
    image = os.path.join(build, "four_state.vvp")
    compile_run = subprocess.run([iverilog, "-g2012", "-s", "four_state_tb", "-o", image, BENCH] + sources,
                                 capture_output=True, text=True)
    messages = compile_run.stdout + compile_run.stderr
    with open(os.path.join(build, "compile.log"), "w") as handle:
        handle.write(messages)
    if compile_run.returncode != 0:
        raise CheckFailure(f"iverilog cannot compile: {first_error(messages)}")

    try:
        simulation = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"simulation ran past {TIMEOUT} s")
    output = simulation.stdout + simulation.stderr
    with open(os.path.join(build, "simulation.log"), "w") as handle:
        handle.write(output)

    results = re.findall(r"^FOUR_STATE (PASS|FAIL) (.*)$", output, re.M)
    if not results:
        raise CheckFailure(f"no result line from the simulation (exit {simulation.returncode})")
    verdict, detail = results[0]
    if verdict == "FAIL":
        raise CheckFailure(detail)
    assertions = [line.strip() for line in output.splitlines() if line.startswith(("ERROR:", "FATAL:"))]
    if assertions:
        raise CheckFailure(f"{len(assertions)} assertion errors, first: {assertions[0]}")
    return detail


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after reset, in Icarus")
    parser.add_argument("sources", nargs="*", help="RTL files in place of the design's list and macro models")
    parser.add_argument("--build", default=os.path.join(REPO, "build", "own_checks", "four_state"))
    args = parser.parse_args()

    sources = [os.path.abspath(path) for path in args.sources] if args.sources else design_sources()
    try:
        detail = run(sources, args.build)
    except (OSError, ValueError, KeyError, CheckFailure) as error:
        print(f"FAIL four_state {error}")
        return 1
    print(f"PASS four_state {detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
