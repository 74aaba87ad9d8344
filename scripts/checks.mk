CHECKS_BUILD ?= build/checks

.PHONY: scan-shift reset-xcheck netlist-bist capture-gate

# NETLIST SIMULATIONS
scan-shift reset-xcheck netlist-bist capture-gate: DB ?= $(ECO_BUILD)/09_final.odb

scan-shift:
	scripts/scan_shift.sh $(DB) $(CHECKS_BUILD)/scan_shift

reset-xcheck:
	scripts/reset_xcheck.sh $(DB) $(CHECKS_BUILD)/reset_xcheck

netlist-bist:
	scripts/netlist_bist.sh $(DB) $(CHECKS_BUILD)/netlist_bist

capture-gate:
	scripts/capture_gate.sh $(DB) $(CHECKS_BUILD)/capture_gate

.PHONY: test-xcheck
test-xcheck: DB ?= $(ECO_BUILD)/09_final.odb

test-xcheck:
	scripts/test_xcheck.sh $(DB) $(CHECKS_BUILD)/test_xcheck

# HAND-OFF IR DROP
# Static drop on each rail at 1.25 times the power of the workload run,
# against 3% of the supply. IR_SPEF and IR_ACTIVITY take a routed TT SPEF
# and a workload SAIF made before, else the script extracts and simulates.
# Each macro draws its Liberty power plus the specification's estimate, as
# in sign-off; IR_MACRO_LIBERTY=0 gives the estimate alone.
.PHONY: ir-peak
ir-peak: DB ?= $(ECO_BUILD)/09_final.odb
ir-peak: IR_IMAGES ?= $(CHECKS_BUILD)/ir_peak/drop
ir-peak: IR_MACRO_LIBERTY ?= 1

ir-peak:
	IR_SPEF=$(IR_SPEF) IR_ACTIVITY=$(IR_ACTIVITY) IR_MACRO_LIBERTY=$(IR_MACRO_LIBERTY) \
		scripts/ir_peak.sh $(DB) $(CHECKS_BUILD)/ir_peak $(IR_IMAGES)
