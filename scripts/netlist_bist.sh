#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/netlist_bist.sh DB WORK [macro]}
work=${2:?usage: scripts/netlist_bist.sh DB WORK [macro]}
break_mode=${3:-}
threads=${CHECK_THREADS:-3}
seed=${CHECK_SEED:-1}

fail() {
    echo "NETLIST BIST FAIL: $*"
    exit 1
}

# INPUTS
[ -f "$db" ] || fail "no database $db"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
liberty=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -1 || true)
        [ -n "$file" ] || fail "no TT Liberty for $group $vt under $FLOW_HOME/platforms/asap7"
        liberty+=("$file")
    done
done
rm -rf "$work"
mkdir -p "$work"
db=$(realpath "$db")
work=$(realpath "$work")
cd "$(dirname "$0")/.."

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
CHECK_DB=$db CHECK_WORK=$work CHECK_BREAK=$break_mode \
    timeout 1200 openroad -exit -no_init -no_splash scripts/netlist_bist.tcl > "$work/netlist.log" 2>&1 \
    || { grep -E "ERROR|Error|break:" "$work/netlist.log" | head || true; fail "netlist, see $work/netlist.log"; }
grep "^break:" "$work/netlist.log" || true
[ -s "$work/netlist.v" ] || fail "no netlist written"

# CELL MODELS
read_commands=""
for file in "${liberty[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${read_commands} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "cell models, see $work/cells.log"

# BUILD
# Registers and memories start from random values, as after power-up.
started=$SECONDS
timeout 3600 verilator --binary --timing -j "$threads" --top-module concealer_tb --timescale 1ns/1ps \
    --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -Mdir "$work/obj" -o netlist_bench \
    tb/concealer_tb.sv scripts/netlist_bist.sv "$work/cells.v" tb/models/*.sv "$work/netlist.v" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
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
