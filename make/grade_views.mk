GRADE_VIEWS ?= build/grade_1250/views
GRADE_VIEWS_FLOW := build/grade_1250/flow
GRADE_VIEWS_DB ?= $(GRADE_VIEWS_FLOW)/6_final.odb
GRADE_VIEWS_GDS ?= $(GRADE_VIEWS_FLOW)/6_final.gds
GRADE_VIEWS_NAME := tonbridge_sbr_1250
GRADE_VIEWS_CORNERS := ss tt ff
GRADE_VIEWS_REFERENCE_LEF := views/tonbridge_sbr.lef
GRADE_VIEWS_OPENROAD = $(VIEWS_OPENROAD)
GRADE_VIEWS_STA = $(VIEWS_STA)

# the grade's period, from its section of the settings
GRADE_VIEWS_PERIOD = $(or $(shell echo 'source flow/settings.tcl; puts $$core_period' | FLOW_HOME=$(FLOW_HOME) GRADE=1250 tclsh), \
    $(error the settings give the grade no core_period))

# Neighbours of a row may see their clocks up to 25 ps apart either way, which the grade must
# tolerate on its Liberty views.
GRADE_ROW_SKEW := 25

GRADE_VIEWS_BASE := $(GRADE_VIEWS)/$(GRADE_VIEWS_NAME)
GRADE_VIEWS_LIBS := $(GRADE_VIEWS_CORNERS:%=$(GRADE_VIEWS_BASE)_%.lib)
GRADE_VIEWS_SPEFS := $(GRADE_VIEWS_CORNERS:%=$(GRADE_VIEWS_BASE)_%.spef)
GRADE_VIEWS_REFERENCES := $(GRADE_VIEWS_CORNERS:%=$(GRADE_VIEWS)/reference_%.txt)
GRADE_VIEWS_FILES := $(GRADE_VIEWS_BASE).gds $(GRADE_VIEWS_BASE).lef $(GRADE_VIEWS_BASE).v $(GRADE_VIEWS_SPEFS) \
    $(GRADE_VIEWS_LIBS) $(GRADE_VIEWS_BASE).sdc

# the grade is built first only when the views come from its own outputs
GRADE_VIEWS_BUILD ?= $(if $(filter $(GRADE_VIEWS_FLOW)/%,$(GRADE_VIEWS_DB) $(GRADE_VIEWS_GDS)),grade)
$(sort $(GRADE_VIEWS_DB) $(GRADE_VIEWS_GDS)): $(GRADE_VIEWS_BUILD) ;

GRADE_OWN_CHECKS += grade-check-views grade-test-check-views grade-check-pin-match grade-test-check-pin-match \
    grade-check-model-accuracy grade-test-check-model-accuracy grade-check-row-timing grade-test-check-row-timing

.PHONY: grade-views grade-update-views grade-check-views grade-test-check-views grade-check-pin-match \
    grade-test-check-pin-match grade-check-model-accuracy grade-test-check-model-accuracy grade-check-row-timing \
    grade-test-check-row-timing
.NOTPARALLEL: grade-views grade-check-views

grade-views: $(GRADE_VIEWS_FILES) grade-check-views

$(GRADE_VIEWS_BASE).gds: $(GRADE_VIEWS_GDS)
	mkdir -p $(GRADE_VIEWS)
	cp $(GRADE_VIEWS_GDS) $@

$(GRADE_VIEWS_BASE).lef: $(GRADE_VIEWS_DB) flow/views_lef.tcl
	mkdir -p $(GRADE_VIEWS)/logs
	VIEWS_DB=$(GRADE_VIEWS_DB) VIEWS_LEF=$@ $(GRADE_VIEWS_OPENROAD) flow/views_lef.tcl > $(GRADE_VIEWS)/logs/lef.log 2>&1 \
	    || { tail -20 $(GRADE_VIEWS)/logs/lef.log; exit 1; }
	tail -1 $(GRADE_VIEWS)/logs/lef.log

$(GRADE_VIEWS_BASE).v $(GRADE_VIEWS_SPEFS) &: $(GRADE_VIEWS_DB) flow/views_netlist.tcl
	mkdir -p $(GRADE_VIEWS)/logs
	VIEWS_DB=$(GRADE_VIEWS_DB) VIEWS_NETLIST=$(GRADE_VIEWS_BASE).v VIEWS_SPEF_FILES="$(GRADE_VIEWS_SPEFS)" \
	    $(GRADE_VIEWS_OPENROAD) flow/views_netlist.tcl > $(GRADE_VIEWS)/logs/netlist.log 2>&1 \
	    || { tail -20 $(GRADE_VIEWS)/logs/netlist.log; exit 1; }

