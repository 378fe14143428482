# kuskokwim-xbar build

LEVELS := port_pair kuskokwim_xbar
BUILD ?= build
RTL_DIR ?= rtl
SDC_DIR ?= constraints
THREADS ?= 8

# Revision of the sources, taken once when make starts, before a run writes its records and generated documents
ifndef REVISION
REVISION := $(shell git describe --always --dirty 2>/dev/null)
endif
export REVISION

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route gds views final pictures early ci-flow equivalence check-floorplan \
	check-floorplan-negative FORCE
SHELL := /bin/bash

all: place

include tools/tools.mk

# Kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
CELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CELL_TYP_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
CELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech

# Sources: the package first, then the modules
RTL := $(wildcard $(RTL_DIR)/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))

# Levels
# The top takes the partition as a black box, by an abstract, a timing view for each corner and the GDS,
# all written from the partition's routed database.
PARTITION_VIEWS := $(BUILD)/port_pair/abstract
port_pair_LIBS := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)
port_pair_TYP_LIBS := $(CELL_TYP_LIB) $(SRAM_TYP_LIB)
port_pair_FAST_LIBS := $(CELL_FAST_LIB) $(SRAM_FAST_LIB)
port_pair_LEFS := $(CELL_LEF) $(SRAM_LEF)
port_pair_GDS := $(CELL_GDS) $(SRAM_GDS)
port_pair_BLACKBOXES :=
port_pair_CLOCKS := clk_core clk_bp clk_cab
port_pair_RESETS := rst_n
kuskokwim_xbar_LIBS := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(PARTITION_VIEWS)/port_pair_slow.lib
kuskokwim_xbar_TYP_LIBS := $(CELL_TYP_LIB) $(SRAM_TYP_LIB) $(PARTITION_VIEWS)/port_pair_typ.lib
kuskokwim_xbar_FAST_LIBS := $(CELL_FAST_LIB) $(SRAM_FAST_LIB) $(PARTITION_VIEWS)/port_pair_fast.lib
kuskokwim_xbar_LEFS := $(CELL_LEF) $(SRAM_LEF) $(PARTITION_VIEWS)/port_pair.lef
# Beside its slow view, the partition's mean register latency less the view's, for the top's clock padding
PARTITION_LATENCY := $(PARTITION_VIEWS)/port_pair_latency.txt
kuskokwim_xbar_VIEW_FILES := $(PARTITION_LATENCY)
kuskokwim_xbar_GDS := $(CELL_GDS) $(SRAM_GDS) $(BUILD)/port_pair/final.gds
kuskokwim_xbar_BLACKBOXES := port_pair
kuskokwim_xbar_CLOCKS := clk_core pclk
kuskokwim_xbar_RESETS := rst_n presetn

# Corner scaling of capacitance and resistance, as the sign-off's timing has it. Its SPEF of each level and
# corner is one extraction with the kit's rules, written with C_UNIT 1.12 PF at slow (its max RC corner),
# 0.88 PF at fast (min RC) and 1 PF at typical, and R_UNIT 1 OHM at all three. The project's checks read each
# corner so, and so does the tops' ECO for setup at the slow corner.
PARASITICS_SCALE_slow := 1.12 1.0
PARASITICS_SCALE_fast := 0.88 1.0

# The top's ECO times setup at the slow corner with that corner's parasitics (flow/common/eco_slow_setup.tcl)
kuskokwim_xbar_eco_SCRIPT := flow/common/eco_slow_setup.tcl
kuskokwim_xbar_eco_READS := scripts/corner_spef.tcl tools/eco_settings.tcl
kuskokwim_xbar_eco_ENV := SLOW_PARASITICS_SCALE="$(PARASITICS_SCALE_slow)" ECO_TOOL_SETTINGS=tools/eco_settings.tcl $(TOP_ECO_TOOL_ENV)

# Module, sources and flow scripts of a level: its own unless it names the base's, as each grade's levels do
# (mk/grade.mk)
module_of = $(or $($(1)_MODULE),$(1))
rtl_of = $(or $($(1)_RTL),$(RTL))
flow_of = $(or $($(1)_FLOW),$(1))
partition_levels = $(or $($(1)_PARTITION_LEVELS),$($(1)_BLACKBOXES))

