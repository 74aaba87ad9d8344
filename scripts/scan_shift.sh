#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/scan_shift.sh DB WORK [swap|tie|enable]}
work=${2:?usage: scripts/scan_shift.sh DB WORK [swap|tie|enable]}
break_mode=${3:-}
threads=${CHECK_THREADS:-3}
check_name="SCAN SHIFT"
source "$(dirname "$0")/netlist_sim.sh"

# INPUTS
check_inputs openroad yosys verilator timeout
find_liberty
new_work

# NETLIST AND CHAINS
CHECK_BREAK=$break_mode write_netlist scripts/scan_shift.tcl "$work" chains.log "chain trace"
grep -E "^(chain|scan|break)" "$work/chains.log" || true
[ -s "$work/chains.svh" ] && [ -s "$work/netlist.v" ] || fail "the chain trace wrote no table or netlist"

# CELL MODELS
write_cell_models "$work"

# BUILD
started=$SECONDS
verilator_build "$work" 3600 --top-module scan_shift_tb -o scan_shift scripts/scan_shift.sv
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
