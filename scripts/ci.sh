#!/usr/bin/env bash
# runs every check of a landing and ends with a tally line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED ($((SECONDS - start)) s); last lines of $log:"
  fi
  tail -n 15 "$log" | sed 's/^/   | /'
}

# checks of the routed layout that the sign-off command makes in minutes; the full run of both
# levels, with the decks, power, gate-level simulation and the frozen check against the previous
# release's layouts, is make signoff
layout_checks=placement,macros,grid,routing,antenna,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure,equiv,rtl

# main's sources are release 2.4's, which are release 2.3's; the earlier releases' are rebuilt
# from them and keep their testbench runs here, while their layouts are rebuilt by make
# signoff-2.1 and the like. The function, flow and layout checks are release 2.4's
step model python3 -m pytest -q model/tests
step lock signoff lock
step function_rgn_path signoff run signoff/rgn_path_2_4.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} -j 4 --out build/signoff/ci-rgn_path-function
step function_rgn_top signoff run signoff/rgn_top_2_4.toml --only ${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants} -j 4 --out build/signoff/ci-rgn_top-function
step bench_1_2 bash -c "make release-1.2-src && signoff run signoff/rgn_path_1_2.toml --only design,bench -j 4 --out build/signoff/ci-rgn_path_1_2-bench && signoff run signoff/rgn_top_1_2.toml --only design,bench -j 4 --out build/signoff/ci-rgn_top_1_2-bench"
step bench_1_1 bash -c "make release-1.1-src && signoff run signoff/rgn_path_1_1.toml --only design,bench -j 4 --out build/signoff/ci-rgn_path_1_1-bench && signoff run signoff/rgn_top_1_1.toml --only design,bench -j 4 --out build/signoff/ci-rgn_top_1_1-bench"
step bench_1_0 bash -c "make release-1.0-src && signoff run signoff/rgn_path.toml --only design,bench -j 4 --out build/signoff/ci-rgn_path_1_0-bench && signoff run signoff/rgn_top.toml --only design,bench -j 4 --out build/signoff/ci-rgn_top_1_0-bench"
step four_state make sim release-1.2-sim release-1.2-delay-fails release-1.2-mutants
step four_state_1_1 make release-1.1-sim release-1.1-ident-fails
step mutant_proofs make mutant-proofs
step gate_tests make gate-tests
step macro_hold make macro-hold macro-hold-fails
step edge_cases make edge-cases edge-cases-fails edge-cases-verilator
step flow make ci-flow
step early_rgn_path signoff run signoff/rgn_path_2_4.toml --early build/release_2_4/rgn_path/place/rgn_path.def --out build/signoff/ci-rgn_path-early
step early_rgn_top signoff run signoff/rgn_top_2_4.toml --early build/release_2_4/rgn_top/place/rgn_top.def --out build/signoff/ci-rgn_top-early
step floorplan make release-2.4-floorplan
step utilization make release-2.4-utilization
step spares make spare-share-2.4
step scan make release-2.4-scan
step views make release-2.4-views
step gate make release-2.4-gate
step layout_rgn_path signoff run signoff/rgn_path_2_4.toml --only ${CI_LAYOUT_CHECKS:-$layout_checks} -j 4 --out build/signoff/ci-rgn_path_2_4-layout
step layout_rgn_top signoff run signoff/rgn_top_2_4.toml --only ${CI_LAYOUT_CHECKS:-$layout_checks} -j 4 --out build/signoff/ci-rgn_top_2_4-layout

if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
