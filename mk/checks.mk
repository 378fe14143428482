# The project's own checks beside sign-off, with their outputs in build/checks

include tools/checks.mk

.PHONY: checks check-flat-timing check-clocks check-crossing-report check-utilization check-scan check-reset-x \
	check-reset-crossing check-spares check-negatives check-generated check-generated-negative doc-generated

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_TOP := kuskokwim_xbar
CHECK_PARTITION := port_pair
CHECK_MODES := func shift
CHECK_CORNERS := slow fast

# Stage checked, final after routing or place before it
CHECK_STAGE ?= final

# Folder of each level's layout. A revision of the top names its own folder in CHECK_TOP_DIR.
CHECK_TOP_DIR ?= $(BUILD)/$(CHECK_TOP)
level_dir = $(if $(filter $(CHECK_TOP),$(1)),$(CHECK_TOP_DIR),$(BUILD)/$(1))
check_netlist = $(call level_dir,$(1))/$(CHECK_STAGE).v
check_def = $(call level_dir,$(1))/$(CHECK_STAGE).def

# Module of the level that a shell loop over the checked levels holds in $$level, where a grade names them apart
checked_levels = $(CHECK_PARTITION) $(CHECK_TOP)
level_module = $(if $(filter-out $(checked_levels),$(foreach level,$(checked_levels),$(call module_of,$(level)))),$$(case $$level in $(foreach level,$(checked_levels),($(level)) echo $(call module_of,$(level));;) esac),$$level)

# Clocks propagate once the layout has a tree
FLAT_CLOCKS ?= $(if $(filter place,$(CHECK_STAGE)),ideal,propagated)

# Corners
check_libs_slow := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIB)
check_libs_fast := $(CELL_FAST_LIB) $(SRAM_FAST_LIB)

# Targets of the specification
INSERTION_LIMIT_NS := 4.6
SKEW_LIMIT_NS := 0.6
CHANNEL_LIMIT_UM := 30.0
SRAM_HALO_UM := 10.0
UTILIZATION_TARGET := 0.52

# The specification gives utilization as one figure, and the flow sizes the core for it at routing
# from an estimate of what the clock tree and repair add. We hold it to 2 points either way, which is
# 4% of the cell area. A larger miss means that the estimate behind the outline was wrong.
UTILIZATION_TOLERANCE := 0.02

# Parasitics. SPEF_<level>_<corner> names a SPEF. Without one, each level's layout is extracted once with
# the kit's rules at their nominal values, and each corner's SPEF is that extraction with the corner's units.
check_spef = $(or $(SPEF_$(1)_$(2)),$(CHECKS)/parasitics/$(CHECK_STAGE)/$(2)/$(1).spef)
check_spefs = $(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(foreach corner,$(1),$(call check_spef,$(level),$(corner))))

# Corner scaling of capacitance and resistance: PARASITICS_SCALE_slow and _fast in the Makefile.

# The flow's outputs are read, never made, from here. A missing one fails the check that reads it.
# A SPEF is extracted again only when its layout or the script changed.
$(CHECKS)/parasitics/$(CHECK_STAGE)/%.spef: FORCE
	@mkdir -p $(@D)
	@def=$(call check_def,$*); test -r $$def || { echo "FAIL parasitics of $*: cannot read $$def"; exit 1; }; \
	stamp=$$(cat $$def scripts/parasitics.tcl | md5sum); \
	if [ -s $@ ] && [ "$$stamp" = "$$(cat $@.md5 2>/dev/null)" ]; then tail -1 $@.log; exit 0; fi; \
	export PARASITICS_DEF=$$def PARASITICS_SPEF=$@ TECH_LEF=$(TECH_LEF) CELL_LEFS="$($*_LEFS)" LIBS="$($*_LIBS)" \
	  RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(CHECK_THREADS); \
	openroad -exit -no_init -no_splash scripts/parasitics.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }; \
	echo "$$stamp" > $@.md5; tail -1 $@.log

# A corner without its scaling fails here.
# $(1) level, $(2) corner
define corner_spef_rule
$(CHECKS)/parasitics/$(CHECK_STAGE)/$(2)/$(1).spef: $(CHECKS)/parasitics/$(CHECK_STAGE)/$(1).spef scripts/corner_spef.tcl
	@tclsh scripts/corner_spef.tcl $$< $$@ $(2) $(PARASITICS_SCALE_$(2))
endef
$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(foreach corner,$(CHECK_CORNERS),$(eval $(call corner_spef_rule,$(level),$(corner)))))

# Netlists, timing and the GDS name each level by its module, which a grade's level takes from the base
flat_env = export FLAT_TOP=$(call module_of,$(CHECK_TOP)) FLAT_PARTITION=$(call module_of,$(CHECK_PARTITION)) \
	FLAT_TOP_NETLIST=$(call check_netlist,$(CHECK_TOP)) FLAT_PARTITION_NETLIST=$(call check_netlist,$(CHECK_PARTITION))

# Flat timing, one session a mode and corner. $(1) mode, $(2) corner
define flat_timing_run
$(flat_env) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_LIBS="$(check_libs_$(2))" \
  FLAT_SDC=$(SDC_DIR)/$(CHECK_TOP)_$(1).sdc FLAT_REPORT_DIR=$(CHECKS)/flat_timing \
  FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP),$(2)) FLAT_PARTITION_SPEF=$(call check_spef,$(CHECK_PARTITION),$(2)); \
