#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/scan_shift.sh DB WORK [swap|tie|enable]}
work=${2:?usage: scripts/scan_shift.sh DB WORK [swap|tie|enable]}
break_mode=${3:-}
threads=${CHECK_THREADS:-3}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# INPUTS
[ -f "$db" ] || fail "no database $db"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad yosys verilator timeout; do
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

# NETLIST AND CHAINS
CHECK_DB=$db CHECK_WORK=$work CHECK_BREAK=$break_mode \
    timeout 1200 openroad -exit -no_init -no_splash scripts/scan_shift.tcl > "$work/chains.log" 2>&1 \
    || { grep -E "FAIL|ERROR|Error|break:" "$work/chains.log" | head -20 || true; fail "chain trace, see $work/chains.log"; }
grep -E "^(chain|scan|break)" "$work/chains.log" || true
[ -s "$work/chains.svh" ] && [ -s "$work/netlist.v" ] || fail "the chain trace wrote no table or netlist"

# CELL MODELS
# Plain logic from the kit's Liberty functions, so that Verilator can read them.
read_commands=""
for file in "${liberty[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${read_commands} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "cell models, see $work/cells.log"

# BUILD
started=$SECONDS
timeout 3600 verilator --binary --timing -j "$threads" --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -I"$work" -Mdir "$work/obj" -o scan_shift \
    scripts/scan_shift.sv scripts/netlist_bist.sv "$work/cells.v" tb/models/*.sv "$work/netlist.v" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
echo "scan: built in $((SECONDS - started)) s"

# SHIFT
started=$SECONDS
set +e
timeout 1200 "$work/obj/scan_shift" > "$work/shift.log" 2>&1
status=$?
set -e
grep -E "ERROR|alone|clocks|SCAN" "$work/shift.log" | head -60 || true
echo "scan: simulated in $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "simulation exit status $status, see $work/shift.log"
[ "$(grep -c '^SCAN SHIFT PASS$' "$work/shift.log")" -eq 1 ] || fail "no pass line in $work/shift.log"
grep -q -E "ERROR|FAIL" "$work/shift.log" && fail "errors in $work/shift.log"
echo "SCAN SHIFT PASS"
