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
