# checks beside sign-off: scan flush of both routed levels, reset from X, SLVT share, bank utilization
# make -f tools/checks.mk own-checks; poppy simulates in four states from X (no -initreg)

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

SLVT_LIMIT ?= 35
VT_SHARE = $(PYTHON) scripts/vt_share.py eca_bank=$(BANK_BUILD)/final.v eca=$(ECA_BUILD)/final.v
CHECK_VT_SHARE = $(VT_SHARE) --max-slvt $(SLVT_LIMIT)

# placed bank with its scan flops, 52% within 2 points
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 2
UTILIZATION = $(PYTHON) scripts/utilization.py --def $(BANK_BUILD)/10_placed.def \
  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CHECK_UTILIZATION = $(UTILIZATION) --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

.PHONY: own-checks scan-flush scan-flush-bank scan-flush-eca scan-flush-bad reset-x reset-x-bad \
  vt-share vt-share-bad utilization utilization-bad bump-sources bump-sources-bad spare-cells spare-cells-bad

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

vt-share:
	$(CHECK_VT_SHARE)

vt-share-bad:
	! $(VT_SHARE) --max-slvt 5

utilization:
	$(CHECK_UTILIZATION)

utilization-bad:
	! $(UTILIZATION) --target 46 --tolerance 2

# the top's IR-drop feed points are the generated bump pads
BUMP_SOURCES = $(PYTHON) scripts/bump_sources.py check
bump-sources:
	$(BUMP_SOURCES) signoff/eca.toml

bump-sources-bad:
	! $(BUMP_SOURCES) tests/cases/eca_point_sources.toml

# spare cells of both routed levels by laypnr; a database from before their insertion must fail
SPARE_CELLS = $(or $(PNR),laypnr) -exit -no_init -no_splash -threads $(CHECKS_THREADS) scripts/spare_cells.tcl
CHECK_SPARES = DB=$(BANK_BUILD)/final.odb $(SPARE_CELLS) && DB=$(ECA_BUILD)/final.odb $(SPARE_CELLS)

spare-cells:
	$(CHECK_SPARES)

spare-cells-bad:
	! DB=$(BANK_BUILD)/9_repair.odb $(SPARE_CELLS)

# every check runs, and the target fails if any failed
own-checks:
	@failed=""; \
	$(CHECK_SCAN_BANK) || failed="$$failed scan-flush-bank"; \
	$(CHECK_SCAN_ECA) || failed="$$failed scan-flush-eca"; \
	$(CHECK_RESET_X) || failed="$$failed reset-x"; \
	$(CHECK_VT_SHARE) || failed="$$failed vt-share"; \
	$(CHECK_UTILIZATION) || failed="$$failed utilization"; \
	$(BUMP_SOURCES) signoff/eca.toml || failed="$$failed bump-sources"; \
	$(CHECK_SPARES) || failed="$$failed spare-cells"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: pass"