sta -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$(1)_$(2).log 2>&1; \
result=$$?; runs=$$((runs + 1)); \
grep -E '^(PASS|FAIL) flat timing|^worst paths' $(CHECKS)/flat_timing/$(1)_$(2).log \
  || echo "FAIL flat timing $(1) $(2): no result, see $(CHECKS)/flat_timing/$(1)_$(2).log"; \
if [ $$result -ne 0 ]; then failed=$$((failed + 1)); fi;
endef

check-flat-timing: $(call check_spefs,$(CHECK_CORNERS))
	@mkdir -p $(CHECKS)/flat_timing
	@runs=0; failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "FAIL flat timing: $$failed of $$runs mode and corner runs failed"; exit 1; fi; \
	echo "PASS flat timing: $$runs of $$runs mode and corner runs pass"

# Clock tree in the functional mode, a session for each corner with that corner's libraries and parasitics.
# The slow run gives the specification's insertion and skew figures, and the fast run the hold slack of the
# crossing pairs at the corner that sign-off judges hold at. Each run writes every crossing pair for the
# report, so it counts as done when it reaches its verdict, which check-clocks then gives.
CLOCK_DIR := $(CHECKS)/clocks

# $(1) constraints, $(2) partition SPEF, $(3) report folder, $(4) corner
define clock_tree_run
$(flat_env) FLAT_MODE=func FLAT_CORNER=$(4) FLAT_LIBS="$(check_libs_$(4))" FLAT_SDC=$(1) \
  FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP),$(4)) FLAT_PARTITION_SPEF=$(2) \
  CLOCK_REPORT_DIR=$(3) CLOCK_INSERTION_LIMIT=$(INSERTION_LIMIT_NS) CLOCK_SKEW_LIMIT=$(SKEW_LIMIT_NS); \
sta -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/clock_skew.tcl > $(3)/clock_skew.log 2>&1; \
echo $$? > $(3)/status
endef

# $(1) corner
define clock_corner_rules
$(CLOCK_DIR)/$(1)/crossing_pairs.tsv: $(call check_spefs,$(1)) FORCE
	@mkdir -p $$(@D)
	@$$(call clock_tree_run,$(SDC_DIR)/$(CHECK_TOP)_func.sdc,$(call check_spef,$(CHECK_PARTITION),$(1)),$$(@D),$(1))
	@grep -q '^\(PASS\|FAIL\) clock tree:' $$(@D)/clock_skew.log || \
	  { tail -5 $$(@D)/clock_skew.log; echo "FAIL clock tree $(1): no result, see $$(@D)/clock_skew.log"; exit 1; }
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_corner_rules,$(corner))))

check-clocks: $(foreach corner,$(CHECK_CORNERS),$(CLOCK_DIR)/$(corner)/crossing_pairs.tsv)
	@failed=0; for corner in $(CHECK_CORNERS); do echo "clock tree at the $$corner corner:"; \
	  grep -E '^(PASS|FAIL) ' $(CLOCK_DIR)/$$corner/clock_skew.log; \
	  if [ "$$(cat $(CLOCK_DIR)/$$corner/status)" != 0 ]; then failed=$$((failed + 1)); fi; done; \
	exit $$failed

# Crossing report. The summary, the full listing and its CSV for the hand-off views are written in the build
# folder; make doc-generated copies the summary into doc/generated, and check-generated compares the two. Setup
# and hold slack come from the slow run, and hold slack again from the fast run.
CROSSING_REPORT ?= $(CHECKS)/crossing/crossing_report.rst

check-crossing-report: $(CLOCK_DIR)/slow/crossing_pairs.tsv $(CLOCK_DIR)/fast/crossing_pairs.tsv
	@python3 scripts/crossing_report.py --pairs $(CLOCK_DIR)/slow/crossing_pairs.tsv --run $(CLOCK_DIR)/slow/run.txt \
	  --fast-pairs $(CLOCK_DIR)/fast/crossing_pairs.tsv --fast-run $(CLOCK_DIR)/fast/run.txt \
	  --signoff signoff/$(CHECK_TOP).toml --summary $(CROSSING_REPORT) \
	  --full $(CHECKS)/crossing/crossing_report_full.rst --csv $(CHECKS)/crossing/crossing_pairs.csv

# Utilization of the partition and channels of the top
util_env = export TECH_LEF=$(TECH_LEF) UTIL_TARGET=$(UTILIZATION_TARGET) UTIL_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	UTIL_HALO=$(SRAM_HALO_UM) CHANNEL_PARTITION=$(call module_of,$(CHECK_PARTITION)) CHANNEL_LIMIT=$(CHANNEL_LIMIT_UM)

check-utilization:
	@mkdir -p $(CHECKS)/utilization
	@$(util_env) CELL_LEFS="$($(CHECK_PARTITION)_LEFS)" UTIL_DEF=$(call check_def,$(CHECK_PARTITION)); \
	openroad -exit -no_init -no_splash scripts/check_utilization.tcl > $(CHECKS)/utilization/utilization.log 2>&1; \
	first=$$?; grep -E '^(PASS|FAIL) ' $(CHECKS)/utilization/utilization.log || echo "FAIL utilization: no result"; \
	$(util_env) CELL_LEFS="$($(CHECK_TOP)_LEFS)" CHANNEL_DEF=$(call check_def,$(CHECK_TOP)); \
	openroad -exit -no_init -no_splash scripts/check_channels.tcl > $(CHECKS)/utilization/channels.log 2>&1; \
	second=$$?; grep -E '^(PASS|FAIL) |^channel widths' $(CHECKS)/utilization/channels.log || echo "FAIL channels: no result"; \
	exit $$((first || second))

