#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/test_xcheck.sh DB WORK [gate|enable]}
work=${2:?usage: scripts/test_xcheck.sh DB WORK [gate|enable]}
break_mode=${3:-}

fail() {
    echo "TEST XCHECK FAIL: $*"
    exit 1
}

# INPUTS
[ -f "$db" ] || fail "no database $db"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=()
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -f "$kit/asap7sc7p5t_$group.v" ] || fail "no kit model $kit/asap7sc7p5t_$group.v"
    models+=("$kit/asap7sc7p5t_$group.v")
done
rm -rf "$work"
mkdir -p "$work"
db=$(realpath "$db")
work=$(realpath "$work")
cd "$(dirname "$0")/.."

# NETLIST, CHAINS AND PROBES
started=$SECONDS
CHECK_DB=$db CHECK_WORK=$work CHECK_BREAK=$break_mode \
    timeout 1200 openroad -threads 2 -exit -no_init -no_splash scripts/test_xcheck.tcl > "$work/netlist.log" 2>&1 \
    || { grep -E "FAIL|ERROR|Error|break:" "$work/netlist.log" | head -20 || true; fail "netlist, see $work/netlist.log"; }
grep -E "^(scan|cones|nearest|probes|break):" "$work/netlist.log" || true
for file in netlist.v probes.svh; do
    [ -s "$work/$file" ] || fail "no $file written"
done
echo "test: netlist written in $((SECONDS - started)) s"

# CELL MODELS
# The kit's Verilog covers its RVT cells, and the LVT and SLVT models are
# copies under the other names. Flop outputs get 10 ps of delay, because in
# a zero-delay netlist a flop behind more clock buffers would otherwise take
# the new value of the stage before it.
cat "${models[@]}" | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' > "$work/cells_R.v"
delayed=$(grep -c "buf #0.01 (QN, int_fwire_IQN)" "$work/cells_R.v" || true)
[ "$delayed" -gt 0 ] || fail "no flop output found to delay in the kit models"
for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$work/cells_R.v" > "$work/cells_$vt.v"
done

# BUILD
started=$SECONDS
timeout 1800 iverilog -g2012 -o "$work/sim.vvp" -s test_xcheck_tb -I"$work" \
    scripts/test_xcheck.sv "$work"/cells_{L,R,SL}.v tb/models/*.sv "$work/netlist.v" \
    > "$work/build.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/build.log" | tail -20; fail "Icarus build, see $work/build.log"; }
echo "test: built in $((SECONDS - started)) s"

# SIMULATION
started=$SECONDS
timeout 7200 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || fail "simulation, see $work/sim.log"
grep -E "ERROR|clock gates|TEST" "$work/sim.log" | head -60 || true
echo "test: simulated in $((SECONDS - started)) s"
grep -q -E "ERROR|FAIL" "$work/sim.log" && fail "see $work/sim.log"
[ "$(grep -c '^TEST XCHECK PASS$' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
echo "TEST XCHECK PASS"
