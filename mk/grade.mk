# The 6.5 ns grade: the same function as revision 2 of the top (the sources patched as mk/rev2.mk patches them)
# with clk_core at 6.5 ns, in the base's outline and pins. Its levels build as the base's do, from constraints and
# settings of their own that take the base's and change what follows the period (specification, The 6.5 ns grade).

GRADE_LEVELS := port_pair_6p5 kuskokwim_xbar_6p5
GRADE_VIEWS := $(BUILD)/port_pair_6p5/abstract
GRADE_LATENCY := $(GRADE_VIEWS)/port_pair_latency.txt

# The patched sources come from the revision-2 copy
$(REV2_RTL): $(REV2)/src/patched.txt ;

port_pair_6p5_MODULE := port_pair
port_pair_6p5_FLOW := port_pair
port_pair_6p5_RTL := $(REV2_RTL)
port_pair_6p5_LIBS := $(port_pair_LIBS)
port_pair_6p5_TYP_LIBS := $(port_pair_TYP_LIBS)
port_pair_6p5_FAST_LIBS := $(port_pair_FAST_LIBS)
port_pair_6p5_LEFS := $(port_pair_LEFS)
port_pair_6p5_GDS := $(port_pair_GDS)
port_pair_6p5_BLACKBOXES :=
port_pair_6p5_CLOCKS := $(port_pair_CLOCKS)
port_pair_6p5_RESETS := $(port_pair_RESETS)

kuskokwim_xbar_6p5_MODULE := kuskokwim_xbar
kuskokwim_xbar_6p5_FLOW := kuskokwim_xbar
kuskokwim_xbar_6p5_RTL := $(REV2_RTL)
kuskokwim_xbar_6p5_LIBS := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB) $(GRADE_VIEWS)/port_pair_slow.lib
kuskokwim_xbar_6p5_TYP_LIBS := $(CELL_TYP_LIB) $(SRAM_TYP_LIB) $(GRADE_VIEWS)/port_pair_typ.lib
kuskokwim_xbar_6p5_FAST_LIBS := $(CELL_FAST_LIB) $(SRAM_FAST_LIB) $(GRADE_VIEWS)/port_pair_fast.lib
kuskokwim_xbar_6p5_LEFS := $(CELL_LEF) $(SRAM_LEF) $(GRADE_VIEWS)/port_pair.lef
# The top takes its pins from the base's routed layout
kuskokwim_xbar_6p5_VIEW_FILES := $(GRADE_LATENCY) $(BUILD)/kuskokwim_xbar/final.def
kuskokwim_xbar_6p5_GDS := $(CELL_GDS) $(SRAM_GDS) $(BUILD)/port_pair_6p5/final.gds
kuskokwim_xbar_6p5_BLACKBOXES := port_pair
kuskokwim_xbar_6p5_PARTITION_LEVELS := port_pair_6p5
kuskokwim_xbar_6p5_CLOCKS := $(kuskokwim_xbar_CLOCKS)
kuskokwim_xbar_6p5_RESETS := $(kuskokwim_xbar_RESETS)
# The top's ECO times setup at the slow corner with that corner's parasitics, as the sign-off and the project's
# checks do (flow/common/eco_slow_setup.tcl)
kuskokwim_xbar_6p5_eco_SCRIPT := flow/common/eco_slow_setup.tcl
kuskokwim_xbar_6p5_eco_READS := scripts/corner_spef.tcl
kuskokwim_xbar_6p5_eco_ENV := SLOW_PARASITICS_SCALE="$(PARASITICS_SCALE_slow)"
# The top's global route stage rebuilds the long nets of the crossbar, request, grant and ready paths as repeated
# trunks before it routes (flow/kuskokwim_xbar_6p5/grt.tcl)
kuskokwim_xbar_6p5_grt_SCRIPT := flow/kuskokwim_xbar_6p5/grt.tcl
kuskokwim_xbar_6p5_grt_READS := flow/kuskokwim_xbar_6p5/trunks.tcl

$(foreach level,$(GRADE_LEVELS),$(eval $(call level_rules,$(level))))

# The grade partition's views for the grade's top, written as the base's are; they carry the module's name
port_pair_6p5_view_lef := $(GRADE_VIEWS)/port_pair.lef
$(foreach corner,slow typ fast,$(eval port_pair_6p5_view_$(corner) := $(GRADE_VIEWS)/port_pair_$(corner).lib))
$(foreach kind,$(VIEW_KINDS),$(eval $(call view_rules,$(kind),port_pair_6p5,$(GRADE_VIEWS),$(GRADE_LATENCY))))
$(GRADE_LATENCY): $(port_pair_6p5_view_slow)
	@test -s $@ || { echo "FAIL: the slow view's session wrote no $@"; exit 1; }

