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
step tile_floorplan_bad  sh -c '! python3 scripts/check_floorplan.py rast_tile build/rast_tile/global.odb tests/cases/check_floorplan/rast_tile_wrong_layers.tcl'
step tile_views      make tile-estimate THREADS=6
step top_synth        make top-synth THREADS=6
step top_early        signoff run signoff/rast.toml --early build/rast/synth.v -j 6 $estimates --out build/signoff/ci_top_early

wait "$function_job"
step top_function  sh -c "tail -n 15 $log_dir/top_function_run.log; test \"\$(cat $log_dir/top_function.status)\" = 0"

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
