#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/capture_gate.sh DB WORK}
work=${2:?usage: scripts/capture_gate.sh DB WORK}
threads=${CHECK_THREADS:-2}

fail() {
    echo "CAPTURE GATE FAIL: $*"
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

# NETLIST, CHAINS AND GATES
CHECK_DB=$db CHECK_WORK=$work \
    timeout 1200 openroad -exit -no_init -no_splash scripts/capture_gate.tcl > "$work/gates.log" 2>&1 \
    || { grep -E "FAIL|ERROR|Error" "$work/gates.log" | head -20 || true; fail "gate table, see $work/gates.log"; }
grep -E "^(scan|capture|gate)" "$work/gates.log" || true
[ -s "$work/chains.svh" ] && [ -s "$work/gates.svh" ] && [ -s "$work/netlist.v" ] \
    || fail "the gate table, chain table or netlist was not written"

# CELL MODELS
read_commands=""
for file in "${liberty[@]}"; do
    read_commands+="read_liberty -ignore_miss_func $file; "
done
yosys -q -p "${read_commands} write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || fail "cell models, see $work/cells.log"

# BUILD
started=$SECONDS
timeout 3600 verilator --binary --timing -j "$threads" --top-module capture_gate_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -I"$work" -Mdir "$work/obj" -o capture_gate \
    scripts/capture_gate.sv scripts/netlist_bist.sv "$work/cells.v" tb/models/*.sv "$work/netlist.v" \
    > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
echo "capture: built in $((SECONDS - started)) s"

# CAPTURE
started=$SECONDS
set +e
timeout 1200 "$work/obj/capture_gate" > "$work/capture.log" 2>&1
status=$?
set -e
grep -E "ERROR|^gate|^capture|CAPTURE" "$work/capture.log" | head -80 || true
echo "capture: simulated in $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "simulation exit status $status, see $work/capture.log"
[ "$(grep -c '^CAPTURE GATE PASS$' "$work/capture.log")" -eq 1 ] || fail "no pass line in $work/capture.log"
grep -q -E "ERROR|FAIL" "$work/capture.log" && fail "errors in $work/capture.log"
echo "CAPTURE GATE PASS"
