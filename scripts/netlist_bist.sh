#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/netlist_bist.sh DB WORK [macro]}
work=${2:?usage: scripts/netlist_bist.sh DB WORK [macro]}
break_mode=${3:-}
threads=${CHECK_THREADS:-3}
seed=${CHECK_SEED:-1}
check_name="NETLIST BIST"
source "$(dirname "$0")/netlist_sim.sh"

# INPUTS
check_inputs openroad yosys verilator python3 timeout
find_liberty
new_work

# The two BIST runs and the clock period, as the bench runs them on RTL.
python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
for entry in design["bench"]["plusargs"]:
    if entry.split()[0] in ("+test=bist", "+test=bist_fault"):
        print(entry)
' > "$work/runs.txt" || fail "design.json gives no bench runs or clock period"
mapfile -t runs < "$work/runs.txt"
period=${runs[0]}
runs=("${runs[@]:1}")
[ ${#runs[@]} -eq 2 ] || fail "design.json lists ${#runs[@]} BIST runs, expected bist and bist_fault"

# NETLIST
CHECK_BREAK=$break_mode write_netlist scripts/netlist_bist.tcl "$work" netlist.log netlist
grep "^break:" "$work/netlist.log" || true
[ -s "$work/netlist.v" ] || fail "no netlist written"

# CELL MODELS
write_cell_models "$work"

# BUILD
# Registers and memories start from random values, as after power-up.
started=$SECONDS
verilator_build "$work" 3600 --top-module concealer_tb --timescale 1ns/1ps \
    --x-assign unique --x-initial unique -o netlist_bench tb/concealer_tb.sv
echo "bist: built in $((SECONDS - started)) s"

# RUNS
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | awk '{print $1}' | sed 's/^+test=//')
    log=$work/$name.log
    started=$SECONDS
    set +e
    timeout 1800 "$work/obj/netlist_bench" $run +period_ns="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" \
        > "$log" 2>&1
    status=$?
    set -e
    grep -E "ERROR|FIGURE|stuck|BENCH" "$log" | head -20 || true
    if [ $status -ne 0 ] || grep -q -E "BENCH FAIL|ERROR" "$log" || [ "$(grep -c '^BENCH PASS$' "$log")" -ne 1 ]; then
        echo "bist: $name FAIL (exit status $status, $((SECONDS - started)) s), see $log"
        failed=1
    else
        echo "bist: $name passed in $((SECONDS - started)) s"
    fi
done
[ $failed -eq 0 ] || fail "a BIST run failed on the netlist"
echo "NETLIST BIST PASS"
