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

# The RTL repairs undone, one patch at a time, on a copy of the RTL: each run that stands for a repair must fail there
# with its own message. $(1) patch in eco/before_repair that undoes the repair, $(2) run,
# $(3) and $(4) the failures that the run must report
BEFORE_REPAIR := $(BUILD)/before_repair

define before_repair_case
rm -rf $(BEFORE_REPAIR)/$(1) && mkdir -p $(BEFORE_REPAIR)/$(1)/src && cp -r rtl tb $(BEFORE_REPAIR)/$(1)/src/; \
if ! patch -p1 --batch --forward --no-backup-if-mismatch -d $(BEFORE_REPAIR)/$(1)/src < eco/before_repair/$(1).patch \
  > $(BEFORE_REPAIR)/$(1)/patch.log 2>&1; then echo "NEGATIVE $(1): the patch does not apply"; bad=$$((bad + 1)); \
else \
  $(call top_bench_run,$(addprefix $(BEFORE_REPAIR)/$(1)/src/,$(RTL) $(FRES_RULE_BENCH)),$(KIT_CELL_MODELS),+test=$(2),$(BEFORE_REPAIR)/$(1)/bench); \
  status=$$?; log=$(BEFORE_REPAIR)/$(1)/bench/run.log; missing=""; \
  for pattern in '$(3)' $(if $(4),'$(4)'); do grep -q -- "$$pattern" $$log || missing="$$pattern"; done; \
  if [ $$status -eq 0 ]; then echo "NEGATIVE $(1): the $(2) run passed with the repair undone"; bad=$$((bad + 1)); \
  elif [ -n "$$missing" ]; then echo "NEGATIVE $(1): the $(2) run failed, but not with: $$missing"; bad=$$((bad + 1)); \
  else echo "negative $(1): the $(2) run failed as it must: $$(grep -m1 -- '$(3)' $$log | cut -c1-150) ($$(grep -m1 'checks failed' $$log))"; fi; \
fi;
endef

.PHONY: bench-negative-repairs
bench-negative-repairs:
	@bad=0; \
	$(call before_repair_case,tx_port,long_discard,^BENCH FAIL long discard at a stopped output: output 1 sent 0 FRES,^BENCH FAIL running discard .*: 0 FRES) \
	$(call before_repair_case,rx_read,lowered_timeout,^BENCH FAIL timeout [0-9]* lowered to [0-9]* after [0-9]* cycles of waiting: the packet to output 2 did not leave) \
	$(call before_repair_case,allocator,reset_order,^BENCH FAIL requests after a pulse of rst_n at output 2: packet 0 came from input 1) \
	if [ $$bad -ne 0 ]; then echo "FAIL bench negative repairs: $$bad of 3 cases did not fail as they must"; exit 1; fi; \
	echo "PASS bench negative repairs: each run failed with its repair undone"

# White-box run of the testbench: the sign-off's bench must not reach inside the design, so the checks bound to every
# SRAM macro and every reset synchronizer run here, on the RTL, in the core reset run, whose resets and traffic reach
# both.
BOUND := $(BUILD)/bound
BOUND_FILES := tb/sram_write_clock_check.sv tb/reset_sync_check.sv tb/bound_checks.sv
BOUND_PLUSARGS := +test=reset_core +bound_checks

# $(1) sources folder, $(2) run folder
define bound_run
$(call top_bench_run,$(addprefix $(1)/,$(RTL)) $(FRES_RULE_BENCH) $(BOUND_FILES),$(KIT_CELL_MODELS),$(BOUND_PLUSARGS),$(2))
endef

.PHONY: check-bound check-bound-negative
check-bound:
	@$(call bound_run,.,$(BOUND)/design); status=$$?; log=$(BOUND)/design/run.log; \
	grep -m3 -E '^BENCH (PASS|FAIL)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then echo "FAIL bound checks: see $$log"; exit 1; fi; \
	echo "PASS bound checks: SRAM write clocks and reset synchronizers in the reset_core run"

