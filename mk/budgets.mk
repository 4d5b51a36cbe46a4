# bank port budgets
# The top is laid out against a budget view of the bank: the slow view with each budgeted pin's
# setup and clock-to-output set from constraints/bank_budgets.tcl, aiming 30 ps inside each share
# (20 ps kept at sign-off and 10 ps for the change from estimated to extracted wires).
BANK_BUDGET_MARGIN ?= 30
BANK_BUDGET_VIEW = scripts/bank_budget_view.py

$(BANK_VIEWS)/eca_bank_SS.context: $(BANK_VIEWS)/eca_bank_SS.lib ;

$(BANK_VIEWS)/eca_bank_budget_SS.lib: $(BANK_VIEWS)/eca_bank_SS.lib $(BANK_VIEWS)/eca_bank_SS.context \
  $(BANK_BUDGET_VIEW) constraints/bank_budgets.tcl constraints/eca.sdc
	python3 $(BANK_BUDGET_VIEW) view --lib $< --budgets constraints/bank_budgets.tcl \
	  --context $(BANK_VIEWS)/eca_bank_SS.context --sdc constraints/eca.sdc --margin $(BANK_BUDGET_MARGIN) --out $@

bank-views: $(BANK_VIEWS)/eca_bank_budget_SS.lib

.PHONY: bank-budgets bank-budgets-bad

# the bank's sign-off configuration holds the shares of the budget file
bank-budgets:
	python3 $(BANK_BUDGET_VIEW) check --budgets constraints/bank_budgets.tcl --config signoff/eca_bank.toml

bank-budgets-bad:
	@if python3 $(BANK_BUDGET_VIEW) check --budgets constraints/bank_budgets.tcl \
	  --config tests/cases/eca_bank_budget_mismatch.toml; then \
	  echo "bank-budgets-bad: the check passed on a configuration with another share"; exit 1; fi
	@echo "bank-budgets-bad: the check fails on another share, as it must"