# Content stamps
# A stage reruns only when the content of one of its inputs changed, whatever the file dates say. Several makes can
# judge one stamp at once (the own checks of the three tops), so each writes its own scratch copy.
# $(1) stamp, $(2) input files, $(3) settings text
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { md5sum $(2); echo '$(3)'; } | md5sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$$(notdir $$(basename $$@)) of $$(notdir $$(patsubst %/stamps,%,$$(@D))): inputs changed"; fi
endef

# Flow scripts read by each stage
STAGE_COMMON = flow/common/setup.tcl flow/$(1)/setup.tcl $(if $($(1)_FLOW),flow/$($(1)_FLOW)/setup.tcl) $(PLATFORM_DIR)/setRC.tcl $(SDC_DIR)/$(1)_func.sdc $($(1)_LIBS) \
	$($(1)_VIEW_FILES)
ROUTE_COMMON = $(call STAGE_COMMON,$(1)) $(SDC_DIR)/$(1)_shift.sdc $($(1)_FAST_LIBS) $(PLATFORM_DIR)/IHP_rcx_patterns.rules \
	flow/common/kit.tcl flow/common/checks.tcl flow/common/clock.tcl flow/common/reports.tcl flow/common/routing.tcl
floorplan_SCRIPTS = flow/common/kit.tcl flow/common/pins.tcl flow/common/groups.tcl flow/common/floorplan.tcl flow/$(call flow_of,$(1))/floorplan.tcl $(wildcard flow/$(1)/pins.tsv)
scan_swap_SCRIPTS = flow/common/kit.tcl flow/common/scan.tcl flow/common/scan_swap.tcl
place_global_SCRIPTS = flow/common/place_global.tcl
scan_stitch_SCRIPTS = flow/common/kit.tcl flow/common/scan.tcl flow/common/scan_stitch.tcl
place_SCRIPTS = flow/common/kit.tcl flow/common/checks.tcl flow/common/reports.tcl flow/common/spares.tcl flow/common/place.tcl
floorplan_INPUT = synth.v
scan_swap_INPUT = floorplan.odb
place_global_INPUT = scan_swap.odb
scan_stitch_INPUT = place_global.odb
place_INPUT = scan_stitch.odb

# From the clock tree on, stages time the slow and the fast corner together.
cts_SCRIPTS = $(call ROUTE_COMMON,$(1)) flow/common/cts.tcl flow/$(call flow_of,$(1))/clock.tcl
grt_SCRIPTS = $(call ROUTE_COMMON,$(1)) flow/common/grt.tcl
route_SCRIPTS = $(call ROUTE_COMMON,$(1)) flow/common/route.tcl
eco_SCRIPTS = $(call ROUTE_COMMON,$(1)) flow/common/eco.tcl flow/$(call flow_of,$(1))/eco.tcl
final_SCRIPTS = $(call ROUTE_COMMON,$(1)) flow/common/fill.tcl flow/common/final.tcl
cts_INPUT = place.odb
grt_INPUT = cts.odb
route_INPUT = grt.odb
eco_INPUT = route.odb
final_INPUT = eco.odb
ROUTE_STAGES := cts grt route eco final
$(foreach stage,$(ROUTE_STAGES),$(eval $(stage)_CORNERS := slow fast))

LAYOUT_STAGES := floorplan scan_swap place_global scan_stitch place $(ROUTE_STAGES)

# $(1) level, $(2) stage
layout_env = export LEVEL=$(1) RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports THREADS=$(THREADS) \
	CORNERS="$(or $($(2)_CORNERS),slow)" LIBS_slow="$($(1)_LIBS)" LIBS_typ="$($(1)_TYP_LIBS)" \
	LIBS_fast="$($(1)_FAST_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1)_LEFS)" \
	SDC_FILE=$(SDC_DIR)/$(1)_func.sdc SHIFT_SDC_FILE=$(SDC_DIR)/$(1)_shift.sdc PLATFORM_DIR=$(PLATFORM_DIR);

# A level may run a stage by a script of its own, $(level)_$(stage)_SCRIPT, which reads the files in
# $(level)_$(stage)_READS and the settings in $(level)_$(stage)_ENV besides the stage's (mk/grade.mk); every other
# stage runs the common script.
stage_script = $(or $($(1)_$(2)_SCRIPT),flow/common/$(2).tcl)