# one session for each corner, with only that corner loaded, and the grade's settings
$(GRADE_VIEWS_BASE)_%.lib $(GRADE_VIEWS)/reference_%.txt &: $(GRADE_VIEWS_DB) $(GRADE_VIEWS_BASE)_%.spef \
        flow/views_liberty.tcl flow/settings.tcl | $(KIT_STAMP)
	mkdir -p $(GRADE_VIEWS)/logs
	GRADE=1250 VIEWS_CORNER=$* VIEWS_DB=$(GRADE_VIEWS_DB) VIEWS_SPEF=$(GRADE_VIEWS_BASE)_$*.spef \
	    VIEWS_LIBERTY=$(GRADE_VIEWS_BASE)_$*.lib VIEWS_LIBRARY=$(GRADE_VIEWS_NAME)_$* \
	    VIEWS_REFERENCE=$(GRADE_VIEWS)/reference_$*.txt \
	    $(GRADE_VIEWS_OPENROAD) flow/views_liberty.tcl > $(GRADE_VIEWS)/logs/liberty_$*.log 2>&1 \
	    || { tail -20 $(GRADE_VIEWS)/logs/liberty_$*.log; exit 1; }
	cat $(GRADE_VIEWS)/reference_$*.txt

$(GRADE_VIEWS_BASE).sdc: constraints/tonbridge_sbr.sdc flow/views_sdc.tcl flow/settings.tcl $(GRADE_VIEWS_REFERENCES)
	GRADE=1250 tclsh flow/views_sdc.tcl constraints/tonbridge_sbr.sdc $@ $(GRADE_VIEWS_REFERENCES)

# read-back as for the base part, and each Liberty under the grade's library name and the
# constraints at the grade's period
grade-check-views: $(GRADE_VIEWS_FILES) | $(KIT_STAMP)
	mkdir -p $(GRADE_VIEWS)/logs
	( status=0; \
	for corner in $(GRADE_VIEWS_CORNERS); do \
	    CHECK_VIEW=liberty CHECK_CORNER=$$corner CHECK_FILE=$(GRADE_VIEWS_BASE)_$$corner.lib \
	        CHECK_LIBRARY=$(GRADE_VIEWS_NAME)_$$corner CHECK_LEF=$(GRADE_VIEWS_BASE).lef \
	        $(GRADE_VIEWS_STA) scripts/check_views.tcl || status=1; \
	    $(YOSYS) -q -p "read_liberty -lib $(GRADE_VIEWS_BASE)_$$corner.lib" \
	        && echo "yosys reads $(GRADE_VIEWS_BASE)_$$corner.lib" || status=1; \
	    for mode in func shift; do \
	        CHECK_VIEW=sdc CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_FILE=$(GRADE_VIEWS_BASE).sdc \
	            CHECK_PERIOD=$(GRADE_VIEWS_PERIOD) CHECK_NETLIST=$(GRADE_VIEWS_BASE).v $(GRADE_VIEWS_STA) scripts/check_views.tcl || status=1; \
	    done; \
	done; \
	exit $$status ) 2>&1 | grep -v "^Warning 1212" | tee $(GRADE_VIEWS)/logs/check_views.log

# the base part's bad views, a Liberty under the base part's library name and constraints at
# another period
grade-test-check-views: $(GRADE_VIEWS_BASE)_ss.lib $(GRADE_VIEWS_BASE).lef $(GRADE_VIEWS_BASE).v $(GRADE_VIEWS_BASE).sdc \
        | $(KIT_STAMP)
	mkdir -p $(GRADE_VIEWS)/logs
	tclsh scripts/test_check_views.tcl $(GRADE_VIEWS) -name $(GRADE_VIEWS_NAME) -library $(GRADE_VIEWS_NAME)_ss \
	    -period $(GRADE_VIEWS_PERIOD) 2>&1 | tee $(GRADE_VIEWS)/logs/test_check_views.log

# commit-ready copies of the LEF and the Liberty
grade-update-views: $(GRADE_VIEWS_BASE).lef $(GRADE_VIEWS_LIBS)
	mkdir -p views
	cp $^ views/

# west against east on the database and the LEF, and every pin against the base part's LEF
grade-check-pin-match: $(GRADE_VIEWS_BASE).lef $(GRADE_VIEWS_DB)
	mkdir -p $(GRADE_VIEWS)/logs
	PIN_DB=$(GRADE_VIEWS_DB) PIN_LEF=$(GRADE_VIEWS_BASE).lef PIN_REFERENCE_LEF=$(GRADE_VIEWS_REFERENCE_LEF) \
	    $(OWN_OPENROAD) scripts/check_pin_match.tcl 2>&1 | tee $(GRADE_VIEWS)/logs/check_pin_match.log

