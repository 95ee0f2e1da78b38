# ===========================================================================
# pnr.mk : layout stages from floorplan to GDS, run by laypnr
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

PNR_DIR      ?= build/pnr
PNR_NETLIST  ?= build/synth/shp.v
PNR_SDC      ?= constraints/func.sdc
PNR_LIB_DIR  ?= build/lib
PNR_THREADS  ?= 4
PNR_PYTHON   ?= python3
LAYPNR       ?= laypnr
PYTHON_EXE   ?= python3

export PNR_NETLIST PNR_SDC PNR_LIB_DIR
export PNR_OUT = $(PNR_DIR)

# laypnr's own options, which the layout scripts take from the environment:
# the tree builder's skew bound (0 builds no skew on purpose) and its register
# clock slew aim at the slow corner (0.2 ns keeps 120 ps at typical),
# and the router's open check for the routed-layout check.
export CTS_ARGS       ?= -max_skew 0 -max_slew 0.2
export PNR_OPEN_CHECK ?= check_wiring

PNR_RUN = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit

PNR_KIT_SRAM_LEFS := $(sort $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*kbyte_1rw1r_*.lef))
PNR_SRAM_LEFS     := $(addprefix $(PNR_LIB_DIR)/,$(notdir $(PNR_KIT_SRAM_LEFS)))
PNR_SRAM_GDS      := $(sort $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_*kbyte_1rw1r_*.gds))
PNR_PLATFORM      := $(FLOW_HOME)/platforms/sky130hd

PNR_COMMON = flow/settings.tcl flow/trunk_rule.tcl flow/load.tcl flow/clock_nets.tcl flow/capture.tcl flow/report.tcl \
             $(wildcard $(dir $(PNR_SDC))*.sdc) $(wildcard $(PNR_LIB_DIR)/*.lib)

.PHONY: floorplan pdn scan place cts route eco final gds picture check-floorplan check-route

# Names the Makefile's test and clean targets use
PNR_PLACED_DEF      = $(PNR_DIR)/3_place.def
PNR_PLACED_NETLIST  = $(PNR_DIR)/3_place.v
PNR_FLOORPLAN_CHECK = check-floorplan
PNR_ROUTED_DEF      = $(PNR_DIR)/6_final.def
PNR_ROUTED_NETLIST  = $(PNR_DIR)/6_final.v
PNR_ROUTE_CHECK     = check-route
PNR_CLEAN           = $(PNR_DIR)

# $(call pnr_stage,LOG,SCRIPT) runs one stage and adds its wall time to stage_times.txt
define pnr_stage
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(PNR_DIR)/$(1).log $(2) > /dev/null || { tail -n 20 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/stage_times.txt
endef

# ---------------------------------------------------------------------------
# SRAM views with antenna gate areas
# ---------------------------------------------------------------------------

$(PNR_SRAM_LEFS) &: scripts/sram_lef.py $(PNR_KIT_SRAM_LEFS)
	$(PNR_PYTHON) scripts/sram_lef.py --out $(PNR_LIB_DIR) $(PNR_KIT_SRAM_LEFS)

# ---------------------------------------------------------------------------
# Stages, each from the database of the one before
# ---------------------------------------------------------------------------

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_1_pdn.odb
scan:      $(PNR_DIR)/2_2_scan.odb
place:     $(PNR_DIR)/3_place.odb
cts:       $(PNR_DIR)/4_cts.odb
route:     $(PNR_DIR)/5_2_route.odb
eco:       $(PNR_DIR)/5_3_eco.odb
final:     $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
gds:       $(PNR_DIR)/6_final.gds

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) flow/settings.tcl flow/floorplan.tcl $(PNR_SRAM_LEFS)
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/stage_times.txt
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_1_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl
	$(call pnr_stage,2_1_pdn,flow/pdn.tcl)

$(PNR_DIR)/2_2_scan.odb: $(PNR_DIR)/2_1_pdn.odb flow/settings.tcl flow/scan.tcl
	$(call pnr_stage,2_2_scan,flow/scan.tcl)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_2_scan.odb flow/place.tcl flow/stitch.tcl $(PNR_COMMON)
	$(call pnr_stage,3_place,flow/place.tcl)
	grep '^PLACE' $(PNR_DIR)/3_place.log

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb flow/cts.tcl $(PNR_COMMON)
	$(call pnr_stage,4_cts,flow/cts.tcl)
	grep '^CTS' $(PNR_DIR)/4_cts.log | grep -v 'CTS sram'

$(PNR_DIR)/5_1_grt.odb: $(PNR_DIR)/4_cts.odb flow/grt.tcl $(PNR_COMMON)
	$(call pnr_stage,5_1_grt,flow/grt.tcl)
	grep '^GRT' $(PNR_DIR)/5_1_grt.log

$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/5_1_grt.odb flow/route.tcl $(PNR_COMMON)
	$(call pnr_stage,5_2_route,flow/route.tcl)
	grep '^ROUTE' $(PNR_DIR)/5_2_route.log

$(PNR_DIR)/5_3_eco.odb: $(PNR_DIR)/5_2_route.odb flow/eco.tcl flow/clock_balance.tcl $(PNR_COMMON)
	$(call pnr_stage,5_3_eco,flow/eco.tcl)
	grep '^ECO\|^BALANCE' $(PNR_DIR)/5_3_eco.log

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_3_eco.odb flow/final.tcl $(PNR_COMMON)
	$(call pnr_stage,6_final,flow/final.tcl)
	grep '^FINAL' $(PNR_DIR)/6_final.log

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $(PNR_DIR)/6_final.def --tech $(PNR_PLATFORM)/sky130hd.lyt \
	    --lef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd.tlef --lef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(addprefix --lef ,$(PNR_SRAM_LEFS)) \
	    --gds $(PNR_PLATFORM)/gds/sky130_fd_sc_hd.gds $(addprefix --gds ,$(PNR_SRAM_GDS)) \
	    --out $@

# ---------------------------------------------------------------------------
# Picture and checks
# ---------------------------------------------------------------------------

picture: $(PNR_DIR)/3_place.png

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PNR_DIR)/3_place.def $@ > $(PNR_DIR)/picture.log 2>&1

check-floorplan: $(PNR_DIR)/3_place.def
	$(PNR_PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --settings flow/settings.tcl

# CHECK_DEF names another routed DEF, such as a damaged copy that the check must refuse.
CHECK_DEF ?= $(PNR_DIR)/6_final.def
CHECK_OUT ?= $(PNR_DIR)/reports/check_route.txt
export CHECK_DEF CHECK_OUT

check-route: $(CHECK_DEF)
	rm -f $(CHECK_OUT)
	-$(PNR_RUN) -log $(PNR_DIR)/check_route.log flow/check_route.tcl > /dev/null
	$(PNR_PYTHON) scripts/check_route.py --faults $(CHECK_OUT) --pending signoff/pending
