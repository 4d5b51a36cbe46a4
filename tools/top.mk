# top level eca: synthesis by gatesyn, layout by laypnr, pictures by openroad, GDS merge by klayout,
# flat timing by OpenSTA
# make -f tools/top.mk eca-place, or include it beside tools/flow.mk

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH ?= gatesyn
PNR ?= laypnr
VIEWER ?= openroad
SIGNOFF ?= signoff
export THREADS ?= 4
ECA_PNR = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

export ECA_BUILD ?= build/eca
ECA_SDC = constraints/eca.sdc
ECA_RTL ?= rtl/eca_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
ECA_COEF_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
ECA_SCRIPTS = flow/top/setup.tcl flow/common/scan.tcl

# the bank's abstract and slow timing view; point these elsewhere to run ahead of the bank flow
export BANK_LEF ?= build/eca_bank/views/eca_bank.lef
# the top is laid out against the bank port budgets: its slow view of the bank is the budget view
export BANK_LIB ?= build/eca_bank/views/eca_bank_budget_SS.lib
export BANK_LIB_FF ?= build/eca_bank/views/eca_bank_FF.lib

.PHONY: eca-synth eca-floorplan eca-place eca-picture eca-early eca-cts eca-grt eca-route eca-final \
  eca-flat-timing eca-flat-clock eca-port-budget eca-port-budget-bad eca-picture-routed

# synthesis, the bank a black box timed by its view
$(ECA_BUILD)/synth.v: $(ECA_RTL) $(ECA_SDC) tools/synth.tcl $(BANK_LIB)
	@mkdir -p $(ECA_BUILD)
	$(SYNTH) tools/synth.tcl -top eca -out $@ -sdc $(ECA_SDC) -lib $(ECA_COEF_LIB) -lib $(BANK_LIB) \
	  -blackbox eca_bank $(ECA_RTL) > $(ECA_BUILD)/synth.log 2>&1 || (tail -20 $(ECA_BUILD)/synth.log; exit 1)
	@grep -E 'FLOW-04[06]' $(ECA_BUILD)/synth.log || true

eca-synth: $(ECA_BUILD)/synth.v

# floorplan: outline, macros, taps, grid and pins
$(ECA_BUILD)/1_floorplan.odb: $(ECA_BUILD)/synth.v $(ECA_SDC) $(ECA_SCRIPTS) $(BANK_LEF) \
  flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl
	$(ECA_PNR) -log $(ECA_BUILD)/1_floorplan.log flow/top/floorplan.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/1_floorplan.log; exit 1)

# scan flop swap
$(ECA_BUILD)/2_scan.odb: $(ECA_BUILD)/1_floorplan.odb flow/top/scan_swap.tcl
	$(ECA_PNR) -log $(ECA_BUILD)/2_scan.log flow/top/scan_swap.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/2_scan.log; exit 1)

# global placement, scan stitch, repair and detailed placement
$(ECA_BUILD)/3_place.odb: $(ECA_BUILD)/2_scan.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/pins.tcl \
  flow/common/spares.tcl
	$(ECA_PNR) -log $(ECA_BUILD)/3_place.log flow/top/place.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/3_place.log; exit 1)
	@grep -E '^(worst slack|tns)' $(ECA_BUILD)/3_place.log

eca-floorplan: $(ECA_BUILD)/2_scan.odb
eca-place: $(ECA_BUILD)/3_place.odb

# picture of the placed top
ECA_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(BANK_LEF)

doc/images/eca_placed.png: $(ECA_BUILD)/3_place.odb flow/top/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(ECA_LEFS)" DEF=$(ECA_BUILD)/3_place.def PNG=$@ \
	  $(VIEWER) -exit -no_init -threads $(THREADS) flow/top/picture.tcl > $(ECA_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(ECA_BUILD)/picture.log; exit 1)

eca-picture: doc/images/eca_placed.png

