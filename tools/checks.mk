# Simulator runs of the project's own checks, included by mk/checks.mk

# Four-state reset check of the RTL top, from sources $(1), kit models $(2) and testbench $(3) in
# folder $(4). The simulator exits non-zero on an error or a failed assertion, so only its exit code 0
# together with the bench's PASS line passes.
define reset_x_check
	@mkdir -p $(4)
	@{ echo "+define+FUNCTIONAL"; for file in $(1) $(2) $(3); do echo $$file; done; } > $(4)/files.f
	@$(POPPY) sim -f $(4)/files.f --top reset_x_tb --seed $(RESET_X_SEED) --threads 4 --build-threads 4 > $(4)/run.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) reset X check|is unknown|ProcAssertFail' $(4)/run.log | head -12; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS reset X check' $(4)/run.log; then \
	  echo "FAIL reset X check: simulator exit code $$status, see $(4)/run.log"; exit 1; fi
endef

RESET_X_SEED ?= 1

# Directed simulation of the counter bank alone, from sources $(1), kit models $(2) and testbench $(3) in
# folder $(4). It is one shell command, so that a negative test can run it and read its status. As above,
# only exit code 0 together with the bench's PASS line passes.
define counter_wrap_check
mkdir -p $(4); \
{ echo "+define+FUNCTIONAL"; for file in $(1) $(2) $(3); do echo $$file; done; } > $(4)/files.f; \
$(POPPY) sim -f $(4)/files.f --top counter_bank_wrap_tb --seed $(COUNTER_WRAP_SEED) --threads 2 --build-threads 2 \
  > $(4)/run.log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) counter wrap|^ERROR' $(4)/run.log | head -12; \
if [ $$status -ne 0 ] || ! grep -q '^PASS counter wrap' $(4)/run.log; then \
  echo "FAIL counter wrap: simulator exit code $$status, see $(4)/run.log"; exit 1; fi
endef

COUNTER_WRAP_SEED ?= 1

# Run of the top's testbench with plusargs $(3), from design and bench sources $(1) and kit models $(2), in folder
# $(4). It is one shell command, whose status is the simulator's, so that a test that must fail can read it.
define top_bench_run
mkdir -p $(4); \
{ echo "+define+FUNCTIONAL"; for file in $(2) $(1); do echo $$file; done; } > $(4)/files.f; \
$(POPPY) sim -f $(4)/files.f --top kuskokwim_xbar_tb --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 $(3) \
  > $(4)/run.log 2>&1
endef
