# ===========================================================================
# handoff.mk : hand-off views of the final layout
# ===========================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_DB      ?= $(PNR_DIR)/6_final.odb
HANDOFF_DEF     ?= $(PNR_DIR)/6_final.def
HANDOFF_GDS_IN  ?= $(PNR_DIR)/6_final.gds
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_STA     ?= sta
OPENROAD        ?= openroad
LAYPNR          ?= laypnr
SIGNOFF         ?= signoff

SLACK_DIR    ?= build/signoff/slack
SLACK_REPORT := $(SLACK_DIR)/report.json

export HANDOFF_DIR

HANDOFF_LAYPNR   = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit
HANDOFF_OPENROAD = $(OPENROAD) -no_splash -threads 1 -exit
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs

HANDOFF_SPEF  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/shp_$(corner).spef)
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/shp_$(mode)_$(corner).sdc))
HANDOFF_LIB   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/shp_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/shp.gds $(HANDOFF_DIR)/shp.lef $(HANDOFF_DIR)/shp.v $(HANDOFF_DIR)/shp_pg.v \
                 $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) \
                 $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/trunk_segments.txt

.PHONY: handoff-sdc-check handoff-liberty-check handoff-liberty-refusal handoff-liberty-corner-refusal

# What make handoff builds and runs
HANDOFF_TARGETS := $(HANDOFF_VIEWS) handoff-sdc-check handoff-liberty-check handoff-liberty-refusal \
                   handoff-liberty-corner-refusal

# ---------------------------------------------------------------------------
# GDS, abstract and netlists
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/shp.gds: $(HANDOFF_GDS_IN)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/shp_abstract.lef $(HANDOFF_DIR)/shp.v $(HANDOFF_DIR)/shp_pg.v &: $(HANDOFF_DB) flow/handoff.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_LAYPNR) -log $(HANDOFF_LOGS)/handoff.log flow/handoff.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_LOGS)/handoff.log; exit 1; }

$(HANDOFF_DIR)/shp.lef: $(HANDOFF_DIR)/shp_abstract.lef $(HANDOFF_DEF) scripts/abstract_lef.py
	$(PYTHON) scripts/abstract_lef.py --lef $< --def $(HANDOFF_DEF) --out $@

# ---------------------------------------------------------------------------
# Parasitics, constraints and timing models, one corner to a session
# ---------------------------------------------------------------------------

# The open extractor gives the parasitics that sign-off times with. The
# router's own extraction put hold at the slow corner 77 ps below sign-off's.
$(HANDOFF_DIR)/shp_%.spef: $(HANDOFF_DEF) flow/handoff_extract.tcl flow/settings.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) flow/handoff_extract.tcl > $(HANDOFF_LOGS)/extract_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/extract_$*.log; exit 1; }

# The constraints' clock arrivals come from the open timer, which picks the
# same reference registers as sign-off.
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/shp_$(1)_$(2).sdc: $(HANDOFF_DIR)/shp_$(2).spef $(HANDOFF_DEF) $(SDC_FILES) flow/handoff_sdc.tcl flow/handoff_corner.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/shp_%.lib: $(HANDOFF_DIR)/sdc/shp_func_%.sdc $(HANDOFF_DIR)/shp_%.spef flow/timing_model.tcl flow/handoff_corner.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* $(HANDOFF_LAYPNR) -log $(HANDOFF_LOGS)/model_$*.log flow/timing_model.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_LOGS)/model_$*.log; exit 1; }

# ---------------------------------------------------------------------------
# Pin order and trunk report
# ---------------------------------------------------------------------------

$(HANDOFF_DIR)/pin_order.txt: $(HANDOFF_DEF) scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py --def $(HANDOFF_DEF) --intended $(CHECK_PIN_ORDER) --out $@

# The trunk report goes out with the views, and a trunk piece outside the
# rule stops the build.
$(HANDOFF_DIR)/trunk_segments.txt: $(HANDOFF_DEF) scripts/trunk_check.py
	@mkdir -p $(HANDOFF_LOGS)
	$(PYTHON) scripts/trunk_check.py --def $(HANDOFF_DEF) --report $@ > $(HANDOFF_LOGS)/trunk_check.log \
	    || { grep -h "^TRUNK FAULT\|^TRUNK FAIL" $(HANDOFF_LOGS)/trunk_check.log | tail -n 20; exit 1; }
	@grep -h "^TRUNK pieces\|^TRUNK PASS" $(HANDOFF_LOGS)/trunk_check.log

# ---------------------------------------------------------------------------
# Constraints against sign-off's slacks
# ---------------------------------------------------------------------------

$(SLACK_REPORT): $(HANDOFF_DEF) $(SDC_FILES) signoff/shp.toml
	$(SIGNOFF) run signoff/shp.toml --only slack -j 4 --out $(SLACK_DIR)

# HANDOFF_SDC_DIR names another folder of SDC files, such as a damaged copy
# that the comparison must refuse.
HANDOFF_SDC_DIR ?= $(HANDOFF_DIR)/sdc

