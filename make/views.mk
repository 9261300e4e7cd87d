VIEWS := build/views
VIEWS_DB ?= $(ECO2)/6_final.odb
VIEWS_GDS ?= $(ECO2)/6_final.gds
VIEWS_CORNERS := ss tt ff
VIEWS_OPENROAD := openroad -no_init -threads 4 -exit
VIEWS_STA := sta -no_init -no_splash -threads 4 -exit
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS)/tonbridge_sbr_%.lib)
VIEWS_SPEFS := $(VIEWS_CORNERS:%=$(VIEWS)/tonbridge_sbr_%.spef)
VIEWS_REFERENCES := $(VIEWS_CORNERS:%=$(VIEWS)/reference_%.txt)
VIEWS_FILES := $(VIEWS)/tonbridge_sbr.gds $(VIEWS)/tonbridge_sbr.lef $(VIEWS)/tonbridge_sbr.v $(VIEWS_SPEFS) \
    $(VIEWS_LIBS) $(VIEWS)/tonbridge_sbr.sdc

# the flow and the ECO are built first only when the views come from their own outputs
VIEWS_FLOW := $(if $(filter $(FLOW)/% $(ECO)/% $(ECO2)/%,$(VIEWS_DB) $(VIEWS_GDS)),$(ECO2_GDS_STAMP))
$(sort $(VIEWS_DB) $(VIEWS_GDS)): $(VIEWS_FLOW) ;

.PHONY: views update-views check-views test-check-views check-model-accuracy test-check-model-accuracy \
    check-row-timing test-check-row-timing
.NOTPARALLEL: views check-views

views: $(VIEWS_FILES) check-views

$(VIEWS)/tonbridge_sbr.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $@

$(VIEWS)/tonbridge_sbr.lef: $(VIEWS_DB) flow/views_lef.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_LEF=$@ $(VIEWS_OPENROAD) flow/views_lef.tcl > $(VIEWS)/logs/lef.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/lef.log; exit 1; }
	tail -1 $(VIEWS)/logs/lef.log

$(VIEWS)/tonbridge_sbr.v $(VIEWS_SPEFS) &: $(VIEWS_DB) flow/views_netlist.tcl
	mkdir -p $(VIEWS)/logs
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS)/tonbridge_sbr.v VIEWS_SPEF_FILES="$(VIEWS_SPEFS)" \
	    $(VIEWS_OPENROAD) flow/views_netlist.tcl > $(VIEWS)/logs/netlist.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/netlist.log; exit 1; }

# one session for each corner, with only that corner loaded
$(VIEWS)/tonbridge_sbr_%.lib $(VIEWS)/reference_%.txt &: $(VIEWS_DB) $(VIEWS)/tonbridge_sbr_%.spef \
        flow/views_liberty.tcl flow/settings.tcl | $(KIT_STAMP)
	mkdir -p $(VIEWS)/logs
	VIEWS_CORNER=$* VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS)/tonbridge_sbr_$*.spef \
	    VIEWS_LIBERTY=$(VIEWS)/tonbridge_sbr_$*.lib VIEWS_REFERENCE=$(VIEWS)/reference_$*.txt \
	    $(VIEWS_OPENROAD) flow/views_liberty.tcl > $(VIEWS)/logs/liberty_$*.log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/liberty_$*.log; exit 1; }
	cat $(VIEWS)/reference_$*.txt

$(VIEWS)/tonbridge_sbr.sdc: constraints/tonbridge_sbr.sdc flow/views_sdc.tcl $(VIEWS_REFERENCES)
	tclsh flow/views_sdc.tcl constraints/tonbridge_sbr.sdc $@ $(VIEWS_REFERENCES)

# read-back: each Liberty in OpenSTA and Yosys, the constraints with the netlist alone
check-views: $(VIEWS_FILES) | $(KIT_STAMP)
	mkdir -p $(VIEWS)/logs
	( status=0; \
	for corner in $(VIEWS_CORNERS); do \
	    CHECK_VIEW=liberty CHECK_CORNER=$$corner CHECK_FILE=$(VIEWS)/tonbridge_sbr_$$corner.lib \
	        CHECK_LEF=$(VIEWS)/tonbridge_sbr.lef $(VIEWS_STA) scripts/check_views.tcl || status=1; \
	    $(YOSYS) -q -p "read_liberty -lib $(VIEWS)/tonbridge_sbr_$$corner.lib" \
	        && echo "yosys reads $(VIEWS)/tonbridge_sbr_$$corner.lib" || status=1; \
	    for mode in func shift; do \
	        CHECK_VIEW=sdc CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_FILE=$(VIEWS)/tonbridge_sbr.sdc \
	            CHECK_NETLIST=$(VIEWS)/tonbridge_sbr.v $(VIEWS_STA) scripts/check_views.tcl || status=1; \
	    done; \
	done; \
	exit $$status ) 2>&1 | grep -v "^Warning 1212" | tee $(VIEWS)/logs/check_views.log