# constraints and taps on the placed layout
eca-early: $(ECA_BUILD)/3_place.odb bank-views
	$(SIGNOFF) run signoff/eca.toml --early $(ECA_BUILD)/3_place.def

# clock tree to final, one database a stage, each timed at SS and FF
ECA_LOAD = flow/top/load.tcl

$(ECA_BUILD)/4_cts.odb: $(ECA_BUILD)/3_place.odb flow/top/cts.tcl flow/common/spares.tcl $(ECA_LOAD) $(BANK_LIB) $(BANK_LIB_FF)
	$(ECA_PNR) -log $(ECA_BUILD)/4_cts.log flow/top/cts.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/4_cts.log; exit 1)
	@grep -E '^(cts|worst slack|tns)' $(ECA_BUILD)/4_cts.log

$(ECA_BUILD)/5_grt.odb: $(ECA_BUILD)/4_cts.odb flow/top/global_route.tcl $(ECA_LOAD)
	$(ECA_PNR) -log $(ECA_BUILD)/5_grt.log flow/top/global_route.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/5_grt.log; exit 1)
	@grep -E '^(grt|worst slack|tns)|GRT-9010' $(ECA_BUILD)/5_grt.log

$(ECA_BUILD)/6_route.odb: $(ECA_BUILD)/5_grt.odb flow/top/detail_route.tcl $(ECA_LOAD)
	$(ECA_PNR) -log $(ECA_BUILD)/6_route.log flow/top/detail_route.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/6_route.log; exit 1)
	@grep -E '^(route|worst slack|tns)|DRT-9905' $(ECA_BUILD)/6_route.log

$(ECA_BUILD)/7_fill.odb: $(ECA_BUILD)/6_route.odb flow/top/fill.tcl $(ECA_LOAD)
	$(ECA_PNR) -log $(ECA_BUILD)/7_fill.log flow/top/fill.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/7_fill.log; exit 1)

# in the build folder of a metal-only change the patch stage of tools/eco.mk makes final.odb
ifndef ECO_PATCH
$(ECA_BUILD)/final.odb: $(ECA_BUILD)/7_fill.odb flow/top/final.tcl $(ECA_LOAD)
	$(ECA_PNR) -log $(ECA_BUILD)/final.log flow/top/final.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/final.log; exit 1)
	@grep -E '^(final|worst slack|tns)|DRT-990[35]' $(ECA_BUILD)/final.log
endif

# GDS: the cells' and the banks' own layouts, the coefficient rams stay black boxes
KLAYOUT ?= klayout
BANK_FINAL_GDS ?= build/eca_bank/final.gds
ECA_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(ECA_BUILD)/final.gds: $(ECA_BUILD)/final.odb $(BANK_FINAL_GDS) flow/common/stream.py
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(abspath $(ECA_LEFS))" \
	  -rd def_file=$(ECA_BUILD)/final.def -rd gds="$(ECA_CELL_GDS) $(BANK_FINAL_GDS)" -rd top=eca -rd empty='fakeram.*' \
	  -rd out=$@ -r flow/common/stream.py > $(ECA_BUILD)/stream.log 2>&1 || (tail -20 $(ECA_BUILD)/stream.log; exit 1)

$(ECA_BUILD)/final.v $(ECA_BUILD)/final.def: $(ECA_BUILD)/final.odb ;

eca-cts: $(ECA_BUILD)/4_cts.odb
eca-grt: $(ECA_BUILD)/5_grt.odb
eca-route: $(ECA_BUILD)/6_route.odb
eca-final: $(ECA_BUILD)/final.gds

