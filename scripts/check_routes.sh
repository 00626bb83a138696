#!/usr/bin/env bash
# Global routes of the routing stage (before and after repair) and of the ECO's incremental route:
# no gcell edge over capacity
# scripts/check_routes.sh ROUTE_REPORT ECO_REPORT
set -uo pipefail
route=${1:?usage: check_routes.sh ROUTE_REPORT ECO_REPORT}
eco=${2:?usage: check_routes.sh ROUTE_REPORT ECO_REPORT}
status=0
for item in "$route congestion_overflow" "$route congestion_repaired_overflow" "$eco congestion_overflow"; do
    set -- $item
    report=$1
    name=$2
    value=$(awk -v name="$name" '$1 == name {print $2}' "$report" 2> /dev/null)
    if [ -z "$value" ]; then
        echo "MISS $report $name: no figure"
        status=1
    elif ! [[ "$value" =~ ^[0-9]+$ ]]; then
        echo "MISS $report $name: unreadable figure '$value'"
        status=1
    elif [ "$value" -ne 0 ]; then
        echo "MISS $report $name: $value tracks over capacity"
        status=1
    else
        echo "PASS $report $name: 0"
    fi
done
exit $status
