#!/bin/bash
# Scan shift simulation of a stitched netlist
# scripts/scan_shift.sh NETLIST CHAIN_REPORT OUT_DIR, with CELL_MODELS and SIMULATE set to the
# commands that write OUT_DIR/cells.v and run OUT_DIR/run.f

set -euo pipefail

netlist=$1
chain_report=$2
out_dir=$3
chains=20

for input in "$netlist" "$chain_report"; do
    if [ ! -s "$input" ]; then
        echo "scan shift: $input is missing or empty"
        exit 1
    fi
done
: "${CELL_MODELS:?scan shift: CELL_MODELS is not set}"
: "${SIMULATE:?scan shift: SIMULATE is not set}"

rm -rf "$out_dir"
mkdir -p "$out_dir"
started=$SECONDS

# Cell models
if ! sh -c "$CELL_MODELS" > "$out_dir/models.log" 2>&1; then
    tail -n 20 "$out_dir/models.log"
    exit 1
fi

# Clock gates
# Every ICG of the kit is the same gate (latch_posedge_precontrol on CLK, ENA and SE) in another
# drive or threshold voltage, and the layout resizes them, so each one in the netlist wraps the
# project's model of ICGx1_ASAP7_75t_L.
{ grep -oE '^ *ICG[0-9A-Za-z]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true; } | sort -u | while read -r gate; do
    if [ "$gate" != ICGx1_ASAP7_75t_L ]; then
        printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n' "$gate"
        printf '  ICGx1_ASAP7_75t_L u_icg (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n'
        printf 'endmodule\n'
    fi
done > "$out_dir/clock_gates.v"

# Chain lengths
# The report has a heading and then one row a chain: number, clock, flops, first .. last.
awk 'NR > 1 && NF >= 3 {printf "+length%d=%d\n", $1, $3}' "$chain_report" > "$out_dir/lengths.f"
if [ "$(wc -l < "$out_dir/lengths.f")" -ne "$chains" ]; then
    echo "scan shift: $chain_report lists $(wc -l < "$out_dir/lengths.f") chains, not $chains"
    exit 1
fi

# Sources and plusargs
{
    echo "$out_dir/cells.v"
    echo "$out_dir/clock_gates.v"
    ls tb/models/*.sv
    echo "$netlist"
    echo tests/scan/scan_shift_tb.sv
    cat "$out_dir/lengths.f"
} > "$out_dir/run.f"

# Simulation
# The testbench ends with $fatal on a failed chain, so the exit status and the last line must
# agree before the run counts as passed.
status=0
sh -c "$SIMULATE" > "$out_dir/log.txt" 2>&1 || status=$?
grep '^SCAN ' "$out_dir/log.txt" || true
echo "scan shift: $((SECONDS - started)) s, log in $out_dir/log.txt"
if [ "$status" -ne 0 ]; then
    if ! grep -q '^SCAN ' "$out_dir/log.txt"; then
        tail -n 20 "$out_dir/log.txt"
    fi
    exit 1
fi
if [ "$(grep -c '^SCAN PASS chain ' "$out_dir/log.txt")" -ne "$chains" ] \
    || ! grep -q "^SCAN PASS: all $chains chains" "$out_dir/log.txt"; then
    echo "scan shift: the simulation ended without a result for every chain"
    exit 1
fi
