# Views and own checks of a part with a build folder of its own: $(eval $(call part,PREFIX,NAME))
# makes the targets PREFIX-views, PREFIX-check-views and the rest, and the list NAME_OWN_CHECKS.
# The part's file sets NAME_ENV (the variable that selects its section of the settings), NAME_DIR,
# NAME_BUILD (the target that builds it to GDS), NAME_VIEWS_NAME, NAME_PIN_MATCH and NAME_DESIGN
# (the design description of its RTL) before the call. NAME_PIN_MATCH is shape where every pin
# must be as in the base part's LEF, or order for a part of another outline, whose pins keep only
# their names, edges, layers and order along each edge.

ifndef part

# a part's layout under the cell name of its views, or a plain copy where the names agree
VIEWS_GDS_RENAME := import shutil, sys, klayout.db as db; source, target, name = sys.argv[1:]; \
    layout = db.Layout(); layout.read(source); tops = layout.top_cells(); \
    sys.exit(f"{source} holds {len(tops)} top cells") if len(tops) != 1 else None; \
    shutil.copyfile(source, target) if tops[0].name == name else (setattr(tops[0], "name", name), layout.write(target))

define part
$(2)_VIEWS ?= $$($(2)_DIR)/views
$(2)_VIEWS_FLOW := $$($(2)_DIR)/flow
$(2)_VIEWS_DB ?= $$($(2)_VIEWS_FLOW)/6_final.odb
$(2)_VIEWS_GDS ?= $$($(2)_VIEWS_FLOW)/6_final.gds
$(2)_VIEWS_CORNERS := ss tt ff
$(2)_VIEWS_REFERENCE_LEF := views/tonbridge_sbr.lef
$(2)_VIEWS_OPENROAD = $$(VIEWS_OPENROAD)
$(2)_VIEWS_STA = $$(VIEWS_STA)

# the part's period as the Liberty views take it, and the cell name of its views
$(2)_VIEWS_PERIOD = $$(or $$(shell echo 'source flow/settings.tcl; puts [expr {[info exists core_period] ? $$$$core_period : 888}]' \
    | FLOW_HOME=$$(FLOW_HOME) $$($(2)_ENV) tclsh),$$(error the settings give $(1) no period))
$(2)_VIEWS_CELL = $$(or $$(shell echo 'source flow/settings.tcl; puts $$$$view_cell' | FLOW_HOME=$$(FLOW_HOME) $$($(2)_ENV) tclsh), \
    $$(error the settings give $(1) no view_cell))

# Neighbours of a row may see their clocks up to 25 ps apart either way, which the part must
# tolerate on its Liberty views.
$(2)_ROW_SKEW := 25

$(2)_VIEWS_BASE := $$($(2)_VIEWS)/$$($(2)_VIEWS_NAME)
$(2)_VIEWS_LIBS := $$($(2)_VIEWS_CORNERS:%=$$($(2)_VIEWS_BASE)_%.lib)
$(2)_VIEWS_SPEFS := $$($(2)_VIEWS_CORNERS:%=$$($(2)_VIEWS_BASE)_%.spef)
$(2)_VIEWS_REFERENCES := $$($(2)_VIEWS_CORNERS:%=$$($(2)_VIEWS)/reference_%.txt)
$(2)_VIEWS_FILES := $$($(2)_VIEWS_BASE).gds $$($(2)_VIEWS_BASE).lef $$($(2)_VIEWS_BASE).v $$($(2)_VIEWS_SPEFS) \
    $$($(2)_VIEWS_LIBS) $$($(2)_VIEWS_BASE).sdc

# the part is built first only when the views come from its own outputs
$(2)_VIEWS_BUILD ?= $$(if $$(filter $$($(2)_VIEWS_FLOW)/%,$$($(2)_VIEWS_DB) $$($(2)_VIEWS_GDS)),$$($(2)_BUILD))
$$(sort $$($(2)_VIEWS_DB) $$($(2)_VIEWS_GDS)): $$($(2)_VIEWS_BUILD) ;

$(2)_OWN_CHECKS += $(1)-check-views $(1)-test-check-views $(1)-check-pin-match $(1)-test-check-pin-match \
    $(1)-check-model-accuracy $(1)-test-check-model-accuracy $(1)-check-row-timing $(1)-test-check-row-timing