# flat timing over both levels: each level's routed database extracted by laypnr, then OpenSTA
# reads both netlists, a SPEF for the top and one for each bank copy
STA ?= sta
ECA_FLAT = $(ECA_BUILD)/flat
BANK_FINAL_ODB ?= build/eca_bank/final.odb
BANK_FINAL_NETLIST ?= build/eca_bank/final.v
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SLACK_LIMIT ?= 0
FLAT_INSERTION_LIMIT ?= 595
FLAT_SKEW_LIMIT ?= 100
ECA_FLAT_INPUTS = $(ECA_BUILD)/final.v $(BANK_FINAL_NETLIST) $(ECA_FLAT)/eca.spef $(ECA_FLAT)/eca_bank.spef \
  constraints/eca.sdc scripts/flat_load.tcl
ECA_FLAT_ENV = FLAT_TOP_NETLIST=$(ECA_BUILD)/final.v FLAT_BANK_NETLIST=$(BANK_FINAL_NETLIST) \
  FLAT_TOP_SPEF=$(ECA_FLAT)/eca.spef FLAT_BANK_SPEF=$(ECA_FLAT)/eca_bank.spef

$(ECA_FLAT)/eca.spef: $(ECA_BUILD)/final.odb flow/top/spef.tcl
	@mkdir -p $(ECA_FLAT)
	DB=$< SPEF=$@ $(ECA_PNR) -log $(ECA_FLAT)/eca_spef.log flow/top/spef.tcl > /dev/null 2>&1 \
	  || (tail -20 $(ECA_FLAT)/eca_spef.log; exit 1)

$(ECA_FLAT)/eca_bank.spef: $(BANK_FINAL_ODB) flow/top/spef.tcl
	@mkdir -p $(ECA_FLAT)
	DB=$< SPEF=$@ $(ECA_PNR) -log $(ECA_FLAT)/eca_bank_spef.log flow/top/spef.tcl > /dev/null 2>&1 \
	  || (tail -20 $(ECA_FLAT)/eca_bank_spef.log; exit 1)

