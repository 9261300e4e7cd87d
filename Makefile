SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow

# speed grade: empty for the base part; GRADE=1250 builds the 1.25 GHz grade from the RTL of
# metal revision 2, which make eco2-source patches into a copy, in a build folder of its own
# OUTLINE=compact builds the compact part, the same function in a smaller outline, in its own folder,
# from its own copy of revision 2 with the power patch, which make compact-source applies
export GRADE ?=
export OUTLINE ?=
ifneq ($(GRADE),)
ifneq ($(OUTLINE),)
$(error GRADE and OUTLINE name separate parts)
endif
PART_DIR := build/grade_$(GRADE)
else ifneq ($(OUTLINE),)
PART_DIR := build/$(OUTLINE)
endif
ifeq ($(PART_DIR),)
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW := build/flow
SYNTH_DIR := build/synth
else ifeq ($(OUTLINE),compact)
export RTL_FILES := $(sort $(wildcard build/compact/source/rtl/*.sv))
FLOW := $(PART_DIR)/flow
SYNTH_DIR := $(PART_DIR)/synth
else
export RTL_FILES := $(sort $(wildcard build/eco2/source/rtl/*.sv))
FLOW := $(PART_DIR)/flow
SYNTH_DIR := $(PART_DIR)/synth
endif

LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports
KIT := build/kit
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
OPENROAD := openroad -no_init -threads 8 -exit
YOSYS := yosys

# A stage is redone when the content of its inputs changes, never their dates: each stamp
# is named after a hash of the stage's scripts, its part of flow/settings.tcl and the hash of
# the stage before it.
# A speed grade's or an outline's own section of the settings counts in each of its stages.
STAGE_HEADINGS := synthesis|floorplan|power grid|scan|placement|clock tree|routing|final|eco|grade|outline|views
stage_hash = $(shell { echo '$(2)'; echo $(1); \
    awk -v part='$(3)' -v grade='$(GRADE)' -v outline='$(OUTLINE)' '/^\# ($(STAGE_HEADINGS))$$/ { section = substr($$0, 3) } \
        section == "" || section == part || (grade != "" && section == "grade") \
        || (outline != "" && section == "outline")' flow/settings.tcl; \
    cat $(1); } | sha256sum | cut -c1-16)

SYNTH_HASH := $(call stage_hash,$(RTL_FILES) flow/synth.tcl,,synthesis)
FLOORPLAN_HASH := $(call stage_hash,flow/floorplan.tcl,$(SYNTH_HASH),floorplan)
PDN_HASH := $(call stage_hash,flow/pdn.tcl,$(FLOORPLAN_HASH),power grid)
SCAN_HASH := $(call stage_hash,flow/scan_swap.tcl,$(PDN_HASH),scan)
PLACE_HASH := $(call stage_hash,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl constraints/tonbridge_sbr.sdc,$(SCAN_HASH),placement)
CTS_HASH := $(call stage_hash,flow/cts.tcl flow/power_swap.tcl flow/slvt_flops.tcl flow/stage_report.tcl,$(PLACE_HASH),clock tree)
GROUTE_HASH := $(call stage_hash,flow/global_route.tcl flow/slvt_flops.tcl flow/stage_report.tcl,$(CTS_HASH),routing)
ROUTE_HASH := $(call stage_hash,flow/detailed_route.tcl flow/stage_report.tcl,$(GROUTE_HASH),routing)
FINAL_HASH := $(call stage_hash,flow/final.tcl flow/power_swap_back.tcl,$(ROUTE_HASH),final)
GDS_HASH := $(call stage_hash,$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(FINAL_HASH),final)

SYNTH_STAMP := $(FLOW)/1_synth.$(SYNTH_HASH).stamp
FLOORPLAN_STAMP := $(FLOW)/2_floorplan.$(FLOORPLAN_HASH).stamp
PDN_STAMP := $(FLOW)/3_pdn.$(PDN_HASH).stamp
SCAN_STAMP := $(FLOW)/4_scan.$(SCAN_HASH).stamp
PLACE_STAMP := $(FLOW)/5_place.$(PLACE_HASH).stamp
CTS_STAMP := $(FLOW)/6_cts.$(CTS_HASH).stamp
GROUTE_STAMP := $(FLOW)/7_groute.$(GROUTE_HASH).stamp
ROUTE_STAMP := $(FLOW)/8_route.$(ROUTE_HASH).stamp
FINAL_STAMP := $(FLOW)/9_final.$(FINAL_HASH).stamp
GDS_STAMP := $(FLOW)/10_gds.$(GDS_HASH).stamp
KIT_STAMP := $(KIT)/kit.stamp

# run one stage: drop its old stamp, log, time, and stamp on success
define run_stage
	rm -f $(FLOW)/$(1).*.stamp
	mkdir -p $(LOGS) $(REPORTS) $(SYNTH_DIR)
	@echo "stage $(1)"
	/usr/bin/time -f "$(1) %e s %M kB" -o $(REPORTS)/$(1)_time.txt $(2) > $(LOGS)/$(1).log 2>&1 \
	    || { tail -30 $(LOGS)/$(1).log; exit 1; }
	cat $(REPORTS)/$(1)_time.txt
	touch $@
endef

.PHONY: kit synth floorplan pdn scan place cts groute route final gds signoff ci-flow check-constraints check-floorplan \
    test-check-constraints test-check-floorplan clean

kit: $(KIT_STAMP)
synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pdn: $(PDN_STAMP)
scan: $(SCAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
groute: $(GROUTE_STAMP)
route: $(ROUTE_STAMP)
final: $(GDS_STAMP)
gds: $(GDS_STAMP)

# run-time copies: unzipped cell libraries, and the macros' typical view under one
# library name for each corner. Each make that needs them may unpack them, the sub-makes of the
# grade and the compact part too: every file is written in a folder of this recipe's own and
# renamed into place, so that makes running at once never write into one file.
$(KIT_STAMP):
	mkdir -p $(KIT)/lib
	unpack=$$(mktemp -d $(KIT)/unpack.XXXXXX); \
	for file in $(PLATFORM_LIB)/asap7sc7p5t_*_{L,SL,R}VT_{SS,TT,FF}_nldm_2*.lib*; do \
	    case $$file in \
	        *.gz) zcat $$file > $$unpack/$$(basename $$file .gz) ;; \
	        *) cp $$file $$unpack/ ;; \
	    esac; \
	done; \
	for cell in fakeram7_256x32 fakeregfile_64x64; do \
	    for corner in slow typical fast; do \
	        sed "1s/^library($$cell)/library($${cell}_$$corner)/" $(PLATFORM_LIB)/$$cell.lib > $$unpack/$${cell}_$$corner.lib; \
	    done; \
	done; \
	mv -f $$unpack/* $(KIT)/lib/; \
	rmdir $$unpack
	touch $@

$(SYNTH_STAMP): | $(KIT_STAMP)
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(PDN_STAMP): | $(FLOORPLAN_STAMP)
	$(call run_stage,3_pdn,$(OPENROAD) flow/pdn.tcl)

$(SCAN_STAMP): | $(PDN_STAMP)
	$(call run_stage,4_scan,$(OPENROAD) flow/scan_swap.tcl)

$(PLACE_STAMP): | $(SCAN_STAMP)
	$(call run_stage,5_place,$(OPENROAD) flow/place.tcl)

$(CTS_STAMP): | $(PLACE_STAMP)
	$(call run_stage,6_cts,$(OPENROAD) flow/cts.tcl)

$(GROUTE_STAMP): | $(CTS_STAMP)
	$(call run_stage,7_groute,$(OPENROAD) flow/global_route.tcl)

$(ROUTE_STAMP): | $(GROUTE_STAMP)
	$(call run_stage,8_route,$(OPENROAD) flow/detailed_route.tcl)

$(FINAL_STAMP): | $(ROUTE_STAMP)
	$(call run_stage,9_final,$(OPENROAD) flow/final.tcl)

# the GDS: the final DEF streamed with the platform's layer map, the cells kept as instances of the
# kit's layouts; the LEF paths of the technology file count from the DEF's folder, and the two
# macros, which ship no layout, stay empty
GDS_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    fakeregfile_64x64.lef fakeram7_256x32.lef)
GDS_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
    asap7sc7p5t_28_SL_220121a.gds asap7sc7p5t_28_R_220121a.gds)
define stream_gds
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(1)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(1) --map-files
	$(call run_stage,$(2),env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tonbridge_sbr \
	    -rd in_def=$(1)/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py)
endef
$(GDS_STAMP): | $(FINAL_STAMP)
	$(call stream_gds,$(FLOW),10_gds)

# speed grade 1250, from synthesis to GDS in its own folder
.PHONY: grade
grade: eco2-source kit
	$(MAKE) GRADE=1250 gds

# the compact part, from synthesis to GDS in its own folder
.PHONY: compact compact-place
compact: compact-source kit
	$(MAKE) OUTLINE=compact gds
compact-place: compact-source kit
	$(MAKE) OUTLINE=compact place

# sign-off of both metal revisions of the 1.125 GHz part, of speed grade 1250 and of the compact
# part: revision 1 from its own configuration, revision 2, whose layout the part's hand-off views
# and own checks come from, and the grade and the compact part with their own views and checks.
# Each configuration runs as soon as its layout and views are built, with the own checks of its
# part after it, so that under make -j the parts' sign-off overlaps the base layers' ECO stages. A
# failure of any part fails the target, and every part runs.
OWN_CHECKS ?=
GRADE_OWN_CHECKS ?=
COMPACT_OWN_CHECKS ?=
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 5
SIGNOFF_CONFIGS := tonbridge_sbr tonbridge_sbr_revision_2 tonbridge_sbr_1250 tonbridge_sbr_compact
.PHONY: $(SIGNOFF_CONFIGS:%=signoff-%)

# run one configuration, then one list of own checks; the verdict goes to build/signoff/NAME.status
define signoff_config
	mkdir -p build/signoff
	rm -f build/signoff/$(1).status
	status=0; \
	signoff run signoff/$(1).toml --out build/signoff/$(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	if [ -n "$(strip $(2))" ]; then $(MAKE) -k $(2) || status=1; fi; \
	echo $$status > build/signoff/$(1).status
endef

signoff-tonbridge_sbr: eco
	$(call signoff_config,tonbridge_sbr,)

signoff-tonbridge_sbr_revision_2: eco2 eco2-source views
	$(call signoff_config,tonbridge_sbr_revision_2,$(OWN_CHECKS))

signoff-tonbridge_sbr_1250: grade grade-views build/grade_1250/design.json
	$(call signoff_config,tonbridge_sbr_1250,$(GRADE_OWN_CHECKS))

signoff-tonbridge_sbr_compact: compact compact-views compact-source
	$(call signoff_config,tonbridge_sbr_compact,$(COMPACT_OWN_CHECKS))

signoff: $(SIGNOFF_CONFIGS:%=signoff-%)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    verdict=$$(cat build/signoff/$$config.status 2>/dev/null || echo missing); \
	    echo "$$config: $$( [ "$$verdict" = 0 ] && echo pass || echo "fail ($$verdict)" )"; \
	    [ "$$verdict" = 0 ] || status=1; \
	done; \
	exit $$status

# checks on the placed design
check-constraints: place
	for mode in flow func shift; do \
	    SIGNOFF_MODE=$$mode $(OPENROAD) scripts/check_constraints.tcl 2>&1 | tee $(LOGS)/check_constraints_$$mode.log; \
	done

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

test-check-constraints: place
	$(OPENROAD) scripts/test_check_constraints.tcl 2>&1 | tee $(LOGS)/test_check_constraints.log

test-check-floorplan: place
	$(OPENROAD) scripts/test_check_floorplan.tcl 2>&1 | tee $(LOGS)/test_check_floorplan.log

ci-flow: place check-constraints check-floorplan test-check-constraints test-check-floorplan

clean:
	rm -rf $(FLOW) build/synth build/eco build/eco2 $(KIT)

# continuous integration: function, row test, flow through placement, early sign-off
.PHONY: ci
ci:
	bash scripts/ci.sh

# layout picture for the README, from the placed database
.PHONY: picture
picture: place
	DATABASE=$(FLOW)/5_place.odb DEF=$(FLOW)/5_place.def $(OPENROAD) scripts/write_def.tcl > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(FLOW)/5_place.def doc/images/placed.png

# own checks: what the signoff command does not measure
OWN := build/own
OWN_DB ?= build/eco2/6_final.odb
OWN_SPEF ?=
SCAN_NETLIST ?= $(wildcard build/eco2/6_final.v)
SCAN_SOURCE := $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--database $(FLOW)/5_place.odb)
# spares that metal revision 2 uses, as its ECO stage lists them
SPARES_USED ?= $(if $(filter build/eco2/%,$(OWN_DB)),build/eco2/reports/spares_used.txt)
OWN_OPENROAD := openroad -no_init -threads 4 -exit
OWN_CHECKS += check-scan check-reset-x check-slvt check-clock \
    test-check-scan test-check-reset-x test-check-slvt test-check-clock

.PHONY: check-scan check-reset-x check-slvt check-clock own-checks \
    test-check-scan test-check-reset-x test-check-slvt test-check-clock

check-scan: $(KIT_STAMP)
	mkdir -p $(OWN)/logs
	$${PYTHON_EXE:-python3} scripts/check_scan.py $(SCAN_SOURCE) \
	    $(if $(and $(SPARES_USED),$(filter build/eco2/%,$(SCAN_NETLIST))),--used-spares $(SPARES_USED)) 2>&1 \
	    | tee $(OWN)/logs/check_scan.log

check-reset-x:
	mkdir -p $(OWN)/logs
	scripts/check_reset_x.sh 2>&1 | tee $(OWN)/logs/check_reset_x.log

check-slvt:
	mkdir -p $(OWN)/logs
	CHECK_DB=$(OWN_DB) $(OWN_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(OWN)/logs/check_slvt.log

check-clock:
	mkdir -p $(OWN)/logs
	CHECK_DB=$(OWN_DB) $(if $(OWN_SPEF),CHECK_SPEF=$(OWN_SPEF)) $(OWN_OPENROAD) scripts/check_clock.tcl 2>&1 \
	    | tee $(OWN)/logs/check_clock.log

# negative tests: each check must fail on deliberately bad input
test-check-scan: place $(KIT_STAMP)
	mkdir -p $(OWN)/logs
	$${PYTHON_EXE:-python3} scripts/test_check_scan.py --database $(FLOW)/5_place.odb 2>&1 | tee $(OWN)/logs/test_check_scan.log

test-check-reset-x:
	mkdir -p $(OWN)/logs
	scripts/test_check_reset_x.sh 2>&1 | tee $(OWN)/logs/test_check_reset_x.log

test-check-slvt: place
	mkdir -p $(OWN)/logs
	SOURCE_DB=$(FLOW)/5_place.odb $(OWN_OPENROAD) scripts/test_check_slvt.tcl 2>&1 | tee $(OWN)/logs/test_check_slvt.log

test-check-clock: cts
	mkdir -p $(OWN)/logs
	SOURCE_DB=$(FLOW)/6_cts.odb $(OWN_OPENROAD) scripts/test_check_clock.tcl 2>&1 | tee $(OWN)/logs/test_check_clock.log

own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# hand-off views, pin order and the checks on them
-include $(wildcard make/*.mk)
