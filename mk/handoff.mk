# Hand-off views of both levels for chip integration, in $(BUILD)/handoff

.PHONY: handoff handoff-check handoff-check-negative handoff-check-period

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4

# Sign-off's own corner names, which name its SPEF files
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C

# Reports of other checks, read here and never made
CROSSING_PAIRS := $(BUILD)/checks/crossing/crossing_pairs.csv
PIN_ORDER ?= $(BUILD)/reports/pin_order.rst

# Placements that the GDS check counts in each level's tree
port_pair_GDS_COUNTS := $(SRAM)=2
kuskokwim_xbar_GDS_COUNTS := port_pair=4 $(SRAM)=8

# Views of the top
# They are written as the partition's are, by a session for the abstract and one for each corner's timing view,
# with the partition's view of that corner as the macro library and that corner alone loaded.
TOP_VIEWS := $(HANDOFF_WORK)/kuskokwim_xbar
kuskokwim_xbar_view_lef := $(TOP_VIEWS)/kuskokwim_xbar.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval kuskokwim_xbar_view_$(corner) := $(TOP_VIEWS)/kuskokwim_xbar_$(corner).lib))

# $(1) view kind, $(2) top level, $(3) its views folder
define top_view_rules
$(call content_stamp,$(3)/stamps/view_$(1).md5,$(BUILD)/$(2)/final.odb $(call ROUTE_COMMON,$(2)) $($(2)_TYP_LIBS) $($(2)_LEFS) flow/common/abstract.tcl)

$($(2)_view_$(1)): $(3)/stamps/view_$(1).md5
	@mkdir -p $(HANDOFF)/logs
	@echo "view $(1) of $(2)"
	@$(call layout_env,$(2)) export VIEWS_DIR=$(3) VIEW=$(1) CORNERS=$(if $(filter lef,$(1)),slow,$(1)); \
	$$(call run_layout,flow/common/abstract.tcl,$(HANDOFF)/logs/view_$(2)_$(1).log)
endef
$(foreach kind,$(VIEW_KINDS),$(eval $(call top_view_rules,$(kind),kuskokwim_xbar,$(TOP_VIEWS))))

# Files of one level. $(1) level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)) _spares.csv)
HANDOFF_LEVELS := $(LEVELS)
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level))) \
	$(HANDOFF)/kuskokwim_xbar/crossing_pairs.csv $(HANDOFF)/kuskokwim_xbar/pin_order.rst

# $(1) level
# The sign-off run notes a hash of each layout, view and constraint file that it read. Its SPEF serves only while
# those are still the files in place, so every file of the level waits for that check.
define handoff_level_rules
$(HANDOFF_WORK)/$(1)_signoff.txt: $(BUILD)/signoff/$(1)/report.json scripts/check_signoff_inputs.py $(BUILD)/$(1)/final.def \
	$(BUILD)/$(1)/final.gds $($(1)_GDS) $($(1)_LEFS) $($(1)_LIBS) $($(1)_TYP_LIBS) $($(1)_FAST_LIBS) \
	$(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/$(1)_$(mode).sdc)
	@mkdir -p $$(@D)
	@python3 scripts/check_signoff_inputs.py --build $(BUILD) $$< > $$@.new; \
	status=$$$$?; cat $$@.new; if [ $$$$status -ne 0 ]; then rm $$@.new; exit 1; fi; mv $$@.new $$@

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds scripts/check_gds.py $($(1)_GDS) $(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@$(PYTHON_EXE) scripts/check_gds.py --gds $$< --top $(call module_of,$(1)) $(addprefix --library ,$($(1)_GDS)) \
	  $(addprefix --count ,$($(1)_GDS_COUNTS)) > $(HANDOFF)/logs/gds_$(1).log 2>&1; \
	status=$$$$?; cat $(HANDOFF)/logs/gds_$(1).log; exit $$$$status
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $($(1)_view_lef) $(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D)
	cp $$< $$@

# The netlist holds the level's partitions too.
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v $(foreach box,$(call partition_levels,$(1)),$(BUILD)/$(box)/final.v) \
	$(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D)
	cat $$(filter %.v,$$^) > $$@
# Spare cells for chip ECOs: instance, cell and place, read from the routed layout
$(HANDOFF)/$(1)/$(1)_spares.csv: $(BUILD)/$(1)/final.def scripts/spare_list.py $(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D)
	python3 scripts/spare_list.py $$< $(1) > $$@.new
	mv $$@.new $$@
endef

# The level's SPEF at a corner and its partitions'. $(1) level, $(2) corner
handoff_spefs = $(HANDOFF)/$(1)/$(1)_$(2).spef $(foreach box,$(call partition_levels,$(1)),$(HANDOFF)/$(box)/$(box)_$(2).spef)

# Settings of a session for a level's partition and its SPEF at a corner. $(1) prefix, $(2) level, $(3) corner
handoff_partition_env = $(foreach box,$(call partition_levels,$(2)),$(1)_PARTITION=$(call module_of,$(box)) \
	$(1)_PARTITION_SPEF=$(HANDOFF)/$(box)/$(box)_$(3).spef)

# Kit libraries of each corner
handoff_libs_slow := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)
handoff_libs_typ := $(CELL_TYP_LIB) $(SRAM_TYP_LIB)
handoff_libs_fast := $(CELL_FAST_LIB) $(SRAM_FAST_LIB)

