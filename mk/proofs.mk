# Formal proofs of mutants that no test can catch, with their outputs in build/proofs

.PHONY: check-proofs check-proofs-negative

PROOFS := $(BUILD)/proofs
PROOF_RTL_DIR ?= $(RTL_DIR)

# Copy of one source with patches applied. $(1) folder, $(2) file, $(3) patches
define proof_copy
rm -rf $(1) && mkdir -p $(1)/rtl && cp $(PROOF_RTL_DIR)/$(2) $(1)/rtl/ && \
for patch in $(3); do \
  patch -p1 --batch --forward --no-backup-if-mismatch -d $(1) < $$patch > $(1)/patch.log 2>&1 \
    || { cat $(1)/patch.log; echo "FAIL proof: $$patch does not apply to $(2)"; exit 1; }; \
done
endef

# One proof, with its log beside its folder. $(1) name, $(2) sby file, $(3) task
define proof_run
start=$$SECONDS; \
PROOF_RTL=$(PROOF_RTL_DIR) PROOF_COPIES=$(PROOFS)/$(1) PROOF_FORMAL=formal \
  sby -f -d $(PROOFS)/$(1)/run formal/$(2) $(3) > $(PROOFS)/$(1).log 2>&1; \
status=$$?; seconds=$$((SECONDS - start))
endef

# A proof must end in PASS. A failure, time-out or error, or a log without the result line, fails the check.
# $(1) name, $(2) what it proves
define proof_pass
if [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(PROOFS)/$(1).log; then \
  echo "PASS proof $(1) in $$seconds s: $(2)"; \
else \
  echo "FAIL proof $(1) in $$seconds s: $$(grep -m1 -o 'DONE (.*' $(PROOFS)/$(1).log || echo 'no result in the log')"; \
  bad=$$((bad + 1)); \
fi;
endef

check-proofs:
	@mkdir -p $(PROOFS)
	@bad=0; \
	$(call proof_copy,$(PROOFS)/timeout_reset/reference,rx_read.sv,); \
	$(call proof_copy,$(PROOFS)/timeout_reset/mutant,rx_read.sv,formal/timeout_enabled_no_reset.patch); \
	$(call proof_run,timeout_reset,timeout_reset.sby,); \
	$(call proof_pass,timeout_reset,rx_read with timeout_enabled never reset is equal to rx_read) \
	$(call proof_copy,$(PROOFS)/timer_over_reset/reference,rx_read.sv,); \
	$(call proof_copy,$(PROOFS)/timer_over_reset/mutant,rx_read.sv,formal/timer_over_no_reset.patch); \
	$(call proof_run,timer_over_reset,timer_over_reset.sby,); \
	$(call proof_pass,timer_over_reset,rx_read with timer_over never reset is equal to rx_read at its ports and registers) \
	$(call proof_copy,$(PROOFS)/writer_flags/writer,rx_link.sv,); \
	$(call proof_run,writer_flags,writer_flags.sby,); \
	$(call proof_pass,writer_flags,the receive link writes no IDLE or RESERVED flag into the buffer) \
	$(call proof_copy,$(PROOFS)/body_flag/reference,rx_read.sv,); \
	$(call proof_copy,$(PROOFS)/body_flag/mutant,rx_read.sv,formal/body_tail_stuck.patch); \
	$(call proof_run,body_flag,body_flag.sby,writer_rule); \
	$(call proof_pass,body_flag,rx_read with the body decode's TAIL term stuck at 1 is equal to rx_read on the flags written) \
	if [ $$bad -ne 0 ]; then echo "FAIL proofs: $$bad of 4 did not pass"; exit 1; fi; \
	echo "PASS proofs: 4 of 4"

# The same proofs on wrong copies and without the writer's rule, where each must fail
PROOFS_NEGATIVE := $(PROOFS)/negative

check-proofs-negative:
	@mkdir -p $(PROOFS_NEGATIVE)
	@bad=0; \
	echo "timeout_enabled proof on copies whose timeout fires in the reset cycle"; \
	$(call proof_copy,$(PROOFS_NEGATIVE)/timeout_reset/reference,rx_read.sv,formal/timeout_fires_after_reset.patch); \
	$(call proof_copy,$(PROOFS_NEGATIVE)/timeout_reset/mutant,rx_read.sv,formal/timeout_enabled_no_reset.patch formal/timeout_fires_after_reset.patch); \
	$(call proof_run,negative/timeout_reset,timeout_reset.sby,); \
	$(call expect_failure,timeout_enabled proof,$(PROOFS_NEGATIVE)/timeout_reset.log,DONE (FAIL$(comma) rc=2)) \
	echo "timer_over proof on a copy whose timer_over is stuck at 1"; \
	$(call proof_copy,$(PROOFS_NEGATIVE)/timer_over_reset/reference,rx_read.sv,); \
	$(call proof_copy,$(PROOFS_NEGATIVE)/timer_over_reset/mutant,rx_read.sv,formal/timer_over_stuck.patch); \
	$(call proof_run,negative/timer_over_reset,timer_over_reset.sby,); \
	$(call expect_failure,timer_over proof,$(PROOFS_NEGATIVE)/timer_over_reset.log,DONE (FAIL$(comma) rc=2)) \
	echo "writer proof on a receive link that stores RESERVED words"; \
	$(call proof_copy,$(PROOFS_NEGATIVE)/writer_flags/writer,rx_link.sv,formal/writer_keeps_reserved.patch); \
	$(call proof_run,negative/writer_flags,writer_flags.sby,); \
	$(call expect_failure,writer proof,$(PROOFS_NEGATIVE)/writer_flags.log,failed assertion rx_link_check.stored_flag_known) \
	echo "body decode proof with every flag free"; \
	$(call proof_copy,$(PROOFS_NEGATIVE)/body_flag/reference,rx_read.sv,); \
	$(call proof_copy,$(PROOFS_NEGATIVE)/body_flag/mutant,rx_read.sv,formal/body_tail_stuck.patch); \
	$(call proof_run,negative/body_flag,body_flag.sby,no_rule); \
	$(call expect_failure,body decode proof,$(PROOFS_NEGATIVE)/body_flag.log,DONE (FAIL$(comma) rc=2)) \
	if [ $$bad -ne 0 ]; then echo "FAIL proofs negative: $$bad proofs passed or failed otherwise than they must"; exit 1; fi; \
	echo "PASS proofs negative: each proof failed on its wrong input"
