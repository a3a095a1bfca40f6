#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Landing checks, one line a step
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A check given a bad input must exit with 1 and print every line of the
# case's list of failures, so that a crash or a failure for another cause is
# not taken for the expected one
fails_with() {
  local expected=$1
  shift
  local output status line
  output=$("$@" 2>&1)
  status=$?
  printf '%s\n' "$output"
  if [ "$status" -ne 1 ]; then
    echo "exit status $status, not 1"
    return 1
  fi
  while IFS= read -r line; do
    case $line in
      '' | '#'*) continue ;;
    esac
    if ! grep -qxF -- "$line" <<< "$output"; then
      echo "missing: $line"
      return 1
    fi
  done < "$expected"
}

# ============================================================================
# Model and own checks
# ============================================================================

step model_tests      python3 -m pytest -q tests/model
step own_check_tests  python3 -m pytest -q tests/own_checks

# ============================================================================
# Function
# ============================================================================

# The top's checks read the views of the placed tile, since CI routes nothing
estimates="-D tile_views=build/rast_tile/estimate"

# The function checks run beside the flow steps below, on their own cores
( signoff run signoff/rast.toml --only lock,design,bench,coverage,mutants -j 6 $estimates \
    --out build/signoff/ci_top_function > "$log_dir/top_function_run.log" 2>&1
  echo $? > "$log_dir/top_function.status" ) &
function_job=$!
step tile_function    signoff run signoff/rast_tile.toml --only lock,design -j 2 --out build/signoff/ci_tile_function

# ============================================================================
# Flow through global placement
# ============================================================================

step tile_global      make tile-global THREADS=6
step tile_early       signoff run signoff/rast_tile.toml --early build/rast_tile/global.odb -j 6 --out build/signoff/ci_tile_early
step tile_floorplan   python3 scripts/check_floorplan.py rast_tile build/rast_tile/global.odb
# The same check must fail on settings with the wrong routing layers
step tile_floorplan_bad  fails_with tests/cases/check_floorplan/rast_tile_wrong_layers.fails \
  python3 scripts/check_floorplan.py rast_tile build/rast_tile/global.odb tests/cases/check_floorplan/rast_tile_wrong_layers.tcl
step tile_views       make tile-estimate THREADS=6
step top_synth        make top-synth THREADS=6
step top_global       make top-global THREADS=6
# The top's checks read the detailed placement, because global placement
# leaves cells in the macro halos (mostly tie cells at the SRAM pins)
step top_place        make top-place THREADS=6
step top_early        signoff run signoff/rast.toml --early build/rast/placed.odb -j 6 $estimates --out build/signoff/ci_top_early
step top_floorplan    python3 scripts/check_floorplan.py rast build/rast/placed.odb
# The top's check must fail on a pin file with pins on the wrong edge, out of
# order, without a row and with a row that names no pin
step top_floorplan_bad  fails_with tests/cases/check_floorplan/rast_wrong_pins.fails \
  python3 scripts/check_floorplan.py rast build/rast/placed.odb tests/cases/check_floorplan/rast_wrong_pins.pins

wait "$function_job"
step top_function  sh -c "tail -n 15 $log_dir/top_function_run.log; test \"\$(cat $log_dir/top_function.status)\" = 0"

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