# Each bound check on a copy of the RTL with the fault that it stands for, where it must fail with its own message:
# every SRAM's write clock inverted, and the first flop of every reset synchronizer without its reset
check-bound-negative:
	@bad=0; \
	for fault in sram_clock reset_meta; do \
	  rm -rf $(BOUND)/$$fault && mkdir -p $(BOUND)/$$fault/src && cp -r rtl $(BOUND)/$$fault/src/; \
	  case $$fault in \
	    sram_clock) sed -i 's/\.A_CLK      (clk_write)/.A_CLK      (!clk_write)/' $(BOUND)/$$fault/src/rtl/sram_2p_256x32.sv; \
	      reason='the write clock is';; \
	    reset_meta) sed -i '/if (!rst_n_in) begin/,/end else begin/s/meta <= 1.b0;//' $(BOUND)/$$fault/src/rtl/reset_sync.sv; \
	      reason='reset synchronizer';; \
	  esac; \
	  if cmp -s rtl/sram_2p_256x32.sv $(BOUND)/$$fault/src/rtl/sram_2p_256x32.sv && cmp -s rtl/reset_sync.sv $(BOUND)/$$fault/src/rtl/reset_sync.sv; then \
	    echo "NEGATIVE bound $$fault: the fault was not made"; bad=$$((bad + 1)); continue; fi; \
	  $(call bound_run,$(BOUND)/$$fault/src,$(BOUND)/$$fault/run); status=$$?; log=$(BOUND)/$$fault/run/run.log; \
	  if [ $$status -eq 0 ]; then echo "NEGATIVE bound $$fault: the run passed"; bad=$$((bad + 1)); \
	  elif ! grep -q "$$reason" $$log; then echo "NEGATIVE bound $$fault: failed, but not with: $$reason"; bad=$$((bad + 1)); \
	  else echo "negative bound $$fault: failed as it must: $$(grep -m1 "$$reason" $$log)"; fi; \
	done; \
	if [ $$bad -ne 0 ]; then echo "FAIL bound negative tests"; exit 1; fi; \
	echo "PASS bound negative tests: both faults failed"

# A timeout enabled after a wait longer than the 16-bit count, outside the sign-off's twelve runs for its length
# (66,000 core cycles). Its negative is a copy whose count wraps instead of stopping at its maximum.
LONG_WAIT := $(BUILD)/long_wait

.PHONY: bench-long-wait bench-long-wait-negative
bench-long-wait:
	@$(call top_bench_run,$(RTL) $(FRES_RULE_BENCH),$(KIT_CELL_MODELS),+test=long_wait,$(LONG_WAIT)/design); \
	status=$$?; log=$(LONG_WAIT)/design/run.log; \
	grep -m2 -E '^BENCH (PASS|FAIL)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log; then echo "FAIL long wait: see $$log"; exit 1; fi; \
	echo "PASS long wait: $$(grep -m1 -o 'the packet to output 2 left .*' $$log)"

bench-long-wait-negative:
	@rm -rf $(LONG_WAIT)/wrapping && mkdir -p $(LONG_WAIT)/wrapping/src && cp -r rtl $(LONG_WAIT)/wrapping/src/
	@sed -i "s/if (req_valid && timer != 16'hFFFF) begin/if (req_valid) begin/" $(LONG_WAIT)/wrapping/src/rtl/rx_read.sv
	@if cmp -s rtl/rx_read.sv $(LONG_WAIT)/wrapping/src/rtl/rx_read.sv; then echo "NEGATIVE long wait: the fault was not made"; exit 1; fi
	@$(call top_bench_run,$(addprefix $(LONG_WAIT)/wrapping/src/,$(RTL)) $(FRES_RULE_BENCH),$(KIT_CELL_MODELS),+test=long_wait,$(LONG_WAIT)/wrapping/run); \
	status=$$?; log=$(LONG_WAIT)/wrapping/run/run.log; \
	if [ $$status -eq 0 ]; then echo "NEGATIVE long wait: the run passed with a wrapping count"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL timeout 0 lowered to 1000 after 66000 cycles of waiting: the packet to output 2 did not leave' $$log; then \
	  echo "NEGATIVE long wait: failed, but not on the late discard"; exit 1; fi; \
	echo "negative long wait: failed as it must with a wrapping count: $$(grep -m1 '^BENCH FAIL' $$log | cut -c1-150)"

# White-box run of the presetn_cut test. tb/presetn_cut_force.sv keeps named flops at their old values at the edge
# where presetn cuts a transfer, and disturbs the core's capture of a push at the edge before presetn falls, standing
# for flops that resolve apart in a capture window, which no RTL simulation shows. Revision 2's and the grade's checks
# run it on revision 2's sources, the grade's at its period.
PRESETN_CUT_FORCE := tb/presetn_cut_force.sv
PRESETN_CUT_SOURCES ?= .
PRESETN_CUT_PLUSARGS ?=

