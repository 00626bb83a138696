#!/usr/bin/env bash
# Global routes of the routing stage: no gcell edge over capacity before or after repair
# scripts/check_routes.sh ROUTE_REPORT
set -uo pipefail
report=${1:?usage: check_routes.sh ROUTE_REPORT}
status=0
for name in congestion_overflow congestion_repaired_overflow; do
    value=$(awk -v name="$name" '$1 == name {print $2}' "$report" 2> /dev/null)
    if [ -z "$value" ]; then
        echo "MISS $name: no figure in $report"
        status=1
    elif [ "$value" -ne 0 ]; then
        echo "MISS $name: $value tracks over capacity"
        status=1
    else
        echo "PASS $name: 0"
    fi
done
exit $status