.PHONY: $(1)-views $(1)-update-views $(1)-check-views $(1)-test-check-views $(1)-check-pin-match \
    $(1)-test-check-pin-match $(1)-check-model-accuracy $(1)-test-check-model-accuracy $(1)-check-row-timing \
    $(1)-test-check-row-timing
.NOTPARALLEL: $(1)-views $(1)-check-views

$(1)-views: $$($(2)_VIEWS_FILES) $(1)-check-views

$$($(2)_VIEWS_BASE).gds: $$($(2)_VIEWS_GDS)
	mkdir -p $$($(2)_VIEWS)
	$$$${PYTHON_EXE:-python3} -c '$$(VIEWS_GDS_RENAME)' $$($(2)_VIEWS_GDS) $$@ $$($(2)_VIEWS_CELL)

$$($(2)_VIEWS_BASE).lef: $$($(2)_VIEWS_DB) flow/views_lef.tcl flow/settings.tcl
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) VIEWS_DB=$$($(2)_VIEWS_DB) VIEWS_LEF=$$@ $$($(2)_VIEWS_OPENROAD) flow/views_lef.tcl > $$($(2)_VIEWS)/logs/lef.log 2>&1 \
	    || { tail -20 $$($(2)_VIEWS)/logs/lef.log; exit 1; }
	tail -1 $$($(2)_VIEWS)/logs/lef.log

$$($(2)_VIEWS_BASE).v $$($(2)_VIEWS_SPEFS) &: $$($(2)_VIEWS_DB) flow/views_netlist.tcl
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) VIEWS_DB=$$($(2)_VIEWS_DB) VIEWS_NETLIST=$$($(2)_VIEWS_BASE).v VIEWS_SPEF_FILES="$$($(2)_VIEWS_SPEFS)" \
	    $$($(2)_VIEWS_OPENROAD) flow/views_netlist.tcl > $$($(2)_VIEWS)/logs/netlist.log 2>&1 \
	    || { tail -20 $$($(2)_VIEWS)/logs/netlist.log; exit 1; }

# one session for each corner, with only that corner loaded, and the part's settings
$$($(2)_VIEWS_BASE)_%.lib $$($(2)_VIEWS)/reference_%.txt &: $$($(2)_VIEWS_DB) $$($(2)_VIEWS_BASE)_%.spef \
        flow/views_liberty.tcl flow/settings.tcl | $$(KIT_STAMP)
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) VIEWS_CORNER=$$* VIEWS_DB=$$($(2)_VIEWS_DB) VIEWS_SPEF=$$($(2)_VIEWS_BASE)_$$*.spef \
	    VIEWS_LIBERTY=$$($(2)_VIEWS_BASE)_$$*.lib VIEWS_LIBRARY=$$($(2)_VIEWS_NAME)_$$* \
	    VIEWS_REFERENCE=$$($(2)_VIEWS)/reference_$$*.txt \
	    $$($(2)_VIEWS_OPENROAD) flow/views_liberty.tcl > $$($(2)_VIEWS)/logs/liberty_$$*.log 2>&1 \
	    || { tail -20 $$($(2)_VIEWS)/logs/liberty_$$*.log; exit 1; }
	cat $$($(2)_VIEWS)/reference_$$*.txt

$$($(2)_VIEWS_BASE).sdc: constraints/tonbridge_sbr.sdc flow/views_sdc.tcl flow/settings.tcl $$($(2)_VIEWS_REFERENCES)
	$$($(2)_ENV) tclsh flow/views_sdc.tcl constraints/tonbridge_sbr.sdc $$@ $$($(2)_VIEWS_REFERENCES)

