# Hand-off of the 6.5 ns grade, beside the base's in $(BUILD)/handoff: GDS, LEF, Liberty at three corners, netlist,
# SPEF and constraints at each corner and mode, the spare list of both levels, and the top's crossing report and pin
# order. The files carry the grade's level names; the cells inside carry the base's module names. The Liberty views
# carry the grade in their library names and in their clock pins' minimum periods.

.PHONY: handoff-check-6p5 handoff-check-period-6p5 handoff-check-period-negative

GRADE_TOP_VIEWS := $(HANDOFF_WORK)/kuskokwim_xbar_6p5
kuskokwim_xbar_6p5_view_lef := $(GRADE_TOP_VIEWS)/kuskokwim_xbar.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval kuskokwim_xbar_6p5_view_$(corner) := $(GRADE_TOP_VIEWS)/kuskokwim_xbar_$(corner).lib))
$(foreach kind,$(VIEW_KINDS),$(eval $(call top_view_rules,$(kind),kuskokwim_xbar_6p5,$(GRADE_TOP_VIEWS))))

port_pair_6p5_GDS_COUNTS := $(port_pair_GDS_COUNTS)
kuskokwim_xbar_6p5_GDS_COUNTS := $(kuskokwim_xbar_GDS_COUNTS)

port_pair_6p5_PERIODS := clk_core=6.5 clk_bp=13.0 clk_cab=26.0
kuskokwim_xbar_6p5_PERIODS := clk_core=6.5 pclk=20.0

$(foreach level,$(GRADE_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(GRADE_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))
$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# The grade's crossing report and pin order, from its own checks
GRADE_CROSSING_PAIRS := $(BUILD)/checks_6p5/crossing/crossing_pairs.csv
GRADE_CROSSING_REPORT := $(BUILD)/checks_6p5/crossing/crossing_report.rst
GRADE_PIN_ORDER := $(GRADE_CHECKS)/pin_order/pin_order.rst

$(HANDOFF)/kuskokwim_xbar_6p5/crossing_pairs.csv: $(GRADE_CROSSING_PAIRS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kuskokwim_xbar_6p5/crossing_report.rst: $(GRADE_CROSSING_REPORT)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kuskokwim_xbar_6p5/pin_order.rst: FORCE
	@mkdir -p $(@D)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(GRADE_CHECK_SETTINGS) pin-order
	cp $(GRADE_PIN_ORDER) $@

GRADE_HANDOFF_FILES := $(foreach level,$(GRADE_LEVELS),$(call handoff_files,$(level))) \
	$(addprefix $(HANDOFF)/kuskokwim_xbar_6p5/,crossing_pairs.csv crossing_report.rst pin_order.rst)
HANDOFF_LEVELS += $(GRADE_LEVELS)
HANDOFF_FILES += $(GRADE_HANDOFF_FILES)
$(HANDOFF)/MANIFEST.txt: $(GRADE_HANDOFF_FILES)

# Hand-off check of the grade: its constraints read alone in each mode, its slacks with the hand-off constraints
# against flat timing with the committed ones, its top LEF against the base's, and the minimum periods of its views
GRADE_HANDOFF_SDCS := $(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
GRADE_HANDOFF_TIMING_LOGS := $(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_TIMING_CORNERS),$(foreach side,handoff committed,\
	$(HANDOFF_TIMING)/$(level)_$(mode)_$(corner)_$(side).log))))
$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	$(foreach side,handoff committed,$(eval $(call handoff_timing_rules,$(level),$(mode),$(corner),$(side)))))))

handoff-check-6p5: $(GRADE_HANDOFF_SDCS) $(HANDOFF)/kuskokwim_xbar_6p5/kuskokwim_xbar_6p5.v \
	$(foreach level,$(GRADE_LEVELS),$(HANDOFF)/$(level)/$(level)_slow.spef) scripts/handoff_check.tcl \
	scripts/handoff_compare.py $(GRADE_HANDOFF_TIMING_LOGS) $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.lef \
	$(HANDOFF)/kuskokwim_xbar_6p5/kuskokwim_xbar_6p5.lef scripts/dropin_check.py handoff-check-period-6p5
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; for mode in $(HANDOFF_MODES); do \
	  $(call handoff_check_run,$$mode,$(HANDOFF)/kuskokwim_xbar_6p5/kuskokwim_xbar_6p5_$${mode}_slow.sdc,$(HANDOFF_CHECK_DIR)/6p5_$$mode.log,,kuskokwim_xbar_6p5) \
	  || failed=$$((failed + 1)); done; \
	python3 scripts/handoff_compare.py --limit-ps $(HANDOFF_TIMING_LIMIT_PS) $(GRADE_HANDOFF_TIMING_LOGS) \
	  | tee $(HANDOFF_CHECK_DIR)/timing_6p5.rpt; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then failed=$$((failed + 1)); fi; \
	python3 scripts/dropin_check.py $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.lef \
	  $(HANDOFF)/kuskokwim_xbar_6p5/kuskokwim_xbar_6p5.lef > $(HANDOFF_CHECK_DIR)/dropin_6p5.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL) drop-in' $(HANDOFF_CHECK_DIR)/dropin_6p5.log \
	  || echo "FAIL drop-in: no result, see $(HANDOFF_CHECK_DIR)/dropin_6p5.log"; \
	if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi; \
	exit $$failed

# The grade's views at its own periods, and at the base's, where it stands in for the base
handoff-check-period-6p5: $(call handoff_period_views,$(GRADE_LEVELS)) scripts/handoff_period.tcl
	@mkdir -p $(HANDOFF_PERIOD)
	@failed=0; \
	$(foreach level,$(GRADE_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_period_run,$(level),$(corner),$($(level)_PERIODS),$(HANDOFF_PERIOD)/$(level)_$(corner).log) \
	  $(call handoff_period_run,$(level),$(corner),$($(patsubst %_6p5,%,$(level))_PERIODS),\
	    $(HANDOFF_PERIOD)/$(level)_$(corner)_base_periods.log))) \
	exit $$failed

# The check on the wrong views: the base's views in a chip at the grade's periods must fail at every corner, on the
# clk_core pin among others, with the base's 7.0 ns against the chip's 6.5 ns
HANDOFF_PERIOD_NEGATIVE := $(HANDOFF_CHECK_DIR)/period_negative

handoff-check-period-negative: $(call handoff_period_views,$(LEVELS)) scripts/handoff_period.tcl
	@rm -rf $(HANDOFF_PERIOD_NEGATIVE) && mkdir -p $(HANDOFF_PERIOD_NEGATIVE)
	@bad=0; \
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  failed=0; \
	  $(call handoff_period_run,$(level),$(corner),$($(level)_6p5_PERIODS),$(HANDOFF_PERIOD_NEGATIVE)/$(level)_$(corner).log) \
	  if [ $$failed -eq 0 ]; then echo "minimum period check passed the base's $(level) $(corner) view at the grade's periods"; \
	    bad=$$((bad + 1)); \
	  elif ! grep -q '^violation u_block/clk_core period 6.50 min period 7.00 slack -0.50$$' \
	      $(HANDOFF_PERIOD_NEGATIVE)/$(level)_$(corner).log; then \
	    echo "minimum period check failed on the base's $(level) $(corner) view, but not on clk_core"; bad=$$((bad + 1)); \
	  fi;)) \
	if [ $$bad -ne 0 ]; then echo "FAIL minimum period check on the wrong views: $$bad of $(words $(call handoff_period_views,$(LEVELS))) runs"; exit 1; fi; \
	echo "minimum period check failed on the base's views in a chip at the grade's periods, as it must"