# Scan shift through every chain, of the partition alone and of the top with its partitions' netlists
scan_models = --cell-liberty $(CELL_SLOW_LIB) --macro-liberty $(SRAM_SLOW_LIB) \
	--clock-gate-model scripts/clock_gate_model.v --testbench scripts/scan_shift_tb.sv --threads $(CHECK_THREADS)
SCAN_SEED ?= 1

check-scan:
	@python3 scripts/scan_shift.py --top $(call module_of,$(CHECK_PARTITION)) --netlist $(call check_netlist,$(CHECK_PARTITION)) \
	  --chains $(BUILD)/$(CHECK_PARTITION)/reports/scan_chains.rpt $(scan_models) --seed $(SCAN_SEED) \
	  --out $(CHECKS)/scan/$(CHECK_PARTITION); first=$$?; \
	python3 scripts/scan_shift.py --top $(call module_of,$(CHECK_TOP)) --netlist $(call check_netlist,$(CHECK_TOP)) \
	  --netlist $(call check_netlist,$(CHECK_PARTITION)) --chains $(BUILD)/$(CHECK_TOP)/reports/scan_chains.rpt \
	  --partition-chains $(BUILD)/$(CHECK_PARTITION)/reports/scan_chains.rpt --partitions 4 $(scan_models) \
	  --seed $(SCAN_SEED) --out $(CHECKS)/scan/$(CHECK_TOP); second=$$?; \
	exit $$((first || second))

# Spare cells of each level against the flow's plan of clusters. $(1) level, $(2) layout, $(3) plan, $(4) log
define spare_check_run
export LEVEL=$(1) SPARE_DEF=$(2) SPARE_PLAN=$(3) TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1)_LEFS)" \
  SPARE_USED="$(if $(filter $(CHECK_TOP),$(1)),$(CHECK_SPARES_USED))"; \
openroad -exit -no_init -no_splash scripts/check_spares.tcl > $(4) 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) |^spare cells of|^spares used|^nets routed' $(4) || echo "FAIL spares of $(1): no result, see $(4)";
endef
spare_plan = $(BUILD)/$(1)/reports/spare_plan.rpt

check-spares:
	@mkdir -p $(CHECKS)/spares
	@failed=0; \
	$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(call spare_check_run,$(level),$(call check_def,$(level)),$(call spare_plan,$(level)),$(CHECKS)/spares/$(level).log) \
	  if [ $$status -ne 0 ]; then failed=$$((failed + 1)); fi;) \
	if [ $$failed -ne 0 ]; then echo "FAIL spares: $$failed of 2 levels failed"; exit 1; fi; \
	echo "PASS spares: both levels"

# Four-state reset check of the RTL top
KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_sram/verilog/$(SRAM).v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# RTL of the four-state reset check; a revision of the top names its own
RESET_X_RTL ?= $(RTL)

check-reset-x:
	$(call reset_x_check,$(RESET_X_RTL),$(KIT_CELL_MODELS),scripts/reset_x_tb.sv,$(CHECKS)/reset_x)

# Reset-domain crossings of each asynchronous reset on the top's netlist (rst_n and presetn) and on the partition's
# (rst_n), in the functional mode, against the accepted crossings and their reasons. At the top the partition's slow
# view stands for the partitions, whose outputs are taken as sources of the reset that reaches their inputs.
RESET_CROSSING_ACCEPTED := constraints/reset_crossings.tsv
RESET_CROSSING_NETLIST ?= $(call check_netlist,$(CHECK_TOP))
RESET_CROSSING_PARTITION_NETLIST ?= $(call check_netlist,$(CHECK_PARTITION))

# The APB master shares presetn, so the bus changes at its assertion
RESET_CROSSING_APB_BUS := psel,penable,pwrite,paddr,pwdata,pstrb,pprot

# $(1) netlist, $(2) level, $(3) resets, $(4) log
define reset_crossing_run
python3 scripts/reset_crossing.py --netlist $(1) --top $(call module_of,$(2)) $(addprefix --liberty ,$($(2)_LIBS)) \
  --sdc $(SDC_DIR)/$(2)_func.sdc --constant scan_en=0 $(addprefix --reset ,$(3)) \
  $(if $(filter presetn,$(3)),--changes-with presetn=$(RESET_CROSSING_APB_BUS)) --accepted $(RESET_CROSSING_ACCEPTED) \
  > $(4) 2>&1
endef

check-reset-crossing:
	@mkdir -p $(CHECKS)/reset_crossing; status=0; \
	$(call reset_crossing_run,$(RESET_CROSSING_NETLIST),$(CHECK_TOP),rst_n presetn,$(CHECKS)/reset_crossing/top.log) \
	  || status=1; \
	grep -v '^not judged' $(CHECKS)/reset_crossing/top.log | cut -c1-400; \
	grep -q '^PASS reset crossing' $(CHECKS)/reset_crossing/top.log || status=1; \
	$(call reset_crossing_run,$(RESET_CROSSING_PARTITION_NETLIST),$(CHECK_PARTITION),rst_n,$(CHECKS)/reset_crossing/partition.log) \
	  || status=1; \
	grep -v '^not judged' $(CHECKS)/reset_crossing/partition.log | cut -c1-400; \
	grep -q '^PASS reset crossing' $(CHECKS)/reset_crossing/partition.log || status=1; \
	exit $$status