# read-back as for the base part, and each Liberty under the part's library and cell names and the
# constraints at the part's period
$(1)-check-views: $$($(2)_VIEWS_FILES) | $$(KIT_STAMP)
	mkdir -p $$($(2)_VIEWS)/logs
	( status=0; \
	for corner in $$($(2)_VIEWS_CORNERS); do \
	    $$($(2)_ENV) CHECK_VIEW=liberty CHECK_CORNER=$$$$corner CHECK_FILE=$$($(2)_VIEWS_BASE)_$$$$corner.lib \
	        CHECK_LIBRARY=$$($(2)_VIEWS_NAME)_$$$$corner CHECK_LEF=$$($(2)_VIEWS_BASE).lef \
	        $$($(2)_VIEWS_STA) scripts/check_views.tcl || status=1; \
	    $$(YOSYS) -q -p "read_liberty -lib $$($(2)_VIEWS_BASE)_$$$$corner.lib" \
	        && echo "yosys reads $$($(2)_VIEWS_BASE)_$$$$corner.lib" || status=1; \
	    for mode in func shift; do \
	        $$($(2)_ENV) CHECK_VIEW=sdc CHECK_CORNER=$$$$corner CHECK_MODE=$$$$mode CHECK_FILE=$$($(2)_VIEWS_BASE).sdc \
	            CHECK_PERIOD=$$($(2)_VIEWS_PERIOD) CHECK_NETLIST=$$($(2)_VIEWS_BASE).v $$($(2)_VIEWS_STA) scripts/check_views.tcl \
	            || status=1; \
	    done; \
	done; \
	exit $$$$status ) 2>&1 | grep -v "^Warning 1212" | tee $$($(2)_VIEWS)/logs/check_views.log

# the base part's bad views, a Liberty under the base part's library name, one under the design's
# cell name where the part names its cell apart, one without the release where the settings give
# one, and constraints at another period
$(1)-test-check-views: $$($(2)_VIEWS_BASE)_ss.lib $$($(2)_VIEWS_BASE).lef $$($(2)_VIEWS_BASE).v $$($(2)_VIEWS_BASE).sdc \
        | $$(KIT_STAMP)
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) tclsh scripts/test_check_views.tcl $$($(2)_VIEWS) -name $$($(2)_VIEWS_NAME) -library $$($(2)_VIEWS_NAME)_ss \
	    -period $$($(2)_VIEWS_PERIOD) 2>&1 | tee $$($(2)_VIEWS)/logs/test_check_views.log

# commit-ready copies of the LEF and the Liberty
$(1)-update-views: $$($(2)_VIEWS_BASE).lef $$($(2)_VIEWS_LIBS)
	mkdir -p views
	cp $$^ views/

# west against east on the database and the LEF, and every pin against the base part's LEF
$(1)-check-pin-match: $$($(2)_VIEWS_BASE).lef $$($(2)_VIEWS_DB)
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) PIN_DB=$$($(2)_VIEWS_DB) PIN_LEF=$$($(2)_VIEWS_BASE).lef PIN_REFERENCE_LEF=$$($(2)_VIEWS_REFERENCE_LEF) \
	    PIN_REFERENCE_MATCH=$$($(2)_PIN_MATCH) $$(OWN_OPENROAD) scripts/check_pin_match.tcl 2>&1 \
	    | tee $$($(2)_VIEWS)/logs/check_pin_match.log

$(1)-test-check-pin-match: $$($(2)_VIEWS_BASE).lef $$($(2)_VIEWS_DB)
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) PIN_DB=$$($(2)_VIEWS_DB) PIN_LEF=$$($(2)_VIEWS_BASE).lef PIN_REFERENCE_LEF=$$($(2)_VIEWS_REFERENCE_LEF) \
	    PIN_REFERENCE_MATCH=$$($(2)_PIN_MATCH) PIN_BAD_DIR=$$($(2)_VIEWS)/pins_bad $$(OWN_OPENROAD) \
	    scripts/test_check_pin_match.tcl 2>&1 | tee $$($(2)_VIEWS)/logs/test_check_pin_match.log

# every port arc of each corner's Liberty against the part's own timing, at the points of the
# base part
$(1)-check-model-accuracy: $$($(2)_VIEWS_LIBS) $$($(2)_VIEWS_BASE).v $$($(2)_VIEWS_SPEFS)
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) ACCURACY_NETLIST=$$($(2)_VIEWS_BASE).v ACCURACY_SPEF=$$($(2)_VIEWS_BASE)_%CORNER%.spef \
	    tclsh scripts/check_model_accuracy.tcl -period $$($(2)_VIEWS_PERIOD) $$($(2)_VIEWS)/accuracy \
	    $$(foreach corner,$$($(2)_VIEWS_CORNERS),$$(corner):$$($(2)_VIEWS_BASE)_$$(corner).lib) \
	    2>&1 | tee $$($(2)_VIEWS)/logs/check_model_accuracy.log

