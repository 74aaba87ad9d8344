#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/reset_xcheck.sh DB WORK [floating]}
work=${2:?usage: scripts/reset_xcheck.sh DB WORK [floating]}
break_mode=${3:-}
check_name="RESET XCHECK"
source "$(dirname "$0")/netlist_sim.sh"

# INPUTS
check_inputs openroad iverilog vvp timeout
find_kit_models
new_work

# NETLIST
CHECK_BREAK=$break_mode write_netlist scripts/reset_xcheck.tcl "$work" netlist.log netlist
grep "^break:" "$work/netlist.log" || true
[ -s "$work/netlist.v" ] || fail "no netlist written"

# CELL MODELS
write_kit_models

# SIMULATION
started=$SECONDS
icarus_build reset_xcheck_tb scripts/reset_xcheck.sv
echo "reset: built in $((SECONDS - started)) s"
started=$SECONDS
timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || fail "simulation, see $work/sim.log"
grep -E "ERROR|released|unknown|^ID|checks|RESET" "$work/sim.log" | head -30 || true
echo "reset: simulated in $((SECONDS - started)) s"
grep -q -E "ERROR|FAIL" "$work/sim.log" && fail "unknown control outputs or a wrong ID read, see $work/sim.log"
[ "$(grep -c '^RESET XCHECK PASS$' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
echo "RESET XCHECK PASS"
