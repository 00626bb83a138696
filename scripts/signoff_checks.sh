#!/usr/bin/env bash
# Sign-off of the built layout: the sign-off command, then our own checks on the final netlist
set -uo pipefail
out=build/signoff
mkdir -p "$out"
source "$(dirname "$0")/check_runner.sh"

# SIGNOFF_ARGS passes more options to the sign-off command, such as --record.
check signoff signoff run signoff/belukha_ec.toml ${SIGNOFF_ARGS:-} --out "$out/belukha_ec"
grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures' "$out/signoff.log" || true
check equivalence-final make equivalence EQUIVALENCE_NETLIST=build/final/belukha_ec.v \
    EQUIVALENCE_DIR=build/6_equivalence_final
check scan-shift make scan-shift NETLIST=build/final/belukha_ec.v SCAN_CHAINS=build/7_cts/scan_chains.txt
check reset-x make reset-x reset-x-bad
check global-route scripts/check_routes.sh build/8_route/route.txt build/9_eco/route.txt
check footprint make check-footprint check-footprint-bad
check counts make check-counts
check counts-bad make check-counts-bad
check views make check-views check-views-bad
check lanes make check-lanes-bad
check resets make check-resets check-resets-bad
check docs scripts/check_docs.sh

echo "signoff: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