# $(1) sources folder, $(2) run folder, $(3) defines, $(4) plusargs
define presetn_cut_run
$(call top_bench_run,$(addprefix $(1)/,$(RTL) $(FRES_RULE_BENCH)) $(3) $(PRESETN_CUT_FORCE),$(KIT_CELL_MODELS),+test=presetn_cut $(PRESETN_CUT_PLUSARGS) $(4),$(2))
endef

.PHONY: check-presetn-cut check-presetn-cut-negative
check-presetn-cut:
	@$(call presetn_cut_run,$(PRESETN_CUT_SOURCES),$(CHECKS)/presetn_cut/design,,); status=$$?; \
	log=$(CHECKS)/presetn_cut/design/run.log; \
	grep -m3 -E '^BENCH (PASS|FAIL)' $$log; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || [ "$$(grep -c '] presetn cut: ' $$log)" != 9 ]; then \
	  echo "FAIL presetn cut: see $$log"; exit 1; fi; \
	echo "PASS presetn cut: 9 cases answered after the release with the defaults, the core on written values and defaults only"

# The white-box run on copies of the RTL with the repairs undone: presetn_cut gives back the APB registers and counter
# bank of release 1.5, where a handshake whose flops took a cut transfer apart never agrees again and the core loads
# a mixed timeout; presetn_crossing those of release 1.4, where the core keeps a capture that presetn disturbed, so
# the capture case forces its copy itself. Neither has a capture register, so both name cfg_timeout for it.
PRESETN_CUT_NEGATIVE := $(CHECKS)/presetn_cut_negative

# $(1) patch, $(2) case, $(3) defines, $(4) failure that the run must report
define presetn_cut_case
rm -rf $(PRESETN_CUT_NEGATIVE)/$(1)_$(2) && mkdir -p $(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/src && cp -r rtl tb $(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/src/; \
if ! patch -p1 --batch --forward --no-backup-if-mismatch -d $(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/src < eco/before_repair/$(1).patch \
  > $(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/patch.log 2>&1; then echo "NEGATIVE presetn cut $(1) $(2): the patch does not apply"; bad=$$((bad + 1)); \
else \
  $(call presetn_cut_run,$(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/src,$(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/run,$(3),+cut_case=$(2)); \
  status=$$?; log=$(PRESETN_CUT_NEGATIVE)/$(1)_$(2)/run/run.log; \
  if [ $$status -eq 0 ]; then echo "NEGATIVE presetn cut $(1) $(2): the run passed with the repair undone"; bad=$$((bad + 1)); \
  elif ! grep -q -- '$(4)' $$log; then echo "NEGATIVE presetn cut $(1) $(2): failed, but not with: $(4)"; bad=$$((bad + 1)); \
  else echo "negative presetn cut $(1) $(2): failed as it must: $$(grep -m1 -- '$(4)' $$log | cut -c1-150)"; fi; \
fi;
endef

check-presetn-cut-negative:
	@bad=0; \
	$(call presetn_cut_case,presetn_cut,write_toggle,+define+CORE_CAPTURE=cfg_timeout,^BENCH FAIL presetn cut write_toggle: the core runs on timeout 244 for port 0) \
	$(call presetn_cut_case,presetn_cut,write_sent,+define+CORE_CAPTURE=cfg_timeout,^BENCH FAIL APB: no pready within 64 cycles of an access to 0x000) \
	$(call presetn_cut_case,presetn_cut,read_toggle,+define+CORE_CAPTURE=cfg_timeout,^BENCH FAIL APB: no pready within 64 cycles of an access to 0x000) \
	$(call presetn_cut_case,presetn_cut,read_sent,+define+CORE_CAPTURE=cfg_timeout,^BENCH FAIL APB: no pready within 64 cycles of an access to 0x000) \
	$(call presetn_cut_case,presetn_crossing,capture,+define+CORE_CAPTURE=cfg_timeout,^BENCH FAIL presetn cut capture: the core runs on timeout 4340 for port 0) \
	if [ $$bad -ne 0 ]; then echo "FAIL presetn cut negative: $$bad of 5 cases did not fail as they must"; exit 1; fi; \
	echo "PASS presetn cut negative: each case failed with its repair undone"