# The same check on the base top synthesized from copies of the sources with a patch of eco/before_repair applied:
# presetn_cut gives back the APB registers and the counter bank as they were before presetn cleared the handshakes
# again, presetn_crossing the APB registers, the counter bank and the clock generation as they were before the repair
# of presetn's assertion, and apb_regs the APB registers as they were before the core reset reached them through
# synchronizers. The check must fail on all three, on an accepted line that matches nothing, without accepted lines and
# without a netlist, and pass on the base top's own synthesized netlist. The copies are synthesized with the base top's
# settings.
RESET_CROSSING_NEGATIVE := $(BUILD)/reset_crossing_negative
RESET_CROSSING_CASES := presetn_cut presetn_crossing apb_regs

# $(1) case
define reset_crossing_case
$(eval $(call content_stamp,$(RESET_CROSSING_NEGATIVE)/$(1)/stamps/sources.md5,$(RTL) eco/before_repair/$(1).patch))

$(RESET_CROSSING_NEGATIVE)/$(1)/src/patched.txt: $(RESET_CROSSING_NEGATIVE)/$(1)/stamps/sources.md5
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp -r rtl $$(@D)/
	@patch -p1 --batch --forward --no-backup-if-mismatch -d $$(@D) < eco/before_repair/$(1).patch > $$(@D)/patch.log 2>&1 \
	  || { cat $$(@D)/patch.log; echo "FAIL reset crossing negative: the patch $(1) does not apply"; exit 1; }
	@cd $$(@D) && find rtl -type f | sort | xargs md5sum > $$(abspath $$@)

$(eval $(call content_stamp,$(RESET_CROSSING_NEGATIVE)/$(1)/stamps/synth.md5,$(RESET_CROSSING_NEGATIVE)/$(1)/src/patched.txt \
	$(SDC_DIR)/kuskokwim_xbar_func.sdc tools/synth.tcl $(kuskokwim_xbar_LIBS) $(kuskokwim_xbar_LEFS) $(TECH_LEF),$(kuskokwim_xbar_BLACKBOXES)))

$(RESET_CROSSING_NEGATIVE)/$(1)/synth.v: $(RESET_CROSSING_NEGATIVE)/$(1)/stamps/synth.md5
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@echo "synthesis of kuskokwim_xbar with eco/before_repair/$(1).patch"
	@export SYNTH_TOP=kuskokwim_xbar SYNTH_OUT_DIR=$$(@D) SYNTH_REPORT_DIR=$$(@D)/reports \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(kuskokwim_xbar_LIBS)" SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_MACRO_LEFS="$(kuskokwim_xbar_LEFS)" SYNTH_BLACKBOXES="$(kuskokwim_xbar_BLACKBOXES)" \
	SYNTH_RTL="$(patsubst rtl/%,$(RESET_CROSSING_NEGATIVE)/$(1)/src/rtl/%,$(RTL))" \
	SYNTH_SDC=$(SDC_DIR)/kuskokwim_xbar_func.sdc SYNTH_SDC_DIR=/opt/signoff; \
	$$(call synthesize,kuskokwim_xbar,$$(@D)/logs/synth.log)
endef
$(foreach case,$(RESET_CROSSING_CASES),$(eval $(call reset_crossing_case,$(case))))

