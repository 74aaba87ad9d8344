CHECKS_BUILD ?= build/checks

.PHONY: scan-shift reset-xcheck netlist-bist

# NETLIST SIMULATIONS
scan-shift reset-xcheck netlist-bist: DB ?= build/flow/09_final.odb

scan-shift:
	scripts/scan_shift.sh $(DB) $(CHECKS_BUILD)/scan_shift

reset-xcheck:
	scripts/reset_xcheck.sh $(DB) $(CHECKS_BUILD)/reset_xcheck

netlist-bist:
	scripts/netlist_bist.sh $(DB) $(CHECKS_BUILD)/netlist_bist
