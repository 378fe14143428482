# Bench cases that must fail on a copy of the RTL with a rule as it was first written

.PHONY: bench-negative-fres-rule

FRES_RULE := $(BUILD)/fres_rule
FRES_RULE_BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/kuskokwim_xbar.json'))['bench']['files']))")

# The receive port first kept every FRES in its buffer. A partner that is reset again and again while stopped then
# fills the room above the stop mark, and the repeated_fres case must see the words lost to the full buffer.
bench-negative-fres-rule:
	@rm -rf $(FRES_RULE)/src && mkdir -p $(FRES_RULE)/src
	@cp -r rtl tb $(FRES_RULE)/src/
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $(FRES_RULE)/src < eco/fres_rule/rx_link.patch \
	  > $(FRES_RULE)/patch.log 2>&1 || { cat $(FRES_RULE)/patch.log; echo "FAIL FRES rule: the patch does not apply"; exit 1; }
	@$(call top_bench_run,$(addprefix $(FRES_RULE)/src/,$(RTL) $(FRES_RULE_BENCH)),$(KIT_CELL_MODELS),+test=repeated_fres,$(FRES_RULE)/bench); \
	status=$$?; log=$(FRES_RULE)/bench/run.log; \
	grep -m3 '^BENCH FAIL' $$log; \
	if [ $$status -eq 0 ]; then echo "NEGATIVE FRES rule: the repeated FRES case passed on the first rule"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL repeated FRES: LINK_ERRORS of port 0 is [1-9]' $$log; then \
	  echo "NEGATIVE FRES rule: failed, but not on words lost to the repeated FRES"; exit 1; fi; \
	echo "negative FRES rule: the repeated FRES case failed on the first rule, as it must ($$(grep -m1 'checks failed' $$log))"
