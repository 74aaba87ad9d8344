#!/bin/bash
set -euo pipefail

usage="usage: scripts/ir_peak.sh DB WORK IMAGES [column]"
db=${1:?$usage}
work=${2:?$usage}
images=${3:?$usage}
break_mode=${4:-}
threads=${CHECK_THREADS:-2}
seed=${CHECK_SEED:-1}
steady_blocks=4                # the testbench counts block rate after the fourth block, as here
check_name="IR PEAK"
source "$(dirname "$0")/netlist_sim.sh"

# INPUTS
check_inputs openroad yosys verilator python3 timeout
sources=${IR_SOURCES:-signoff/concealer.power.toml}
[ -f "$sources" ] || fail "no power source file $sources"
spef=${IR_SPEF:-}
[ -z "$spef" ] || [ -f "$spef" ] || fail "no parasitics file $spef"
activity=${IR_ACTIVITY:-}
[ -z "$activity" ] || [ -f "$activity" ] || fail "no activity file $activity"

# Other values are refused, because the power step reads anything but 1 as
# the estimate alone and would give the smaller figure without a word.
case ${IR_MACRO_LIBERTY:-} in
    "" | 0 | 1) ;;
    *) fail "IR_MACRO_LIBERTY is '$IR_MACRO_LIBERTY', not 0 or 1" ;;
esac
find_liberty
mkdir -p "$work" "$(dirname "$images")"
db=$(realpath "$db")
work=$(realpath "$work")
images=$(realpath "$images")
sources=$(realpath "$sources")
[ -z "$spef" ] || spef=$(realpath "$spef")
[ -z "$activity" ] || activity=$(realpath "$activity")
cd "$(dirname "$0")/.."

# ACTIVITY
# The workload run on the netlist of this database, with the counts of its
# first blocks taken off, so that reset, the first window fill and the
# pipeline start do not dilute the peak.
if [ -z "$activity" ]; then
    rm -rf "$work/sim"
    mkdir -p "$work/sim"
    python3 -c '
import json
design = json.load(open("design.json"))
print(design["clocks"][0]["period_ns"])
print(next(entry for entry in design["bench"]["plusargs"] if entry.split()[0] == "+test=workload"))
' > "$work/sim/run.txt" || fail "design.json gives no workload run or clock period"
    mapfile -t run < "$work/sim/run.txt"
    period=${run[0]}
    read -r -a plusargs <<< "${run[1]}"

    write_netlist scripts/netlist_bist.tcl "$work/sim" netlist.log netlist
    [ -s "$work/sim/netlist.v" ] || fail "no netlist written"

    write_cell_models "$work/sim"

    # Cell instances are named _NNNNNN_, which Verilator leaves out of its
    # trace without --trace-underscore.
    started=$SECONDS
    verilator_build "$work/sim" 5400 --top-module ir_peak_tb --timescale 1ns/1ps \
        --x-assign unique --x-initial unique --trace-saif --trace-underscore \
        -o workload_bench scripts/ir_peak.sv tb/concealer_tb.sv
    echo "ir peak: bench built in $((SECONDS - started)) s"

    for part in whole prefix; do
        extra=()
        [ $part = whole ] || extra=(+stop_beats=$((steady_blocks * 49)))
        started=$SECONDS
        set +e
        timeout 3600 "$work/sim/obj/workload_bench" "${plusargs[@]}" +period_ns="$period" \
            +verilator+rand+reset+2 +verilator+seed+"$seed" +saif="$work/sim/$part.saif" "${extra[@]}" \
            > "$work/sim/$part.log" 2>&1
        status=$?
        set -e
        echo "ir peak: $part run in $((SECONDS - started)) s"
        [ $status -eq 0 ] || fail "$part run exit status $status, see $work/sim/$part.log"
        grep -q -E "BENCH FAIL|ERROR|Error" "$work/sim/$part.log" && fail "errors in $work/sim/$part.log"
        [ -s "$work/sim/$part.saif" ] || fail "the $part run wrote no SAIF file"
    done
    [ "$(grep -c '^BENCH PASS$' "$work/sim/whole.log")" -eq 1 ] || fail "the workload run did not pass, see $work/sim/whole.log"
    grep -E "^workload:|^FIGURE" "$work/sim/whole.log" || true
    grep -q "^IR PEAK PREFIX END" "$work/sim/prefix.log" || fail "the prefix run did not stop at block $steady_blocks"
    grep "^IR PEAK PREFIX END" "$work/sim/prefix.log"

    python3 scripts/ir_peak_window.py "$work/sim/whole.saif" "$work/sim/prefix.saif" ir_peak_tb/bench/dut \
        "$work/workload_steady.saif" \
        || fail "no steady-state activity window"
    activity=$work/workload_steady.saif
fi

# POWER
# Instance power and the grid are solved in separate sessions, as the grid
# session must not load Liberty (scripts/ir_peak.tcl).
started=$SECONDS
rm -f "$work/instances.tsv" "$work/VDD.voltage.csv" "$work/VSS.voltage.csv"
IR_DB=$db IR_WORK=$work IR_SPEF=$spef IR_ACTIVITY=$activity IR_MACRO_LIBERTY=${IR_MACRO_LIBERTY:-} \
    timeout 3600 openroad -exit -no_init -no_splash -threads "$threads" scripts/ir_peak_power.tcl \
    > "$work/power.log" 2>&1 \
    || { grep -E "^(ir peak|Error)" "$work/power.log" || true; fail "power, see $work/power.log"; }
grep "^ir peak" "$work/power.log" || true
echo "ir peak: power in $((SECONDS - started)) s"
[ -s "$work/instances.tsv" ] || fail "no power table"

# GRID
started=$SECONDS
set +e
IR_DB=$db IR_WORK=$work IR_SOURCES=$sources IR_BREAK=$break_mode \
    timeout 3600 openroad -exit -no_init -no_splash -threads "$threads" scripts/ir_peak.tcl > "$work/ir_peak.log" 2>&1
status=$?
set -e
grep -E "^(ir peak|IR PEAK|break|Error)" "$work/ir_peak.log" || true
echo "ir peak: grid analysis in $((SECONDS - started)) s"
[ $status -eq 0 ] || fail "grid analysis exit status $status, see $work/ir_peak.log"

# DROP MAPS
# Drawn before the verdict, so that a failing grid can be looked at.
for net in VDD VSS; do
    python3 scripts/ir_peak_map.py "$work/$net.voltage.csv" "$work/$net.sources.csv" "$net" "${images}_$net.png" \
        || fail "no drop map for $net"
done

grep -q "^IR PEAK FAIL" "$work/ir_peak.log" && fail "see $work/ir_peak.log"
[ "$(grep -c '^IR PEAK PASS' "$work/ir_peak.log")" -eq 1 ] || fail "no pass line in $work/ir_peak.log"
echo "IR PEAK PASS"