# The commit that the hand-off constraints name, rewritten only when it changes
$(HANDOFF_WORK)/revision.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(REVISION)" | cmp -s - $@ || echo "$(REVISION)" > $@

# Minimum period of each clock input pin in the level's hand-off timing views, the periods that the level is signed
# off at. The chip reads them at every corner, so the views of the two grades cannot be swapped unnoticed.
port_pair_PERIODS := clk_core=7.0 clk_bp=14.0 clk_cab=28.0
kuskokwim_xbar_PERIODS := clk_core=7.0 pclk=20.0

# Timing view and sign-off parasitics of one level at one corner. $(1) level, $(2) corner
# The view is copied with the level's own library name and its clock pins' minimum periods. The flow's own views keep
# the module's name and are left as they are, because the top's layout reads them.
define handoff_corner_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib: $($(1)_view_$(2)) scripts/handoff_liberty.py $(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D)
	@python3 scripts/handoff_liberty.py $$< $$@ --cell $(call module_of,$(1)) --library $(1)_$(2) \
	  $(addprefix --period ,$($(1)_PERIODS))

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(BUILD)/signoff/$(1)/parasitics/$(signoff_corner_$(2)).spef $(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# Constraints of one level and mode for timing at one corner, written from the committed ones in a session
# with the routed netlist and that corner's sign-off parasitics. Each port delay of the sign-off's helper
# becomes the register clock pin that it picked there. $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(SDC_DIR)/$(1)_$(2).sdc scripts/handoff_sdc.tcl scripts/flat_design.tcl \
	$(HANDOFF)/$(1)/$(1).v $(call handoff_spefs,$(1),$(3)) $(HANDOFF_WORK)/revision.txt $(HANDOFF_WORK)/$(1)_signoff.txt
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@export HANDOFF_LEVEL=$(call module_of,$(1)) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SOURCE_SDC=$$< HANDOFF_OUT=$$@ \
	  HANDOFF_LIBS="$(handoff_libs_$(3))" HANDOFF_NETLISTS=$(HANDOFF)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef $(call handoff_partition_env,HANDOFF,$(1),$(3)); \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -5 $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log; exit 1; }
	@grep '^reference of' $(HANDOFF)/logs/sdc_$(1)_$(2)_$(3).log | sed 's/^/$(1) $(2): /'
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

