# hand-off folder of both levels and the full sign-off; the files come from the rules of tools/*.mk,
# so include this after them

HANDOFF ?= build/handoff
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_JOBS ?= 12

.PHONY: handoff signoff

# pin positions from the routed DEFs
$(HANDOFF_SDC)/eca_pins.csv: $(ECA_BUILD)/final.def scripts/pin_table.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_table.py $< > $@

$(HANDOFF_SDC)/eca_bank_pins.csv: $(BANK_BUILD)/final.def scripts/pin_table.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_table.py $< > $@

# hand-off folder: name in the folder, then the file it is copied from
HANDOFF_FILES = \
  eca.gds:$(ECA_BUILD)/final.gds \
  eca.lef:$(ECA_VIEWS)/eca.lef \
  $(foreach corner,$(ECA_CORNERS),eca_$(corner).lib:$(ECA_VIEWS)/eca_$(corner).lib) \
  eca.v:$(ECA_BUILD)/final.v \
  eca.spef:$(ECA_FLAT)/eca.spef \
  $(foreach mode,$(HANDOFF_MODES),eca_$(mode).sdc:$(HANDOFF_SDC)/eca_$(mode).sdc) \
  eca_pins.csv:$(HANDOFF_SDC)/eca_pins.csv \
  eca_bank.gds:$(BANK_BUILD)/final.gds \
  eca_bank.lef:$(BANK_VIEWS)/eca_bank.lef \
  $(foreach corner,$(BANK_CORNERS),eca_bank_$(corner).lib:$(BANK_VIEWS)/eca_bank_$(corner).lib) \
  eca_bank.v:$(BANK_FINAL_NETLIST) \
  eca_bank.spef:$(ECA_FLAT)/eca_bank.spef \
  $(foreach mode,$(HANDOFF_MODES),eca_bank_$(mode).sdc:$(HANDOFF_SDC)/eca_bank_$(mode).sdc) \
  eca_bank_pins.csv:$(HANDOFF_SDC)/eca_bank_pins.csv \
  eca_bumps.csv:$(ECA_BUILD)/eca_bumps.csv

# supply bump map (rail, centre, pad side), from the generator of the IR-drop feed points
$(ECA_BUILD)/eca_bumps.csv: scripts/bump_sources.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/bump_sources.py csv > $@

handoff_name = $(word 1,$(subst :, ,$(1)))
handoff_source = $(word 2,$(subst :, ,$(1)))

define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $(HANDOFF)
	cp $(2) $$@
endef
$(foreach pair,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(call handoff_name,$(pair)),$(call handoff_source,$(pair)))))

# the manifest is rewritten on every run, and the target fails on a missing or empty file
handoff: $(foreach pair,$(HANDOFF_FILES),$(HANDOFF)/$(call handoff_name,$(pair)))
	@failed=""; \
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.md' || echo ', with uncommitted changes')"; \
	  printf '%-18s %12s  %s\n' file bytes source; \
	  for pair in $(HANDOFF_FILES); do \
	    name=$${pair%%:*}; \
	    size=$$(stat -c %s $(HANDOFF)/$$name 2>/dev/null || echo 0); \
	    test "$$size" -gt 0 || failed="$$failed $$name"; \
	    printf '%-18s %12s  %s\n' $$name $$size $${pair#*:}; \
	  done; } > $(HANDOFF)/MANIFEST.txt; \
	cat $(HANDOFF)/MANIFEST.txt; \
	if [ -n "$$failed" ]; then echo "handoff: missing or empty:$$failed"; exit 1; fi

# full sign-off: both levels built to GDS, then the signoff command on each with the release bars
# (an extra bench counts for nothing, and nothing may be open), one run at a time, then the own
# checks with their bad inputs; every step runs, and the target fails if any step failed
SIGNOFF_LEVELS = eca_bank eca
SIGNOFF_OWN = own-checks eca-flat-timing eca-flat-clock eca-port-budget eca-port-budget-bad eca-spine-buses eca-spine-buses-bad \
  bank-instances bank-instances-bad scan-flush-bad reset-x-bad vt-share-bad utilization-bad bump-sources-bad \
  spare-cells-bad bank-budgets bank-budgets-bad handoff
SIGNOFF_SUMMARY = $(SIGNOFF_BUILD)/summary.txt

# make -n still runs the own checks' sub-makes, as dry runs, which must leave the summary alone
dry_run = $(findstring n,$(filter-out --%,$(firstword -$(MAKEFLAGS))))

signoff: bank-final bank-views eca-final
	@mkdir -p $(SIGNOFF_BUILD)
	@rm -f $(SIGNOFF_SUMMARY)
	@for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/$$level 2>&1 \
	    | tee $(SIGNOFF_BUILD)/$$level.log; \
	  status=$${PIPESTATUS[0]}; \
	  verdict=$$(grep -v '^\s*$$' $(SIGNOFF_BUILD)/$$level.log | tail -n 1); \
	  if [ $$status -ne 0 ]; then verdict="$$verdict (exit $$status)"; fi; \
	  printf '%-18s %s\n' $$level "$$verdict" >> $(SIGNOFF_SUMMARY); \
	done
	@for target in $(SIGNOFF_OWN); do \
	  if $(MAKE) --no-print-directory $$target; then result=pass; else result="FAIL (exit $$?)"; fi; \
	  printf '%-18s %s\n' $$target "$$result" >> $(if $(dry_run),/dev/null,$(SIGNOFF_SUMMARY)); \
	done
	@echo "sign-off summary"; cat $(SIGNOFF_SUMMARY); ! grep -q '(exit' $(SIGNOFF_SUMMARY)