# $(1) level, $(2) stage
define layout_stage
$(call content_stamp,$(BUILD)/$(1)/stamps/$(2).md5,$(BUILD)/$(1)/$($(2)_INPUT) $(call STAGE_COMMON,$(1)) $(call $(2)_SCRIPTS,$(1)) $($(1)_LEFS) $(TECH_LEF)$(if $($(1)_$(2)_SCRIPT), $($(1)_$(2)_SCRIPT) $($(1)_$(2)_READS)),$($(1)_$(2)_ENV))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).md5
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(2) of $(1)"
	@$(layout_env)$(if $($(1)_$(2)_ENV), export $($(1)_$(2)_ENV);) $$(call run_layout,$(call stage_script,$(1),$(2)),$(BUILD)/$(1)/logs/$(2).log)
endef

# $(1) level
define level_rules
$(call content_stamp,$(BUILD)/$(1)/stamps/synth.md5,$(call rtl_of,$(1)) $(SDC_DIR)/$(1)_func.sdc tools/synth.tcl $($(1)_LIBS) $($(1)_LEFS) $(TECH_LEF),$($(1)_BLACKBOXES))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.md5
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "synthesis of $(1)"
	@export SYNTH_TOP=$(call module_of,$(1)) SYNTH_OUT_DIR=$(BUILD)/$(1) SYNTH_REPORT_DIR=$(BUILD)/$(1)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$($(1)_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_MACRO_LEFS="$($(1)_LEFS)" \
	SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_RTL="$(call rtl_of,$(1))" \
	SYNTH_SDC=$(SDC_DIR)/$(1)_func.sdc SYNTH_SDC_DIR=/opt/signoff; \
	$$(call synthesize,$(1),$(BUILD)/$(1)/logs/synth.log)
	@scripts/count_cells.tcl $(BUILD)/$(1)/synth.v $(call module_of,$(1)) | tee $(BUILD)/$(1)/reports/synth_counts.rpt

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(1),$(stage))))

$(BUILD)/$(1)/place.def $(BUILD)/$(1)/place.v: $(BUILD)/$(1)/place.odb
$(BUILD)/$(1)/grt.def: $(BUILD)/$(1)/grt.odb
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb

# GDS: the routed DEF with the layouts of the kit's cells and SRAMs, and of the partition at the top
$(call content_stamp,$(BUILD)/$(1)/stamps/gds.md5,$(BUILD)/$(1)/final.def scripts/merge_gds.py $($(1)_GDS) $($(1)_LEFS) $(TECH_LEF))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.md5
	@echo "GDS of $(1)"
	@export GDS_DESIGN=$(call module_of,$(1)) GDS_DEF=$(BUILD)/$(1)/final.def GDS_OUT=$$@ GDS_CELLS="$($(1)_GDS)" \
	GDS_LEFS="$(TECH_LEF) $($(1)_LEFS)" GDS_TECH=$(KLAYOUT_TECH)/sg13g2.lyt GDS_MAP=$(KLAYOUT_TECH)/sg13g2.map; \
	$$(call timed,gds,$(PYTHON_EXE) scripts/merge_gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; },$(BUILD)/$(1)/logs/gds.log)

# Pictures: the routed layout, and the congestion of the global routes
$(BUILD)/$(1)/pictures/layout.png: $(BUILD)/$(1)/final.def scripts/layout_picture.tcl
	@mkdir -p $$(@D)
	@export PICTURE_DEF=$(BUILD)/$(1)/final.def PICTURE_OUT=$$@ TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1)_LEFS)" \
	QT_QPA_PLATFORM=offscreen; openroad -gui -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
	@test -s $$@ || { echo "no picture written: $$@"; exit 1; }

$(BUILD)/$(1)/pictures/congestion.png: $(BUILD)/$(1)/grt.def scripts/congestion_picture.tcl flow/$(1)/setup.tcl \
	flow/common/routing.tcl
	@mkdir -p $$(@D)
	@$(layout_env) export PICTURE_DEF=$(BUILD)/$(1)/grt.def PICTURE_OUT=$$@ QT_QPA_PLATFORM=offscreen; \
	openroad -gui -exit -no_splash scripts/congestion_picture.tcl > $(BUILD)/$(1)/logs/congestion_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/congestion_picture.log; exit 1; }
	@test -s $$@ || { echo "no picture written: $$@"; exit 1; }

synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
check-floorplan-$(1): $(BUILD)/$(1)/place.def
	@$(layout_env) export CHECK_DEF=$(BUILD)/$(1)/place.def; \
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/reports/floorplan_check.rpt | grep -E '^(PASS|FAIL|floorplan check)'; \
	exit $$$${PIPESTATUS[0]}
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1) check-floorplan-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top
# The abstract and each corner's timing view are written by a session of their own, with that corner alone
# loaded, so that no view takes another corner's delays.
VIEW_KINDS := lef slow typ fast
port_pair_view_lef := $(PARTITION_VIEWS)/port_pair.lef
$(foreach corner,slow typ fast,$(eval port_pair_view_$(corner) := $(PARTITION_VIEWS)/port_pair_$(corner).lib))

# $(1) view kind, $(2) partition level, $(3) its views folder, $(4) the latency file
define view_rules
$(call content_stamp,$(BUILD)/$(2)/stamps/view_$(1).md5,$(BUILD)/$(2)/final.odb $(call ROUTE_COMMON,$(2)) $($(2)_TYP_LIBS) flow/common/abstract.tcl)

$($(2)_view_$(1)): $(BUILD)/$(2)/stamps/view_$(1).md5
	@mkdir -p $(3)
	@echo "view $(1) of $(2)"
	@$(call layout_env,$(2)) export VIEWS_DIR=$(3) VIEW=$(1) CORNERS=$(if $(filter lef,$(1)),slow,$(1)) \
	$(if $(filter slow,$(1)),LATENCY_FILE=$(4)); \
	$$(call run_layout,flow/common/abstract.tcl,$(BUILD)/$(2)/logs/view_$(1).log)
endef
$(foreach kind,$(VIEW_KINDS),$(eval $(call view_rules,$(kind),port_pair,$(PARTITION_VIEWS),$(PARTITION_LATENCY))))
$(PARTITION_LATENCY): $(port_pair_view_slow)
	@test -s $@ || { echo "FAIL: the slow view's session wrote no $@"; exit 1; }

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
views: $(foreach kind,$(VIEW_KINDS),$(port_pair_view_$(kind))) $(PARTITION_LATENCY) $(BUILD)/port_pair/final.gds
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/pictures/layout.png) $(BUILD)/port_pair/pictures/congestion.png

# Both levels to GDS, the partition first, with its views and the pictures
final: gds views pictures

# Databases for the early sign-off run: the placed DEF of each level
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place.def)
	@for level in $(LEVELS); do echo "early sign-off input of $$level: $(BUILD)/$$level/place.def"; done

# CI: the partition through placement, its checks, its floorplan targets and its equivalence
ci-flow: place-port_pair
	$(call check_flow_logs,$(BUILD)/port_pair/logs,$(BUILD)/port_pair/reports)
	$(MAKE) check-floorplan-port_pair
	$(MAKE) equivalence-port_pair

# Equivalence of the placed netlist with the RTL
equivalence-%: $(BUILD)/%/place.v
	$(call equivalence,$(realpath $(BUILD))/$*/equivalence,$(call module_of,$*),$(call rtl_of,$*),$($*_LIBS),$($*_BLACKBOXES),$(BUILD)/$*/place.v,$($*_CLOCKS),$(BUILD)/$*/stages,$($*_RESETS))
equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

# Floorplan check, and the same check on a deliberately broken copy of the partition
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
NEGATIVE := $(BUILD)/port_pair/negative
check-floorplan-negative: $(BUILD)/port_pair/place.def
	@mkdir -p $(NEGATIVE)
	@$(call layout_env,port_pair) export CHECK_DEF=$(BUILD)/port_pair/place.def BROKEN_DEF=$(NEGATIVE)/broken.def; \
	openroad -exit -no_init -no_splash tests/cases/broken_floorplan.tcl > $(NEGATIVE)/break.log 2>&1 || { tail $(NEGATIVE)/break.log; exit 1; }; \
	export CHECK_DEF=$(NEGATIVE)/broken.def; \
	if openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(NEGATIVE)/check.log 2>&1; then \
	  echo "floorplan check passed the broken floorplan"; exit 1; fi; \
	grep '^FAIL' $(NEGATIVE)/check.log; \
	for item in 'orientation of' 'pin edge of' 'pin sides' 'SRAM keep-outs' 'chain 2' 'chains cover'; do \
	  grep -q "^FAIL $$item" $(NEGATIVE)/check.log || { echo "broken floorplan not caught: $$item"; exit 1; }; done; \
	echo "floorplan check failed on the broken floorplan, as it must"

