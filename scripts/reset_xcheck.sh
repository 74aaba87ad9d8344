#!/bin/bash
set -euo pipefail

db=${1:?usage: scripts/reset_xcheck.sh DB WORK [floating]}
work=${2:?usage: scripts/reset_xcheck.sh DB WORK [floating]}
break_mode=${3:-}

fail() {
    echo "RESET XCHECK FAIL: $*"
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

# NETLIST
CHECK_DB=$db CHECK_WORK=$work CHECK_BREAK=$break_mode \
    timeout 1200 openroad -exit -no_init -no_splash scripts/reset_xcheck.tcl > "$work/netlist.log" 2>&1 \
    || { grep -E "ERROR|Error|break:" "$work/netlist.log" | head || true; fail "netlist, see $work/netlist.log"; }
grep "^break:" "$work/netlist.log" || true
[ -s "$work/netlist.v" ] || fail "no netlist written"

# CELL MODELS
# The kit's Verilog covers its RVT cells. The LVT and SLVT cells have the same
# function, so their models are copies under the other names.
cat "${models[@]}" > "$work/cells_R.v"
for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$work/cells_R.v" > "$work/cells_$vt.v"
done

# SIMULATION
started=$SECONDS
timeout 1800 iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb \
    scripts/reset_xcheck.sv "$work"/cells_{L,R,SL}.v tb/models/*.sv "$work/netlist.v" \
    > "$work/build.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/build.log" | tail -20; fail "Icarus build, see $work/build.log"; }
echo "reset: built in $((SECONDS - started)) s"
started=$SECONDS
timeout 1800 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || fail "simulation, see $work/sim.log"
grep -E "ERROR|released|unknown|RESET" "$work/sim.log" | head -30 || true
echo "reset: simulated in $((SECONDS - started)) s"
grep -q -E "ERROR|FAIL" "$work/sim.log" && fail "unknown control outputs, see $work/sim.log"
[ "$(grep -c '^RESET XCHECK PASS$' "$work/sim.log")" -eq 1 ] || fail "no pass line in $work/sim.log"
echo "RESET XCHECK PASS"