$(1)-test-check-model-accuracy: $$($(2)_VIEWS_BASE)_ss.lib $$($(2)_VIEWS_BASE).v $$($(2)_VIEWS_BASE)_ss.spef
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) ACCURACY_NETLIST=$$($(2)_VIEWS_BASE).v ACCURACY_SPEF=$$($(2)_VIEWS_BASE)_%CORNER%.spef \
	    tclsh scripts/test_check_model_accuracy.tcl -period $$($(2)_VIEWS_PERIOD) $$($(2)_VIEWS_BASE)_ss.lib \
	    $$($(2)_VIEWS)/accuracy_bad 2>&1 | tee $$($(2)_VIEWS)/logs/test_check_model_accuracy.log

# two abutted instances of the part, setup at SS and hold at FF, with the skew that a row needs
$(2)_ROW_VIEWS := ss:$$($(2)_VIEWS_BASE)_ss.lib:$$($(2)_VIEWS)/reference_ss.txt \
    ff:$$($(2)_VIEWS_BASE)_ff.lib:$$($(2)_VIEWS)/reference_ff.txt
$(1)-check-row-timing: $$($(2)_VIEWS_BASE)_ss.lib $$($(2)_VIEWS_BASE)_ff.lib $$($(2)_VIEWS)/reference_ss.txt \
        $$($(2)_VIEWS)/reference_ff.txt
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) tclsh scripts/check_row_timing.tcl -period $$($(2)_VIEWS_PERIOD) -skew $$($(2)_ROW_SKEW) $$($(2)_VIEWS)/row \
	    $$($(2)_ROW_VIEWS) 2>&1 | tee $$($(2)_VIEWS)/logs/check_row_timing.log

$(1)-test-check-row-timing: $$($(2)_VIEWS_BASE)_ss.lib $$($(2)_VIEWS_BASE)_ff.lib $$($(2)_VIEWS)/reference_ss.txt \
        $$($(2)_VIEWS)/reference_ff.txt
	mkdir -p $$($(2)_VIEWS)/logs
	$$($(2)_ENV) tclsh scripts/test_check_row_timing.tcl -name $$($(2)_VIEWS_NAME) -period $$($(2)_VIEWS_PERIOD) \
	    -skew $$($(2)_ROW_SKEW) $$($(2)_VIEWS) $$($(2)_VIEWS)/row_bad 2>&1 | tee $$($(2)_VIEWS)/logs/test_check_row_timing.log

# own checks on the part's layout
$(2)_OWN := $$($(2)_DIR)/own
$(2)_OWN_DB ?= $$($(2)_VIEWS_FLOW)/6_final.odb
$(2)_OWN_CTS_DB ?= $$($(2)_VIEWS_FLOW)/6_cts.odb
$(2)_OWN_PLACE_DB ?= $$($(2)_VIEWS_FLOW)/5_place.odb
$(2)_OWN_NETLIST ?= $$($(2)_VIEWS_FLOW)/6_final.v
$(2)_SCAN_SOURCE := $$(if $$($(2)_OWN_NETLIST),--netlist $$($(2)_OWN_NETLIST),--database $$($(2)_OWN_PLACE_DB))

$(2)_OWN_CHECKS += $(1)-check-scan $(1)-check-reset-x $(1)-check-slvt $(1)-check-clock $(1)-check-spares \
    $(1)-check-floorplan $(1)-test-check-scan $(1)-test-check-reset-x $(1)-test-check-slvt $(1)-test-check-clock \
    $(1)-test-check-spares $(1)-test-check-floorplan

.PHONY: $(1)-own-checks $(1)-check-scan $(1)-check-reset-x $(1)-check-slvt $(1)-check-clock $(1)-check-spares \
    $(1)-check-floorplan $(1)-test-check-scan $(1)-test-check-reset-x $(1)-test-check-slvt $(1)-test-check-clock \
    $(1)-test-check-spares $(1)-test-check-floorplan