.PHONY: views-6p5 final-6p5
views-6p5: $(foreach kind,$(VIEW_KINDS),$(port_pair_6p5_view_$(kind))) $(GRADE_LATENCY) $(BUILD)/port_pair_6p5/final.gds
final-6p5: gds-port_pair_6p5 views-6p5 gds-kuskokwim_xbar_6p5 $(foreach level,$(GRADE_LEVELS),$(BUILD)/$(level)/pictures/layout.png)

# Pictures of the grade for the documents, committed beside the base's: the routed partition, the whole routed
# block from its GDS without the metal fill, and the global-route congestion of the top
.PHONY: doc-pictures-6p5
doc-pictures-6p5: $(BUILD)/port_pair_6p5/final.def $(BUILD)/kuskokwim_xbar_6p5/grt.def $(BUILD)/kuskokwim_xbar_6p5/final.gds
	@export PICTURE_DEF=$(BUILD)/port_pair_6p5/final.def PICTURE_OUT=doc/pictures/port_pair_6p5_routed.png PICTURE_WIDTH=320 \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(port_pair_6p5_LEFS)" QT_QPA_PLATFORM=offscreen; \
	openroad -gui -exit -no_splash scripts/layout_picture.tcl > $(BUILD)/port_pair_6p5/logs/doc_picture.log 2>&1 \
	  || { tail -20 $(BUILD)/port_pair_6p5/logs/doc_picture.log; exit 1; }
	@$(call layout_env,kuskokwim_xbar_6p5) export PICTURE_DEF=$(BUILD)/kuskokwim_xbar_6p5/grt.def \
	PICTURE_OUT=doc/pictures/kuskokwim_xbar_6p5_congestion.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen; \
	openroad -gui -exit -no_splash scripts/congestion_picture.tcl > $(BUILD)/kuskokwim_xbar_6p5/logs/doc_congestion.log 2>&1 \
	  || { tail -20 $(BUILD)/kuskokwim_xbar_6p5/logs/doc_congestion.log; exit 1; }
	@rm -f doc/pictures/kuskokwim_xbar_6p5_congestion.csv
	@$(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/kuskokwim_xbar_6p5/final.gds kuskokwim_xbar \
	  doc/pictures/kuskokwim_xbar_6p5_routed.png 640

# Worst path of each class across the levels, setup at the slow corner and hold at the fast one, each split into its
# clock arrivals and its segments in the partitions and the top. PATH_CLASS_SDC times the base's layouts with either
# grade's constraints; the grade's layouts take the grade's check settings.
PATH_CLASS_SDC ?= $(SDC_DIR)/$(CHECK_TOP)_func.sdc
PATH_CLASS_DIR ?= $(CHECKS)/path_classes

define path_class_run
$(flat_env) FLAT_CORNER=$(1) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_LIBS="$(check_libs_$(1))" FLAT_SDC=$(PATH_CLASS_SDC) \
  FLAT_REPORT_DIR=$(PATH_CLASS_DIR) FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP),$(1)) \
  FLAT_PARTITION_SPEF=$(call check_spef,$(CHECK_PARTITION),$(1)); \
sta -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/path_classes.tcl > $(PATH_CLASS_DIR)/$(1).log 2>&1 \
  || failed=$$((failed + 1)); \
grep -E '^(PASS|FAIL) path classes' $(PATH_CLASS_DIR)/$(1).log || echo "FAIL path classes $(1): no result, see $(PATH_CLASS_DIR)/$(1).log";
endef

.PHONY: check-path-classes
check-path-classes: $(call check_spefs,$(CHECK_CORNERS))
	@mkdir -p $(PATH_CLASS_DIR)
	@failed=0; $(foreach corner,$(CHECK_CORNERS),$(call path_class_run,$(corner))) exit $$failed

# DRC with the kit's extra rules and the density deck on the grade's top, outside the release bars, read by the same
# verdict as the base top's (TM2.c the one marker allowed). The partition's sign-off runs the extra rules as it stands.
EXTRA_RULES_6P5_CONFIG := $(BUILD)/signoff_variants/kuskokwim_xbar_6p5.toml
.PHONY: drc-extra-rules-6p5
drc-extra-rules-6p5: $(BUILD)/kuskokwim_xbar_6p5/final.gds
	@mkdir -p $(dir $(EXTRA_RULES_6P5_CONFIG))
	@sed -e 's/^extra_rules = false$$/extra_rules = true\ndensity = true/' signoff/kuskokwim_xbar_6p5.toml \
	  > $(EXTRA_RULES_6P5_CONFIG)
	@grep -q '^extra_rules = true$$' $(EXTRA_RULES_6P5_CONFIG) || { echo "FAIL: the configuration has no extra_rules line"; exit 1; }
	@signoff run -j 4 --only drc --out $(BUILD)/drc_extra_rules/kuskokwim_xbar_6p5 $(EXTRA_RULES_6P5_CONFIG) > /dev/null; \
	python3 scripts/drc_verdict.py $(BUILD)/drc_extra_rules/kuskokwim_xbar_6p5/report.json rule/TM2.c \
	  | sed 's/^/kuskokwim_xbar_6p5: /'; \
	exit $${PIPESTATUS[0]}