# Continuous integration: sources and bench in sign-off, the flow through placement, equivalence, early checks
.PHONY: ci
ci:
	scripts/ci.sh

# Protocol models, run outside CI
include models/model.mk

# Checks that sign-off does not make
include mk/checks.mk
include mk/antenna.mk
include mk/unit.mk
include mk/proofs.mk

# Documents generated from the routed layouts, and the hand-off views
include mk/docs.mk
include mk/handoff.mk
include mk/rev2.mk
include mk/bench.mk
include mk/grade.mk
include mk/checks_6p5.mk
include mk/dropin.mk
include mk/handoff_6p5.mk
include mk/mask.mk

# Sign-off of every level from the sources: the layout to GDS, the sign-off command on the partition and then the
# top, and the project's own checks; then revision 2 of the top by its ECO, its sign-off and the checks on it; then the
# 6.5 ns grade's levels, their sign-off and the checks on them. Its failures are the next work.
.PHONY: signoff release
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
# Each step runs whatever the one before it gave, so that one run reports every level and every check, and the
# target fails at the end if any of them failed. The sign-off runs go one at a time. The project's own checks of the
# three tops run beside them, each top's group in a make of its own with its log and exit status in $(OWN_CHECKS_DIR),
# and their verdicts are repeated at the end. Revision 2's layout is built before either starts, since both read it.
OWN_CHECKS_LOG := $(BUILD)/logs/own_checks.log
OWN_CHECKS_DIR := $(BUILD)/logs/own_checks
OWN_CHECK_GROUPS := checks checks-rev2 checks-6p5
OWN_CHECK_THREADS ?= 2
.PHONY: own-checks
own-checks:
	@rm -rf $(OWN_CHECKS_DIR) && mkdir -p $(OWN_CHECKS_DIR); \
	for group in $(OWN_CHECK_GROUPS); do \
	  { $(MAKE) --no-print-directory -k CHECK_THREADS=$(OWN_CHECK_THREADS) $$group > $(OWN_CHECKS_DIR)/$$group.log 2>&1; \
	    echo $$? > $(OWN_CHECKS_DIR)/$$group.rc; } & \
	done; wait; \
	status=0; for group in $(OWN_CHECK_GROUPS); do \
	  grep -E '^PASS checks|^FAIL' $(OWN_CHECKS_DIR)/$$group.log || echo "FAIL $$group: no verdict in $(OWN_CHECKS_DIR)/$$group.log"; \
	  if [ "$$(cat $(OWN_CHECKS_DIR)/$$group.rc 2>/dev/null)" != 0 ]; then status=1; fi; done; \
	exit $$status

# $(1) sign-off configurations, run one after the other with the flags in the shell variable flags
signoff_runs = for config in $(1); do signoff run -j $(SIGNOFF_JOBS) $$flags signoff/$$config.toml || status=1; done;

# $(1) log of the own checks
define own_checks_verdict
echo "own checks of the three tops ($(1)):"; \
grep -E '^PASS checks|^FAIL' $(1) || true; \
if [ "$$(cat $(1).rc 2>/dev/null)" != 0 ]; then \
  echo "FAIL own checks: exit status $$(cat $(1).rc 2>/dev/null || echo missing)"; status=1; fi;
endef

