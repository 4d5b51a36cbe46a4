# gates for continuous integration on the placed bank

LAYPNR_CI = laypnr -exit -no_init -threads 4
UNMATCHED = STA-0363|STA-0366|STA-0372|STA-0473

# $(call bank_gate,SDC,LOG): unconstrained endpoints, unclocked registers, supplies, macros,
# cell legality, and constraints that match nothing
define bank_gate
	BANK_SDC=$(1) $(LAYPNR_CI) -log $(2) flow/bank/check_placed.tcl > /dev/null 2>&1 \
	  && ! grep -qE '$(UNMATCHED)' $(2) \
	  && grep -q 'placed bank check: 0 faults' $(2)
endef

.PHONY: bank-gate bank-gate-bad

bank-gate: $(BANK_BUILD)/10_placed.odb
	@if $(call bank_gate,$(BANK_SDC),$(BANK_BUILD)/gate.log); then \
	  echo "bank gate: pass"; \
	else \
	  grep -E 'FAULT|Error|$(UNMATCHED)' $(BANK_BUILD)/gate.log; echo "bank gate: FAIL"; exit 1; \
	fi

# the gate must fail on each bad constraint file
bank-gate-bad: $(BANK_BUILD)/10_placed.odb
	@for sdc in tests/cases/eca_bank_unmatched.sdc tests/cases/eca_bank_unclocked.sdc; do \
	  if $(call bank_gate,$$sdc,$(BANK_BUILD)/gate_bad.log); then \
	    echo "bank gate passed on $$sdc"; exit 1; \
	  fi; \
	  echo "bank gate fails on $$sdc as it must"; \
	done