.PHONY: check-reset-crossing-negative
check-reset-crossing-negative: $(foreach case,$(RESET_CROSSING_CASES),$(RESET_CROSSING_NEGATIVE)/$(case)/synth.v)
	@bad=0; out=$(RESET_CROSSING_NEGATIVE); \
	echo "reset crossings of the base top synthesized with the RTL that kept the handshakes through presetn"; \
	$(call reset_crossing_run,$$out/presetn_cut/synth.v,kuskokwim_xbar,rst_n presetn,$$out/presetn_cut.log); status=$$?; \
	grep -m1 '^FAIL reset crossing' $$out/presetn_cut.log; \
	$(call expect_failure,reset crossing from the APB bus into the handshakes,$$out/presetn_cut.log,^VIOLATION presetn: port psel reaches register u_apb_regs\.\(config_toggle\|config_sent\|snapshot_toggle\|snapshot_sent\)) \
	echo "reset crossings of the base top synthesized with the RTL before the repair of presetn's assertion"; \
	$(call reset_crossing_run,$$out/presetn_crossing/synth.v,kuskokwim_xbar,rst_n presetn,$$out/presetn_crossing.log); status=$$?; \
	grep -m1 '^FAIL reset crossing' $$out/presetn_crossing.log; \
	$(call expect_failure,reset crossing from presetn into the core's copy,$$out/presetn_crossing.log,^VIOLATION presetn: u_apb_regs\.\(stop_mark\|go_mark\|timeout\).* reaches register u_counter_bank\.cfg_) \
	$(call expect_failure,reset crossing from rst_n into one flop,$$out/presetn_crossing.log,^VIOLATION rst_n: u_core_reset_pclk\.sync.* reaches register u_apb_regs\.core_running) \
	echo "reset crossings of the base top synthesized with the APB registers before the core reset's synchronizer"; \
	$(call reset_crossing_run,$$out/apb_regs/synth.v,kuskokwim_xbar,rst_n presetn,$$out/apb_regs.log); status=$$?; \
	grep -m1 '^FAIL reset crossing' $$out/apb_regs.log; \
	$(call expect_failure,reset crossing from rst_n into the APB registers,$$out/apb_regs.log,^VIOLATION rst_n: u_core_reset_pclk\.sync.* reaches register u_apb_regs\.\(stop_mark\|go_mark\|timeout\|pready\)) \
	echo "reset crossings with an accepted line that matches nothing"; \
	{ cat $(RESET_CROSSING_ACCEPTED); printf 'kuskokwim_xbar*\trst_n\tu_no_such_register\\S*\tno reason\n'; } > $$out/stale.tsv; \
	python3 scripts/reset_crossing.py --netlist $(BUILD)/kuskokwim_xbar/synth.v --top kuskokwim_xbar \
	  $(addprefix --liberty ,$(kuskokwim_xbar_LIBS)) --sdc $(SDC_DIR)/kuskokwim_xbar_func.sdc --constant scan_en=0 \
	  --reset rst_n --reset presetn --changes-with presetn=$(RESET_CROSSING_APB_BUS) --accepted $$out/stale.tsv > $$out/stale.log 2>&1; status=$$?; \
	$(call expect_failure,reset crossing with a stale accepted line,$$out/stale.log,^FAIL reset crossing: accepted line .* matches no crossing) \
	echo "reset crossings with no accepted lines"; \
	python3 scripts/reset_crossing.py --netlist $(BUILD)/kuskokwim_xbar/synth.v --top kuskokwim_xbar \
	  $(addprefix --liberty ,$(kuskokwim_xbar_LIBS)) --sdc $(SDC_DIR)/kuskokwim_xbar_func.sdc --constant scan_en=0 \
	  --reset rst_n --reset presetn --changes-with presetn=$(RESET_CROSSING_APB_BUS) > $$out/unaccepted.log 2>&1; status=$$?; \
	$(call expect_failure,reset crossing without accepted lines,$$out/unaccepted.log,^VIOLATION rst_n: .* reaches register u_counter_bank\.snapshot_value) \
	echo "reset crossing of a netlist that is missing"; \
	$(call reset_crossing_run,$$out/missing.v,kuskokwim_xbar,rst_n presetn,$$out/missing.log); status=$$?; \
	$(call expect_failure,reset crossing without a netlist,$$out/missing.log,^FAIL reset crossing: cannot read netlist) \
	echo "reset crossings of the base top's own synthesized netlist"; \
	$(call reset_crossing_run,$(BUILD)/kuskokwim_xbar/synth.v,kuskokwim_xbar,rst_n presetn,$$out/repaired.log); status=$$?; \
	grep -E '^(PASS|FAIL) reset crossing' $$out/repaired.log || echo "FAIL reset crossing: no result, see $$out/repaired.log"; \
	if [ $$status -ne 0 ]; then bad=$$((bad + 1)); fi; \
	if [ $$bad -ne 0 ]; then echo "FAIL reset crossing negative"; exit 1; fi; \
	echo "PASS reset crossing negative: the check fails before each repair, on stale or missing accepted lines and without a netlist, and passes after the repairs"

# Every check, each run whatever the others gave. One clock run serves the clock check and the
# crossing report.
CHECK_GROUPS := check-flat-timing "check-clocks check-crossing-report" check-utilization check-scan check-reset-x \
	check-antenna check-counter-wrap check-spares density check-generated check-proofs check-bound check-presetn-cut bench-long-wait \
	check-reset-crossing

checks:
	@failed=0; groups=0; for targets in $(CHECK_GROUPS); do groups=$$((groups + 1)); \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k $$targets || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "FAIL checks: $$failed of $$groups groups failed"; exit 1; fi; \
	echo "PASS checks: $$groups of $$groups groups"

# Negative tests: each check on a broken copy of its input must fail, and for the reason broken
NEGATIVE_DIR := $(CHECKS)/negative

# $(1) name, $(2) log, $(3) pattern the failure must show
define expect_failure
if [ $$status -eq 0 ]; then echo "NEGATIVE $(1): the check passed a broken input"; bad=$$((bad + 1)); \
elif ! grep -q -- "$(3)" $(2); then echo "NEGATIVE $(1): failed, but not with: $(3)"; tail -3 $(2); bad=$$((bad + 1)); \
else echo "negative $(1): failed as it must: $$(grep -m1 -- '$(3)' $(2) | cut -c1-200)"; fi;
endef

# The same on a check's output held in $$output. $(1) name, $(2) pattern
define expect_failure_output
if [ $$status -eq 0 ]; then echo "NEGATIVE $(1): the check passed a broken input"; bad=$$((bad + 1)); \
elif ! echo "$$output" | grep -q -- "$(2)"; then echo "NEGATIVE $(1): failed, but not with: $(2)"; bad=$$((bad + 1)); \
else echo "negative $(1): failed as it must: $$(echo "$$output" | grep -m1 -- "$(2)" | cut -c1-200)"; fi;
endef

# Crossing report of a test input. $(1) case, $(2) reason that the failure must give, $(3) fast case
define crossing_report_case
python3 scripts/crossing_report.py --pairs tests/cases/crossing_pairs_$(1).tsv --run tests/cases/crossing_run.txt \
  --fast-pairs tests/cases/crossing_pairs_$(or $(3),$(1)).tsv --fast-run tests/cases/crossing_run_fast.txt \
  --signoff signoff/$(CHECK_TOP).toml --summary $(NEGATIVE_DIR)/crossing/$(1).rst \
  --full $(NEGATIVE_DIR)/crossing/$(1)_full.rst > $(NEGATIVE_DIR)/crossing_$(1)$(addprefix _fast_,$(3)).log 2>&1; \
status=$$?; $(call expect_failure,crossing report $(1)$(if $(3), against fast $(3)),$(NEGATIVE_DIR)/crossing_$(1)$(addprefix _fast_,$(3)).log,^FAIL crossing report: .*$(2))
endef

# The crossing report of the exception run takes that slow run, relabelled, as its fast run too, since only
# the exception is under test there.
check-negatives: $(call check_spefs,slow) check-antenna-negative check-counter-wrap-negative pin-order-negative \
	density-negative check-fill-timing-negative check-generated-negative drc-verdict-negative check-proofs-negative \
	bench-negative-fres-rule bench-negative-repairs bench-long-wait-negative check-bound-negative check-presetn-cut-negative \
	check-reset-crossing-negative
	@rm -rf $(NEGATIVE_DIR) && mkdir -p $(NEGATIVE_DIR)/flat_timing $(NEGATIVE_DIR)/clocks_load \
	  $(NEGATIVE_DIR)/clocks_exception $(NEGATIVE_DIR)/crossing $(NEGATIVE_DIR)/utilization $(NEGATIVE_DIR)/spares
	@bad=0; \
	echo "flat timing with a partition SPEF that lacks every tenth net"; \
	python3 tests/cases/drop_spef_nets.py $(call check_spef,$(CHECK_PARTITION),slow) $(NEGATIVE_DIR)/partition.spef; \
	$(flat_env) FLAT_MODE=func FLAT_CORNER=slow FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_LIBS="$(check_libs_slow)" \
	  FLAT_SDC=$(SDC_DIR)/$(CHECK_TOP)_func.sdc FLAT_REPORT_DIR=$(NEGATIVE_DIR)/flat_timing \
	  FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP),slow) FLAT_PARTITION_SPEF=$(NEGATIVE_DIR)/partition.spef; \
	sta -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl > $(NEGATIVE_DIR)/flat_timing.log 2>&1; \
	status=$$?; $(call expect_failure,flat timing,$(NEGATIVE_DIR)/flat_timing.log,loaded nets without parasitics) \
	echo "flat timing with no fast SPEF of the partition"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-flat-timing CHECK_CORNERS=fast \
	  SPEF_$(CHECK_PARTITION)_fast=$(NEGATIVE_DIR)/missing/$(CHECK_PARTITION).spef > $(NEGATIVE_DIR)/flat_timing_missing.log 2>&1; \
	status=$$?; $(call expect_failure,flat timing without a corner SPEF,$(NEGATIVE_DIR)/flat_timing_missing.log,missing/$(CHECK_PARTITION).spef) \
	echo "corner parasitics of a SPEF without its capacitance unit"; \
	grep -v '^\*C_UNIT' $(CHECKS)/parasitics/$(CHECK_STAGE)/$(CHECK_PARTITION).spef > $(NEGATIVE_DIR)/no_unit.spef; \
	tclsh scripts/corner_spef.tcl $(NEGATIVE_DIR)/no_unit.spef $(NEGATIVE_DIR)/no_unit_slow.spef slow $(PARASITICS_SCALE_slow) \
	  > $(NEGATIVE_DIR)/corner_spef.log 2>&1; \
	status=$$?; $(call expect_failure,corner parasitics,$(NEGATIVE_DIR)/corner_spef.log,no \*C_UNIT) \
	echo "clock tree with 2 pF more on the partition's clk_bp pin net"; \
	python3 tests/cases/load_clock_net.py $(call check_spef,$(CHECK_PARTITION),slow) $(NEGATIVE_DIR)/loaded.spef clk_bp 2.0; \
	$(call clock_tree_run,$(SDC_DIR)/$(CHECK_TOP)_func.sdc,$(NEGATIVE_DIR)/loaded.spef,$(NEGATIVE_DIR)/clocks_load,slow); \
	status=$$(cat $(NEGATIVE_DIR)/clocks_load/status); \
	$(call expect_failure,clock skew,$(NEGATIVE_DIR)/clocks_load/clock_skew.log,^FAIL crossing skew) \
	$(call expect_failure,macro clock skew,$(NEGATIVE_DIR)/clocks_load/clock_skew.log,^FAIL macro clock skew) \
	echo "clock tree with a multicycle path between clk_bp and clk_core and no reason for it"; \
	$(call clock_tree_run,tests/cases/crossing_multicycle.sdc,$(call check_spef,$(CHECK_PARTITION),slow),$(NEGATIVE_DIR)/clocks_exception,slow); \
	status=$$(cat $(NEGATIVE_DIR)/clocks_exception/status); \
	$(call expect_failure,clock exceptions,$(NEGATIVE_DIR)/clocks_exception/clock_skew.log,^FAIL crossing exceptions) \
	echo "crossing report of that run, of a pair with an exception and no reason, of an unparsed line, of rows short of the run's pairs and of a fast run short of a pair"; \
	sed 's/^corner\tslow$$/corner\tfast/' $(NEGATIVE_DIR)/clocks_exception/run.txt > $(NEGATIVE_DIR)/clocks_exception/run_fast.txt; \
	python3 scripts/crossing_report.py --pairs $(NEGATIVE_DIR)/clocks_exception/crossing_pairs.tsv \
	  --run $(NEGATIVE_DIR)/clocks_exception/run.txt --fast-pairs $(NEGATIVE_DIR)/clocks_exception/crossing_pairs.tsv \
	  --fast-run $(NEGATIVE_DIR)/clocks_exception/run_fast.txt --signoff signoff/$(CHECK_TOP).toml \
	  --summary $(NEGATIVE_DIR)/crossing/run.rst --full $(NEGATIVE_DIR)/crossing/run_full.rst \
	  > $(NEGATIVE_DIR)/crossing_run.log 2>&1; \
	status=$$?; $(call expect_failure,crossing report of the run,$(NEGATIVE_DIR)/crossing_run.log,without a constraint and written reason) \
	$(call crossing_report_case,no_reason,without a constraint and written reason) \
	$(call crossing_report_case,unparsed,[0-9]* fields) \
	$(call crossing_report_case,uncounted,the rows cover 1 pairs) \
	$(call crossing_report_case,no_reason,the fast run found 1 pairs,uncounted) \
	echo "utilization of a partition with every second cell removed"; \
	$(util_env) CELL_LEFS="$($(CHECK_PARTITION)_LEFS)" UTIL_SOURCE_DEF=$(call check_def,$(CHECK_PARTITION)) \
	  UTIL_DEF=$(NEGATIVE_DIR)/utilization/thin.def; \
	openroad -exit -no_init -no_splash tests/cases/thin_partition.tcl > $(NEGATIVE_DIR)/utilization/thin.log 2>&1; \
	openroad -exit -no_init -no_splash scripts/check_utilization.tcl > $(NEGATIVE_DIR)/utilization.log 2>&1; \
	status=$$?; $(call expect_failure,utilization,$(NEGATIVE_DIR)/utilization.log,^FAIL utilization) \
	echo "channels of a top with u_pair1 moved 15 um east"; \
	$(util_env) CELL_LEFS="$($(CHECK_TOP)_LEFS)" CHANNEL_SOURCE_DEF=$(call check_def,$(CHECK_TOP)) \
	  CHANNEL_DEF=$(NEGATIVE_DIR)/utilization/wide.def; \
	openroad -exit -no_init -no_splash tests/cases/widen_channel.tcl > $(NEGATIVE_DIR)/utilization/wide.log 2>&1; \
	openroad -exit -no_init -no_splash scripts/check_channels.tcl > $(NEGATIVE_DIR)/channels.log 2>&1; \
	status=$$?; $(call expect_failure,channels,$(NEGATIVE_DIR)/channels.log,u_pair0 to u_pair1 35.0 um) \
	echo "spare check of a partition without its first cluster, and of one whose spare drives a buffer"; \
	for case in drop_spare_cluster use_spare_output; do \
	  export TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(CHECK_PARTITION)_LEFS)" SPARE_SOURCE_DEF=$(call check_def,$(CHECK_PARTITION)) \
	    SPARE_DEF=$(NEGATIVE_DIR)/spares/$$case.def; \
	  openroad -exit -no_init -no_splash tests/cases/$$case.tcl > $(NEGATIVE_DIR)/spares/$$case.log 2>&1; done; \
	$(call spare_check_run,$(CHECK_PARTITION),$(NEGATIVE_DIR)/spares/drop_spare_cluster.def,$(call spare_plan,$(CHECK_PARTITION)),$(NEGATIVE_DIR)/spares_cluster.log) \
	$(call expect_failure,spare clusters,$(NEGATIVE_DIR)/spares_cluster.log,^FAIL clusters: [0-9]* of [0-9]* planned clusters complete {spare_00) \
	$(call spare_check_run,$(CHECK_PARTITION),$(NEGATIVE_DIR)/spares/use_spare_output.def,$(call spare_plan,$(CHECK_PARTITION)),$(NEGATIVE_DIR)/spares_output.log) \
	$(call expect_failure,spare outputs,$(NEGATIVE_DIR)/spares_output.log,^FAIL outputs open: 1 spare outputs with loads) \
	echo "scan shift through a partition netlist in which one scan link skips a flop"; \
	python3 tests/cases/skip_scan_flop.py $(call check_netlist,$(CHECK_PARTITION)) $(NEGATIVE_DIR)/skipped.v; \
	python3 scripts/scan_shift.py --top $(CHECK_PARTITION) --netlist $(NEGATIVE_DIR)/skipped.v \
	  --chains $(BUILD)/$(CHECK_PARTITION)/reports/scan_chains.rpt $(scan_models) --seed $(SCAN_SEED) \
	  --out $(NEGATIVE_DIR)/scan > $(NEGATIVE_DIR)/scan.log 2>&1; \
	status=$$?; $(call expect_failure,scan shift,$(NEGATIVE_DIR)/scan.log,^FAIL scan shift $(CHECK_PARTITION): 1 of 4 chains) \
	echo "reset check of an RTL copy in which pslverr has no reset and holds its value"; \
	sh tests/cases/unreset_pslverr.sh $(RTL_DIR) $(NEGATIVE_DIR)/rtl; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset-x RTL_DIR=$(NEGATIVE_DIR)/rtl CHECKS=$(NEGATIVE_DIR) \
	  > $(NEGATIVE_DIR)/reset_x.log 2>&1; \
	status=$$?; $(call expect_failure,reset X check,$(NEGATIVE_DIR)/reset_x.log,pslverr is unknown) \
	if [ $$bad -ne 0 ]; then echo "FAIL negative tests: $$bad checks did not fail as they must"; exit 1; fi; \
	echo "PASS negative tests: every check failed on its broken input"

