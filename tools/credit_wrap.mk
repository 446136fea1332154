CREDIT_WRAP_DIR := build/credit_wrap
CREDIT_WRAP_TIMEOUT ?= 300
CREDIT_WRAP_BENCH = rtl/mtr_pkg.sv rtl/mtr_port_scheduler.sv tb/mtr_branch_credit_check.sv tests/credit_wrap_tb.sv

# the port input's branch counters beyond configuration rule 3 (tests/credit_wrap_tb.sv); arguments: the counters'
# source, the log. The run passes when the simulator exits 0 and the bench's own checks count no error
credit_wrap_run = \
	timeout $(CREDIT_WRAP_TIMEOUT) poppy sim --timescale 1ns/1ps --top credit_wrap_tb $(1) $(CREDIT_WRAP_BENCH) \
	  > $(2) 2>&1; \
	status=$$?; \
	grep -q "^model and grant checks: 0 errors" $(2) || status=1

$(CREDIT_WRAP_DIR)/rtl.ok: rtl/mtr_port_branch_credit.sv $(CREDIT_WRAP_BENCH) tools/credit_wrap.mk
	@rm -f $@
	@mkdir -p $(CREDIT_WRAP_DIR)
	@$(call credit_wrap_run,rtl/mtr_port_branch_credit.sv,$(CREDIT_WRAP_DIR)/rtl.log); \
	grep -m1 "counters wrapped" $(CREDIT_WRAP_DIR)/rtl.log; \
	if [ $$status -ne 0 ]; then grep -m5 "ERROR" $(CREDIT_WRAP_DIR)/rtl.log; tail -5 $(CREDIT_WRAP_DIR)/rtl.log; exit 1; fi; \
	echo "branch counters beyond rule 3: pass"; \
	touch $@

# each bad input is a one-line change of the counters made by a sed script, which must change exactly one line and
# be rejected with its own message: $(1) the case, $(2) the message expected first
define credit_wrap_case
$(CREDIT_WRAP_DIR)/$(1)_rejected.ok: tests/cases/credit_wrap_$(1).sed rtl/mtr_port_branch_credit.sv \
    $(CREDIT_WRAP_BENCH) tools/credit_wrap.mk
	@rm -f $$@
	@mkdir -p $(CREDIT_WRAP_DIR)
	@sed -f tests/cases/credit_wrap_$(1).sed rtl/mtr_port_branch_credit.sv > $(CREDIT_WRAP_DIR)/$(1).sv; \
	changed=$$$$(diff rtl/mtr_port_branch_credit.sv $(CREDIT_WRAP_DIR)/$(1).sv | grep -c '^>'); \
	if [ "$$$$changed" != 1 ]; then echo "FAIL bad input tests/cases/credit_wrap_$(1).sed changed $$$$changed lines, not 1"; exit 1; fi; \
	$$(call credit_wrap_run,$(CREDIT_WRAP_DIR)/$(1).sv,$(CREDIT_WRAP_DIR)/$(1).log); \
	if [ $$$$status -eq 0 ]; then echo "FAIL bad input tests/cases/credit_wrap_$(1).sed passed"; exit 1; fi; \
	grep -m1 "^ERROR" $(CREDIT_WRAP_DIR)/$(1).log | grep -q "$(2)" || \
	  { echo "FAIL bad input tests/cases/credit_wrap_$(1).sed not rejected on '$(2)'"; grep -m3 "ERROR" $(CREDIT_WRAP_DIR)/$(1).log; \
	    exit 1; }; \
	echo "bad input tests/cases/credit_wrap_$(1).sed rejected as it must be: $$$$(grep -m1 '^ERROR' $(CREDIT_WRAP_DIR)/$(1).log)"; \
	touch $$@
endef
$(eval $(call credit_wrap_case,ignored,granted without a credit))
$(eval $(call credit_wrap_case,kept_zero,nothing was granted))
$(eval $(call credit_wrap_case,taken_wrap,granted without a credit))
$(eval $(call credit_wrap_case,saturates,model 0))
$(eval $(call credit_wrap_case,never_ready,nothing was granted))

.PHONY: credit-wrap
credit-wrap: $(CREDIT_WRAP_DIR)/rtl.ok $(foreach case,ignored kept_zero taken_wrap saturates never_ready,$(CREDIT_WRAP_DIR)/$(case)_rejected.ok)
