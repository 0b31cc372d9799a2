#!/usr/bin/env bash
# continuous integration: every step runs, and the run fails if any step did
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - started)) s, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# reference model and vectors
step model_tests python3 -m pytest -q tests/model
step vectors_current make vectors-check

# function at both levels
step tile_function signoff run signoff/dpu_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/tile_function
step top_function signoff run signoff/dpu_cluster.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function

# tile through global placement, its checks, its equivalence with the RTL and its spare cells
step tile_flow make ci-flow
step tile_equivalence make equiv-tile
step tile_spares make check-spares-tile

# the 1 GHz grade's configurations, and its tile through global placement
step grade_tile_config signoff validate signoff/dpu_tile-1g.toml
step grade_top_config signoff validate signoff/dpu_cluster-1g.toml
step grade_tile_flow make GRADE=1g ci-flow

# top: synthesis against the tile's views, then its constraints before layout
step top_early make early-top
step top_reset_paths make check-reset-paths

# the project's own checks, each on an input that it must reject
step withdrawn_check_rejects make check-withdrawn-rejects
step targets_check_rejects make check-targets-rejects
step equivalence_rejects make equiv-tile-rejects
step project_checks_reject make checks-rejects

# the metal-only ECO: release 1.3's configurations, and the checks of the plan,
# the held routing and the comparison
step eco_config bash -c "signoff validate signoff/dpu_cluster-m1.toml && signoff validate signoff/dpu_cluster-1g-m1.toml"
step eco_plan make check-eco-plan
step eco_checks_reject make check-eco-rejects check-eco-compare-rejects check-eco-hold-rejects

# the top's mutant survivors, each settled by a proof or a check that is seen to bite
step mutant_survivors make mutant-checks mutant-rejects

# REV on the RTL at metal revision 0 and 1, and its check on two bad packages
step rev_rtl make rev-rtl rev-rtl-rejects

# START_LOST on the patched RTL with its checker, and four broken copies that
# the bench and the checker each fail
step start_lost make lost-guards lost-guards-rejects

# the tile's gate-level scan shift and reset simulations
step tile_scan_and_reset make scan-sim-tile reset-sim-tile scan-sim-rejects

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
