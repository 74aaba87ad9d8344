#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/report_units.sh FLOW_BUILD RUN_NAME [WORK_FOLDER]" >&2
  exit 2
fi
if [ ! -f rtl/concealer.sv ] || [ ! -f flow/synth.tcl ]; then
  echo "report_units: run from the project root" >&2
  exit 1
fi
flow_build=$(realpath "$1")
run_name=$2
work=$(realpath -m "${3:-build/units}")
project=$(pwd)
lanes=${LANES:-7}
threads=${UNITS_THREADS:-2}

for file in 01_synth.v 01_synth_stat.txt 09_final.odb; do
  if [ ! -s "$flow_build/$file" ]; then
    echo "report_units: $flow_build/$file is missing" >&2
    exit 1
  fi
done
mkdir -p "$work"

# HIERARCHICAL SYNTHESIS
# The flow's own synthesis script without its two flatten commands, so ABC maps
# every module apart and stat counts it. Slang gives every instance a module of
# its own, named after its path (filter_lane$concealer.engine0.horizontal[3].lane).
# Those names carry brackets, which select reads as a character class, so the
# trial's memory names match them with a wildcard instead.
flow_script=flow/synth.tcl
hierarchy_script=$work/synth_hierarchy.tcl
if [ "$(grep -c '^flatten$' $flow_script)" != 2 ]; then
  echo "report_units: $flow_script no longer has exactly two flatten commands" >&2
  exit 1
fi
merge_line='lappend address_merged [string map {\\ {}} $module/$memory]'
if [ "$(grep -cF "$merge_line" $flow_script)" != 1 ]; then
  echo "report_units: $flow_script no longer names the memory_dff trial's memories as expected" >&2
  exit 1
fi
{
  FLOW_LINE="$merge_line" \
  UNITS_LINE='lappend address_merged [string map {\\ {} [ ? ] ?} $module/$memory]' \
  awk '$0 == "flatten" { next }
    { line = $0; sub(/^ +/, "", line) }
    line == ENVIRON["FLOW_LINE"] { print "  " ENVIRON["UNITS_LINE"]; next }
    { print }' $flow_script
  echo 'tee -q -o $::env(RESULTS_DIR)/units_stat.json stat -json {*}$lib_args -top $::env(DESIGN_NAME)'
} > "$hierarchy_script"
if [ "$(grep -c '^flatten$' "$hierarchy_script")" != 0 ] || [ "$(grep -cF '{\\ {} [ ? ] ?}' "$hierarchy_script")" != 1 ]; then
  echo "report_units: could not derive $hierarchy_script from $flow_script" >&2
  exit 1
fi

dont_use=$(make -s -f flow/flow.mk --eval 'units-dont-use: ; @echo $(FLOW_DONT_USE)' units-dont-use)
orfs_results=$work/orfs/results/asap7/concealer/lanes$lanes
synth_inputs=$( { echo "LANES=$lanes DONT_USE=$dont_use"; cat "$hierarchy_script"; sha256sum rtl/*.sv flow/config.mk flow/concealer.sdc flow/concealer_func.sdc; } | sha256sum | cut -d' ' -f1)
if [ -s "$orfs_results/units_stat.json" ] && [ "$(cat "$work/synth_inputs.sha" 2>/dev/null)" = "$synth_inputs" ]; then
  echo "report_units: hierarchical synthesis is up to date in $orfs_results" >&2
else
  rm -f "$work/synth_inputs.sha"
  orfs=(make --no-print-directory -f "$FLOW_HOME/Makefile"
    DESIGN_CONFIG="$project/flow/config.mk" PROJECT_DIR="$project" WORK_HOME="$work/orfs"
    LANES="$lanes" NUM_CORES="$threads" DONT_USE_CELLS="$dont_use" SYNTH_SCRIPT="$hierarchy_script")
  synth_log=$work/synth_hierarchy.log
  if ! { "${orfs[@]}" clean_synth && "${orfs[@]}" "$orfs_results/1_2_yosys.v"; } > "$synth_log" 2>&1; then
    tail -20 "$synth_log" >&2
    echo "report_units: hierarchical synthesis failed, see $synth_log" >&2
    exit 1
  fi
  if [ ! -s "$orfs_results/units_stat.json" ]; then
    echo "report_units: hierarchical synthesis wrote no statistics" >&2
    exit 1
  fi
  echo "$synth_inputs" > "$work/synth_inputs.sha"
fi

# ROUTED DATABASE
routed_listing=$work/routed_instances.txt
rm -f "$routed_listing"
UNITS_DB=$flow_build/09_final.odb UNITS_INSTANCES=$routed_listing \
  openroad -exit -no_init -no_splash -threads "$threads" scripts/report_units.tcl >&2
if [ ! -s "$routed_listing" ]; then
  echo "report_units: OpenROAD wrote no instance list" >&2
  exit 1
fi

# TABLES
commit=$(git log -1 --format=%h -- rtl flow/synth.tcl flow/config.mk)
if [ -n "$(git status --porcelain -- rtl flow/synth.tcl flow/config.mk)" ]; then
  commit="$commit with local changes"
fi
python3 scripts/report_units.py \
  --hierarchy-stat "$orfs_results/units_stat.json" \
  --hierarchy-netlist "$orfs_results/1_2_yosys.v" \
  --flat-netlist "$flow_build/01_synth.v" \
  --flat-stat "$flow_build/01_synth_stat.txt" \
  --routed "$routed_listing" \
  $(for macro in fakeram_256x64 fakeregfile_64x64 fakeram7_64x28; do echo --macro-lib "$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib"; done) \
  --run "$run_name" \
  --commit "$commit"
