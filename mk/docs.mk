
.PHONY: pin-order pin-order-negative

PIN_ORDER ?= $(BUILD)/reports/pin_order.rst
PIN_ORDER_NEGATIVE ?= $(BUILD)/checks/pin_order/negative

# The top first, so that the document opens with the block's own pins
PIN_ORDER_DEFS = $(BUILD)/$(CHECK_TOP)/final.def $(BUILD)/$(CHECK_PARTITION)/final.def

# Target named in the document as the one that writes it again
PIN_ORDER_TARGET ?= pin-order

# The DEFs are read as they stand and are not prerequisites, so that this target never starts a layout run. The
# script fails on a missing DEF.
pin-order:
	@test -n "$(REVISION)" || { echo "FAIL pin order: no revision"; exit 1; }
	@mkdir -p $(dir $(PIN_ORDER))
	@python3 scripts/pin_order.py --revision "$(REVISION)" --out $(PIN_ORDER)$(if $(filter-out pin-order,$(PIN_ORDER_TARGET)), --target $(PIN_ORDER_TARGET)) $(PIN_ORDER_DEFS)

# Negative tests: a partition DEF with one pin unplaced, one pin line cut short and one pin in no group
pin-order-negative:
	@mkdir -p $(PIN_ORDER_NEGATIVE)
	@bad=0; \
	for item in "unplaced:has no placement" "garbled:cannot parse" "stray:fits no interface group"; do \
	  case=$${item%%:*}; reason=$${item#*:}; \
	  python3 tests/cases/break_pin_def.py $$case $(BUILD)/port_pair/final.def $(PIN_ORDER_NEGATIVE)/$$case.def \
	    > /dev/null || { echo "NEGATIVE pin order $$case: no broken DEF"; bad=$$((bad + 1)); continue; }; \
	  python3 scripts/pin_order.py --revision negative --out $(PIN_ORDER_NEGATIVE)/$$case.rst \
	    $(BUILD)/kuskokwim_xbar/final.def $(PIN_ORDER_NEGATIVE)/$$case.def > $(PIN_ORDER_NEGATIVE)/$$case.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "NEGATIVE pin order $$case: the script passed a broken DEF"; bad=$$((bad + 1)); \
	  elif ! grep -q "^FAIL pin order: .*$$reason" $(PIN_ORDER_NEGATIVE)/$$case.log; then \
	    echo "NEGATIVE pin order $$case: failed, but not with: $$reason"; bad=$$((bad + 1)); \
	  else echo "negative pin order $$case: failed as it must: $$(cut -c1-200 $(PIN_ORDER_NEGATIVE)/$$case.log)"; fi; \
	done; \
	if [ $$bad -ne 0 ]; then echo "FAIL pin order negative tests: $$bad cases did not fail as they must"; exit 1; fi; \
	echo "PASS pin order negative tests: every broken DEF failed"

# Nets across the partition's SRAM row, by channel, layer and module, from the routed DEF
.PHONY: side-channels
side-channels: $(BUILD)/port_pair/final.def
	@mkdir -p $(BUILD)/reports
	@python3 scripts/side_channels.py --def $< --macro $(SRAM) --lef $(SRAM_LEF) --pitch 0.48 \
	  > $(BUILD)/reports/side_channels.txt; status=$$?; cat $(BUILD)/reports/side_channels.txt; exit $$status

# Pin tables of the released levels, read from the pin order document. Their floorplans place every pin from them,
# so a new layout keeps the hand-off's pins.
.PHONY: pin-tables
pin-tables:
	@for level in $(LEVELS); do \
	  python3 scripts/pin_table.py doc/generated/pin_order.rst $$level > flow/$$level/pins.tsv.new \
	    && mv flow/$$level/pins.tsv.new flow/$$level/pins.tsv || { rm -f flow/$$level/pins.tsv.new; exit 1; }; \
	  echo "wrote flow/$$level/pins.tsv"; done