$(HANDOFF)/kuskokwim_xbar/crossing_pairs.csv: $(CROSSING_PAIRS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/kuskokwim_xbar/pin_order.rst: pin-order
	@mkdir -p $(@D)
	cp $(PIN_ORDER) $@

# Manifest, written again at every run so that it names the checkout it came from
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) FORCE
	@{ echo "# Hand-off files of $(HANDOFF_LEVELS), generated by mk/handoff.mk"; \
	  echo "# commit $(REVISION)"; \
	  for level in $(HANDOFF_LEVELS); do echo "# $$(head -1 $(HANDOFF_WORK)/$${level}_signoff.txt)"; done; \
	  echo "# corners: slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C"; \
	  $(foreach level,$(HANDOFF_LEVELS),\
	    echo "# Liberty of $(level): libraries $(addprefix $(level)_,$(HANDOFF_CORNERS)), cell $(call module_of,$(level)), min_period $($(level)_PERIODS) ns";) \
	  echo "# md5 bytes file"; \
	  cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	    echo "$$(md5sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > $@.new
	@mv $@.new $@

handoff: $(HANDOFF)/MANIFEST.txt
	@grep '^# commit' $<
	@echo "hand-off of $(HANDOFF_LEVELS): $$(grep -vc '^#' $<) files in $(HANDOFF)"

# Hand-off check
# Every session that reads the hand-off constraints runs where the sign-off's helper and the committed
# constraints cannot be found: in a mount namespace with an empty folder over each, with no environment
# beyond PATH and its own settings. The top's netlist with its partitions, the kit's slow Liberty and the
# sign-off SPEFs of both levels are read in a session for each mode, which runs check_setup. Every warning
# fails it, from reading the views and the constraints as from check_setup.
HANDOFF_CHECK_DIR := $(HANDOFF)/check
HANDOFF_HIDDEN := /opt/signoff $(abspath $(SDC_DIR))

# $(1) settings
standalone_session = env -i PATH="$$PATH" HOME=$(abspath $(HANDOFF_CHECK_DIR)) $(1) \
  sh scripts/without_helper.sh $(HANDOFF_HIDDEN) --

# $(1) mode, $(2) constraints, $(3) log, $(4) the top's SPEF if not the hand-off's, $(5) the top's level if not the
# base's
define handoff_check_run
$(call standalone_session,HANDOFF_MODE=$(1) HANDOFF_SDC=$(2) HANDOFF_TOP=$(call module_of,$(or $(5),kuskokwim_xbar)) \
  HANDOFF_PARTITION=$(call module_of,$(call partition_levels,$(or $(5),kuskokwim_xbar))) \
  HANDOFF_NETLIST=$(HANDOFF)/$(or $(5),kuskokwim_xbar)/$(or $(5),kuskokwim_xbar).v HANDOFF_LIBS="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)" \
  HANDOFF_TOP_SPEF=$(or $(4),$(HANDOFF)/$(or $(5),kuskokwim_xbar)/$(or $(5),kuskokwim_xbar)_slow.spef) \
  HANDOFF_PARTITION_SPEF=$(foreach box,$(call partition_levels,$(or $(5),kuskokwim_xbar)),$(HANDOFF)/$(box)/$(box)_slow.spef) \
  HANDOFF_HIDDEN="$(HANDOFF_HIDDEN)") \
sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_check.tcl > $(3) 2>&1; \
status=$$?; \
findings=$$(grep -ciE '^(\[)?(warning|error)' $(3)); \
if [ $$status -ne 0 ] || [ $$findings -ne 0 ] || ! grep -q "^handoff check $(1) done" $(3); then \
  grep -iE '^(\[)?(warning|error)' $(3) | head -20; \
  echo "FAIL handoff check $(5)$(if $(5), )$(1): exit code $$status, $$findings warnings and errors, see $(3)"; false; \
else echo "PASS handoff check $(5)$(if $(5), )$(1)"; fi
endef

HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_CHECK_VIEWS := $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.v $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_slow.spef \
	$(HANDOFF)/port_pair/port_pair_slow.spef $(HANDOFF_SDCS)

# Slack with the hand-off constraints against flat timing with the committed ones
# Both sides read the same hand-off netlist and SPEF of a level at one corner a session, as flat timing does,
# and differ only in the constraints. The committed side finds the helper as the sign-off does.
HANDOFF_TIMING := $(HANDOFF_CHECK_DIR)/timing
HANDOFF_TIMING_CORNERS := slow fast
HANDOFF_TIMING_LIMIT_PS := 5
handoff_timing_sdc_handoff = $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc
handoff_timing_sdc_committed = $(SDC_DIR)/$(1)_$(2).sdc

# $(1) settings of the session
handoff_timing_session_handoff = $(call standalone_session,$(1) TIMING_HIDDEN="$(HANDOFF_HIDDEN)")
handoff_timing_session_committed = export $(1);

# $(1) level, $(2) mode, $(3) corner, $(4) side
define handoff_timing_rules
$(HANDOFF_TIMING)/$(1)_$(2)_$(3)_$(4).log: $(call handoff_timing_sdc_$(4),$(1),$(2),$(3)) $(HANDOFF)/$(1)/$(1).v \
	$(call handoff_spefs,$(1),$(3)) scripts/handoff_timing.tcl scripts/flat_design.tcl scripts/without_helper.sh FORCE
	@mkdir -p $$(@D)
	@$$(call handoff_timing_session_$(4),TIMING_LEVEL=$(call module_of,$(1)) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_SIDE=$(4) \
	  TIMING_SDC=$(call handoff_timing_sdc_$(4),$(1),$(2),$(3)) TIMING_LIBS="$(handoff_libs_$(3))" \
	  TIMING_NETLISTS=$(HANDOFF)/$(1)/$(1).v TIMING_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	  $(call handoff_partition_env,TIMING,$(1),$(3))) \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_timing.tcl > $$@ 2>&1; \
	grep -E '^(slack|FAIL) ' $$@ || echo "FAIL handoff timing $(1) $(2) $(3) $(4): no result, see $$@"
endef

HANDOFF_TIMING_LOGS := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	$(foreach side,handoff committed,$(HANDOFF_TIMING)/$(level)_$(mode)_$(corner)_$(side).log))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
	$(foreach side,handoff committed,$(eval $(call handoff_timing_rules,$(level),$(mode),$(corner),$(side)))))))

