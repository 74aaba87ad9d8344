# RELEASE 1.4
# Release 1.4 is a functional ECO on release 1.3's final database
# (flow/flow.mk builds that from the release commit's RTL): the sent-trailer
# register of block control loses its register reset, and the release field
# of ID is moved to 0x0104 on its tie cells. Its files keep the flow's names
# in a folder of their own, so that the checks and views read them with
# FLOW_BUILD set to it.
ECO_BUILD = $(FLOW_BUILD)/1.4
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
ECO_RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

$(eval $(call stamp_rule,synth,$(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl $(FUNC_SDC),,$(ECO_STAMPS)))
$(eval $(call stamp_rule,eco,$(COMMON_TCL) flow/tcl/corners.tcl flow/tcl/12_eco.tcl flow/tcl/eco_ports.tcl rtl/axi_regs.sv flow/settings.tcl $(FLOW_SDC),,$(ECO_STAMPS)))
$(eval $(call stamp_rule,gds,flow/flow.mk,,$(ECO_STAMPS)))
$(eval $(call stamp_rule,views,flow/tcl/10_views.tcl $(FUNC_SDC),,$(ECO_STAMPS)))

# SYNTHESIS
# The RTL as checked out, with the flow's own synthesis. Sign-off proves the
# ECO's netlist against it.
$(ECO_BUILD)/01_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_BUILD)/logs
	$(call orfs,$(ECO_BUILD)) clean_synth
	$(call orfs,$(ECO_BUILD)) synth VERILOG_FILES="$(ECO_RTL_FILES)"
	cp $(call orfs_results,$(ECO_BUILD))/1_2_yosys.v $@
	cp $(call orfs_reports,$(ECO_BUILD))/synth_stat.txt $(ECO_BUILD)/01_synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(ECO_BUILD)/01_synth_stat.txt | sed 's/^/synthesis 1.4: /'

# ECO
# 8_eco.tcl writes the SPEF of release 1.3's routed database beside it.
$(FLOW_BUILD)/08_eco.spef: $(FLOW_BUILD)/08_eco.odb ;

$(ECO_BUILD)/09_final.odb: $(FLOW_BUILD)/09_final.odb $(FLOW_BUILD)/08_eco.spef $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; ECO_BUILD=$(ECO_BUILD) $(OPENROAD) flow/tcl/12_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/12_eco.log

$(ECO_BUILD)/concealer.gds: $(ECO_BUILD)/09_final.odb $(ECO_STAMPS)/gds.sha
	$(call write_gds,$(ECO_BUILD))

# VIEWS
$(ECO_BUILD)/views/concealer_%.lib: $(ECO_BUILD)/09_final.odb $(ECO_STAMPS)/views.sha
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; VIEW_CORNER=$* $(ECO_OPENROAD) flow/tcl/10_views.tcl 2>&1 | tee $(ECO_BUILD)/logs/10_views_$*.log

.PHONY: eco-synth eco-final eco-gds eco-views
eco-synth: $(ECO_BUILD)/01_synth.v
eco-final: $(ECO_BUILD)/09_final.odb
eco-gds: $(ECO_BUILD)/concealer.gds
eco-views: $(ECO_BUILD)/concealer.gds $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/concealer_$(corner).lib)
	cp $(ECO_BUILD)/concealer.gds $(ECO_BUILD)/views/concealer.gds
	ls -l $(ECO_BUILD)/views
