#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one check and keep its log
check() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log"
  fi
}

# Show the verdict line of a sign-off run
verdict() {
  grep -h "^SIGNOFF" "$out/$1.log" | tail -n 1 || echo "no verdict in $out/$1.log"
}

# Function checks of both levels
check port_function signoff run signoff/rseq_port.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/port_function"
verdict port_function
check top_function signoff run signoff/rseq_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/top_function"
verdict top_function

# Partition flow through placement, its checks and its equivalence, then
# its layout to GDS and the hand-off views that the top is built on
check port_flow make ci-flow
check port_equiv make ci-equiv
check port_layout make port-views

# Early constraint checks: the partition placed, the top synthesized
check port_early signoff run signoff/rseq_port.toml --early build/rseq_port/4_place.def -j 8 --out "$out/port_early"
verdict port_early
check top_synth make top-synth
check top_early signoff run signoff/rseq_top.toml --early build/rseq_top/synth/rseq_top.v -j 8 --out "$out/top_early"
verdict top_early

echo "ci: failed checks: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
