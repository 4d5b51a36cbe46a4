# bank flow: synthesis, floorplan and placement with timing repair
# make -f tools/flow.mk bank-place

FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH ?= gatesyn
PNR ?= laypnr
PNR_FLAGS ?= -exit -no_init -threads 4
VIEWER ?= openroad
SIGNOFF ?= signoff

BANK_RTL ?= rtl/eca_pkg.sv rtl/lib/eca_clock_gate.sv rtl/lib/eca_psum_ram.sv $(filter-out rtl/bank/eca_bank.sv,$(wildcard rtl/bank/*.sv)) rtl/bank/eca_bank.sv
export BANK_BUILD ?= build/eca_bank
export BANK_SDC ?= constraints/eca_bank.sdc
BANK_BUDGETS = constraints/bank_budgets.tcl
export BANK_NETLIST = $(BANK_BUILD)/synth/eca_bank.v

BANK_RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
BANK_LOAD = flow/bank/load.tcl flow/bank/settings.tcl
BANK_SCAN = flow/common/scan.tcl flow/common/spares.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-grt bank-route bank-final bank-report bank-views bank-picture bank-picture-routed bank-check bank-check-bad bank-early \
  bank-signoff-timing bank-signoff-layout bank-signoff-decks FORCE
FORCE:

# a stage reruns when the content of its inputs changes, not their time stamps
# $(call inputs_of,STAMP,FILES): STAMP is rewritten only when the sums differ
define inputs_of
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1)
endef

$(BANK_BUILD)/synth/inputs.sum: FORCE
	$(call inputs_of,$@,$(BANK_RTL) $(BANK_SDC) $(BANK_BUDGETS) tools/synth.tcl)

$(BANK_NETLIST): $(BANK_BUILD)/synth/inputs.sum
	$(SYNTH) tools/synth.tcl -top eca_bank -out $@ -sdc $(BANK_SDC) -lib $(BANK_RAM_LIB) $(BANK_RTL) \
	  > $(BANK_BUILD)/synth/synth.log 2>&1 || (tail -20 $(BANK_BUILD)/synth/synth.log; exit 1)
	@grep -E 'FLOW-040|error' $(BANK_BUILD)/synth/synth.log || true

bank-synth: $(BANK_NETLIST)

# placement stages: name, script, previous database
BANK_STAGES = 1_floorplan:floorplan: 2_macros:macros:1_floorplan 3_pins:pins:2_macros \
  4_grid:grid:3_pins 5_taps:taps:4_grid 6_scan_swap:scan_swap:5_taps \
  7_global_place:global_place:6_scan_swap 8_scan_stitch:scan_stitch:7_global_place \
  9_repair:repair:8_scan_stitch 10_placed:detail_place:9_repair

define bank_stage
$(BANK_BUILD)/$(1).sum: FORCE $(if $(3),$(BANK_BUILD)/$(3).odb,$(BANK_NETLIST))
	$$(call inputs_of,$$@,flow/bank/$(2).tcl $(BANK_LOAD) $(BANK_SCAN) $(4) $(BANK_SDC) $(BANK_BUDGETS) $(if $(3),$(BANK_BUILD)/$(3).odb,$(BANK_NETLIST)))

$(BANK_BUILD)/$(1).odb: $(BANK_BUILD)/$(1).sum $(if $(3),$(BANK_BUILD)/$(3).odb,$(BANK_NETLIST))
	$(PNR) $(PNR_FLAGS) -log $(BANK_BUILD)/$(1).log flow/bank/$(2).tcl > /dev/null 2>&1 \
	  || (tail -30 $(BANK_BUILD)/$(1).log; exit 1)
endef
$(foreach stage,$(BANK_STAGES),$(eval $(call bank_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

bank-floorplan: $(BANK_BUILD)/5_taps.odb
bank-place: $(BANK_BUILD)/10_placed.odb

# clock tree and routing stages, which also read the clock report procedures
BANK_ROUTE_STAGES = 11_cts:cts:10_placed 12_grt:global_route:11_cts 13_route:detail_route:12_grt \
  14_fill:fill:13_route final:final:14_fill
BANK_CLOCKS = flow/bank/clocks.tcl
$(foreach stage,$(BANK_ROUTE_STAGES),$(eval $(call bank_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))),$(BANK_CLOCKS))))

bank-cts: $(BANK_BUILD)/11_cts.odb
bank-grt: $(BANK_BUILD)/12_grt.odb
bank-route: $(BANK_BUILD)/13_route.odb

# the final stage writes final.odb, .def and .v; the GDS merges the cells' own layouts, the rams stay black boxes
KLAYOUT ?= klayout
BANK_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_BUILD)/final.gds: $(BANK_BUILD)/final.odb flow/common/stream.py
	$(KLAYOUT) -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(BANK_LEFS)" \
	  -rd def_file=$(BANK_BUILD)/final.def -rd gds="$(BANK_CELL_GDS)" -rd top=eca_bank -rd empty='fakeram.*' \
	  -rd out=$@ -r flow/common/stream.py > $(BANK_BUILD)/stream.log 2>&1 || (tail -20 $(BANK_BUILD)/stream.log; exit 1)

bank-final: $(BANK_BUILD)/final.gds

# abstract and timing views for the top, one corner a session, clock port without a driver
BANK_VIEWS = $(BANK_BUILD)/views
BANK_CORNERS ?= SS TT FF

$(BANK_VIEWS)/eca_bank_views.sdc: $(BANK_SDC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(BANK_VIEWS)/eca_bank_%.lib: $(BANK_BUILD)/final.odb $(BANK_VIEWS)/eca_bank_views.sdc flow/bank/views.tcl $(BANK_LOAD)
	BANK_CORNER=$* BANK_VIEWS=$(BANK_VIEWS) BANK_SDC=$(BANK_VIEWS)/eca_bank_views.sdc \
	  $(PNR) $(PNR_FLAGS) -log $(BANK_VIEWS)/views_$*.log flow/bank/views.tcl > /dev/null 2>&1 \
	  || (tail -30 $(BANK_VIEWS)/views_$*.log; exit 1)

bank-views: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/eca_bank_$(corner).lib)

# timing of the routed bank, one corner a session
$(BANK_BUILD)/report_%.log: $(BANK_BUILD)/final.odb flow/bank/report.tcl $(BANK_CLOCKS) $(BANK_LOAD)
	BANK_CORNER=$* $(PNR) $(PNR_FLAGS) -log $@ flow/bank/report.tcl > /dev/null 2>&1 || (tail -30 $@; exit 1)
	@grep -E '^(final|worst|tns)' $@

bank-report: $(foreach corner,$(BANK_CORNERS),$(BANK_BUILD)/report_$(corner).log)

# picture of the placed bank
doc/images/eca_bank_placed.png: $(BANK_BUILD)/10_placed.odb flow/common/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(BANK_LEFS)" DEF=$(BANK_BUILD)/10_placed.def PNG=$@ \
	  $(VIEWER) -exit -no_init -threads 4 flow/common/picture.tcl > $(BANK_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(BANK_BUILD)/picture.log; exit 1)

bank-picture: doc/images/eca_bank_placed.png

# picture of the routed bank, supplies and fill hidden so that cells and rams show
doc/images/eca_bank_routed.png: $(BANK_BUILD)/final.odb flow/common/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(BANK_LEFS)" DEF=$(BANK_BUILD)/final.def PNG=$@ WIDTH=560 \
	  HIDE="Nets/Power,Nets/Ground,Instances/Physical/Fill cell" \
	  $(VIEWER) -exit -no_init -threads 4 flow/common/picture.tcl > $(BANK_BUILD)/picture_routed.log 2>&1 \
	  || (tail -20 $(BANK_BUILD)/picture_routed.log; exit 1)

bank-picture-routed: doc/images/eca_bank_routed.png

# floorplan and scan targets on the placed layout
BANK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
BANK_CHECK_DEF ?= $(BANK_BUILD)/10_placed.def

bank-check: $(BANK_CHECK_DEF)
	LEFS="$(BANK_LEFS)" DEF=$(BANK_CHECK_DEF) SETTINGS=flow/bank/settings.tcl \
	  $(VIEWER) -exit -no_init -threads 4 scripts/check_floorplan.tcl

bank-check-bad:
	! LEFS="$(BANK_LEFS)" DEF=tests/cases/eca_bank_bad_floorplan.def SETTINGS=flow/bank/settings.tcl \
	  $(VIEWER) -exit -no_init -threads 4 scripts/check_floorplan.tcl

bank-early: $(BANK_BUILD)/10_placed.odb
	$(SIGNOFF) run signoff/eca_bank.toml --early $(BANK_BUILD)/10_placed.def

# sign-off groups on the routed bank, each into a folder of its own
bank-signoff-timing: $(BANK_BUILD)/final.gds
	$(SIGNOFF) run signoff/eca_bank.toml -j 4 --only slack,electrical,clocks --out build/signoff/bank_slack

bank-signoff-layout: $(BANK_BUILD)/final.gds
	$(SIGNOFF) run signoff/eca_bank.toml -j 4 --only placement,macros,grid,routing,antenna --out build/signoff/bank_layout

bank-signoff-decks: $(BANK_BUILD)/final.gds
	$(SIGNOFF) run signoff/eca_bank.toml -j 4 --only drc,lvs --out build/signoff/bank_decks

# cells of the routed bank by class, and hold by class on the tree database before repair, one
# session a mode
.PHONY: bank-classes bank-hold-tree

$(BANK_BUILD)/cell_classes.txt: $(BANK_BUILD)/final.odb scripts/cell_classes.tcl
	CLASSES_DB=$< CLASSES_OUT=$@ $(PNR) $(PNR_FLAGS) -log $(BANK_BUILD)/cell_classes.log scripts/cell_classes.tcl \
	  > /dev/null 2>&1 || (tail -20 $(BANK_BUILD)/cell_classes.log; exit 1)
	@cat $@

$(BANK_BUILD)/hold_tree_%.log: $(BANK_BUILD)/11_cts.odb flow/bank/hold_report.tcl flow/common/hold.tcl $(BANK_LOAD)
	HOLD_STAGE=11_1_tree SIGNOFF_MODE=$* $(PNR) $(PNR_FLAGS) -log $@ flow/bank/hold_report.tcl > /dev/null 2>&1 \
	  || (tail -30 $@; exit 1)
	@grep -E '^hold' $@

bank-classes: $(BANK_BUILD)/cell_classes.txt
bank-hold-tree: $(BANK_BUILD)/hold_tree_func.log $(BANK_BUILD)/hold_tree_shift.log