handoff-check: $(HANDOFF_CHECK_VIEWS) scripts/handoff_check.tcl scripts/handoff_compare.py $(HANDOFF_TIMING_LOGS) \
	handoff-check-period
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=0; for mode in $(HANDOFF_MODES); do \
	  $(call handoff_check_run,$$mode,$(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_$${mode}_slow.sdc,$(HANDOFF_CHECK_DIR)/$$mode.log) \
	  || failed=$$((failed + 1)); done; \
	python3 scripts/handoff_compare.py --limit-ps $(HANDOFF_TIMING_LIMIT_PS) $(HANDOFF_TIMING_LOGS) \
	  | tee $(HANDOFF_CHECK_DIR)/timing.rpt; \
	if [ $${PIPESTATUS[0]} -ne 0 ]; then failed=$$((failed + 1)); fi; \
	exit $$failed

# Minimum periods of the timing views
# Each view of a level is read alone at one corner in a chip that does nothing but drive the block's clock pins,
# and report_check_types lists every clock pin whose minimum period is longer than the chip's clock.
HANDOFF_PERIOD := $(HANDOFF_CHECK_DIR)/period

# $(1) level, $(2) corner, $(3) the chip's clock periods, $(4) log; counts a failure in the shell's $$failed
define handoff_period_run
env -i PATH="$$PATH" PERIOD_CELL=$(call module_of,$(1)) PERIOD_LIB=$(HANDOFF)/$(1)/$(1)_$(2).lib PERIOD_LIBRARY=$(1)_$(2) \
  PERIOD_CLOCKS="$(3)" PERIOD_LABEL="$(1) $(2) in a chip at $(3)" PERIOD_WRAPPER=$(basename $(4)).v \
  sta -no_init -no_splash -exit scripts/handoff_period.tcl > $(4) 2>&1; \
status=$$?; \
grep -E '^(PASS|FAIL) handoff period ' $(4) || echo "FAIL handoff period $(1) $(2): no result, see $(4)"; \
if [ $$status -ne 0 ] || ! grep -q '^PASS handoff period ' $(4); then failed=$$((failed + 1)); fi;
endef

handoff_period_views = $(foreach level,$(1),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))

# Each level's views at its own periods
handoff-check-period: $(call handoff_period_views,$(LEVELS)) scripts/handoff_period.tcl
	@mkdir -p $(HANDOFF_PERIOD)
	@failed=0; \
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_period_run,$(level),$(corner),$($(level)_PERIODS),$(HANDOFF_PERIOD)/$(level)_$(corner).log))) \
	exit $$failed

# The checks on broken inputs: a sign-off report whose DEF hash no longer matches, the top's GDS with an empty
# partition cell, the functional constraints without the core clock or with the helper's source line again,
# and a top SPEF without every tenth net
HANDOFF_NEGATIVE := $(HANDOFF)/negative

