source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# SEPARATE MAPPING
# ABC maps a module for its best delay and then recovers area on every path
# up to that module's longest one. In the flat design the longest path was in
# a matcher, and the filter lanes' carry-propagate adds were relaxed into a
# ripple of about 20 AND-OR gates, which missed setup after placement. Each
# filter lane is therefore kept as a module of its own through mapping, so
# that its own paths set its delay, and flattened after.
setattr -mod -set keep_hierarchy 1 $::env(SYNTH_SEPARATE_MODULES)

# COARSE
# These are the coarse and fine commands of synth -flatten -noabc, changed so
# that every register of the RTL that has a load keeps its name and its own
# flop. The sign-off rtl check pairs the netlist's registers with the RTL's
# by name; a register that finds no partner leaves every register in its
# fan-out unproved. Run 016 left 2,119 RTL registers without a partner, and
# a trial with only the memory change below still left 364:
# - memory_share and opt_mem_widen fold a small register array that is
#   written a row at a time into wider words (best_mv[1][24] came out as
#   best_mv[0][50]): -nowiden.
# - memory_dff merges a read address register into its read port, and
#   memory_map later builds it again with no name. Those memories (found by a
#   trial run of memory_dff on a saved copy of the design) are left out of
#   memory_dff; read data registers are still merged and keep their names.
# - fsm recodes state registers (selector.phase, 3 bits, came out as 8): no
#   fsm pass, as with synth -nofsm.
# - opt merges equal registers (an engine's column_load[0] to [6]) and turns
#   a register with a constant input into a constant (the filter lanes'
#   partial[0][0]): every opt ahead of flop mapping runs with -keepdc, which
#   keeps flops whose power-up value is unknown, as all of these are.
# The fine commands below are those of -noabc; ABC runs after flop mapping.
if {$::env(SYNTH_ARGS) ne "-noabc"} {
  error "flow/synth.tcl writes out synth's script for SYNTH_ARGS = -noabc, not $::env(SYNTH_ARGS)"
}
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_mem
opt_mem_priority
opt_mem_feedback
memory_bmux2rom
design -save before_memory_dff
tee -q -o $::env(RESULTS_DIR)/memory_dff_trial.log memory_dff
set trial_file [open $::env(RESULTS_DIR)/memory_dff_trial.log]
set trial_log [read $trial_file]
close $trial_file
set address_merged {}
foreach {line memory module} [regexp -all -inline \
    {read port address `([^']*)'\[\d+\] in module `([^']*)': merged address FF} $trial_log] {
  lappend address_merged [string map {\\ {}} $module/$memory]
}
set address_merged [lsort -unique $address_merged]
puts "memory_dff: [llength $address_merged] memories keep their read address registers: $address_merged"
design -load before_memory_dff
set rdff_selection [list m:*]
foreach memory $address_merged {
  lappend rdff_selection $memory %d
}
tee -q -o $::env(RESULTS_DIR)/memory_dff.log memory_dff {*}$rdff_selection
set merged_file [open $::env(RESULTS_DIR)/memory_dff.log]
set merged_log [read $merged_file]
close $merged_file
if {[regexp {merged address FF} $merged_log]} {
  error "memory_dff still merged a read address register; see memory_dff.log"
}
memory -nomap -nowiden -nordff
opt_clean

# Register arrays must not end up as flops by accident.
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
hierarchy -check
stat
check
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge -keepdc

# CLOCK GATES
# clockgate takes only enabled flops without a reset. A synchronous reset on D
# would never be clocked in while the enable is low.
set gate_cell ICGx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
log_cmd abc {*}$abc_args
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
