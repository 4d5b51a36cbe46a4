# equivalence of the placed bank with its RTL
# make -f tools/equivalence.mk bank-equivalence bank-equivalence-bad

ifeq ($(filter %tools/flow.mk,$(MAKEFILE_LIST)),)
include tools/flow.mk
endif

EQCHECK ?= eqcheck
PYTHON ?= python3

# eqcheck refuses a path through a symbolic link, so the build link is resolved here
BANK_EQ_DIR ?= $(or $(realpath build),$(CURDIR)/build)/eqcheck/eca_bank
BANK_EQ_IN = $(BANK_EQ_DIR)/in
BANK_EQ_STAGE ?= 10_placed
BANK_EQ_WALL ?= 960

BANK_EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(foreach group,AO INVBUF OA SIMPLE,$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
  $(BANK_RAM_LIB)

.PHONY: bank-equivalence bank-equivalence-bad

# reference from the RTL, without the scan outputs that only the layout drives
$(BANK_EQ_IN)/ref.v: $(BANK_RTL) tools/equivalence.mk
	@mkdir -p $(dir $@)
	$(SYNTH) ref --top eca_bank $(addprefix --lib ,$(BANK_EQ_LIBS)) --remove-port scan_out --threads 4 \
	  --findings $(BANK_EQ_IN)/ref.findings -o $@ $(BANK_RTL) > $(BANK_EQ_DIR)/ref.log 2>&1 \
	  || (rm -f $@; tail -20 $(BANK_EQ_DIR)/ref.log; exit 1)

# netlist of the placed bank, scan outputs turned into inner wires
$(BANK_EQ_DIR)/$(BANK_EQ_STAGE).v: $(BANK_BUILD)/$(BANK_EQ_STAGE).odb flow/bank/netlist.tcl $(BANK_LOAD)
	@mkdir -p $(dir $@)
	BANK_STAGE=$(BANK_EQ_STAGE) NETLIST=$@ $(PNR) $(PNR_FLAGS) -log $(BANK_EQ_DIR)/netlist.log flow/bank/netlist.tcl > /dev/null 2>&1 \
	  || (rm -f $@; tail -20 $(BANK_EQ_DIR)/netlist.log; exit 1)

$(BANK_EQ_IN)/net.v: $(BANK_EQ_DIR)/$(BANK_EQ_STAGE).v tools/eqcheck_netlist.py
	@mkdir -p $(dir $@)
	$(PYTHON) tools/eqcheck_netlist.py strip $< $@ scan_out

# a copy with one gate inverted, which the check must reject
$(BANK_EQ_IN)/bad.v: $(BANK_EQ_IN)/net.v tools/eqcheck_netlist.py
	$(PYTHON) tools/eqcheck_netlist.py break $< $@

comma := ,
empty :=
space := $(empty) $(empty)

$(BANK_EQ_DIR)/%.job: tools/eqcheck_bank.job tools/equivalence.mk
	@sed -e 's|@NETLIST@|$(if $(filter bad,$*),bad.v,net.v)|' -e 's|@NAME@|$*|g' \
	  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(BANK_EQ_LIBS)))|' $< > $@

# verdict line, or the end of the log where there is none
eq_verdict = grep -h Verdict $(1).out || { test $$status -ne 124 || echo "$(1): no verdict in $(BANK_EQ_WALL) s"; tail -20 $(1).out; }

# the findings name an x default of a case, so the job takes x as don't care; scan_en is held at 0
bank-equivalence: $(BANK_EQ_IN)/ref.v $(BANK_EQ_IN)/net.v $(BANK_EQ_DIR)/good.job
	cd $(BANK_EQ_DIR) && timeout $(BANK_EQ_WALL) $(EQCHECK) --config good.job > good.out 2>&1; \
	  status=$$?; $(call eq_verdict,good); test $$status -eq 0

# only a clean not-equivalent verdict counts: no answer, a refusal or a time-out fail this target too
bank-equivalence-bad: $(BANK_EQ_IN)/ref.v $(BANK_EQ_IN)/bad.v $(BANK_EQ_DIR)/bad.job
	cd $(BANK_EQ_DIR) && timeout $(BANK_EQ_WALL) $(EQCHECK) --config bad.job > bad.out 2>&1; \
	  status=$$?; $(call eq_verdict,bad); test $$status -eq 1 && grep -q NOT-EQUIVALENT bad.out