handoff-check-negative: $(HANDOFF_CHECK_VIEWS) $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.gds
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)
	@python3 tests/cases/stale_signoff_report.py $(BUILD)/signoff/kuskokwim_xbar/report.json \
	  $(HANDOFF_NEGATIVE)/report.json build/kuskokwim_xbar/final.def
	@if python3 scripts/check_signoff_inputs.py --build $(BUILD) $(HANDOFF_NEGATIVE)/report.json \
	    > $(HANDOFF_NEGATIVE)/signoff.log 2>&1; then echo "sign-off input check passed a stale report"; exit 1; fi; \
	grep -q 'build/kuskokwim_xbar/final.def changed after the sign-off run' $(HANDOFF_NEGATIVE)/signoff.log \
	  || { cat $(HANDOFF_NEGATIVE)/signoff.log; echo "sign-off input check failed, but not on the DEF"; exit 1; }; \
	grep -E '^(  |FAIL)' $(HANDOFF_NEGATIVE)/signoff.log; \
	echo "sign-off input check failed on the stale report, as it must"
	@$(PYTHON_EXE) tests/cases/empty_partition_gds.py $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.gds \
	  $(HANDOFF_NEGATIVE)/empty_partition.gds port_pair
	@if $(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF_NEGATIVE)/empty_partition.gds --top kuskokwim_xbar \
	    $(addprefix --library ,$(kuskokwim_xbar_GDS)) $(addprefix --count ,$(kuskokwim_xbar_GDS_COUNTS)) \
	    > $(HANDOFF_NEGATIVE)/gds.log 2>&1; then echo "GDS check passed a GDS without the partition's layout"; exit 1; fi; \
	grep -q '^  port_pair differs from its layout' $(HANDOFF_NEGATIVE)/gds.log \
	  || { cat $(HANDOFF_NEGATIVE)/gds.log; echo "GDS check failed, but not on the partition cell"; exit 1; }; \
	grep -E '^(  |FAIL)' $(HANDOFF_NEGATIVE)/gds.log; \
	echo "GDS check failed on the empty partition cell, as it must"
	@sh tests/cases/drop_core_clock.sh $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_func_slow.sdc $(HANDOFF_NEGATIVE)/no_core_clock.sdc
	@if { $(call handoff_check_run,func,$(HANDOFF_NEGATIVE)/no_core_clock.sdc,$(HANDOFF_NEGATIVE)/check_func.log); }; then \
	  echo "hand-off check passed constraints without clk_core"; exit 1; fi; \
	for finding in "'clk_core' clock not found" 'unclocked register/latch pins'; do \
	  grep -q "$$finding" $(HANDOFF_NEGATIVE)/check_func.log \
	    || { echo "hand-off check failed, but did not report: $$finding"; exit 1; }; done; \
	echo "hand-off check failed on the constraints without clk_core, as it must"
	@python3 tests/cases/drop_spef_nets.py $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_slow.spef $(HANDOFF_NEGATIVE)/thin.spef
	@if { $(call handoff_check_run,func,$(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_func_slow.sdc,$(HANDOFF_NEGATIVE)/check_spef.log,$(HANDOFF_NEGATIVE)/thin.spef); }; \
	  then echo "hand-off check passed a SPEF without every tenth net"; exit 1; fi; \
	grep -q 'loaded drivers have no parasitics' $(HANDOFF_NEGATIVE)/check_spef.log \
	  || { echo "hand-off check failed, but did not report the nets without parasitics"; exit 1; }; \
	echo "hand-off check failed on the SPEF without every tenth net, as it must"
	@sh tests/cases/source_missing_helper.sh $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_func_slow.sdc \
	  $(HANDOFF_NEGATIVE)/sources_helper.sdc
	@if { $(call handoff_check_run,func,$(HANDOFF_NEGATIVE)/sources_helper.sdc,$(HANDOFF_NEGATIVE)/check_source.log); }; then \
	  echo "hand-off check passed constraints that source the helper"; exit 1; fi; \
	grep -q 'couldn.t read file "/opt/signoff/sdc.tcl"' $(HANDOFF_NEGATIVE)/check_source.log \
	  || { echo "hand-off check failed, but not on the missing file"; exit 1; }; \
	echo "hand-off check failed on the constraints that source the helper, as it must"
	@$(call handoff_timing_session_handoff,TIMING_LEVEL=kuskokwim_xbar TIMING_MODE=func TIMING_CORNER=slow \
	  TIMING_SIDE=handoff TIMING_SDC=$(HANDOFF_NEGATIVE)/sources_helper.sdc TIMING_LIBS="$(handoff_libs_slow)" \
	  TIMING_NETLISTS=$(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.v TIMING_SPEF=$(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar_slow.spef \
	  $(call handoff_partition_env,TIMING,kuskokwim_xbar,slow)) \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_timing.tcl > $(HANDOFF_NEGATIVE)/timing_source.log 2>&1; \
	status=$$?; grep -E '^(slack|FAIL) ' $(HANDOFF_NEGATIVE)/timing_source.log; \
	if [ $$status -eq 0 ]; then echo "hand-off timing passed constraints that source the helper"; exit 1; fi; \
	grep -q '^FAIL handoff timing .*couldn.t read file "/opt/signoff/sdc.tcl"' $(HANDOFF_NEGATIVE)/timing_source.log \
	  || { echo "hand-off timing failed, but not on the missing file"; exit 1; }; \
	echo "hand-off timing failed on the constraints that source the helper, as it must"
