# hand-off views and constraints of the routed levels, and the bank placement checks of the top
# views and constraints by laypnr; include after tools/flow.mk and tools/top.mk

ECA_VIEWS = $(ECA_BUILD)/views
ECA_CORNERS ?= SS TT FF

.PHONY: eca-views bank-instances bank-instances-bad

# by-products of the bank's final stage and its slow view session
$(BANK_FINAL_NETLIST) $(BANK_BUILD)/final.def: $(BANK_BUILD)/final.odb ;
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
