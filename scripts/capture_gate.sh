#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/capture_gate.sh DB WORK}
work=${2:?usage: scripts/capture_gate.sh DB WORK}
threads=${CHECK_THREADS:-2}
check_name="CAPTURE GATE"
source "$(dirname "$0")/netlist_sim.sh"

# INPUTS
check_inputs openroad yosys verilator timeout
find_liberty
new_work

# NETLIST, CHAINS AND GATES
write_netlist scripts/capture_gate.tcl "$work" gates.log "gate table"
grep -E "^(scan|capture|gate)" "$work/gates.log" || true
[ -s "$work/chains.svh" ] && [ -s "$work/gates.svh" ] && [ -s "$work/netlist.v" ] \
    || fail "the gate table, chain table or netlist was not written"

# CELL MODELS
write_cell_models "$work"

# BUILD
started=$SECONDS
verilator_build "$work" 3600 --top-module capture_gate_tb -o capture_gate scripts/capture_gate.sv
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
