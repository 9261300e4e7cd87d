include make/part.mk

# speed grade 1250: the RTL of metal revision 2 at 800 ps with the outline, pins, macros and spares
# of the base part
GRADE_ENV := GRADE=1250
GRADE_DIR := build/grade_1250
GRADE_BUILD := grade
GRADE_VIEWS_NAME := tonbridge_sbr_1250
GRADE_PIN_MATCH := shape
GRADE_DESIGN := build/grade_1250/design.json
$(eval $(call part,grade,GRADE))

# the design description of metal revision 2 with clk_core at 0.8 ns
build/grade_1250/design.json: build/eco2/source/patched.stamp design.json scripts/revision_design.py \
        $(wildcard tests/cases/revision_2/*.hex)
	mkdir -p $(@D)
	$${PYTHON_EXE:-python3} scripts/revision_design.py design.json build/eco2/source tests/cases/revision_2 \
	    --period-ns 0.8 > $@.new
	mv $@.new $@

# the grade's flow through placement, for CI and the early sign-off
.PHONY: grade-place
grade-place: eco2-source kit
	$(MAKE) GRADE=1250 place

# layout picture of the grade's routed DEF for the README
.PHONY: grade-picture
grade-picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(GRADE_VIEWS_FLOW)/6_final.def doc/images/grade_1250_routed.png
