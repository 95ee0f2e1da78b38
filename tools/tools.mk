# ===========================================================================
# tools.mk : synthesis and equivalence rules for gatesyn and eqcheck
# ===========================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR  ?= laypnr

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
# Netlist of the placed layout, where the layout rules write none
# ---------------------------------------------------------------------------
ifneq ($(PNR_PLACED_DEF),)
ifeq ($(PNR_PLACED_NETLIST),)
PNR_PLACED_NETLIST := $(SYNTH_DIR)/netlists/$(basename $(notdir $(PNR_PLACED_DEF))).v

$(eval $(call content_stamp,placed-netlist,$(PNR_PLACED_DEF) tools/write_netlist.tcl,,$(PNR_PLACED_DEF)))

$(PNR_PLACED_NETLIST): $(STAMP_DIR)/placed-netlist.sha256
	@mkdir -p $(dir $@)
	NETLIST_DEF=$(PNR_PLACED_DEF) NETLIST_OUT=$@ $(LAYPNR) -threads 4 -no_splash -exit tools/write_netlist.tcl \
	    > $(SYNTH_DIR)/netlists/write.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/netlists/write.log; exit 1; }
endif
endif

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# EQ_NETLIST names another netlist, such as the placed one. Each netlist gets its own folder and stamp.
EQ_NETLIST      ?= $(SYNTH_NETLIST)
EQ_NAME         := $(basename $(notdir $(EQ_NETLIST)))
EQ_DIR          := $(SYNTH_DIR)/equiv/$(EQ_NAME)
EQ_PASS         := $(EQ_DIR)/pass
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

$(eval $(call content_stamp,equiv-$(EQ_NAME),$(EQ_NETLIST) $(RTL_FILES) $(LIB_FILES) $(SYNTH_NETLIST) tools/eqcheck.sh tools/eqcheck_job.yaml tools/drop_ports.py,LANES=$(LANES) $(GATESYN_VERSION) $(EQCHECK_VERSION),$(EQ_NETLIST) $(SYNTH_NETLIST)))

$(EQ_PASS): $(STAMP_DIR)/equiv-$(EQ_NAME).sha256
	EQ_NETLIST=$(EQ_NETLIST) EQ_DIR=$(EQ_DIR) EQ_STAGES=$(SYNTH_STAGES) LANES=$(LANES) \
	LIB_FILES="$(LIB_FILES)" RTL_FILES="$(RTL_FILES)" PYTHON=$(PYTHON) tools/eqcheck.sh
	@touch $@
