OWN_CHECKS += check-spares test-check-spares

.PHONY: check-spares test-check-spares

check-spares:
	mkdir -p $(OWN)/logs
	CHECK_DB=$(OWN_DB) $(if $(SPARES_USED),CHECK_SPARES_USED=$(SPARES_USED)) $(OWN_OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(OWN)/logs/check_spares.log

# damaged copies of the placed database go to $(OWN)/bad
test-check-spares: place
	mkdir -p $(OWN)/logs
	SOURCE_DB=$(FLOW)/5_place.odb BAD_DIR=$(OWN)/bad $(OWN_OPENROAD) scripts/test_check_spares.tcl 2>&1 \
	    | tee $(OWN)/logs/test_check_spares.log
