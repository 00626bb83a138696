#!/usr/bin/env bash
# The checks that every landing runs, each counted as passed or failed
set -uo pipefail
out=build/ci
mkdir -p "$out"
source "$(dirname "$0")/check_runner.sh"

# A sign-off run passes here on SIGNOFF PASS, OPEN or PARTIAL, and its report lines are shown.
signoff_check() {
    local name=$1
    local config=$2
    shift 2
    check "$name" signoff run "$config" "$@" --out "$out/$name"
    grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$out/$name.log" || true
}

signoff_check function signoff/belukha_ec.toml --only lock,design,bench,coverage,mutants
check flow make ci-flow
check equivalence make equivalence
signoff_check early signoff/belukha_ec.toml --early build/5_place/belukha_ec.def
check reset-x make reset-x reset-x-bad
check docs scripts/check_docs.sh
check scan-shift make scan-shift scan-shift-bad NETLIST=build/5_place/belukha_ec.v
check footprint python3 scripts/footprint.py compare tests/reference/footprint_1.2.txt build/5_place/belukha_ec.def

echo "ci: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