# Timing with the metal fill
# The extraction from the DEF, which the sign-off and the checks above read, leaves the fill out. These runs
# extract each level by the layout tool, once with its fill and once with the fill taken out, and repeat flat
# timing and the clock checks on each, so that the fill's own effect is the difference of the two.
FILL_CHECKS := $(BUILD)/checks_fill
FILL_MODES := with without
fill_spef = $(FILL_CHECKS)/$(3)/parasitics/$(2)/$(1).spef

# $(1) level, $(2) with or without
define fill_parasitics_rules
$(FILL_CHECKS)/$(2)/parasitics/$(1).spef: FORCE
	@mkdir -p $$(@D)
	@test -r $(call level_dir,$(1))/final.odb || { echo "FAIL fill parasitics of $(1): cannot read $(call level_dir,$(1))/final.odb"; exit 1; }; \
	stamp=$$$$(cat $(call level_dir,$(1))/final.odb scripts/fill_parasitics.tcl | md5sum); \
	if [ -s $$@ ] && [ "$$$$stamp" = "$$$$(cat $$@.md5 2>/dev/null)" ]; then exit 0; fi; \
	export FILL_ODB=$(call level_dir,$(1))/final.odb FILL_SPEF=$$@ FILL_MODE=$(2) THREADS=$(CHECK_THREADS) \
	  RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules; \
	$$(call run_layout,scripts/fill_parasitics.tcl,$$(@D)/$(1).log) && echo "$$$$stamp" > $$@.md5

