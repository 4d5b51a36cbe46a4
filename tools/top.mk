# top level eca: synthesis by gatesyn, floorplan and placement by laypnr, picture by openroad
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
export BANK_LIB ?= build/eca_bank/views/eca_bank_SS.lib

.PHONY: eca-synth eca-floorplan eca-place eca-picture eca-early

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
$(ECA_BUILD)/3_place.odb: $(ECA_BUILD)/2_scan.odb flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/pins.tcl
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
eca-early: $(ECA_BUILD)/3_place.odb
	$(SIGNOFF) run signoff/eca.toml --early $(ECA_BUILD)/3_place.def
