#!/usr/bin/env bash
# continuous integration: every step runs, and the run fails if any step did.
# Steps run in lanes side by side; a lane runs its steps in order, so a step
# may use what an earlier step of its own lane built.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result
started_all=$SECONDS

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - started))" > "build/ci/$name.result"
    echo "== $name passed in $((SECONDS - started)) s"
  else
    echo "FAILED $((SECONDS - started))" > "build/ci/$name.result"
    echo "== $name FAILED in $((SECONDS - started)) s"
  fi
}

# shared inputs of several lanes, built once before they start
step prepare make macros macro-power tile-unit

# the 850 MHz tile through routing, its checks and equivalence, then the top's
# synthesis against its views, and the checks that read those builds
lane_layout() {
  step tile_flow make ci-flow
  step tile_equivalence make equiv-tile
  step tile_spares make check-spares-tile
  step top_early make early-top
  step top_reset_paths make check-reset-paths
  step targets_check_rejects make check-targets-rejects
  step equivalence_rejects make equiv-tile-rejects
  step project_checks_reject make checks-rejects
  step tile_scan_and_reset make scan-sim-tile reset-sim-tile scan-sim-rejects
}

# function of the tile, then the 1 GHz grade's configurations and its tile
lane_tile_function() {
  step tile_function signoff run signoff/dpu_tile.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/tile_function
  step grade_tile_config signoff validate signoff/dpu_tile-1g.toml
  step grade_top_config signoff validate signoff/dpu_cluster-1g.toml
  step grade_tile_flow make GRADE=1g ci-flow
}

lane_top_function() {
  step top_function signoff run signoff/dpu_cluster.toml --only lock,design,bench,mutants,coverage \
    --out build/ci/top_function
}

# the model and the project's own checks on the RTL and on inputs that they
# must reject
lane_checks() {
  step model_tests python3 -m pytest -q tests/model
  step vectors_current make vectors-check
  step withdrawn_check_rejects make check-withdrawn-rejects
  step eco_plan make check-eco-plan
  step eco_checks_reject make check-eco-rejects check-eco-compare-rejects check-eco-hold-rejects
  step rev_rtl make rev-rtl rev-rtl-rejects
  step start_lost make lost-guards lost-guards-rejects
  step mutant_survivors make mutant-checks mutant-rejects
  step short_resets make short-reset short-reset-rejects
}

lane_layout &
lane_tile_function &
lane_top_function &
lane_checks &
wait

# every step in a fixed order; a step without a result did not run
steps="prepare tile_flow tile_equivalence tile_spares top_early top_reset_paths targets_check_rejects
  equivalence_rejects project_checks_reject tile_scan_and_reset tile_function grade_tile_config grade_top_config
  grade_tile_flow top_function model_tests vectors_current withdrawn_check_rejects eco_plan eco_checks_reject
  rev_rtl start_lost mutant_survivors short_resets"
passed=0
failed=0
failures=()
echo
for name in $steps; do
  result=$(cat "build/ci/$name.result" 2>/dev/null || echo "FAILED -")
  printf '%-26s %s s\n' "$name" "$result"
  if [ "${result%% *}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
for name in "${failures[@]}"; do
  echo
  echo "last lines of build/ci/$name.log:"
  tail -25 "build/ci/$name.log" 2>/dev/null | sed 's/^/   | /'
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $((SECONDS - started_all)) s"
[ "$failed" -eq 0 ]
