ECO := build/eco
ECO_PATCH ?= eco/revision_1.tcl

# the RTL's own metal revision, synthesised for equivalence with the layout after the ECO
ECO_SYNTH_HASH := $(call stage_hash,$(RTL_FILES) flow/synth.tcl,rtl revision,synthesis)
ECO_SYNTH_STAMP := $(FLOW)/11_eco_synth.$(ECO_SYNTH_HASH).stamp
ECO_HASH := $(call stage_hash,flow/eco.tcl flow/eco_commands.tcl $(ECO_PATCH),$(GDS_HASH),eco)
ECO_STAMP := $(FLOW)/12_eco.$(ECO_HASH).stamp
ECO_GDS_HASH := $(call stage_hash,$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(ECO_HASH),eco)
ECO_GDS_STAMP := $(FLOW)/13_eco_gds.$(ECO_GDS_HASH).stamp

.PHONY: eco eco-synth
eco: $(ECO_GDS_STAMP) $(ECO_SYNTH_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)

$(ECO_SYNTH_STAMP): | $(KIT_STAMP)
	mkdir -p $(ECO)/synth
	$(call run_stage,11_eco_synth,env ECO_SYNTH_DIR=$(ECO)/synth $(YOSYS) -c flow/synth.tcl)

# metal-only patch on the routed base, which is saved beside the result
$(ECO_STAMP): | $(GDS_STAMP)
	mkdir -p $(ECO)/reports
	$(call run_stage,12_eco,env ECO_PATCH=$(ECO_PATCH) $(OPENROAD) flow/eco.tcl)

$(ECO_GDS_STAMP): | $(ECO_STAMP)
	$(call stream_gds,$(ECO),13_eco_gds)
