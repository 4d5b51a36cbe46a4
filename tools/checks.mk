# own checks that simulate: scan flush of both routed levels and reset from X
# poppy simulates in four states from X (no -initreg)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BANK_BUILD ?= build/eca_bank
ECA_BUILD ?= build/eca
PYTHON ?= python3
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_SIM = poppy sim --cache $(CHECKS_BUILD)/sim_cache --build-threads $(CHECKS_THREADS) --threads 1

# the checks read the flows' products and fail where one is missing; they never rebuild them
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --simulator "$(CHECKS_SIM)" --lib-dir $(PLATFORM_DIR)/lib/NLDM
CHECK_SCAN_BANK = $(SCAN_FLUSH) bank --netlist $(BANK_BUILD)/final.v --work $(CHECKS_BUILD)/scan_bank
CHECK_SCAN_ECA = $(SCAN_FLUSH) eca --netlist $(ECA_BUILD)/final.v --bank-netlist $(BANK_BUILD)/final.v \
  --work $(CHECKS_BUILD)/scan_eca

RESET_X = $(PYTHON) scripts/reset_x.py --simulator "$(CHECKS_SIM)"
CHECK_RESET_X = $(RESET_X) check --work $(CHECKS_BUILD)/reset_x

.PHONY: scan-flush scan-flush-bank scan-flush-eca scan-flush-bad reset-x reset-x-bad

scan-flush-bank:
	$(CHECK_SCAN_BANK)

scan-flush-eca:
	$(CHECK_SCAN_ECA)

scan-flush: scan-flush-bank scan-flush-eca

# a copy of the bank with one flop's scan input moved onto another chain must fail
scan-flush-bad:
	@mkdir -p $(CHECKS_BUILD)/scan_bad
	$(SCAN_FLUSH) break --netlist $(BANK_BUILD)/final.v --work $(CHECKS_BUILD)/scan_bad \
	  --out $(CHECKS_BUILD)/scan_bad/eca_bank_broken.v
	! $(SCAN_FLUSH) bank --netlist $(CHECKS_BUILD)/scan_bad/eca_bank_broken.v --work $(CHECKS_BUILD)/scan_bad

reset-x:
	$(CHECK_RESET_X)

# a copy of the RTL without the reset of the banks' out_done must fail, and name out_done
reset-x-bad:
	$(RESET_X) break --out $(CHECKS_BUILD)/reset_x_bad/rtl --file rtl/bank/eca_bank_control.sv --register out_done
	@$(RESET_X) check --root $(CHECKS_BUILD)/reset_x_bad/rtl --work $(CHECKS_BUILD)/reset_x_bad \
	  > $(CHECKS_BUILD)/reset_x_bad/check.log; status=$$?; cat $(CHECKS_BUILD)/reset_x_bad/check.log; \
	  test $$status -ne 0 && grep -q 'out_done unknown' $(CHECKS_BUILD)/reset_x_bad/check.log

# spare cells of both routed levels; a database from before their insertion must fail
SPARE_CELLS = $(or $(PNR),laypnr) -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/spare_cells.tcl

.PHONY: spare-cells spare-cells-bad

spare-cells:
	DB=$(BANK_BUILD)/final.odb $(SPARE_CELLS) && DB=$(ECA_BUILD)/final.odb $(SPARE_CELLS)

spare-cells-bad:
	! DB=$(BANK_BUILD)/9_repair.odb $(SPARE_CELLS)
