#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Runs flat_timing.tcl for setup and hold
# ============================================================================

import argparse
import os
import subprocess
import sys

NAME = "flat_timing"
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"setup": "SS", "hold": "FF"}


def run_check(check, arguments):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.update({
        "FLAT_CHECK": check,
        "FLAT_CORNER": CORNERS[check],
        "FLAT_TOP": arguments.top,
        "FLAT_TILE": arguments.tile,
        "FLAT_TOP_NETLIST": os.path.abspath(arguments.top_netlist),
        "FLAT_TILE_NETLIST": os.path.abspath(arguments.tile_netlist),
        "FLAT_TOP_SPEF": os.path.abspath(arguments.top_spef),
        "FLAT_TILE_SPEF": os.path.abspath(arguments.tile_spef),
        "FLAT_SDC": os.path.abspath(arguments.sdc),
        "FLAT_MARGIN": str(arguments.margin),
        "FLAT_PATHS": str(arguments.paths),
        "FLAT_CLOCKS": arguments.clocks,
        "FLAT_REPORT": os.path.join(os.path.abspath(arguments.build), f"{check}_paths.txt"),
    })
    log = os.path.join(arguments.build, f"{check}.log")
    command = ["sta", "-no_splash", "-exit", "-threads", str(arguments.threads),
               os.path.join(REPO, "scripts", "flat_timing.tcl")]
    try:
        result = subprocess.run(command, cwd=REPO, env=environment, capture_output=True, text=True,
                                timeout=arguments.timeout)
    except FileNotFoundError:
        return False, "sta not found"
    except subprocess.TimeoutExpired:
        return False, f"{check}: sta ran past {arguments.timeout} s"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if not line.startswith(("PASS", "FAIL")):
            print(line)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(f"PASS {NAME} ")
                or line.startswith(f"FAIL {NAME} ")]
    if result.returncode == 0 and verdicts and verdicts[-1].startswith("PASS"):
        return True, verdicts[-1][len(f"PASS {NAME} "):]
    if verdicts:
        return False, verdicts[-1][len(f"FAIL {NAME} "):]
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
    return False, f"{check}: sta stopped ({(errors or ['no verdict, see ' + log])[0]})"


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold timing of the top with every tile.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", default="constraints/rast.func.sdc")
    parser.add_argument("--top", default="rast")
    parser.add_argument("--tile", default="rast_tile")
    parser.add_argument("--check", choices=sorted(CORNERS), action="append",
                        help="setup (SS), hold (FF) or both when left out")
    parser.add_argument("--margin", type=float, default=0.0, help="negative slack allowed, ps")
    parser.add_argument("--paths", type=int, default=20, help="worst paths listed")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--build", default="build/flat_timing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta run")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    results = []
    for check in arguments.check or ["setup", "hold"]:
        passed, text = run_check(check, arguments)
        results.append((passed, text))
        print()

    failed = [text for passed, text in results if not passed]
    if failed:
        print(f"FAIL {NAME} {'; '.join(dict.fromkeys(failed))}")
        return 1
    print(f"PASS {NAME} {'; '.join(text for _, text in results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
