#!/usr/bin/env bash
# Steps of the CI run, each logged under build/ci; a summary line closes the run
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

step lock signoff lock
step top-sources signoff run -j "$threads" --out build/ci/signoff_top --only lock,design,bench,coverage,mutants signoff/kuskokwim_xbar.toml
step partition-sources signoff run -j "$threads" --out build/ci/signoff_partition --only lock,design,bench signoff/port_pair.toml
step counter-wrap make check-counter-wrap check-counter-wrap-negative
step proofs make check-proofs check-proofs-negative
step rev2-sources make rev2-sources rev2-config-check
step rev2-top-sources signoff run -j "$threads" --out build/ci/signoff_rev2 --only lock,design,bench signoff/kuskokwim_xbar_rev2.toml
step rev2-bench-negative make rev2-bench-negative
step bench-negative-fres-rule make bench-negative-fres-rule
step bench-negative-repairs make bench-negative-repairs
step long-wait make bench-long-wait bench-long-wait-negative
step bound-checks make check-bound check-bound-negative
step presetn-cut make check-presetn-cut check-presetn-cut-negative
step flow-partition make THREADS="$threads" ci-flow
step floorplan-check-negative make THREADS="$threads" check-floorplan-negative
step early-partition signoff run -j "$threads" --out build/ci/early_partition --early build/port_pair/place.def signoff/port_pair.toml
step flow-top make THREADS="$threads" views place-kuskokwim_xbar equivalence-kuskokwim_xbar
step reset-crossing make THREADS="$threads" CHECK_STAGE=place check-reset-crossing check-reset-crossing-negative
step early-top signoff run -j "$threads" --out build/ci/early_top --early build/kuskokwim_xbar/place.def signoff/kuskokwim_xbar.toml
step grade-top-sources signoff run -j "$threads" --out build/ci/signoff_6p5 --only lock,design,bench signoff/kuskokwim_xbar_6p5.toml
step flow-grade-partition make THREADS="$threads" place-port_pair_6p5 check-floorplan-port_pair_6p5
step early-grade-partition signoff run -j "$threads" --out build/ci/early_partition_6p5 --early build/port_pair_6p5/place.def signoff/port_pair_6p5.toml

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
