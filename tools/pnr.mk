# ===========================================================================
# pnr.mk : floorplan, grid, scan and placement stages run by laypnr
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

PNR_RUN = $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit

.PHONY: floorplan pdn scan place picture check-floorplan

# Names the Makefile's test and clean targets use
PNR_PLACED_DEF      = $(PNR_DIR)/3_place.def
PNR_PLACED_NETLIST  = $(PNR_DIR)/3_place.v
PNR_FLOORPLAN_CHECK = check-floorplan
PNR_CLEAN           = $(PNR_DIR)

# ---------------------------------------------------------------------------
# Stages, each from the database of the one before
# ---------------------------------------------------------------------------

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn:       $(PNR_DIR)/2_1_pdn.odb
scan:      $(PNR_DIR)/2_2_scan.odb
place:     $(PNR_DIR)/3_place.odb

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) flow/settings.tcl flow/floorplan.tcl
	mkdir -p $(PNR_DIR)
	$(PNR_RUN) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(PNR_DIR)/2_1_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/settings.tcl flow/pdn.tcl
	$(PNR_RUN) -log $(PNR_DIR)/2_1_pdn.log flow/pdn.tcl > /dev/null

$(PNR_DIR)/2_2_scan.odb: $(PNR_DIR)/2_1_pdn.odb flow/settings.tcl flow/scan.tcl
	$(PNR_RUN) -log $(PNR_DIR)/2_2_scan.log flow/scan.tcl > /dev/null

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_2_scan.odb flow/settings.tcl flow/place.tcl flow/stitch.tcl \
    $(wildcard $(dir $(PNR_SDC))*.sdc) $(wildcard $(PNR_LIB_DIR)/*.lib)
	$(PNR_RUN) -log $(PNR_DIR)/3_place.log flow/place.tcl > /dev/null
	grep '^PLACE' $(PNR_DIR)/3_place.log

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb

# ---------------------------------------------------------------------------
# Picture and floorplan check, from the placed DEF
# ---------------------------------------------------------------------------

picture: $(PNR_DIR)/3_place.png

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PNR_DIR)/3_place.def $@ > $(PNR_DIR)/picture.log 2>&1

check-floorplan: $(PNR_DIR)/3_place.def
	$(PNR_PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --settings flow/settings.tcl