grade-test-check-pin-match: $(GRADE_VIEWS_BASE).lef $(GRADE_VIEWS_DB)
	mkdir -p $(GRADE_VIEWS)/logs
	PIN_DB=$(GRADE_VIEWS_DB) PIN_LEF=$(GRADE_VIEWS_BASE).lef PIN_REFERENCE_LEF=$(GRADE_VIEWS_REFERENCE_LEF) \
	    PIN_BAD_DIR=$(GRADE_VIEWS)/pins_bad $(OWN_OPENROAD) scripts/test_check_pin_match.tcl 2>&1 \
	    | tee $(GRADE_VIEWS)/logs/test_check_pin_match.log

# every port arc of each corner's Liberty against the grade's own timing, at the points of the
# base part
grade-check-model-accuracy: $(GRADE_VIEWS_LIBS) $(GRADE_VIEWS_BASE).v $(GRADE_VIEWS_SPEFS)
	mkdir -p $(GRADE_VIEWS)/logs
	ACCURACY_NETLIST=$(GRADE_VIEWS_BASE).v ACCURACY_SPEF=$(GRADE_VIEWS_BASE)_%CORNER%.spef \
	    tclsh scripts/check_model_accuracy.tcl -period $(GRADE_VIEWS_PERIOD) $(GRADE_VIEWS)/accuracy \
	    $(foreach corner,$(GRADE_VIEWS_CORNERS),$(corner):$(GRADE_VIEWS_BASE)_$(corner).lib) \
	    2>&1 | tee $(GRADE_VIEWS)/logs/check_model_accuracy.log

grade-test-check-model-accuracy: $(GRADE_VIEWS_BASE)_ss.lib $(GRADE_VIEWS_BASE).v $(GRADE_VIEWS_BASE)_ss.spef
	mkdir -p $(GRADE_VIEWS)/logs
	ACCURACY_NETLIST=$(GRADE_VIEWS_BASE).v ACCURACY_SPEF=$(GRADE_VIEWS_BASE)_%CORNER%.spef \
	    tclsh scripts/test_check_model_accuracy.tcl -period $(GRADE_VIEWS_PERIOD) $(GRADE_VIEWS_BASE)_ss.lib \
	    $(GRADE_VIEWS)/accuracy_bad 2>&1 | tee $(GRADE_VIEWS)/logs/test_check_model_accuracy.log

# two abutted instances of the grade, setup at SS and hold at FF, with the skew that a row needs
GRADE_ROW_VIEWS := ss:$(GRADE_VIEWS_BASE)_ss.lib:$(GRADE_VIEWS)/reference_ss.txt \
    ff:$(GRADE_VIEWS_BASE)_ff.lib:$(GRADE_VIEWS)/reference_ff.txt
grade-check-row-timing: $(GRADE_VIEWS_BASE)_ss.lib $(GRADE_VIEWS_BASE)_ff.lib $(GRADE_VIEWS)/reference_ss.txt \
        $(GRADE_VIEWS)/reference_ff.txt
	mkdir -p $(GRADE_VIEWS)/logs
	tclsh scripts/check_row_timing.tcl -period $(GRADE_VIEWS_PERIOD) -skew $(GRADE_ROW_SKEW) $(GRADE_VIEWS)/row \
	    $(GRADE_ROW_VIEWS) 2>&1 | tee $(GRADE_VIEWS)/logs/check_row_timing.log

grade-test-check-row-timing: $(GRADE_VIEWS_BASE)_ss.lib $(GRADE_VIEWS_BASE)_ff.lib $(GRADE_VIEWS)/reference_ss.txt \
        $(GRADE_VIEWS)/reference_ff.txt
	mkdir -p $(GRADE_VIEWS)/logs
	tclsh scripts/test_check_row_timing.tcl -name $(GRADE_VIEWS_NAME) -period $(GRADE_VIEWS_PERIOD) \
	    -skew $(GRADE_ROW_SKEW) $(GRADE_VIEWS) $(GRADE_VIEWS)/row_bad 2>&1 | tee $(GRADE_VIEWS)/logs/test_check_row_timing.log

# layout picture of the grade's routed DEF for the README
.PHONY: grade-picture
grade-picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(GRADE_VIEWS_FLOW)/6_final.def doc/images/grade_1250_routed.png
