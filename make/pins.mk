PINS := build/pins
PIN_DB ?= build/eco2/6_final.odb
PIN_LEF ?= build/views/tonbridge_sbr.lef
PIN_ORDER ?= doc/pin_order.rst
PICTURE_DEF ?= build/eco2/6_final.def
PICTURE_NETS ?= build/eco2/reports/touched_nets.txt
PICTURE_NETS_PNG ?= doc/images/revision_nets.png

OWN_CHECKS += check-pin-match test-check-pin-match

.PHONY: pin-order check-pin-match test-check-pin-match picture-routed picture-nets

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

# wires of the nets named in PICTURE_NETS, one a line, over a faint layout, for the record of a
# metal revision; the full picture of the same DEF goes to $(PINS)
picture-nets:
	test -n "$(PICTURE_NETS)" || { echo "picture-nets: give the list of nets as PICTURE_NETS=file"; exit 1; }
	if [ "$(PICTURE_NETS)" = build/eco2/reports/touched_nets.txt ]; then \
	    awk '$$1 == "touched_net" { print $$2 }' build/eco2/reports/eco.txt > $(PICTURE_NETS); fi
	mkdir -p $(PINS)
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(PICTURE_DEF) $(PINS)/routed.png \
	    --nets $(PICTURE_NETS) $(PICTURE_NETS_PNG)
