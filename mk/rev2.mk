# Revision 2 of the top: the patches in eco/rev2 applied to a copy of the sources, the patched RTL's synthesis, and
# the functional ECO on the routed top of the base

.PHONY: rev2-sources rev2-synth

REV2 := $(BUILD)/rev2
REV2_PATCHES := $(sort $(wildcard eco/rev2/*.patch))
REV2_BASE_FILES := $(RTL) $(sort $(wildcard tb/*.sv tb/*.svh))
REV2_RTL := $(patsubst rtl/%,$(REV2)/src/rtl/%,$(RTL))

# Patched copy
$(eval $(call content_stamp,$(REV2)/stamps/sources.md5,$(REV2_BASE_FILES) $(REV2_PATCHES)))

$(REV2)/src/patched.txt: $(REV2)/stamps/sources.md5
	@rm -rf $(REV2)/src && mkdir -p $(REV2)/src
	@cp -r rtl tb $(REV2)/src/
	@for patch in $(REV2_PATCHES); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(REV2)/src < $$patch > $(REV2)/src/patch.log 2>&1 \
	    || { cat $(REV2)/src/patch.log; echo "FAIL revision 2: $$patch does not apply"; exit 1; }; \
	  echo "patch $$patch $$(md5sum < $$patch | cut -c1-32)" >> $@.new; done
	@cd $(REV2)/src && find rtl tb -type f | sort | xargs md5sum >> $(abspath $@).new
	@grep ' rtl/' $@.new | cmp -s - $(REV2)/src/rtl.md5 || grep ' rtl/' $@.new > $(REV2)/src/rtl.md5
	@mv $@.new $@
	@echo "revision 2 sources: $(words $(REV2_PATCHES)) patches applied in $(REV2)/src"

rev2-sources: $(REV2)/src/patched.txt

# Synthesis of the patched RTL, with the base's settings
$(REV2)/src/rtl.md5: $(REV2)/src/patched.txt

$(eval $(call content_stamp,$(REV2)/stamps/synth.md5,$(REV2)/src/rtl.md5 $(SDC_DIR)/kuskokwim_xbar_func.sdc \
	tools/synth.tcl $(kuskokwim_xbar_LIBS) $(kuskokwim_xbar_LEFS) $(TECH_LEF),$(kuskokwim_xbar_BLACKBOXES)))

$(REV2)/synth.v: $(REV2)/stamps/synth.md5
	@mkdir -p $(REV2)/logs $(REV2)/reports
	@echo "synthesis of kuskokwim_xbar revision 2"
	@export SYNTH_TOP=kuskokwim_xbar SYNTH_OUT_DIR=$(REV2) SYNTH_REPORT_DIR=$(REV2)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(kuskokwim_xbar_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_MACRO_LEFS="$(kuskokwim_xbar_LEFS)" \
	SYNTH_BLACKBOXES="$(kuskokwim_xbar_BLACKBOXES)" SYNTH_RTL="$(REV2_RTL)" \
	SYNTH_SDC=$(SDC_DIR)/kuskokwim_xbar_func.sdc SYNTH_SDC_DIR=/opt/signoff; \
	$(call synthesize,kuskokwim_xbar,$(REV2)/logs/synth.log)
	@scripts/count_cells.tcl $@ kuskokwim_xbar | tee $(REV2)/reports/synth_counts.rpt

rev2-synth: $(REV2)/synth.v

.PHONY: rev2-plan rev2-eco rev2-gds

# ECO plan: the cones that differ between the base's and the patched netlist, and the edits of the routed base
REV2_PLAN_LIBS := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(PARTITION_VIEWS)/port_pair_slow.lib

$(eval $(call content_stamp,$(REV2)/stamps/plan.md5,$(REV2)/synth.v $(BUILD)/kuskokwim_xbar/synth.v \
	$(BUILD)/kuskokwim_xbar/final.v scripts/eco_cones.py $(REV2_PLAN_LIBS)))

$(REV2)/eco_plan.tcl: $(REV2)/stamps/plan.md5
	@mkdir -p $(REV2)/reports
	@python3 scripts/eco_cones.py $(addprefix --liberty ,$(REV2_PLAN_LIBS)) --top kuskokwim_xbar \
	  --base $(BUILD)/kuskokwim_xbar/synth.v --patched $(REV2)/synth.v --routed $(BUILD)/kuskokwim_xbar/final.v \
	  --plan $@ --report $(REV2)/reports/eco_plan.rpt

rev2-plan: $(REV2)/eco_plan.tcl

# ECO stage on the base's final database, in a session with both corners
$(eval $(call content_stamp,$(REV2)/stamps/eco.md5,$(REV2)/eco_plan.tcl $(BUILD)/kuskokwim_xbar/final.odb \
	$(call ROUTE_COMMON,kuskokwim_xbar) flow/common/fill.tcl flow/kuskokwim_xbar/eco_rev2.tcl \
	$(kuskokwim_xbar_LEFS) $(TECH_LEF)))

$(REV2)/final.odb: $(REV2)/stamps/eco.md5
	@mkdir -p $(REV2)/logs $(REV2)/reports
	@echo "ECO of kuskokwim_xbar revision 2"
	@$(call layout_env,kuskokwim_xbar,eco) export RESULTS_DIR=$(REV2) REPORTS_DIR=$(REV2)/reports \
	  ECO_PLAN=$(REV2)/eco_plan.tcl ECO_BASE_DB=$(BUILD)/kuskokwim_xbar/final.odb; \
	$(call run_layout,flow/kuskokwim_xbar/eco_rev2.tcl,$(REV2)/logs/eco.log)
	@grep '^ECO:' $(REV2)/logs/eco.log

$(REV2)/final.def $(REV2)/final.v: $(REV2)/final.odb

rev2-eco: $(REV2)/final.odb

# GDS of revision 2, merged as the base's is
$(eval $(call content_stamp,$(REV2)/stamps/gds.md5,$(REV2)/final.def scripts/merge_gds.py $(kuskokwim_xbar_GDS) \
	$(kuskokwim_xbar_LEFS) $(TECH_LEF)))

$(REV2)/final.gds: $(REV2)/stamps/gds.md5
	@echo "GDS of kuskokwim_xbar revision 2"
	@export GDS_DESIGN=kuskokwim_xbar GDS_DEF=$(REV2)/final.def GDS_OUT=$@ GDS_CELLS="$(kuskokwim_xbar_GDS)" \
	  GDS_LEFS="$(TECH_LEF) $(kuskokwim_xbar_LEFS)" GDS_TECH=$(KLAYOUT_TECH)/sg13g2.lyt GDS_MAP=$(KLAYOUT_TECH)/sg13g2.map; \
	$(PYTHON_EXE) scripts/merge_gds.py > $(REV2)/logs/gds.log 2>&1 || { tail -5 $(REV2)/logs/gds.log; exit 1; }

rev2-gds: $(REV2)/final.gds

.PHONY: rev2-bench-negative

# The revision-2 bench's new test on the base RTL, where it must fail: the base answers a write to a read-only
# register with an error and reads version 1 from ID
REV2_BENCH := $(patsubst tb/%,$(REV2)/src/tb/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/kuskokwim_xbar.json'))['bench']['files']))"))

rev2-bench-negative: $(REV2)/src/patched.txt
	@$(call top_bench_run,$(RTL) $(REV2_BENCH),$(KIT_CELL_MODELS),+test=readonly_writes,$(REV2)/bench_negative); \
	status=$$?; log=$(REV2)/bench_negative/run.log; \
	grep -m3 '^BENCH FAIL' $$log; \
	if [ $$status -eq 0 ]; then echo "NEGATIVE revision 2 bench: the new test passed on the base RTL"; exit 1; fi; \
	if ! grep -q 'BENCH FAIL ID reads 4b580801' $$log || ! grep -q 'to read-only .* ends with pslverr 1' $$log; then \
	  echo "NEGATIVE revision 2 bench: failed, but not on the ID version and a read-only write's error"; exit 1; fi; \
	echo "negative revision 2 bench: the new test failed on the base RTL, as it must ($$(grep -m1 'checks failed' $$log))"

.PHONY: rev2-config rev2-config-check

# Sign-off configuration of revision 2, written from the base top's. The bound on the nets routed again is derived
# in the specification (Revision 2): two for each input tied low and five for each two-input spare gate.
REV2_NETS_REROUTED := 11
REV2_CONFIG := signoff/kuskokwim_xbar_rev2.toml

rev2-config:
	@python3 scripts/rev2_config.py signoff/kuskokwim_xbar.toml $(REV2_NETS_REROUTED) > $(REV2_CONFIG)

rev2-config-check:
	@mkdir -p $(REV2)
	@python3 scripts/rev2_config.py signoff/kuskokwim_xbar.toml $(REV2_NETS_REROUTED) > $(REV2)/config.toml
	@if cmp -s $(REV2)/config.toml $(REV2_CONFIG); then echo "PASS $(REV2_CONFIG) is the one written from the base's"; \
	else diff $(REV2)/config.toml $(REV2_CONFIG) | head -10; \
	  echo "FAIL $(REV2_CONFIG) differs from the one written from the base's: make rev2-config"; exit 1; fi

.PHONY: checks-rev2 check-negatives-rev2

# The project's checks on the revision-2 top, with the base's partition, in a folder of their own. The spares that
# the ECO used leave the spare counts and the reach.
REV2_CHECK_GROUPS := check-flat-timing "check-clocks check-crossing-report" check-scan check-reset-x check-antenna \
	check-spares density mask-report check-reset-crossing check-presetn-cut
REV2_CHECK_SETTINGS = CHECK_TOP_DIR=$(REV2) CHECKS=$(BUILD)/checks_rev2 RESET_X_RTL="$(REV2_RTL)" PRESETN_CUT_SOURCES=$(REV2)/src

checks-rev2: $(REV2)/final.gds
	@used=$$(awk '$$1 == "gate" { printf "%s ", $$2 }' $(REV2)/reports/eco_rev2_changes.rpt); \
	failed=0; groups=0; for targets in $(REV2_CHECK_GROUPS); do groups=$$((groups + 1)); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $(REV2_CHECK_SETTINGS) \
	    CHECK_SPARES_USED="$$used" $$targets || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "FAIL checks of revision 2: $$failed of $$groups groups failed"; exit 1; fi; \
	echo "PASS checks of revision 2: $$groups of $$groups groups"

check-negatives-rev2: rev2-bench-negative mask-report-negative rev2-eco-negative

# The ECO stage's own bounds, each seen to stop the stage once: with a drive reach of 200 um for pclk, no spare xor2
# that keeps the spare reach lies near enough; with a transition bound of a fiftieth of the period, an input net of
# the spare gate is over it. Each run writes to a scratch folder.
REV2_ECO_NEGATIVE := $(REV2)/negative_eco
define rev2_eco_negative_run
	@rm -rf $(REV2_ECO_NEGATIVE)/$(1) && mkdir -p $(REV2_ECO_NEGATIVE)/$(1)
	@status=0; $(call layout_env,kuskokwim_xbar,eco) export RESULTS_DIR=$(REV2_ECO_NEGATIVE)/$(1) \
	  REPORTS_DIR=$(REV2_ECO_NEGATIVE)/$(1) ECO_PLAN=$(REV2)/eco_plan.tcl ECO_BASE_DB=$(BUILD)/kuskokwim_xbar/final.odb \
	  $(2); $(call run_layout,flow/kuskokwim_xbar/eco_rev2.tcl,$(REV2_ECO_NEGATIVE)/$(1)/eco.log) > /dev/null \
	  || status=$$?; \
	if [ $$status -eq 0 ]; then echo "NEGATIVE ECO stage ($(1)): passed"; exit 1; fi; \
	if grep -q '$(3)' $(REV2_ECO_NEGATIVE)/$(1)/eco.log; then echo "PASS negative ECO stage ($(1)): it stops with: $$(grep -o '$(3).*' $(REV2_ECO_NEGATIVE)/$(1)/eco.log | head -1 | cut -c1-160)"; \
	else echo "FAIL negative ECO stage ($(1)): it failed without the expected message, see $(REV2_ECO_NEGATIVE)/$(1)/eco.log"; exit 1; fi
endef

rev2-eco-negative: $(REV2)/eco_plan.tcl $(BUILD)/kuskokwim_xbar/final.odb
	$(call rev2_eco_negative_run,drive_reach,ECO_DRIVE_REACH="pclk 200.0",no free spare xor2 within the 200.0 um drive reach of pclk keeps the spare reach)
	$(call rev2_eco_negative_run,transition,ECO_TRANSITION_FRACTION=0.02,has a transition of)

.PHONY: rev2-eco-negative

.PHONY: handoff-rev2 handoff-check-rev2

# Hand-off of revision 2: GDS, netlist, the sign-off's SPEF and the constraints at each corner and mode, the spare list
# with the spares that the ECO used, the ECO's change list and the mask report, with a manifest. The LEF, the
# Liberty views and the pin order are the base's, and handoff-check-rev2 shows that the revision leaves them so.
REV2_HANDOFF := $(HANDOFF)/kuskokwim_xbar_rev2
REV2_SIGNOFF := $(BUILD)/signoff/kuskokwim_xbar_rev2
REV2_HANDOFF_FILES := $(addprefix $(REV2_HANDOFF)/kuskokwim_xbar_rev2,.gds .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)) \
	_spares.csv _eco_changes.rpt _mask_report.txt)

$(HANDOFF_WORK)/kuskokwim_xbar_rev2_signoff.txt: $(REV2_SIGNOFF)/report.json scripts/check_signoff_inputs.py \
	$(REV2)/final.def $(REV2)/final.gds
	@mkdir -p $(@D)
	@python3 scripts/check_signoff_inputs.py --build $(BUILD) $< > $@.new; \
	status=$$?; cat $@.new; if [ $$status -ne 0 ]; then rm $@.new; exit 1; fi; mv $@.new $@

$(REV2_HANDOFF)/kuskokwim_xbar_rev2.gds: $(REV2)/final.gds scripts/check_gds.py $(HANDOFF_WORK)/kuskokwim_xbar_rev2_signoff.txt
	@mkdir -p $(@D) $(HANDOFF)/logs
	@$(PYTHON_EXE) scripts/check_gds.py --gds $< --top kuskokwim_xbar $(addprefix --library ,$(kuskokwim_xbar_GDS)) \
	  $(addprefix --count ,$(kuskokwim_xbar_GDS_COUNTS)) > $(HANDOFF)/logs/gds_kuskokwim_xbar_rev2.log 2>&1; \
	status=$$?; cat $(HANDOFF)/logs/gds_kuskokwim_xbar_rev2.log; exit $$status
	cp $< $@

$(REV2_HANDOFF)/kuskokwim_xbar_rev2.v: $(REV2)/final.v $(BUILD)/port_pair/final.v $(HANDOFF_WORK)/kuskokwim_xbar_rev2_signoff.txt
	@mkdir -p $(@D)
	cat $(filter %.v,$^) > $@

$(REV2_HANDOFF)/kuskokwim_xbar_rev2_spares.csv: $(REV2)/final.def scripts/spare_list.py $(REV2)/reports/eco_rev2_changes.rpt
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $< kuskokwim_xbar --used $(REV2)/reports/eco_rev2_changes.rpt > $@.new
	mv $@.new $@

$(REV2_HANDOFF)/kuskokwim_xbar_rev2_eco_changes.rpt: $(REV2)/reports/eco_rev2_changes.rpt
	@mkdir -p $(@D)
	cp $< $@

$(REV2_HANDOFF)/kuskokwim_xbar_rev2_mask_report.txt: $(REV2)/final.gds $(BUILD)/kuskokwim_xbar/final.gds scripts/mask_report.py
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory mask-report
	@mkdir -p $(@D)
	cp $(REV2)/reports/mask_report.txt $@

define rev2_handoff_corner_rules
$(REV2_HANDOFF)/kuskokwim_xbar_rev2_$(1).spef: $(REV2_SIGNOFF)/parasitics/$(signoff_corner_$(1)).spef \
	$(HANDOFF_WORK)/kuskokwim_xbar_rev2_signoff.txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call rev2_handoff_corner_rules,$(corner))))

# Constraints of revision 2, written as the base's are, from the committed constraints with the revision's netlist
# and parasitics. $(1) mode, $(2) corner
define rev2_handoff_sdc_rules
$(REV2_HANDOFF)/kuskokwim_xbar_rev2_$(1)_$(2).sdc: $(SDC_DIR)/kuskokwim_xbar_$(1).sdc scripts/handoff_sdc.tcl \
	scripts/flat_design.tcl $(REV2_HANDOFF)/kuskokwim_xbar_rev2.v $(REV2_HANDOFF)/kuskokwim_xbar_rev2_$(2).spef \
	$(HANDOFF)/port_pair/port_pair_$(2).spef $(HANDOFF_WORK)/revision.txt
	@mkdir -p $$(@D) $(HANDOFF)/logs
	@export HANDOFF_LEVEL=kuskokwim_xbar HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=$$< HANDOFF_OUT=$$@ \
	  HANDOFF_LIBS="$(handoff_libs_$(2))" HANDOFF_NETLISTS=$(REV2_HANDOFF)/kuskokwim_xbar_rev2.v \
	  HANDOFF_SPEF=$(REV2_HANDOFF)/kuskokwim_xbar_rev2_$(2).spef HANDOFF_PARTITION=port_pair \
	  HANDOFF_PARTITION_SPEF=$(HANDOFF)/port_pair/port_pair_$(2).spef; \
	sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl \
	  > $(HANDOFF)/logs/sdc_kuskokwim_xbar_rev2_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(HANDOFF)/logs/sdc_kuskokwim_xbar_rev2_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call rev2_handoff_sdc_rules,$(mode),$(corner)))))

$(REV2_HANDOFF)/MANIFEST.txt: $(REV2_HANDOFF_FILES) FORCE
	@{ echo "# Hand-off files of kuskokwim_xbar revision 2, generated by mk/rev2.mk"; \
	  echo "# commit $(REVISION)"; \
	  echo "# $$(head -1 $(HANDOFF_WORK)/kuskokwim_xbar_rev2_signoff.txt)"; \
	  echo "# the LEF, Liberty views and pin order are those of kuskokwim_xbar in ../kuskokwim_xbar"; \
	  echo "# md5 bytes file"; \
	  cd $(REV2_HANDOFF) && for file in $(notdir $(REV2_HANDOFF_FILES)); do \
	    echo "$$(md5sum < $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file"; done; } > $@.new
	@mv $@.new $@

handoff-rev2: $(REV2_HANDOFF)/MANIFEST.txt
	@grep '^# commit' $<
	@echo "hand-off of kuskokwim_xbar revision 2: $$(grep -vc '^#' $<) files in $(REV2_HANDOFF)"

# The revision's abstract and pin order against the base's
$(REV2)/views/kuskokwim_xbar.lef: $(REV2)/final.odb flow/common/abstract.tcl
	@mkdir -p $(@D)
	@$(call layout_env,kuskokwim_xbar) export RESULTS_DIR=$(REV2) VIEWS_DIR=$(REV2)/views VIEW=lef CORNERS=slow; \
	$(call run_layout,flow/common/abstract.tcl,$(REV2)/logs/view_lef.log)

handoff-check-rev2: $(REV2)/views/kuskokwim_xbar.lef $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.lef pin-order
	@failed=0; \
	if cmp -s $< $(HANDOFF)/kuskokwim_xbar/kuskokwim_xbar.lef; then \
	  echo "PASS revision 2 LEF: the abstract written from the revision equals the base's, byte for byte"; \
	else echo "FAIL revision 2 LEF: the abstract differs from the base's"; failed=1; fi; \
	python3 scripts/pin_order.py --revision "$(REVISION)" --out $(REV2)/pin_order.rst $(REV2)/final.def \
	  $(BUILD)/port_pair/final.def > $(REV2)/logs/pin_order.log 2>&1 || { cat $(REV2)/logs/pin_order.log; failed=1; }; \
	sed -i 's|$(REV2)/final.def|$(BUILD)/kuskokwim_xbar/final.def|' $(REV2)/pin_order.rst; \
	python3 scripts/compare_generated.py $(REV2)/pin_order.rst $(PIN_ORDER) | sed 's/^\(PASS\|FAIL\) generated/\1 revision 2 pin order/' ; \
	test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	exit $$failed
