# Stricter antenna check of each level's GDS, included by mk/checks.mk

.PHONY: check-antenna check-antenna-negative

ANTENNA_DIR := $(CHECKS)/antenna
ANTENNA_LIMIT := 220

# Both levels side by side, each on one core for most of its run
check-antenna:
	@mkdir -p $(ANTENNA_DIR)
	@for level in $(CHECK_PARTITION) $(CHECK_TOP); do \
	  python3 scripts/strict_antenna.py --gds $$(if [ $$level = $(CHECK_TOP) ]; then echo $(CHECK_TOP_DIR); else echo $(BUILD)/$$level; fi)/$(CHECK_STAGE).gds --top $(level_module) \
	    --out $(ANTENNA_DIR)/$$level --limit $(ANTENNA_LIMIT) --threads 2 > $(ANTENNA_DIR)/$$level.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=$$((failed + 1)); done; \
	for level in $(CHECK_PARTITION) $(CHECK_TOP); do grep -E '^(PASS|FAIL) |^  ' $(ANTENNA_DIR)/$$level.log \
	  || echo "FAIL strict antenna $$level: no result, see $(ANTENNA_DIR)/$$level.log"; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL strict antenna: $$failed of 2 levels failed"; exit 1; fi

# An inverter whose input carries 1 mm of Metal2, a marker without its ratio, and a missing GDS
check-antenna-negative:
	@rm -rf $(ANTENNA_DIR)/negative && mkdir -p $(ANTENNA_DIR)/negative
	@bad=0; cd $(ANTENNA_DIR)/negative; here=$(CURDIR); \
	python3 $$here/tests/cases/antenna_gds.py case.gds > case.log 2>&1; \
	python3 $$here/scripts/strict_antenna.py --gds case.gds --top antenna_case --out case --threads 1 >> case.log 2>&1; \
	status=$$?; $(call expect_failure,strict antenna on a long wire,case.log,^FAIL strict antenna: .* over the ratio of 220) \
	python3 $$here/scripts/strict_antenna.py --gds case.gds --top antenna_case --out unparsed \
	  --report $$here/tests/cases/antenna_unparsed.lyrdb > unparsed.log 2>&1; \
	status=$$?; $(call expect_failure,strict antenna on a marker without its ratio,unparsed.log,^FAIL strict antenna: 1 markers whose ratio) \
	python3 $$here/scripts/strict_antenna.py --gds missing.gds --top antenna_case --out missing > missing.log 2>&1; \
	status=$$?; $(call expect_failure,strict antenna without its GDS,missing.log,^FAIL strict antenna: cannot read the GDS) \
	if [ $$bad -ne 0 ]; then echo "FAIL negative tests of the strict antenna check: $$bad"; exit 1; fi; \
	echo "PASS negative tests of the strict antenna check"
