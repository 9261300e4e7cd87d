ECO2 := build/eco2
ECO2_SOURCE := $(ECO2)/source
ECO2_PATCHES := eco/revision_2_rtl.patch $(wildcard eco/revision_2_bench.patch)

# metal revision 2: the RTL and the bench with their patches, in a copy; the committed files
# keep building revision 1
.PHONY: eco2-source
eco2-source: $(ECO2_SOURCE)/patched.stamp $(ECO2)/design.json

$(ECO2_SOURCE)/patched.stamp: $(RTL_FILES) $(wildcard tb/*.sv) $(ECO2_PATCHES)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCE) < $$patch; done
	touch $@

# the design description for sign-off: the copies, and the cases of revision 2 as the bench's tests
$(ECO2)/design.json: $(ECO2_SOURCE)/patched.stamp design.json scripts/revision_design.py \
        $(wildcard tests/cases/revision_2/*.hex)
	$${PYTHON_EXE:-python3} scripts/revision_design.py design.json $(ECO2_SOURCE) tests/cases/revision_2 > $@.new
	mv $@.new $@

# the patched RTL synthesised for equivalence with the layout of revision 2
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(RTL_FILES))
ECO2_SYNTH_HASH := $(call stage_hash,$(RTL_FILES) eco/revision_2_rtl.patch flow/synth.tcl,rtl revision 2,synthesis)
ECO2_SYNTH_STAMP := $(FLOW)/14_eco2_synth.$(ECO2_SYNTH_HASH).stamp
ECO2_HASH := $(call stage_hash,flow/eco_metal.tcl flow/eco_commands.tcl eco/revision_2.tcl,$(ECO_HASH),eco)
ECO2_STAMP := $(FLOW)/15_eco2.$(ECO2_HASH).stamp
ECO2_GDS_HASH := $(call stage_hash,$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(ECO2_HASH),eco)
ECO2_GDS_STAMP := $(FLOW)/16_eco2_gds.$(ECO2_GDS_HASH).stamp

.PHONY: eco2 eco2-synth
eco2: $(ECO2_GDS_STAMP) $(ECO2_SYNTH_STAMP)
eco2-synth: $(ECO2_SYNTH_STAMP)

$(ECO2_SYNTH_STAMP): | $(ECO2_SOURCE)/patched.stamp $(KIT_STAMP)
	mkdir -p $(ECO2)/synth
	$(call run_stage,14_eco2_synth,env RTL_FILES="$(ECO2_RTL_FILES)" ECO_SYNTH_DIR=$(ECO2)/synth $(YOSYS) -c flow/synth.tcl)

# metal-only patch on the routed layout of revision 1; only the touched nets are routed again
$(ECO2_STAMP): | $(ECO_GDS_STAMP)
	mkdir -p $(ECO2)/reports
	$(call run_stage,15_eco2,env ECO_START=$(ECO)/6_final.odb ECO_OUT=$(ECO2) ECO_PATCH=eco/revision_2.tcl \
	    $(OPENROAD) flow/eco_metal.tcl)

$(ECO2_GDS_STAMP): | $(ECO2_STAMP)
	$(call stream_gds,$(ECO2),16_eco2_gds)