handoff-sdc-check: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(HANDOFF_DIR)/shp.v $(SLACK_REPORT)
	$(PYTHON) scripts/handoff_sdc_check.py --handoff $(HANDOFF_DIR) --sdc-dir $(HANDOFF_SDC_DIR) \
	    --report $(SLACK_REPORT) --lib-dir $(LIB_DIR) --sta $(HANDOFF_STA) --jobs 4 \
	    --work $(HANDOFF_LOGS)/sdc_check_$(notdir $(HANDOFF_SDC_DIR))

# ---------------------------------------------------------------------------
# Timing models against sign-off's port figures
# ---------------------------------------------------------------------------

# HANDOFF_LIB_DIR names another folder of Liberty views, and LIBERTY_SHIFT
# adds a delay to arcs of a copy of each view (RELATED:PIN=NS, several may be
# given), for a check that must refuse them.
HANDOFF_LIB_DIR ?= $(HANDOFF_DIR)
LIBERTY_SHIFT   ?=
LIBERTY_CHECK    = $(PYTHON) scripts/liberty_port_check.py --handoff $(HANDOFF_DIR) \
                   --timing $(SLACK_DIR)/timing --lib-dir $(LIB_DIR) --sta $(HANDOFF_STA)

handoff-liberty-check: $(HANDOFF_LIB) $(HANDOFF_SDC) $(SLACK_REPORT) scripts/liberty_port_check.py
	$(LIBERTY_CHECK) --liberty-dir $(HANDOFF_LIB_DIR) $(foreach arc,$(LIBERTY_SHIFT),--shift '$(arc)') \
	    --work $(HANDOFF_LOGS)/liberty_check

# The end-word gate's three arcs, 0.1 ns slower in a copy of each view, must
# be refused at the path into run_ready that sign-off reports, at every corner.
LIBERTY_REFUSED := run_valid:run_ready=0.1 run_data[24]:run_ready=0.1 run_data[25]:run_ready=0.1
LIBERTY_REFUSAL  = $(HANDOFF_LOGS)/liberty_refusal.log

handoff-liberty-refusal: $(HANDOFF_LIB) $(HANDOFF_SDC) $(SLACK_REPORT) scripts/liberty_port_check.py
	@mkdir -p $(HANDOFF_LOGS)
	! $(LIBERTY_CHECK) $(foreach arc,$(LIBERTY_REFUSED),--shift '$(arc)') \
	    --work $(HANDOFF_LOGS)/liberty_refusal > $(LIBERTY_REFUSAL)
	@grep "FAULT gate .*run_ready max" $(LIBERTY_REFUSAL) || true
	@test "$$(grep -c 'FAULT gate .*run_ready max' $(LIBERTY_REFUSAL))" -eq 3 \
	    || { echo "LIBERTY REFUSAL FAIL the slowed gate was not refused at every corner"; \
	         tail -n 20 $(LIBERTY_REFUSAL); exit 1; }
	@echo "LIBERTY REFUSAL PASS the slowed gate was refused at every corner"

# A fast view that carries the slow corner's delays, as a view written with
# several corners loaded in one session does, must be refused at the fast
# corner and at no other. The copy's fast view is the view of the corner
# LIBERTY_MIXED_FROM names; with LIBERTY_MIXED_FROM=fast the copy is sound,
# the check passes and this target must fail.
LIBERTY_MIXED_FROM ?= slow
LIBERTY_MIXED_DIR   = $(HANDOFF_LOGS)/liberty_mixed
LIBERTY_MIXED       = $(HANDOFF_LOGS)/liberty_mixed.log

handoff-liberty-corner-refusal: $(HANDOFF_LIB) $(HANDOFF_SDC) $(SLACK_REPORT) scripts/liberty_port_check.py
	@rm -rf $(LIBERTY_MIXED_DIR) && mkdir -p $(LIBERTY_MIXED_DIR)
	cp $(HANDOFF_DIR)/shp_slow.lib $(HANDOFF_DIR)/shp_typical.lib $(LIBERTY_MIXED_DIR)/
	cp $(HANDOFF_DIR)/shp_$(LIBERTY_MIXED_FROM).lib $(LIBERTY_MIXED_DIR)/shp_fast.lib
	! $(LIBERTY_CHECK) --liberty-dir $(LIBERTY_MIXED_DIR) --work $(LIBERTY_MIXED_DIR)/work > $(LIBERTY_MIXED) 2>&1
	@grep "^LIBERTY FAIL" $(LIBERTY_MIXED) \
	    || { echo "LIBERTY CORNER REFUSAL FAIL the check did not refuse the mixed views"; \
	         tail -n 20 $(LIBERTY_MIXED); exit 1; }
	@fast=$$(grep -c "^fast  *FAULT " $(LIBERTY_MIXED)); \
	 other=$$(grep -c "^\(slow\|typical\)  *FAULT " $(LIBERTY_MIXED)); \
	 echo "faults at the fast corner $$fast, at slow and typical $$other"; \
	 test "$$fast" -gt 0 -a "$$other" -eq 0 \
	    || { echo "LIBERTY CORNER REFUSAL FAIL the faults do not lie at the fast corner alone"; exit 1; }
	@echo "LIBERTY CORNER REFUSAL PASS a fast view with the $(LIBERTY_MIXED_FROM) corner's delays was refused"
