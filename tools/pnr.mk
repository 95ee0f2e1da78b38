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
PNR_RCX_DIR       := $(PDK_ROOT)/sky130A/libs.tech/openlane

# The Makefile names the libraries before they are built, where a wildcard would find none in a new checkout.
PNR_LIBS ?= $(or $(LIB_FILES),$(wildcard $(PNR_LIB_DIR)/*.lib))

PNR_KIT_LEFS := $(PNR_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef

# Files that the timed stages read, and those of the stages that load the
# database through load.tcl
PNR_TIMING = $(wildcard $(dir $(PNR_SDC))*.sdc) $(PNR_LIBS) $(PNR_PLATFORM)/setRC.tcl \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
PNR_COMMON = flow/settings.tcl flow/load.tcl flow/clock_nets.tcl flow/report.tcl flow/sram_drive.tcl flow/port_buffers.tcl $(PNR_TIMING) \
             $(PNR_RCX_DIR)/rules.openrcx.sky130A.max.calibre $(PNR_RCX_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: floorplan pdn scan place cts route eco final gds picture check-floorplan check-route check-gate-enables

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
# Content stamps of the stages
# ---------------------------------------------------------------------------

# Each stage is redone when the hash of its scripts, views, settings or the
# database before it changes, not when a date does. The thread count stays
# in the settings because placement and routing results depend on it.
LAYPNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)
PNR_SETTINGS    = $(LAYPNR_VERSION) threads=$(PNR_THREADS) out=$(PNR_DIR) sdc=$(PNR_SDC)

# $(call pnr_stamp,STAGE,PREVIOUS,FILES,SETTINGS) makes the stamp of STAGE over
# the database of PREVIOUS, the files and the settings
pnr_stamp = $(call content_stamp,pnr-$(1),$(PNR_DIR)/$(2).odb $(3),$(PNR_SETTINGS) $(4),$(PNR_DIR)/$(2).odb)

$(eval $(call content_stamp,pnr-sram-lef,scripts/sram_lef.py $(PNR_KIT_SRAM_LEFS),))

$(eval $(call content_stamp,pnr-1_floorplan,\
    $(PNR_NETLIST) flow/settings.tcl flow/floorplan.tcl $(PNR_SRAM_LEFS) $(PNR_LIBS) $(PNR_KIT_LEFS) $(PNR_PLATFORM)/make_tracks.tcl,\
    $(PNR_SETTINGS),$(PNR_NETLIST) $(PNR_SRAM_LEFS) $(PNR_LIBS)))

$(eval $(call pnr_stamp,2_1_pdn,1_floorplan,flow/settings.tcl flow/pdn.tcl))
$(eval $(call pnr_stamp,2_2_scan,2_1_pdn,flow/settings.tcl flow/scan.tcl))
$(eval $(call pnr_stamp,3_place,2_2_scan,flow/settings.tcl flow/place.tcl flow/stitch.tcl flow/capture.tcl flow/reset_place.tcl \
    flow/sram_drive.tcl $(PNR_TIMING)))
$(eval $(call pnr_stamp,4_cts,3_place,flow/cts.tcl flow/clock_tree.tcl flow/clock_size.tcl flow/trunk_rule.tcl $(PNR_COMMON),cts=$(CTS_ARGS)))
$(eval $(call pnr_stamp,5_1_grt,4_cts,flow/grt.tcl flow/trunk_rule.tcl $(PNR_COMMON)))
$(eval $(call pnr_stamp,5_2_route,5_1_grt,flow/route.tcl flow/trunk_rule.tcl $(PNR_COMMON),route=$(DETAILED_ROUTE_ARGS)))
$(eval $(call pnr_stamp,5_3_eco,5_2_route,flow/eco.tcl flow/clock_balance.tcl flow/clock_resize.tcl flow/trunk_rule.tcl $(PNR_COMMON),route=$(DETAILED_ROUTE_ARGS)))
$(eval $(call pnr_stamp,6_final,5_3_eco,flow/final.tcl $(PNR_COMMON)))

$(eval $(call content_stamp,pnr-gds,\
    scripts/gds_merge.py $(PNR_DIR)/6_final.def $(PNR_PLATFORM)/sky130hd.lyt $(PNR_KIT_LEFS) $(PNR_SRAM_LEFS) \
    $(PNR_PLATFORM)/gds/sky130_fd_sc_hd.gds $(PNR_SRAM_GDS),,$(PNR_DIR)/6_final.def $(PNR_SRAM_LEFS)))

$(eval $(call content_stamp,pnr-picture,scripts/layout_picture.py $(PNR_DIR)/6_final.def $(PNR_KIT_LEFS) $(PNR_KIT_SRAM_LEFS),,\
    $(PNR_DIR)/6_final.def))

# ---------------------------------------------------------------------------
# SRAM views with antenna gate areas
# ---------------------------------------------------------------------------

$(PNR_SRAM_LEFS) &: $(STAMP_DIR)/pnr-sram-lef.sha256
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

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/pin_order.txt &: $(STAMP_DIR)/pnr-1_floorplan.sha256
	mkdir -p $(PNR_DIR)
	rm -f $(PNR_DIR)/stage_times.txt
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_1_pdn.odb $(PNR_DIR)/2_1_pdn.def &: $(STAMP_DIR)/pnr-2_1_pdn.sha256
	$(call pnr_stage,2_1_pdn,flow/pdn.tcl)

$(PNR_DIR)/2_2_scan.odb $(PNR_DIR)/2_2_scan.def &: $(STAMP_DIR)/pnr-2_2_scan.sha256
	$(call pnr_stage,2_2_scan,flow/scan.tcl)

$(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v &: $(STAMP_DIR)/pnr-3_place.sha256
	$(call pnr_stage,3_place,flow/place.tcl)
	grep '^PLACE' $(PNR_DIR)/3_place.log

$(PNR_DIR)/4_cts.odb: $(STAMP_DIR)/pnr-4_cts.sha256
	$(call pnr_stage,4_cts,flow/cts.tcl)
	grep '^CTS' $(PNR_DIR)/4_cts.log | grep -v 'CTS sram'

$(PNR_DIR)/5_1_grt.odb: $(STAMP_DIR)/pnr-5_1_grt.sha256
	$(call pnr_stage,5_1_grt,flow/grt.tcl)
	grep '^GRT' $(PNR_DIR)/5_1_grt.log

$(PNR_DIR)/5_2_route.odb: $(STAMP_DIR)/pnr-5_2_route.sha256
	$(call pnr_stage,5_2_route,flow/route.tcl)
	grep '^ROUTE' $(PNR_DIR)/5_2_route.log

$(PNR_DIR)/5_3_eco.odb: $(STAMP_DIR)/pnr-5_3_eco.sha256
	$(call pnr_stage,5_3_eco,flow/eco.tcl)
	grep '^ECO\|^BALANCE' $(PNR_DIR)/5_3_eco.log

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v &: $(STAMP_DIR)/pnr-6_final.sha256
	$(call pnr_stage,6_final,flow/final.tcl)
	grep '^FINAL' $(PNR_DIR)/6_final.log

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

$(PNR_DIR)/6_final.gds: $(STAMP_DIR)/pnr-gds.sha256
	$(PYTHON_EXE) scripts/gds_merge.py --def $(PNR_DIR)/6_final.def --tech $(PNR_PLATFORM)/sky130hd.lyt \
	    --lef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd.tlef --lef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	    $(addprefix --lef ,$(PNR_SRAM_LEFS)) \
	    --gds $(PNR_PLATFORM)/gds/sky130_fd_sc_hd.gds $(addprefix --gds ,$(PNR_SRAM_GDS)) \
	    --out $@

# ---------------------------------------------------------------------------
# Picture and checks
# ---------------------------------------------------------------------------

picture: $(PNR_DIR)/6_final.png

$(PNR_DIR)/6_final.png: $(STAMP_DIR)/pnr-picture.sha256
	$(PYTHON_EXE) scripts/layout_picture.py $(PNR_DIR)/6_final.def $@ > $(PNR_DIR)/picture.log 2>&1

check-floorplan: $(PNR_DIR)/3_place.def
	$(PNR_PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --settings flow/settings.tcl

# CHECK_DEF names another routed DEF, such as a damaged copy that the check must refuse.
CHECK_DEF ?= $(PNR_DIR)/6_final.def
CHECK_OUT ?= $(PNR_DIR)/reports/check_route.txt
export CHECK_DEF CHECK_OUT

# The netlist written beside the routed DEF, whose clock gates' test enables
# the check traces; CHECK_GATE_NETLIST names another, such as an edited copy.
CHECK_GATE_NETLIST ?= $(basename $(CHECK_DEF)).v
CHECK_GATE_REPORT  ?= $(PNR_DIR)/reports/gate_enables.txt

# Both parts run, and the target fails if either does.
check-route: $(CHECK_DEF)
	rm -f $(CHECK_OUT)
	-$(PNR_RUN) -log $(PNR_DIR)/check_route.log flow/check_route.tcl > /dev/null
	@failed=0; \
	$(PNR_PYTHON) scripts/check_route.py --faults $(CHECK_OUT) --pending signoff/pending || failed=1; \
	$(MAKE) --no-print-directory check-gate-enables || failed=1; \
	exit $$failed

# Every clock gate takes scan_en on its test enable
check-gate-enables:
	@mkdir -p $(dir $(CHECK_GATE_REPORT))
	$(PNR_PYTHON) scripts/gate_enables.py --netlist $(CHECK_GATE_NETLIST) \
	    --lef $(PNR_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(addprefix --lef ,$(PNR_KIT_SRAM_LEFS)) \
	    --report $(CHECK_GATE_REPORT)