$(foreach corner,$(CHECK_CORNERS),$(call fill_spef,$(1),$(corner),$(2))): $(FILL_CHECKS)/$(2)/parasitics/%/$(1).spef: \
	$(FILL_CHECKS)/$(2)/parasitics/$(1).spef scripts/corner_spef.tcl
	@mkdir -p $$(@D)
	@tclsh scripts/corner_spef.tcl $$< $$@ $$* $$(PARASITICS_SCALE_$$*)
endef
$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(foreach mode,$(FILL_MODES),$(eval $(call fill_parasitics_rules,$(level),$(mode)))))

.PHONY: check-fill-timing
check-fill-timing: $(foreach mode,$(FILL_MODES),$(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(foreach corner,$(CHECK_CORNERS),$(call fill_spef,$(level),$(corner),$(mode)))))
	@failed=0; for mode in $(FILL_MODES); do echo "layout tool's extraction, $$mode fill:"; \
	  $(MAKE) --no-print-directory check-flat-timing check-clocks CHECKS=$(FILL_CHECKS)/$$mode \
	    $(foreach level,$(CHECK_PARTITION) $(CHECK_TOP),$(foreach corner,$(CHECK_CORNERS),SPEF_$(level)_$(corner)=$(FILL_CHECKS)/$$mode/parasitics/$(corner)/$(level).spef)) \
	    || failed=$$((failed + 1)); done; \
	exit $$failed