# scan shift through every chain, with the part's functional period for the scan_en spacing
$(1)-check-scan: $$(KIT_STAMP)
	mkdir -p $$($(2)_OWN)/logs
	$$$${PYTHON_EXE:-python3} scripts/check_scan.py $$($(2)_SCAN_SOURCE) --functional-period $$($(2)_VIEWS_PERIOD) \
	    --build $$($(2)_OWN)/scan 2>&1 | tee $$($(2)_OWN)/logs/check_scan.log

$(1)-check-reset-x: $$($(2)_DESIGN)
	mkdir -p $$($(2)_OWN)/logs
	scripts/check_reset_x.sh --design $$($(2)_DESIGN) --build $$($(2)_OWN)/reset_x 2>&1 \
	    | tee $$($(2)_OWN)/logs/check_reset_x.log

$(1)-check-slvt:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) CHECK_DB=$$($(2)_OWN_DB) $$(OWN_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $$($(2)_OWN)/logs/check_slvt.log

$(1)-check-clock:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) CHECK_DB=$$($(2)_OWN_DB) CHECK_WORK_DIR=$$($(2)_OWN)/clock $$(OWN_OPENROAD) scripts/check_clock.tcl 2>&1 \
	    | tee $$($(2)_OWN)/logs/check_clock.log

# the part takes no spare into its logic, so every spare must stay tied
$(1)-check-spares:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) CHECK_DB=$$($(2)_OWN_DB) $$(OWN_OPENROAD) scripts/check_spares.tcl 2>&1 | tee $$($(2)_OWN)/logs/check_spares.log

# the placed layout against the floorplan and the part's own utilization setting
$(1)-check-floorplan:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) CHECK_DB=$$($(2)_OWN_PLACE_DB) $$(OWN_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	    | tee $$($(2)_OWN)/logs/check_floorplan.log

# negative tests of the checks that take the part's own settings and layout
$(1)-test-check-scan: $$(KIT_STAMP)
	mkdir -p $$($(2)_OWN)/logs
	$$$${PYTHON_EXE:-python3} scripts/test_check_scan.py $$($(2)_SCAN_SOURCE) --functional-period $$($(2)_VIEWS_PERIOD) \
	    --bad $$($(2)_OWN)/bad 2>&1 | tee $$($(2)_OWN)/logs/test_check_scan.log

$(1)-test-check-reset-x: $$($(2)_DESIGN)
	mkdir -p $$($(2)_OWN)/logs
	scripts/test_check_reset_x.sh --design $$($(2)_DESIGN) --bad $$($(2)_OWN)/bad 2>&1 \
	    | tee $$($(2)_OWN)/logs/test_check_reset_x.log

$(1)-test-check-slvt:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) SOURCE_DB=$$($(2)_OWN_PLACE_DB) BAD_DIR=$$($(2)_OWN)/bad $$(OWN_OPENROAD) scripts/test_check_slvt.tcl 2>&1 \
	    | tee $$($(2)_OWN)/logs/test_check_slvt.log

$(1)-test-check-clock:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) SOURCE_DB=$$($(2)_OWN_CTS_DB) BAD_DIR=$$($(2)_OWN)/bad CHECK_WORK_DIR=$$($(2)_OWN)/clock \
	    $$(OWN_OPENROAD) scripts/test_check_clock.tcl 2>&1 | tee $$($(2)_OWN)/logs/test_check_clock.log

$(1)-test-check-spares:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) SOURCE_DB=$$($(2)_OWN_PLACE_DB) BAD_DIR=$$($(2)_OWN)/bad $$(OWN_OPENROAD) scripts/test_check_spares.tcl 2>&1 \
	    | tee $$($(2)_OWN)/logs/test_check_spares.log

$(1)-test-check-floorplan:
	mkdir -p $$($(2)_OWN)/logs
	$$($(2)_ENV) SOURCE_DB=$$($(2)_OWN_PLACE_DB) BAD_DIR=$$($(2)_OWN)/bad $$(OWN_OPENROAD) scripts/test_check_floorplan.tcl 2>&1 \
	    | tee $$($(2)_OWN)/logs/test_check_floorplan.log

$(1)-own-checks:
	$$(MAKE) -k $$($(2)_OWN_CHECKS)
endef

endif