# one session a mode and corner; every session runs, and the target fails if any failed
eca-flat-timing: $(ECA_FLAT_INPUTS) scripts/flat_timing.tcl
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(ECA_FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SLACK_LIMIT=$(FLAT_SLACK_LIMIT) \
	    $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $(ECA_FLAT)/timing_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -E '^flat' $(ECA_FLAT)/timing_$${mode}_$$corner.log; \
	done; done; exit $$failed

eca-flat-clock: $(ECA_FLAT_INPUTS) scripts/flat_clock.tcl
	@$(ECA_FLAT_ENV) FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_clock.tcl > $(ECA_FLAT)/clock.log 2>&1; \
	  status=$$?; sed -n '/^flat clock arrival/,$$p' $(ECA_FLAT)/clock.log; exit $$status

# buses between the spine and the banks on the routed top, flat at SS in func mode; the routed
# layouts are read as they stand and never rebuilt from here
.PHONY: eca-spine-buses eca-spine-buses-bad
SPINE_ENV = $(ECA_FLAT_ENV) FLAT_CORNER=SS SIGNOFF_MODE=func SPINE_DEF=$(ECA_BUILD)/final.def \
  SPINE_LEFS="$(ECA_LEFS)"
SPINE_STA = $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/spine_buses.tcl

eca-spine-buses: scripts/spine_buses.tcl scripts/flat_load.tcl
	@mkdir -p $(ECA_FLAT)
	@$(SPINE_ENV) $(SPINE_STA) > $(ECA_FLAT)/spine_buses.log 2>&1; status=$$?; \
	  sed -n '/^spine buses/,$$p' $(ECA_FLAT)/spine_buses.log > runs/reports/spine_buses.txt; \
	  cat runs/reports/spine_buses.txt; exit $$status

# a bus named by a pin pattern that matches nothing must fail, and say which pattern
eca-spine-buses-bad: scripts/spine_buses.tcl scripts/flat_load.tcl
	@mkdir -p $(ECA_FLAT)
	@$(SPINE_ENV) SPINE_BUSES='crossbar u_bank*/in_none*' $(SPINE_STA) > $(ECA_FLAT)/spine_buses_bad.log 2>&1; \
	  status=$$?; tail -1 $(ECA_FLAT)/spine_buses_bad.log; \
	  test $$status -ne 0 && grep -q 'in_none\* matches no pin' $(ECA_FLAT)/spine_buses_bad.log

# bank pin budgets at SS on the closed layouts, both sides of each share, each mode in its own
# session. The targets have no prerequisites, so a stale database never starts a rebuild, and the
# script fails where an input is missing.
PORT_BUDGET = $(ECA_FLAT_ENV) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/port_budget.tcl

eca-port-budget:
	@failed=0; for mode in func shift; do \
	  BUDGET_MODE=$$mode $(PORT_BUDGET) > $(ECA_FLAT)/port_budget_$$mode.log 2>&1 || failed=1; \
	  if grep -q '^port budgets' $(ECA_FLAT)/port_budget_$$mode.log; then sed -n '/^port budgets/,$$p' $(ECA_FLAT)/port_budget_$$mode.log; \
	  else tail -20 $(ECA_FLAT)/port_budget_$$mode.log; failed=1; fi; \
	done; exit $$failed

# rst_n at 30% of the period must fail on rst_n, whatever else fails
eca-port-budget-bad:
	@BUDGET_MODE=func PORT_BUDGET_OVERRIDES=tests/cases/eca_port_budget_tight.txt $(PORT_BUDGET) > $(ECA_FLAT)/port_budget_bad.log 2>&1; \
	  status=$$?; grep -E '^port budget:|^rst_n ' $(ECA_FLAT)/port_budget_bad.log; \
	  test $$status -ne 0 && grep -qE '^rst_n .* FAIL ' $(ECA_FLAT)/port_budget_bad.log

# picture of the routed top, supplies and fill hidden
doc/images/eca_routed.png: $(ECA_BUILD)/final.odb flow/common/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(ECA_LEFS)" DEF=$(ECA_BUILD)/final.def PNG=$@ WIDTH=560 \
	  HIDE="Nets/Power,Nets/Ground,Instances/Physical/Fill cell" \
	  $(VIEWER) -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(ECA_BUILD)/picture_routed.log 2>&1 \
	  || (tail -20 $(ECA_BUILD)/picture_routed.log; exit 1)

eca-picture-routed: doc/images/eca_routed.png

# cells of the routed top by class, hold by class on the tree database before repair, and the
# earliest arrival at each bank input from the top's registers
.PHONY: eca-classes eca-hold-tree eca-bank-inputs

$(ECA_BUILD)/cell_classes.txt: $(ECA_BUILD)/final.odb scripts/cell_classes.tcl
	CLASSES_DB=$< CLASSES_OUT=$@ $(ECA_PNR) -log $(ECA_BUILD)/cell_classes.log scripts/cell_classes.tcl \
	  > /dev/null 2>&1 || (tail -20 $(ECA_BUILD)/cell_classes.log; exit 1)
	@cat $@

$(ECA_BUILD)/hold_tree_%.log: $(ECA_BUILD)/4_cts.odb flow/top/hold_report.tcl flow/common/hold.tcl $(ECA_LOAD)
	HOLD_STAGE=4_1_tree SIGNOFF_MODE=$* $(ECA_PNR) -log $@ flow/top/hold_report.tcl > /dev/null 2>&1 \
	  || (tail -30 $@; exit 1)
	@grep -E '^hold' $@

$(ECA_BUILD)/bank_inputs.log: $(ECA_BUILD)/final.odb flow/top/bank_inputs.tcl $(ECA_LOAD)
	$(ECA_PNR) -log $@ flow/top/bank_inputs.tcl > /dev/null 2>&1 || (tail -30 $@; exit 1)
	@grep -E '^bank input' $@

eca-classes: $(ECA_BUILD)/cell_classes.txt
eca-hold-tree: $(ECA_BUILD)/hold_tree_func.log $(ECA_BUILD)/hold_tree_shift.log
eca-bank-inputs: $(ECA_BUILD)/bank_inputs.log
