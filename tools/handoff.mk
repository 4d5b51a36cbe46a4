# hand-off views of the routed top for chip integration, and the full sign-off of both levels
# views by laypnr, sign-off by the signoff command; include after tools/flow.mk and tools/top.mk

ECA_VIEWS = $(ECA_BUILD)/views
ECA_CORNERS ?= SS TT FF
HANDOFF ?= build/handoff
SIGNOFF_BUILD ?= build/signoff
SIGNOFF_JOBS ?= 12

.PHONY: eca-views handoff signoff bank-instances bank-instances-bad

# by-products of the bank's final stage and its slow view session
$(BANK_FINAL_NETLIST): $(BANK_BUILD)/final.odb ;
$(BANK_VIEWS)/eca_bank.lef: $(BANK_VIEWS)/eca_bank_SS.lib ;

# timing views and abstract of the routed top, one corner a session, clock port without a driver
$(ECA_VIEWS)/eca_views.sdc: $(ECA_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

define eca_view_session
	ECA_CORNER=$(1) ECA_VIEWS=$(ECA_VIEWS) ECA_VIEWS_SDC=$(ECA_VIEWS)/eca_views.sdc \
	  ECA_BANK_VIEW=$(BANK_VIEWS)/eca_bank_$(1).lib \
	  $(ECA_PNR) -log $(ECA_VIEWS)/views_$(1).log flow/top/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_VIEWS)/views_$(1).log; exit 1)
endef

$(ECA_VIEWS)/eca_%.lib: $(ECA_BUILD)/final.odb $(ECA_VIEWS)/eca_views.sdc flow/top/views.tcl $(BANK_VIEWS)/eca_bank_%.lib
	$(call eca_view_session,$*)

# the slow session writes the abstract too; this reruns it where the abstract alone is gone
$(ECA_VIEWS)/eca.lef: $(ECA_VIEWS)/eca_SS.lib
	test -s $@ || { $(call eca_view_session,SS); }

eca-views: $(ECA_VIEWS)/eca.lef $(foreach corner,$(ECA_CORNERS),$(ECA_VIEWS)/eca_$(corner).lib)

# constraints by mode, written by laypnr from the routed level at SS with the mode fixed and each
# clock reference resolved to its register pin; library names are made corner-free
HANDOFF_MODES = func shift
HANDOFF_SDC = $(ECA_BUILD)/handoff_sources
ECA_HANDOFF_LIBS = $(ECA_COEF_LIB) $(abspath $(BANK_VIEWS)/eca_bank_SS.lib)
BANK_HANDOFF_LIBS = $(BANK_RAM_LIB)

define handoff_sdc
$(HANDOFF_SDC)/$(1)_$(2).sdc: $(3) $(4) flow/common/handoff_sdc.tcl
	@mkdir -p $$(dir $$@)
	DB=$(3) SDC=$(4) MODE=$(2) MACRO_LIBS="$(5)" OUT=$$@.raw \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log $$@.log flow/common/handoff_sdc.tcl > /dev/null 2>&1 \
	  || (tail -20 $$@.log; exit 1)
	sed -e 's#get_lib_cells {[^/}]*/#get_lib_cells {*/#g' $$@.raw > $$@
	grep -q '^create_clock -name clk -period $(if $(filter shift,$(2)),10000,1000)\.0* ' $$@
endef
$(eval $(call handoff_sdc,eca,func,$(ECA_BUILD)/final.odb,$(ECA_SDC),$(ECA_HANDOFF_LIBS)))
$(eval $(call handoff_sdc,eca,shift,$(ECA_BUILD)/final.odb,$(ECA_SDC),$(ECA_HANDOFF_LIBS)))
$(eval $(call handoff_sdc,eca_bank,func,$(BANK_BUILD)/final.odb,$(BANK_SDC),$(BANK_HANDOFF_LIBS)))
$(eval $(call handoff_sdc,eca_bank,shift,$(BANK_BUILD)/final.odb,$(BANK_SDC),$(BANK_HANDOFF_LIBS)))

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

# one bank database behind all four placements: the top's instances by laypnr, its GDS by klayout
define bank_instances
	DB=$(1) $(ECA_PNR) $(if $(3),-log $(3)) scripts/bank_instances.tcl 2>&1 | grep -E '^(instance|u_|bank instances)'; \
	  test $${PIPESTATUS[0]} -eq 0 && \
	  $(KLAYOUT) -zz -rd gds=$(2) -rd top=$(4) -r scripts/gds_bank_cells.py
endef

bank-instances: $(ECA_BUILD)/final.odb $(ECA_BUILD)/final.gds scripts/bank_instances.tcl scripts/gds_bank_cells.py
	@$(call bank_instances,$(ECA_BUILD)/final.odb,$(ECA_BUILD)/final.gds,$(ECA_BUILD)/bank_instances.log,eca)

# the bank's own database and GDS hold no placement of it, so both checks must fail there
bank-instances-bad: $(BANK_BUILD)/final.odb $(BANK_BUILD)/final.gds
	@if DB=$(BANK_BUILD)/final.odb $(ECA_PNR) scripts/bank_instances.tcl > /dev/null 2>&1; then \
	  echo "bank-instances-bad: the placement query passed on the bank alone"; exit 1; fi
	@if $(KLAYOUT) -zz -rd gds=$(BANK_BUILD)/final.gds -rd top=eca_bank -r scripts/gds_bank_cells.py > /dev/null 2>&1; then \
	  echo "bank-instances-bad: the GDS check passed on the bank alone"; exit 1; fi
	@echo "bank-instances-bad: both checks fail on the bank alone, as they must"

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

# full sign-off: every level rebuilt to GDS, then the signoff command on each level, one run at a
# time, then the own checks with their bad inputs; every step runs, and the target fails if any
# step failed (an open verdict exits 0)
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
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_BUILD)/$$level 2>&1 \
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
