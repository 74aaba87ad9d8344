# Sourced by the netlist simulation checks, which set check_name, db, work
# and threads before they call these.

fail() {
    echo "$check_name FAIL: $*"
    exit 1
}

# INPUTS
check_inputs() {
    local tool
    [ -f "$db" ] || fail "no database $db"
    [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
    for tool in "$@"; do
        command -v "$tool" > /dev/null || fail "$tool is not installed"
    done
}

find_liberty() {
    local vt group file
    liberty=()
    for vt in LVT RVT SLVT; do
        for group in AO INVBUF OA SEQ SIMPLE; do
            file=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -1 || true)
            [ -n "$file" ] || fail "no TT Liberty for $group $vt under $FLOW_HOME/platforms/asap7"
            liberty+=("$file")
        done
    done
}

find_kit_models() {
    local kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
    local group
    models=()
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
        [ -f "$kit/asap7sc7p5t_$group.v" ] || fail "no kit model $kit/asap7sc7p5t_$group.v"
        models+=("$kit/asap7sc7p5t_$group.v")
    done
}

# The work folder is emptied, and the check goes on from the top of the repository.
new_work() {
    rm -rf "$work"
    mkdir -p "$work"
    db=$(realpath "$db")
    work=$(realpath "$work")
    cd "$(dirname "$0")/.."
}

# NETLIST
# Arguments: the OpenROAD script, the folder it writes to, its log there, the
# step named on failure, then any OpenROAD option. CHECK_BREAK passes through.
write_netlist() {
    local script=$1 folder=$2 log=$2/$3 step=$4
    shift 4
    CHECK_DB=$db CHECK_WORK=$folder \
        timeout 1200 openroad "$@" -exit -no_init -no_splash "$script" > "$log" 2>&1 \
        || { grep -E "FAIL|ERROR|Error|break:" "$log" | head -20 || true; fail "$step, see $log"; }
}

# CELL MODELS
# Plain logic from the kit's Liberty functions, so that Verilator can read them.
write_cell_models() {
    local folder=$1 read_commands="" file
    for file in "${liberty[@]}"; do
        read_commands+="read_liberty -ignore_miss_func $file; "
    done
    yosys -q -p "${read_commands} write_verilog -noattr $folder/cells.v" > "$folder/cells.log" 2>&1 \
        || fail "cell models, see $folder/cells.log"
}

# The kit's Verilog covers its RVT cells, passed through the optional sed
# expression. The LVT and SLVT cells have the same function, so their models
# are copies under the other names.
write_kit_models() {
    local vt
    cat "${models[@]}" | sed -E "${1:-}" > "$work/cells_R.v"
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$work/cells_R.v" > "$work/cells_$vt.v"
    done
}

# BUILD
# Arguments: the folder with the netlist and cell models, the time limit in
# seconds, then the testbench options and sources.
verilator_build() {
    local folder=$1 limit=$2
    shift 2
    timeout "$limit" verilator --binary --timing -j "$threads" "$@" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        -Iscripts -I"$folder" -Mdir "$folder/obj" \
        scripts/netlist_bist.sv "$folder/cells.v" tb/models/*.sv "$folder/netlist.v" \
        > "$folder/build.log" 2>&1 \
        || { tail -20 "$folder/build.log"; fail "Verilator build, see $folder/build.log"; }
}

icarus_build() {
    local top=$1 source=$2
    timeout 1800 iverilog -g2012 -o "$work/sim.vvp" -s "$top" -Iscripts -I"$work" \
        "$source" "$work"/cells_{L,R,SL}.v tb/models/*.sv "$work/netlist.v" \
        > "$work/build.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$work/build.log" | tail -20; fail "Icarus build, see $work/build.log"; }
}
