#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/test_xcheck.sh DB WORK [gate|enable]}
work=${2:?usage: scripts/test_xcheck.sh DB WORK [gate|enable]}
break_mode=${3:-}
check_name="TEST XCHECK"
source "$(dirname "$0")/netlist_sim.sh"

# INPUTS
check_inputs openroad iverilog vvp timeout
find_kit_models
new_work

# NETLIST, CHAINS AND PROBES
started=$SECONDS
CHECK_BREAK=$break_mode write_netlist scripts/test_xcheck.tcl "$work" netlist.log netlist -threads 2
grep -E "^(scan|cones|nearest|probes|break):" "$work/netlist.log" || true
for file in netlist.v probes.svh; do
    [ -s "$work/$file" ] || fail "no $file written"
done
echo "test: netlist written in $((SECONDS - started)) s"

# CELL MODELS
# Flop outputs get 10 ps of delay, because in a zero-delay netlist a flop
# behind more clock buffers would otherwise take the new value of the stage
# before it.
write_kit_models 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/'
delayed=$(grep -c "buf #0.01 (QN, int_fwire_IQN)" "$work/cells_R.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit models"

# BUILD
started=$SECONDS
icarus_build test_xcheck_tb scripts/test_xcheck.sv
echo "test: built in $((SECONDS - started)) s"

# SIMULATION
started=$SECONDS
timeout 7200 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || fail "simulation, see $work/sim.log"
grep -E "ERROR|clock gates|TEST" "$work/sim.log" | head -60 || true
echo "test: simulated in $((SECONDS - started)) s"
grep -q -E "ERROR|FAIL" "$work/sim.log" && fail "see $work/sim.log"
[ "$(grep -c '^TEST XCHECK PASS$' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
echo "TEST XCHECK PASS"
