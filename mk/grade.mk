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
