#!/usr/bin/env bash
# Sign-off of the release 1.2 ECO: the sign-off command in the ECO's configuration, then our own
# checks on the ECO's layout
set -uo pipefail
out=build/signoff
mkdir -p "$out"
source "$(dirname "$0")/check_runner.sh"
eco=build/eco12

# SIGNOFF_ARGS passes more options to the sign-off command, such as --record.
check eco12-signoff signoff run signoff/belukha_ec_eco12.toml ${SIGNOFF_ARGS:-} --out "$out/belukha_ec-eco12"
grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^figures' "$out/eco12-signoff.log" || true
check eco12-equivalence-final make eco12-equivalence
check eco12-scan-shift make eco12-scan-shift SCAN_CHAINS=build/7_cts/scan_chains.txt
check eco12-reset-x make eco12-reset-x reset-x-bad
check eco12-global-route scripts/check_routes.sh build/8_route/route.txt $eco/2_eco/route.txt
check eco12-views make check-views check-views-bad FINAL_DIR=$eco/final VIEWS_DIR=$eco/views \
    HANDOFF_DIR=$eco/checks/views
check eco12-abstract make eco12-abstract eco12-abstract-bad
check eco12-lanes make eco12-figures check-lanes-bad FINAL_DIR=$eco/final HANDOFF_DIR=$eco/checks/views
check eco12-resets make check-resets check-resets-bad FINAL_DIR=$eco/final HANDOFF_DIR=$eco/checks/views
check docs scripts/check_docs.sh

echo "eco12 signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
