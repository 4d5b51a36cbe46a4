# own checks on the flows' products: SLVT share, bank utilization, bump feed points, and all of
# them together; include after tools/checks.mk

SLVT_LIMIT ?= 35
VT_SHARE = $(PYTHON) scripts/vt_share.py eca_bank=$(BANK_BUILD)/final.v eca=$(ECA_BUILD)/final.v

# placed bank with its scan flops, 52% within 2 points
UTILIZATION_TARGET ?= 52
UTILIZATION_TOLERANCE ?= 2
UTILIZATION = $(PYTHON) scripts/utilization.py --def $(BANK_BUILD)/10_placed.def \
  --lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# the top's IR-drop feed points are the generated bump pads
BUMP_SOURCES = $(PYTHON) scripts/bump_sources.py check

.PHONY: own-checks vt-share vt-share-bad utilization utilization-bad bump-sources bump-sources-bad

vt-share:
	$(VT_SHARE) --max-slvt $(SLVT_LIMIT)

vt-share-bad:
	! $(VT_SHARE) --max-slvt 5

utilization:
	$(UTILIZATION) --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

utilization-bad:
	! $(UTILIZATION) --target 46 --tolerance 2

bump-sources:
	$(BUMP_SOURCES) signoff/eca_common.toml

bump-sources-bad:
	! $(BUMP_SOURCES) tests/cases/eca_point_sources.toml

# every check runs, and the target fails if any failed
OWN_CHECKS = scan-flush-bank scan-flush-eca reset-x vt-share utilization bump-sources spare-cells

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: pass"
