# Own checks of the 6.5 ns grade

.PHONY: checks-6p5 doc-generated-6p5 density-6p5

# The base's checks with the grade's levels, the patched sources and a folder of their own. The counter bank, its
# package and its synchronizer are the base's in the patched copy, so the counter wrap check reads that copy.
GRADE_CHECKS := $(BUILD)/checks_6p5
GRADE_CHECK_SETTINGS = CHECK_TOP=kuskokwim_xbar_6p5 CHECK_PARTITION=port_pair_6p5 CHECKS=$(GRADE_CHECKS) \
	FILL_CHECKS=$(GRADE_CHECKS)/fill RESET_X_RTL="$(REV2_RTL)" COUNTER_WRAP_RTL_DIR=$(REV2)/src/rtl \
	PIN_ORDER=$(GRADE_CHECKS)/pin_order/pin_order.rst PIN_ORDER_TARGET=doc-generated-6p5 \
	GENERATED_CROSSING_REPORT=doc/generated/crossing_report_6p5.rst GENERATED_PIN_ORDER=doc/generated/pin_order_6p5.rst \
	PRESETN_CUT_SOURCES=$(REV2)/src PRESETN_CUT_PLUSARGS=+period_ns=6.5

# One clock run serves the clock check and the crossing report, as in the base's checks.
GRADE_CHECK_GROUPS := check-flat-timing "check-clocks check-crossing-report" check-utilization check-scan \
	check-reset-x check-antenna check-counter-wrap check-spares density-6p5 check-fill-timing check-generated \
	check-dropin check-reset-crossing check-presetn-cut

checks-6p5:
	@failed=0; groups=0; for targets in $(GRADE_CHECK_GROUPS); do groups=$$((groups + 1)); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(GRADE_CHECK_SETTINGS) $$targets \
	    || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "FAIL checks of the 6.5 ns grade: $$failed of $$groups groups failed"; exit 1; fi; \
	echo "PASS checks of the 6.5 ns grade: $$groups of $$groups groups"

# Crossing report and pin order of the grade, copied into doc/generated beside the base's
doc-generated-6p5:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(GRADE_CHECK_SETTINGS) doc-generated

# The kit's density deck on each level's GDS, read as the base's density group reads it. The GDS of a grade's level
# holds the base's module as its top cell.
density-6p5:
	@failed=0; \
	$(foreach level,$(GRADE_LEVELS),\
	out=$(abspath $(GRADE_CHECKS))/density/$(level); rm -rf $$out; mkdir -p $$out; \
	echo "density of $(level)"; \
	if [ ! -r $(BUILD)/$(level)/final.gds ]; then echo "FAIL density $(level): no GDS"; failed=$$((failed + 1)); \
	elif ! klayout -b -r $(DENSITY_DECK) -rd input=$(abspath $(BUILD))/$(level)/final.gds \
	  -rd topcell=$(call module_of,$(level)) -rd report=$$out/density.lyrdb -rd threads=4 -rd log=$$out/density.log \
	  > $$out/run.log 2>&1; then \
	  tail -5 $$out/run.log; echo "FAIL density $(level): the deck did not finish"; failed=$$((failed + 1)); \
	else python3 scripts/density_markers.py $$out/density.lyrdb --log $$out/density.log \
	  $(addprefix --chip ,$(DENSITY_CHIP_RULES)) | sed "s/^/$(level): /"; \
	  test $${PIPESTATUS[0]} -eq 0 || failed=$$((failed + 1)); fi;) \
	exit $$failed
