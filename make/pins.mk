PINS := build/pins
PIN_DB ?= build/eco/6_final.odb
PIN_LEF ?= build/views/tonbridge_sbr.lef
PIN_ORDER ?= doc/pin_order.rst
PICTURE_DEF ?= build/eco/6_final.def

OWN_CHECKS += check-pin-match test-check-pin-match

.PHONY: pin-order check-pin-match test-check-pin-match picture-routed

pin-order:
	mkdir -p $(PINS)/logs
	PIN_DB=$(PIN_DB) PIN_ORDER=$(PIN_ORDER) $(OWN_OPENROAD) scripts/write_pin_order.tcl 2>&1 | tee $(PINS)/logs/pin_order.log

check-pin-match:
	mkdir -p $(PINS)/logs
	PIN_DB=$(PIN_DB) PIN_LEF=$(PIN_LEF) $(OWN_OPENROAD) scripts/check_pin_match.tcl 2>&1 | tee $(PINS)/logs/check_pin_match.log

# damaged copies of the LEF and the database go to $(PINS)/bad
test-check-pin-match:
	mkdir -p $(PINS)/logs
	PIN_DB=$(PIN_DB) PIN_LEF=$(PIN_LEF) PIN_BAD_DIR=$(PINS)/bad $(OWN_OPENROAD) scripts/test_check_pin_match.tcl 2>&1 \
	    | tee $(PINS)/logs/test_check_pin_match.log

picture-routed:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PICTURE_DEF) doc/images/routed.png
