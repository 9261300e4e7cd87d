include make/part.mk

# the compact part: the function of metal revision 2 at 888 ps in an outline of its own, with its
# own cell name, pins in the base part's order and no spare taken into its logic
COMPACT_ENV := OUTLINE=compact
COMPACT_DIR := build/compact
COMPACT_BUILD := compact
COMPACT_VIEWS_NAME := tonbridge_sbr_compact
COMPACT_PIN_MATCH := order
COMPACT_DESIGN := build/eco2/design.json
$(eval $(call part,compact,COMPACT))

# layout picture of the compact part's routed DEF for the README
.PHONY: compact-picture
compact-picture:
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(COMPACT_VIEWS_FLOW)/6_final.def doc/images/compact_routed.png
