GRADE_OWN := build/grade_1250/own
GRADE_OWN_DB ?= build/grade_1250/flow/6_final.odb
GRADE_OWN_CTS_DB ?= build/grade_1250/flow/6_cts.odb
GRADE_OWN_NETLIST ?= build/grade_1250/flow/6_final.v
GRADE_SCAN_SOURCE := $(if $(GRADE_OWN_NETLIST),--netlist $(GRADE_OWN_NETLIST),--database build/grade_1250/flow/5_place.odb)

# the design description of metal revision 2 with clk_core at 0.8 ns
build/grade_1250/design.json: build/eco2/source/patched.stamp design.json scripts/revision_design.py \
        $(wildcard tests/cases/revision_2/*.hex)
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} scripts/revision_design.py design.json build/eco2/source tests/cases/revision_2 \
	    --period-ns 0.8 > $@.new
	mv $@.new $@

# the grade's flow through placement, for CI and the early sign-off
.PHONY: grade-place
grade-place: eco2-source
	$(MAKE) GRADE=1250 place

# own checks on the grade's routed layout, with its functional period of 800 ps for the SDC and the scan_en spacing
GRADE_OWN_CHECKS += grade-check-scan grade-check-reset-x grade-check-slvt grade-check-clock grade-check-spares \
    grade-test-check-scan grade-test-check-reset-x grade-test-check-clock

.PHONY: grade-own-checks grade-check-scan grade-check-reset-x grade-check-slvt grade-check-clock grade-check-spares \
    grade-test-check-scan grade-test-check-reset-x grade-test-check-clock

grade-check-scan: $(KIT_STAMP)
	mkdir -p $(GRADE_OWN)/logs
	$${PYTHON_EXE:-python3} scripts/check_scan.py $(GRADE_SCAN_SOURCE) --functional-period 800 \
	    --build $(GRADE_OWN)/scan 2>&1 | tee $(GRADE_OWN)/logs/check_scan.log

# the patched RTL, whose top defaults to METAL_REVISION 2
grade-check-reset-x: build/grade_1250/design.json
	mkdir -p $(GRADE_OWN)/logs
	scripts/check_reset_x.sh --design build/grade_1250/design.json --build $(GRADE_OWN)/reset_x 2>&1 \
	    | tee $(GRADE_OWN)/logs/check_reset_x.log

grade-check-slvt:
	mkdir -p $(GRADE_OWN)/logs
	CHECK_DB=$(GRADE_OWN_DB) $(OWN_OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(GRADE_OWN)/logs/check_slvt.log

grade-check-clock:
	mkdir -p $(GRADE_OWN)/logs
	CHECK_DB=$(GRADE_OWN_DB) CHECK_WORK_DIR=$(GRADE_OWN)/clock core_period=800 $(OWN_OPENROAD) scripts/check_clock.tcl 2>&1 \
	    | tee $(GRADE_OWN)/logs/check_clock.log

# the grade takes no spare into its logic, so every spare must stay tied
grade-check-spares:
	mkdir -p $(GRADE_OWN)/logs
	CHECK_DB=$(GRADE_OWN_DB) $(OWN_OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(GRADE_OWN)/logs/check_spares.log

# negative tests of the checks that take the grade's own settings
grade-test-check-scan: $(KIT_STAMP)
	mkdir -p $(GRADE_OWN)/logs
	$${PYTHON_EXE:-python3} scripts/test_check_scan.py $(GRADE_SCAN_SOURCE) --functional-period 800 \
	    --bad $(GRADE_OWN)/bad 2>&1 | tee $(GRADE_OWN)/logs/test_check_scan.log

grade-test-check-reset-x: build/grade_1250/design.json
	mkdir -p $(GRADE_OWN)/logs
	scripts/test_check_reset_x.sh --design build/grade_1250/design.json --bad $(GRADE_OWN)/bad 2>&1 \
	    | tee $(GRADE_OWN)/logs/test_check_reset_x.log

grade-test-check-clock:
	mkdir -p $(GRADE_OWN)/logs
	SOURCE_DB=$(GRADE_OWN_CTS_DB) BAD_DIR=$(GRADE_OWN)/bad CHECK_WORK_DIR=$(GRADE_OWN)/clock core_period=800 \
	    $(OWN_OPENROAD) scripts/test_check_clock.tcl 2>&1 | tee $(GRADE_OWN)/logs/test_check_clock.log

grade-own-checks:
	$(MAKE) -k $(GRADE_OWN_CHECKS)
