# metal-only change on release 1.1: the base is the routed top rebuilt by make from the files of
# the release tag, the patch stage (laypnr) rewires spare cells on a copy of it, and the new RTL
# and tests are the patches in eco/, applied to a copy of the sources; include after tools/top.mk

ECO_TAG ?= v1.1
ECO_DIR ?= build/eco
ECO_BASE = $(ECO_DIR)/base
ECO_BASE_DB = $(ECO_BASE)/build/eca/final.odb
ECO_BUILD = $(ECO_DIR)/top
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SRC)/,$(ECA_RTL))
# global routes of the touched nets on M2 and M3; the router adds M1 and M4 at pin access
ECO_LAYERS ?= M2-M3
ECO_SOURCES = $(shell find rtl model tb -type f)

.PHONY: eco-base eco-source eco-final eco-synth eco-full eco-bad eco-picture

# the base: the release's own files, built as that release built them
$(ECO_BASE_DB):
	@git rev-parse -q --verify '$(ECO_TAG)^{commit}' > /dev/null \
	  || { echo "eco: the base is release $(ECO_TAG), and this checkout has no such tag (clone without --depth, or git fetch --tags)"; exit 1; }
	rm -rf $(ECO_BASE) && mkdir -p $(ECO_BASE)
	git archive $(ECO_TAG) | tar -x -C $(ECO_BASE)
	git rev-parse '$(ECO_TAG)^{commit}' > $(ECO_BASE)/commit
	cd $(ECO_BASE) && env -i PATH="$$PATH" HOME="$$HOME" $(MAKE) eca-final

eco-base: $(ECO_BASE_DB)

# the new sources: a copy with the patches applied
$(ECO_SRC)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	ls $(ECO_PATCHES) > $@

eco-source: $(ECO_SRC)/applied

# the patch stage takes the place of the flow's final stage in the ECO's build folder
ifdef ECO_PATCH
$(ECA_BUILD)/final.odb: $(ECO_BASE_DB) eco/patch.tcl eco/find_nets.py $(ECA_LOAD) $(BANK_LIB) $(BANK_LIB_FF) \
  $(BANK_BUILD)/final.def
	@cmp -s $(ECO_BASE)/build/eca_bank/final.def $(BANK_BUILD)/final.def \
	  || { echo "eco: the bank of this checkout differs from the bank of release $(ECO_TAG)"; exit 1; }
	@mkdir -p $(ECA_BUILD)
	$(PYTHON) eco/find_nets.py $(ECO_BASE)/build/eca/final.v $(ECA_BUILD)/eco_nets.tcl
	ECO_BUILD=$(ECA_BUILD) ECO_NETS=$(ECA_BUILD)/eco_nets.tcl ECO_BASE_DB=$(ECO_BASE_DB) ECO_LAYERS=$(ECO_LAYERS) \
	  $(ECA_PNR) -log $(ECA_BUILD)/patch.log eco/patch.tcl > /dev/null 2>&1 \
	  || (tail -30 $(ECA_BUILD)/patch.log; exit 1)
	@cat $(ECA_BUILD)/patch.rpt
endif

ECO_MAKE = $(MAKE) --no-print-directory ECO_PATCH=1 ECA_BUILD=$(ECO_BUILD)

eco-final: $(ECO_BASE_DB) bank-final bank-views
	$(ECO_MAKE) $(ECO_BUILD)/final.gds

# the new RTL synthesised, for equivalence, and laid out on all layers for the next revision
eco-synth: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory ECA_BUILD=$(ECO_DIR)/full ECA_RTL="$(ECO_RTL)" $(ECO_DIR)/full/synth.v

eco-full: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory ECA_BUILD=$(ECO_DIR)/full ECA_RTL="$(ECO_RTL)" eca-final

# the net search must refuse a base whose decode is not the one the patch builds on: here two
# address bits swapped at their input buffers
eco-bad: $(ECO_BASE_DB)
	@mkdir -p $(ECO_DIR)
	sed -e 's/\.A(apb_paddr\[7\])/.A(swapped)/; s/\.A(apb_paddr\[6\])/.A(apb_paddr[7])/; s/\.A(swapped)/.A(apb_paddr[6])/' \
	  $(ECO_BASE)/build/eca/final.v > $(ECO_DIR)/bad_base.v
	@if $(PYTHON) eco/find_nets.py $(ECO_DIR)/bad_base.v $(ECO_DIR)/bad_nets.tcl; then \
	  echo "eco-bad: the net search accepted a base with paddr[7:6] swapped"; exit 1; \
	  else echo "eco-bad: refused as it must be"; fi

# picture of the patched region, the touched nets highlighted, by openroad
doc/images/eca_eco_patch.png: $(ECO_BUILD)/final.odb eco/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen LEFS="$(ECA_LEFS)" DEF=$(ECO_BUILD)/final.def PNG=$@ AREA="170 205 200 265" \
	  NETS="$$(sed -n 's/^nets_touched [0-9]*: //p' $(ECO_BUILD)/patch.rpt)" \
	  $(VIEWER) -gui -exit -no_init -threads $(THREADS) eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/picture.log; exit 1)

eco-picture: doc/images/eca_eco_patch.png
