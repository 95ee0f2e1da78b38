# ===========================================================================
# Makefile : build, check and sign-off targets of shp
# ===========================================================================

LANES   ?= 2
PYTHON  ?= python3
SIGNOFF ?= signoff
CORES   ?= 8

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

STAMP_DIR := build/stamps
LIB_DIR   := build/lib
KIT_DIR   := $(PDK_ROOT)/sky130A/libs.ref
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
KIT_LIBS  := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
LIB_FILES := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60_aged.lib \
             $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram)_TT_1p8V_25C.lib)

.PHONY: all lib synth equiv handoff test power-groups clean FORCE
.DELETE_ON_ERROR:

all: synth

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------
# $(call content_stamp,NAME,FILES,SETTINGS,ORDER-ONLY) makes $(STAMP_DIR)/NAME.sha256. The file is rewritten
# only when the hash of the files and settings changes, so a stage that depends on it is redone when its
# inputs' content changes and not when their dates do. A missing input stops the build.
define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE | $(4)
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.files
	@{ echo "$(3)"; cat $$@.files; } | sha256sum > $$@.new && rm -f $$@.files
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
$(eval $(call content_stamp,lib,scripts/aged_lib.py $(KIT_LIBS),))

$(LIB_FILES) &: $(STAMP_DIR)/lib.sha256
	$(PYTHON) scripts/aged_lib.py --out $(LIB_DIR)

-include tools/pnr.mk
-include tools/checks.mk
-include tools/handoff.mk

# Layout products that the test target uses, where the layout rules name none of their own
ifdef PNR_DIR
PNR_PLACED_DEF      ?= $(PNR_DIR)/3_place.def
PNR_FLOORPLAN_CHECK ?= check-floorplan
endif

include tools/tools.mk

lib: $(LIB_FILES)

synth: $(SYNTH_NETLIST)

equiv: $(EQ_PASS)

# Views for chip integration, from the final layout, with their constraints
# timed against sign-off's slacks
handoff: $(HANDOFF_TARGETS)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Sign-off reads the aged library for its slow corner, even where it only checks the design and bench.
test: lib
	$(PYTHON) -m pytest -q tests
	$(SIGNOFF) run signoff/shp.toml -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/shp.function
ifneq ($(PNR_PLACED_DEF),)
	$(MAKE) $(PNR_PLACED_DEF)
	$(SIGNOFF) run signoff/shp.toml -j $(CORES) --early $(PNR_PLACED_DEF) --out build/signoff/shp.placed
	$(MAKE) $(PNR_FLOORPLAN_CHECK)
ifneq ($(PNR_ROUTED_DEF),)
	$(MAKE) $(PNR_ROUTED_DEF)
	$(MAKE) $(PNR_ROUTE_CHECK)
	$(MAKE) equiv EQ_NETLIST=$(PNR_ROUTED_NETLIST)
else
	$(MAKE) equiv EQ_NETLIST=$(PNR_PLACED_NETLIST)
endif
endif

# ---------------------------------------------------------------------------
# Power by cell group, from the sign-off power run
# ---------------------------------------------------------------------------
SIGNOFF_OUT ?= build/signoff/shp
TYPICAL_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

power-groups: $(SIGNOFF_OUT)/power/instances.tsv
	$(PYTHON) scripts/power_groups.py --instances $< --report $(SIGNOFF_OUT)/report.json \
	    --limits signoff/shp.limits.toml --netlist $(CHECK_NETLIST) --activity $(SIGNOFF_OUT)/activity/activity.tcl \
	    --liberty $(TYPICAL_LIB) --macro-liberty $(wildcard $(SIGNOFF_OUT)/power/macro*.lib)

clean:
	rm -rf $(LIB_DIR) $(SYNTH_DIR) $(STAMP_DIR) build/signoff $(PNR_CLEAN) $(HANDOFF_DIR)
