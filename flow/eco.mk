# RELEASE 1.2
# Release 1.2 adds the identification register by a functional ECO on
# release 1.1's final database (flow/flow.mk builds that from the release
# commit's RTL). Its files keep the flow's names in a folder of their own,
# so that the checks and views read them with FLOW_BUILD set to it.
ECO_BUILD = $(FLOW_BUILD)/1.2
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_OPENROAD = FLOW_BUILD=$(ECO_BUILD) FLOW_SETTINGS=$(FLOW_SETTINGS) \
	openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

# The read-data bits that ID can set: the release field [15:0] and the ones
# of the block code 0xC0CE. The other bits read 0 at ID's address, as they
# did at an unlisted one, so their registers keep their cones.
ECO_READ_BITS = 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 17 18 19 22 23 30 31
ECO_REGISTERS = $(foreach bit,$(ECO_READ_BITS),registers.read_data[$(bit)]$$_SDFFE_PP0P_)

$(eval $(call stamp_rule,synth,$(wildcard rtl/*.sv) flow/config.mk flow/synth.tcl $(FUNC_SDC),,$(ECO_STAMPS)))
$(eval $(call stamp_rule,cone,flow/eco_cone.py flow/eco.mk,,$(ECO_STAMPS)))
$(eval $(call stamp_rule,eco,$(COMMON_TCL) flow/tcl/corners.tcl flow/tcl/11_eco.tcl $(wildcard flow/tcl/eco_slew.tcl) flow/settings.tcl $(FLOW_SDC),,$(ECO_STAMPS)))
$(eval $(call stamp_rule,gds,flow/flow.mk,,$(ECO_STAMPS)))
$(eval $(call stamp_rule,views,flow/tcl/10_views.tcl $(FUNC_SDC),,$(ECO_STAMPS)))

# SYNTHESIS
# The RTL as checked out, with the flow's own synthesis.
$(ECO_BUILD)/01_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_BUILD)/logs
	$(call orfs,$(ECO_BUILD)) clean_synth
	$(call orfs,$(ECO_BUILD)) synth VERILOG_FILES="$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))"
	cp $(call orfs_results,$(ECO_BUILD))/1_2_yosys.v $@
	cp $(call orfs_reports,$(ECO_BUILD))/synth_stat.txt $(ECO_BUILD)/01_synth_stat.txt
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(ECO_BUILD)/01_synth_stat.txt | sed 's/^/synthesis 1.2: /'

# CONES
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(firstword $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))))) \
	$(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeram7_64x28,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

$(ECO_BUILD)/11_cone.tcl: $(ECO_BUILD)/01_synth.v $(ECO_STAMPS)/cone.sha
	set -o pipefail; yosys -q -l $(ECO_BUILD)/logs/11_cone_yosys.log \
		-p "$(foreach lib,$(ECO_LIBERTY),read_liberty -lib $(lib);) read_verilog $<; hierarchy -top concealer; write_json $(ECO_BUILD)/11_synth.json"
	python3 flow/eco_cone.py $(ECO_BUILD)/11_synth.json --out $@ \
		$(foreach register,$(ECO_REGISTERS),--register '$(register)') --take 'registers.release_field*'

# ECO
$(ECO_BUILD)/09_final.odb: $(FLOW_BUILD)/09_final.odb $(FLOW_BUILD)/08_eco.spef $(ECO_BUILD)/11_cone.tcl $(ECO_STAMPS)/eco.sha
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; ECO_BUILD=$(ECO_BUILD) $(OPENROAD) flow/tcl/11_eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/11_eco.log

$(ECO_BUILD)/concealer.gds: $(ECO_BUILD)/09_final.odb $(ECO_STAMPS)/gds.sha
	$(call write_gds,$(ECO_BUILD))

# VIEWS
$(ECO_BUILD)/views/concealer_%.lib: $(ECO_BUILD)/09_final.odb $(ECO_STAMPS)/views.sha
	@mkdir -p $(ECO_BUILD)/logs
	set -o pipefail; VIEW_CORNER=$* $(ECO_OPENROAD) flow/tcl/10_views.tcl 2>&1 | tee $(ECO_BUILD)/logs/10_views_$*.log

.PHONY: eco-synth eco-cone eco-final eco-gds eco-views
eco-synth: $(ECO_BUILD)/01_synth.v
eco-cone: $(ECO_BUILD)/11_cone.tcl
eco-final: $(ECO_BUILD)/09_final.odb
eco-gds: $(ECO_BUILD)/concealer.gds
eco-views: $(ECO_BUILD)/concealer.gds $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/concealer_$(corner).lib)
	cp $(ECO_BUILD)/concealer.gds $(ECO_BUILD)/views/concealer.gds
	ls -l $(ECO_BUILD)/views