signoff: final final-6p5
	@status=0; flags="$(SIGNOFF_FLAGS)"; mkdir -p $(dir $(OWN_CHECKS_LOG)); rm -rf $(OWN_CHECKS_LOG) $(OWN_CHECKS_LOG).rc $(OWN_CHECKS_DIR); \
	$(MAKE) rev2-config-check rev2-gds || status=1; \
	{ $(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1; echo $$? > $(OWN_CHECKS_LOG).rc; } & \
	checks_job=$$!; \
	echo "own checks of the three tops started beside the sign-off runs, output in $(OWN_CHECKS_DIR)"; \
	$(call signoff_runs,port_pair kuskokwim_xbar kuskokwim_xbar_rev2 port_pair_6p5 kuskokwim_xbar_6p5) \
	wait $$checks_job; \
	$(call own_checks_verdict,$(OWN_CHECKS_LOG)) \
	exit $$status

# DRC with the kit's extra rules, which the release bars leave out at both levels: the drc check alone at each level,
# in folders of its own. The partition's configuration runs them outside the release bars as it stands. The top's
# copy turns them on, and turns on the density deck too, with which the top's drc reads the partitions' layouts
# whole; its TopMetal2 minimum (TM2.c) is then the one marker that the chip's straps and fill answer.
EXTRA_RULES_CONFIG := $(BUILD)/signoff_variants/kuskokwim_xbar.toml
.PHONY: drc-extra-rules
drc-extra-rules:
	@mkdir -p $(dir $(EXTRA_RULES_CONFIG))
	@sed -e 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/kuskokwim_xbar.toml > $(EXTRA_RULES_CONFIG)
	@grep -q '^extra_rules = true$$' $(EXTRA_RULES_CONFIG) || { echo "FAIL: the configuration has no extra_rules line"; exit 1; }
	@status=0; \
	signoff run -j 4 --only drc --out $(BUILD)/drc_extra_rules/port_pair signoff/port_pair.toml > /dev/null; \
	python3 scripts/drc_verdict.py $(BUILD)/drc_extra_rules/port_pair/report.json | sed 's/^/port_pair: /'; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	signoff run -j 4 --only drc --out $(BUILD)/drc_extra_rules/kuskokwim_xbar $(EXTRA_RULES_CONFIG) > /dev/null; \
	python3 scripts/drc_verdict.py $(BUILD)/drc_extra_rules/kuskokwim_xbar/report.json rule/TM2.c \
	  | sed 's/^/kuskokwim_xbar: /'; \
	test $${PIPESTATUS[0]} -eq 0 || status=1; \
	exit $$status

# The same on revision 2 of the top, whose ECO drew new wires and fill on Metal1 to Metal5
EXTRA_RULES_REV2_CONFIG := $(BUILD)/signoff_variants/kuskokwim_xbar_rev2.toml
.PHONY: drc-extra-rules-rev2
drc-extra-rules-rev2: $(REV2)/final.gds
	@mkdir -p $(dir $(EXTRA_RULES_REV2_CONFIG))
	@sed -e 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/kuskokwim_xbar_rev2.toml \
	  > $(EXTRA_RULES_REV2_CONFIG)
	@grep -q '^extra_rules = true$$' $(EXTRA_RULES_REV2_CONFIG) || { echo "FAIL: the configuration has no extra_rules line"; exit 1; }
	@signoff run -j 4 --only drc --out $(BUILD)/drc_extra_rules/kuskokwim_xbar_rev2 $(EXTRA_RULES_REV2_CONFIG) > /dev/null; \
	python3 scripts/drc_verdict.py $(BUILD)/drc_extra_rules/kuskokwim_xbar_rev2/report.json rule/TM2.c \
	  | sed 's/^/kuskokwim_xbar_rev2: /'; \
	exit $${PIPESTATUS[0]}

# The verdict on a report with one marker beside TM2.c, where it must fail
.PHONY: drc-verdict-negative
drc-verdict-negative:
	@if python3 scripts/drc_verdict.py tests/cases/drc_report_marker.json rule/TM2.c; then \
	  echo "NEGATIVE drc verdict: passed a report with an M2.b marker"; exit 1; fi; \
	echo "negative drc verdict: failed on the M2.b marker, as it must"

# Static drop with half the chip's feed points: every second TopMetal2 row of each net, the power and ir checks on
# copies of both configurations
SPARSE_CONFIGS := $(BUILD)/signoff_variants/sparse
.PHONY: ir-sparse-feed
ir-sparse-feed:
	@mkdir -p $(SPARSE_CONFIGS)
	@python3 scripts/sparse_feed.py signoff/port_pair.toml $(SPARSE_CONFIGS)/port_pair.toml
	@python3 scripts/sparse_feed.py signoff/kuskokwim_xbar.toml $(SPARSE_CONFIGS)/kuskokwim_xbar.toml \
	  port_pair=$(BUILD)/signoff/port_pair/report.json
	signoff run -j 4 --only power,ir --out $(BUILD)/ir_sparse/port_pair $(SPARSE_CONFIGS)/port_pair.toml
	signoff run -j 4 --only power,ir --out $(BUILD)/ir_sparse/kuskokwim_xbar $(SPARSE_CONFIGS)/kuskokwim_xbar.toml

# The kit's density deck on each level's GDS, the top's with its partitions merged in, as a group of the project's
# checks. The sign-off's configurations leave its density deck off: the kit's density rules are chip-wide, and
# TopMetal2 is the chip's (specification, Floorplan), so its minimum (TM2.c) is left to the chip and printed as not
# judged. Any other marker fails, and each layer's margin is printed with the lowest.
DENSITY_DECK := $(KLAYOUT_TECH)/drc/rule_decks/density.drc
DENSITY_CHIP_RULES := TM2.c=TopMetal2
.PHONY: density
density:
	@for level in $(LEVELS); do \
	  out=$(abspath $(CHECKS))/density/$$level; rm -rf $$out; mkdir -p $$out; \
	  echo "density of $$level"; \
	  gds=$$(if [ $$level = $(CHECK_TOP) ]; then echo $(abspath $(CHECK_TOP_DIR)); else echo $(abspath $(BUILD))/$$level; fi)/final.gds; \
	  test -r $$gds || { echo "FAIL density $$level: no GDS"; exit 1; }; \
	  klayout -b -r $(DENSITY_DECK) -rd input=$$gds -rd topcell=$$level \
	    -rd report=$$out/density.lyrdb -rd threads=4 -rd log=$$out/density.log > $$out/run.log 2>&1 \
	    || { tail -5 $$out/run.log; echo "FAIL density $$level: the deck did not finish"; exit 1; }; \
	  python3 scripts/density_markers.py $$out/density.lyrdb --log $$out/density.log \
	    $(addprefix --chip ,$(DENSITY_CHIP_RULES)) | sed "s/^/$$level: /"; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# The density verdict on a report of an unfilled layout and on a log with a line that cannot be parsed, where it
# must fail
.PHONY: density-negative
density-negative:
	@bad=0; \
	for case in "unfilled:tests/cases/density_unfilled.lyrdb::FAIL M2.j" \
	    "garbled:tests/cases/density_filled.lyrdb:tests/cases/density_garbled.txt:cannot parse"; do \
	  name=$${case%%:*}; rest=$${case#*:}; report=$${rest%%:*}; rest=$${rest#*:}; log=$${rest%%:*}; reason=$${rest#*:}; \
	  output=$$(python3 scripts/density_markers.py $$report $${log:+--log $$log} $(addprefix --chip ,$(DENSITY_CHIP_RULES))); \
	  if [ $$? -eq 0 ]; then echo "NEGATIVE density $$name: the check passed"; bad=$$((bad + 1)); \
	  elif ! echo "$$output" | grep -q "$$reason"; then echo "NEGATIVE density $$name: failed, but not with: $$reason"; \
	    bad=$$((bad + 1)); \
	  else echo "negative density $$name: failed as it must: $$(echo "$$output" | grep -m1 "$$reason")"; fi; \
	done; \
	if [ $$bad -ne 0 ]; then echo "FAIL density negative tests"; exit 1; fi; \
	echo "PASS density negative tests: the unfilled report and the garbled log both failed"

# The same steps with the release bars, under which an open item fails, then the hand-off of every top, and the three
# hand-off checks and the base's views in a chip at the grade's periods side by side, each with its output kept
# together. The base's and revision 2's hand-off waits only for their sign-off runs and the own checks of those two
# tops (it reads their crossing report), so it is made while the grade's levels are signed off, and the hand-off after
# the last sign-off adds the grade's files.
HANDOFF_BASE_LOG := $(BUILD)/logs/handoff_base.log
.PHONY: handoff-base
handoff-base: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/kuskokwim_xbar/crossing_pairs.csv \
	$(HANDOFF)/kuskokwim_xbar/pin_order.rst

release: final final-6p5
	@status=0; flags="--release $(SIGNOFF_FLAGS)"; mkdir -p $(dir $(OWN_CHECKS_LOG)); \
	rm -rf $(OWN_CHECKS_LOG) $(OWN_CHECKS_LOG).rc $(OWN_CHECKS_DIR) $(HANDOFF_BASE_LOG) $(HANDOFF_BASE_LOG).rc; \
	$(MAKE) rev2-config-check rev2-gds || status=1; \
	{ $(MAKE) --no-print-directory own-checks > $(OWN_CHECKS_LOG) 2>&1; echo $$? > $(OWN_CHECKS_LOG).rc; } & \
	echo "own checks of the three tops started beside the sign-off runs, output in $(OWN_CHECKS_DIR)"; \
	$(call signoff_runs,port_pair kuskokwim_xbar kuskokwim_xbar_rev2) \
	{ until { [ -f $(OWN_CHECKS_DIR)/checks.rc ] && [ -f $(OWN_CHECKS_DIR)/checks-rev2.rc ]; } || [ -f $(OWN_CHECKS_LOG).rc ]; \
	  do sleep 20; done; \
	  $(MAKE) --no-print-directory handoff-base handoff-rev2 > $(HANDOFF_BASE_LOG) 2>&1; echo $$? > $(HANDOFF_BASE_LOG).rc; } & \
	echo "hand-off of the base and revision 2 started beside the grade's sign-off runs, output in $(HANDOFF_BASE_LOG)"; \
	$(call signoff_runs,port_pair_6p5 kuskokwim_xbar_6p5) \
	wait; \
	$(call own_checks_verdict,$(OWN_CHECKS_LOG)) \
	tail -3 $(HANDOFF_BASE_LOG); \
	if [ "$$(cat $(HANDOFF_BASE_LOG).rc 2>/dev/null)" != 0 ]; then echo "FAIL hand-off of the base and revision 2"; status=1; fi; \
	$(MAKE) handoff handoff-rev2 || status=1; \
	$(MAKE) -k -j 4 -O handoff-check handoff-check-rev2 handoff-check-6p5 handoff-check-period-negative || status=1; \
	exit $$status

# Small pictures for the documents, committed: the routed partition, the whole routed block with its partitions,
# and the global-route congestion of both levels
.PHONY: doc-pictures
doc-pictures: $(BUILD)/port_pair/final.def $(BUILD)/port_pair/grt.def $(BUILD)/kuskokwim_xbar/grt.def \
	$(BUILD)/kuskokwim_xbar/final.gds
	@export PICTURE_DEF=$(BUILD)/port_pair/final.def PICTURE_OUT=doc/pictures/port_pair_routed.png PICTURE_WIDTH=320 \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(port_pair_LEFS)" QT_QPA_PLATFORM=offscreen; \
	openroad -gui -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/port_pair/logs/doc_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/port_pair/logs/doc_picture.log; exit 1; }
	@$(call layout_env,port_pair) export PICTURE_DEF=$(BUILD)/port_pair/grt.def \
	PICTURE_OUT=doc/pictures/port_pair_congestion.png PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen; \
	openroad -gui -exit -no_splash scripts/congestion_picture.tcl > $(BUILD)/port_pair/logs/doc_congestion.log 2>&1 \
	  || { tail -20 $(BUILD)/port_pair/logs/doc_congestion.log; exit 1; }
	@rm -f doc/pictures/port_pair_congestion.csv
	@$(call layout_env,kuskokwim_xbar) export PICTURE_DEF=$(BUILD)/kuskokwim_xbar/grt.def \
	PICTURE_OUT=doc/pictures/kuskokwim_xbar_congestion.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen; \
	openroad -gui -exit -no_splash scripts/congestion_picture.tcl > $(BUILD)/kuskokwim_xbar/logs/doc_congestion.log 2>&1 \
	  || { tail -20 $(BUILD)/kuskokwim_xbar/logs/doc_congestion.log; exit 1; }
	@rm -f doc/pictures/kuskokwim_xbar_congestion.csv
	@python3 scripts/gds_picture.py $(BUILD)/kuskokwim_xbar/final.gds kuskokwim_xbar doc/pictures/kuskokwim_xbar_routed.png 640
