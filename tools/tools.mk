# ===========================================================================
# tools.mk : synthesis and equivalence rules for gatesyn and eqcheck
# ===========================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_DIR       := build/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/shp.v
SYNTH_STAGES    := $(SYNTH_DIR)/stages
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(LIB_FILES),LANES=$(LANES) $(GATESYN_VERSION),$(LIB_FILES)))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sha256 | $(LIB_FILES)
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-04[012]\|PROOF-001" $(SYNTH_DIR)/synth.log
	@grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/results.txt

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The layout flow passes its own netlist as EQ_NETLIST. Each netlist gets its own folder and stamp.
EQ_NETLIST      ?= $(SYNTH_NETLIST)
EQ_NAME         := $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR          := build/eqcheck/$(EQ_NAME)
EQ_PASS         := $(EQ_DIR)/pass
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

$(eval $(call content_stamp,eqcheck-$(EQ_NAME),$(EQ_NETLIST) $(RTL_FILES) $(LIB_FILES) $(SYNTH_NETLIST) tools/eqcheck.sh tools/eqcheck_job.yaml tools/drop_ports.py,LANES=$(LANES) $(GATESYN_VERSION) $(EQCHECK_VERSION),$(EQ_NETLIST) $(SYNTH_NETLIST)))

$(EQ_PASS): $(STAMP_DIR)/eqcheck-$(EQ_NAME).sha256
	EQ_NETLIST=$(EQ_NETLIST) EQ_DIR=$(EQ_DIR) EQ_STAGES=$(SYNTH_STAGES) LANES=$(LANES) \
	LIB_FILES="$(LIB_FILES)" RTL_FILES="$(RTL_FILES)" PYTHON=$(PYTHON) tools/eqcheck.sh
	@touch $@
