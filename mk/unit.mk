# Checks of single modules, with their outputs in build/checks

.PHONY: check-counter-wrap check-counter-wrap-negative

COUNTER_WRAP_DIR := $(CHECKS)/counter_wrap
COUNTER_WRAP_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
COUNTER_WRAP_BENCH := tb/counter_bank_wrap_tb.sv
counter_wrap_sources = $(addprefix $(1)/,kuskokwim_pkg.sv sync_2ff.sv clock_gate.sv counter_bank.sv)

# Counter wrap and saturation, of the sources in COUNTER_WRAP_RTL_DIR; a revision that leaves the counter bank as it
# is names its own copy
COUNTER_WRAP_RTL_DIR ?= $(RTL_DIR)

check-counter-wrap:
	@$(call counter_wrap_check,$(call counter_wrap_sources,$(COUNTER_WRAP_RTL_DIR)),$(COUNTER_WRAP_MODELS),$(COUNTER_WRAP_BENCH),$(COUNTER_WRAP_DIR))

# The same check on counter bank copies with the two kinds of counter swapped in behaviour
COUNTER_WRAP_NEGATIVE := $(COUNTER_WRAP_DIR)/negative

# $(1) case, $(2) copy script, $(3) what the copy does, $(4) failure the check must show
define counter_wrap_negative
echo "counter wrap check of a counter bank whose $(3)"; \
sh tests/cases/$(2) $(RTL_DIR) $(COUNTER_WRAP_NEGATIVE)/$(1)/rtl || { echo "FAIL $(2): no broken copy"; exit 1; }; \
( $(call counter_wrap_check,$(call counter_wrap_sources,$(COUNTER_WRAP_NEGATIVE)/$(1)/rtl),$(COUNTER_WRAP_MODELS),$(COUNTER_WRAP_BENCH),$(COUNTER_WRAP_NEGATIVE)/$(1)) ) \
  > $(COUNTER_WRAP_NEGATIVE)/$(1).log 2>&1; \
status=$$?; $(call expect_failure,counter wrap $(1),$(COUNTER_WRAP_NEGATIVE)/$(1).log,$(4))
endef

check-counter-wrap-negative:
	@rm -rf $(COUNTER_WRAP_NEGATIVE) && mkdir -p $(COUNTER_WRAP_NEGATIVE)
	@bad=0; \
	$(call counter_wrap_negative,saturating,saturating_packet_counters.sh,32-bit counters saturate,RX_PACKETS of port 0 after event 3 read 0xffffffff$(comma) expected 0x00000000) \
	$(call counter_wrap_negative,wrapping,wrapping_error_counters.sh,16-bit counters wrap,CRC_ERRORS of port 0 after event 3 read 0x00000000$(comma) expected 0x0000ffff) \
	if [ $$bad -ne 0 ]; then echo "FAIL counter wrap negative: $$bad copies were not caught as they must be"; exit 1; fi; \
	echo "PASS counter wrap negative: the check failed on both broken copies"