# The fill extraction on a layout without fill, where it must fail
.PHONY: check-fill-timing-negative
check-fill-timing-negative:
	@mkdir -p $(FILL_CHECKS)/negative
	@export FILL_ODB=$(BUILD)/$(CHECK_PARTITION)/place.odb FILL_SPEF=$(FILL_CHECKS)/negative/place.spef FILL_MODE=with \
	  THREADS=$(CHECK_THREADS) RCX_RULES=$(PLATFORM_DIR)/IHP_rcx_patterns.rules; \
	if $(call run_layout,scripts/fill_parasitics.tcl,$(FILL_CHECKS)/negative/place.log) > /dev/null; then \
	  echo "fill extraction passed a layout without fill"; exit 1; fi; \
	grep -q 'no fill shapes' $(FILL_CHECKS)/negative/place.log || { echo "fill extraction failed for another reason"; exit 1; }; \
	echo "fill extraction failed on a layout without fill, as it must"

# Committed copies of the generated reports. The checks write each report in the build folder, and only this
# target copies them into doc/generated.
GENERATED_CROSSING_REPORT ?= doc/generated/crossing_report.rst
GENERATED_PIN_ORDER ?= doc/generated/pin_order.rst
GENERATED_REPORTS = $(CROSSING_REPORT):$(GENERATED_CROSSING_REPORT) $(PIN_ORDER):$(GENERATED_PIN_ORDER)

doc-generated: check-crossing-report pin-order
	@for pair in $(GENERATED_REPORTS); do cp $${pair%%:*} $${pair#*:} && echo "wrote $${pair#*:}"; done

# Each committed report against the one built from this layout; only run names may differ. The crossing report
# is read as the clock group of make checks left it, and a missing one fails.
check-generated: pin-order
	@failed=0; for pair in $(GENERATED_REPORTS); do \
	  python3 scripts/compare_generated.py $${pair%%:*} $${pair#*:} || failed=$$((failed + 1)); done; \
	exit $$failed

# The comparison on a committed report with one row changed, and on a missing built report
check-generated-negative: check-crossing-report
	@mkdir -p $(NEGATIVE_DIR)/generated
	@sed '0,/^   \* - /s/^   \* - \(.*\)$$/   * - changed \1/' doc/generated/crossing_report.rst \
	  > $(NEGATIVE_DIR)/generated/changed_row.rst
	@bad=0; \
	for case in "changed_row:$(CROSSING_REPORT):$(NEGATIVE_DIR)/generated/changed_row.rst:differs from" \
	    "missing:$(NEGATIVE_DIR)/generated/none.rst:doc/generated/crossing_report.rst:cannot read"; do \
	  name=$${case%%:*}; rest=$${case#*:}; built=$${rest%%:*}; rest=$${rest#*:}; committed=$${rest%%:*}; \
	  reason=$${rest#*:}; output=$$(python3 scripts/compare_generated.py $$built $$committed); status=$$?; \
	  $(call expect_failure_output,generated $$name,$$reason) \
	done; \
	if [ $$bad -ne 0 ]; then echo "FAIL generated negative tests"; exit 1; fi; \
	echo "PASS generated negative tests: a changed row and a missing report both failed"
