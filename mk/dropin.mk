# Drop-in comparison of the 6.5 ns grade with the base

.PHONY: check-dropin check-dropin-negative

# The abstracts of both tops, written by the hand-off rules from the routed databases
DROPIN_BASE_LEF := $(HANDOFF_WORK)/kuskokwim_xbar/kuskokwim_xbar.lef
DROPIN_GRADE_LEF := $(HANDOFF_WORK)/kuskokwim_xbar_6p5/kuskokwim_xbar.lef
DROPIN_DEFS := $(BUILD)/kuskokwim_xbar/final.def $(BUILD)/kuskokwim_xbar_6p5/final.def
DROPIN := $(BUILD)/checks_6p5/dropin
DROPIN_CHECK := scripts/dropin_check.py
DROPIN_NEGATIVE := $(DROPIN)/negative

# Outline, pins, pin shapes and the order along each edge must equal the base's. Each routed DEF is compared with
# its own abstract for a note, which does not decide the result.
check-dropin: $(DROPIN_BASE_LEF) $(DROPIN_GRADE_LEF) $(DROPIN_DEFS) $(DROPIN_CHECK) scripts/pin_order.py
	@mkdir -p $(DROPIN)
	@python3 $(DROPIN_CHECK) $(DROPIN_BASE_LEF) $(DROPIN_GRADE_LEF) \
	  --base-def $(word 1,$(DROPIN_DEFS)) --grade-def $(word 2,$(DROPIN_DEFS)) --order $(DROPIN)/pin_order.txt \
	  > $(DROPIN)/dropin.log 2>&1; \
	status=$$?; cat $(DROPIN)/dropin.log; exit $$status

# The check on broken inputs: the grade's abstract against an unchanged copy must pass, and against a copy with
# one south pin moved by a Metal4 track (0.48 um) and two north neighbours swapped must fail on exactly those pins.
# An abstract without pins, one with a cut-short shape and a missing file must fail too.
DROPIN_TRACK := 0.48

check-dropin-negative: $(DROPIN_GRADE_LEF) $(DROPIN_CHECK) scripts/pin_order.py tests/cases/dropin_move_pin.py \
	tests/cases/dropin_no_pins.lef tests/cases/dropin_garbled.lef
	@rm -rf $(DROPIN_NEGATIVE) && mkdir -p $(DROPIN_NEGATIVE)

	@cp $(DROPIN_GRADE_LEF) $(DROPIN_NEGATIVE)/same.lef
	@python3 $(DROPIN_CHECK) $(DROPIN_GRADE_LEF) $(DROPIN_NEGATIVE)/same.lef \
	  > $(DROPIN_NEGATIVE)/same.log 2>&1 \
	  || { cat $(DROPIN_NEGATIVE)/same.log; echo "drop-in check failed an unchanged copy"; exit 1; }
	@tail -1 $(DROPIN_NEGATIVE)/same.log

	@python3 tests/cases/dropin_move_pin.py $(DROPIN_GRADE_LEF) $(DROPIN_NEGATIVE)/broken.lef --step $(DROPIN_TRACK) \
	  > $(DROPIN_NEGATIVE)/broken.txt
	@read -r _ moved step < <(grep '^moved ' $(DROPIN_NEGATIVE)/broken.txt); \
	read -r _ first second < <(grep '^swapped ' $(DROPIN_NEGATIVE)/broken.txt); \
	echo "broken copy: $$moved moved by $$step um, $$first and $$second swapped"; \
	if python3 $(DROPIN_CHECK) $(DROPIN_GRADE_LEF) $(DROPIN_NEGATIVE)/broken.lef \
	    > $(DROPIN_NEGATIVE)/broken.log 2>&1; then \
	  cat $(DROPIN_NEGATIVE)/broken.log; echo "drop-in check passed a moved pin"; exit 1; fi; \
	for finding in "FAIL shapes: 3 difference(s)" "  $$moved: moved +$$step um in x" "  $$first: moved " \
	    "  $$second: moved " "FAIL pin order: 1 difference(s)" "  north: 2 of " "PASS outline" "PASS pins"; do \
	  grep -qF -- "$$finding" $(DROPIN_NEGATIVE)/broken.log \
	    || { cat $(DROPIN_NEGATIVE)/broken.log; echo "drop-in check failed, but not as expected: $$finding"; exit 1; }; \
	done; \
	grep -E '^(FAIL|  [a-z]+: [0-9]+ of|  (\S+): moved)' $(DROPIN_NEGATIVE)/broken.log; \
	echo "drop-in check failed on the moved and the swapped pins, as it must"

	@for case in "dropin_no_pins.lef:has no pins" "dropin_garbled.lef:cannot read the RECT of pin clk_core" \
	    "dropin_missing.lef:cannot read tests/cases/dropin_missing.lef"; do \
	  file=tests/cases/$${case%%:*}; finding=$${case#*:}; log=$(DROPIN_NEGATIVE)/$${case%%.*}.log; \
	  if python3 $(DROPIN_CHECK) $(DROPIN_GRADE_LEF) $$file > $$log 2>&1; then \
	    echo "drop-in check passed $$file"; exit 1; fi; \
	  grep -q "^FAIL drop-in: .*$$finding" $$log \
	    || { cat $$log; echo "drop-in check failed on $$file, but not with: $$finding"; exit 1; }; \
	  tail -1 $$log; \
	done
	@echo "drop-in check failed on every broken input, as it must"
