# Tool variables and the commands that run them

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Stage timer: appends the stage's wall time to the level's times.txt
timed = (start=$$(date +%s); $(2); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(dir $(3))times.txt; exit $$status)

# Synthesis of level $(1) into $(2), the settings in SYNTH_* variables of the recipe
synthesize = $(call timed,synth,$(GATESYN) tools/synth.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; },$(2))

# Layout stage: script $(1), log $(2)
run_layout = $(call timed,$(basename $(notdir $(2))),$(LAYPNR) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; },$(2))

# Equivalence of the last netlist with the RTL, in folder $(1) (a real path, not through the build link)
# for level $(2): reference from RTL $(3) with libraries $(4), black boxes $(5), netlist $(6), clocks $(7),
# scan stages $(8), resets $(9). Scan outputs come off both sides and scan enable is held low, so the proof covers
# the functional mode; with several clocks the pulse and crossing rule is off. The proof starts from the resets.
# An X of the RTL may take any value: the staging FIFO's read index points past its 12 entries only for pointer
# values that reset and the pointer logic never reach, where the RTL reads X.
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(GATESYN) ref --top $(2) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
		--remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1
	tools/remove_scan_outputs.tcl $(2) $(6) $(1)/in/net.v
	cp -r $(8) $(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(realpath $(4))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {$(subst |, ,$(subst $(space),$(comma) ,$(foreach reset,$(9),$(reset):|0)))}"; \
	  echo "reset_cycles: 4"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $(1) && $(call timed,eqcheck,$(EQCHECK) --config job.yaml > eqcheck.log 2>&1,$(1)/../logs/eqcheck.log); \
		status=$$?; tail -5 eqcheck.log; echo "equivalence exit code $$status (only 0 passes)"; exit $$status
endef

EQCHECK_WALL_S ?= 3600
comma := ,
empty :=
space := $(empty) $(empty)

# CI checks of a flow through placement: logs in $(1), reports in $(2)
# The timer warns of every object that a constraint names and the design lacks, of a list that a
# constraint partly or wholly leaves out, and of a constraint left with nothing to act on. The stage's
# report of unconstrained endpoints and unclocked registers is empty when clean, and the flow's own
# reports count illegal macros and unconnected supplies. A missing report is a finding too.
define check_flow_logs
	@findings=0; \
	for pattern in '^\[WARNING STA-[0-9]*\] .* not found' 'does nothing: one of its lists is empty' \
	               'is left out: it is of the kind'; do \
	  hits=$$(grep -h -- "$$pattern" $(1)/*.log | sort -u); \
	  if [ -n "$$hits" ]; then echo "$$hits"; findings=$$((findings + $$(echo "$$hits" | wc -l))); fi; \
	done; \
	if [ ! -e $(2)/place_unconstrained.rpt ]; then echo "missing $(2)/place_unconstrained.rpt"; findings=$$((findings + 1)); \
	elif [ -s $(2)/place_unconstrained.rpt ]; then cat $(2)/place_unconstrained.rpt; \
	  findings=$$((findings + $$(grep -c '^Warning' $(2)/place_unconstrained.rpt))); fi; \
	for kind in 'illegal macro' 'unconnected supply'; do \
	  count=$$(cat $(2)/place_macros.rpt $(2)/place_supplies.rpt 2>/dev/null | sed -n "s/^$$kind count: //p"); \
	  if [ -z "$$count" ]; then echo "no count of $$kind in $(2)"; findings=$$((findings + 1)); \
	  elif [ "$$count" != 0 ]; then grep -h "^$$kind:" $(2)/place_macros.rpt $(2)/place_supplies.rpt; \
	    findings=$$((findings + count)); fi; \
	done; \
	if [ $$findings -ne 0 ]; then echo "CI FLOW CHECK FAILED: $$findings finding(s)"; exit 1; fi; \
	echo "CI flow check passed: no unmatched constraint, unconstrained endpoint, illegal macro or unconnected supply"
endef