# bad views fail the read-back: a Liberty cut short, with a pin renamed, with a pin's limit left out,
# with single values for an input's checks or with an output's delay over the load alone, the
# project's SDC, which sources the sign-off helper, and constraints that name a missing reference
# register
test-check-views: $(VIEWS)/tonbridge_sbr_ss.lib $(VIEWS)/tonbridge_sbr.lef $(VIEWS)/tonbridge_sbr.v $(VIEWS)/tonbridge_sbr.sdc | $(KIT_STAMP)
	mkdir -p $(VIEWS)/logs
	tclsh scripts/test_check_views.tcl $(VIEWS) 2>&1 | tee $(VIEWS)/logs/test_check_views.log

# commit-ready copies of the LEF and the Liberty
update-views: $(VIEWS)/tonbridge_sbr.lef $(VIEWS_LIBS)
	mkdir -p views
	cp $^ views/

# every port arc of each corner's Liberty against the block's own timing at that corner, with the
# specification's driver and loads, half and twice its loads, a weaker and a stronger driver, and
# every input's edge, the clock's included, at its max_transition
check-model-accuracy: $(VIEWS_LIBS) $(VIEWS)/tonbridge_sbr.v $(VIEWS_SPEFS)
	mkdir -p $(VIEWS)/logs
	ACCURACY_NETLIST=$(VIEWS)/tonbridge_sbr.v ACCURACY_SPEF=$(VIEWS)/tonbridge_sbr_%CORNER%.spef \
	    tclsh scripts/check_model_accuracy.tcl $(VIEWS)/accuracy \
	    $(foreach corner,$(VIEWS_CORNERS),$(corner):$(VIEWS)/tonbridge_sbr_$(corner).lib) \
	    2>&1 | tee $(VIEWS)/logs/check_model_accuracy.log

test-check-model-accuracy: $(VIEWS)/tonbridge_sbr_ss.lib $(VIEWS)/tonbridge_sbr.v $(VIEWS)/tonbridge_sbr_ss.spef
	mkdir -p $(VIEWS)/logs
	ACCURACY_NETLIST=$(VIEWS)/tonbridge_sbr.v ACCURACY_SPEF=$(VIEWS)/tonbridge_sbr_%CORNER%.spef \
	    tclsh scripts/test_check_model_accuracy.tcl $(VIEWS)/tonbridge_sbr_ss.lib $(VIEWS)/accuracy_bad \
	    2>&1 | tee $(VIEWS)/logs/test_check_model_accuracy.log

# two abutted instances: setup at SS, hold at FF
check-row-timing: $(VIEWS)/tonbridge_sbr_ss.lib $(VIEWS)/tonbridge_sbr_ff.lib $(VIEWS)/reference_ss.txt $(VIEWS)/reference_ff.txt
	mkdir -p $(VIEWS)/logs
	tclsh scripts/check_row_timing.tcl $(VIEWS)/row ss:$(VIEWS)/tonbridge_sbr_ss.lib:$(VIEWS)/reference_ss.txt \
	    ff:$(VIEWS)/tonbridge_sbr_ff.lib:$(VIEWS)/reference_ff.txt 2>&1 | tee $(VIEWS)/logs/check_row_timing.log

test-check-row-timing: $(VIEWS)/tonbridge_sbr_ss.lib $(VIEWS)/tonbridge_sbr_ff.lib $(VIEWS)/reference_ss.txt $(VIEWS)/reference_ff.txt
	mkdir -p $(VIEWS)/logs
	tclsh scripts/test_check_row_timing.tcl $(VIEWS) $(VIEWS)/row_bad 2>&1 | tee $(VIEWS)/logs/test_check_row_timing.log

OWN_CHECKS += check-views test-check-views check-model-accuracy test-check-model-accuracy check-row-timing test-check-row-timing
