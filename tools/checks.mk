# ===========================================================================
# checks.mk : the project's own checks and the full sign-off
# ===========================================================================

POPPY         ?= poppy
OPENROAD      ?= openroad
CHECK_THREADS ?= 4
CHECKS_DIR    ?= build/checks
# --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=

# Layout products the checks read, the final ones unless named otherwise
PNR_DIR           ?= build/pnr
CHECK_FLOORPLAN   ?= $(PNR_DIR)/1_floorplan.def
CHECK_DEF         ?= $(PNR_DIR)/6_final.def
CHECK_NETLIST     ?= $(PNR_DIR)/6_final.v
CHECK_GDS         ?= $(PNR_DIR)/6_final.gds
CHECK_PIN_ORDER   ?= $(PNR_DIR)/pin_order.txt
PIN_ORDER_TABLE   ?= $(PNR_DIR)/pin_order_edges.txt
CHECK_CHAIN_REPORT ?= $(PNR_DIR)/3_place.log

KIT_MODELS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS  := $(sort $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*kbyte_1rw1r_*.v))
XCHECK_BENCH := tests/xcheck/reset_xcheck_tb.sv
XCHECK_RTL_FILES ?= $(RTL_FILES)

OWN_CHECKS := check-utilization check-pins check-xcheck check-sram-ports check-scan check-clocks check-trunk check-sram-slew

.PHONY: signoff signoff-command own-checks $(OWN_CHECKS) check-xcheck-rtl check-xcheck-netlist bank-loads

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

check-scan: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/scan \
	    --threads $(CHECK_THREADS) $(if $(wildcard $(CHECK_CHAIN_REPORT)),--lengths $(CHECK_CHAIN_REPORT))

# ---------------------------------------------------------------------------
# Stuck-at sample of the clock gates' enable logic
# ---------------------------------------------------------------------------

# A measurement, not one of the own checks: the share of a seeded draw of
# stuck-at faults on gate enable pins and on the nets that feed only gate
# enables that random scan patterns detect on CHECK_NETLIST. It fails when
# the sample cannot be found, built, run or read, and, where
# GATE_FAULT_MIN_SHARE is given, below that share.
GATE_FAULT_SEED      ?= 14
GATE_FAULT_SITES     ?= 48
GATE_FAULT_PATTERNS  ?= 8
GATE_FAULT_SAMPLE    ?=
GATE_FAULT_MIN_SHARE ?=

.PHONY: gate-faults
gate-faults: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/gate_faults.py --netlist $(CHECK_NETLIST) --work $(CHECKS_DIR)/gate_faults \
	    --seed $(GATE_FAULT_SEED) --sites $(GATE_FAULT_SITES) --patterns $(GATE_FAULT_PATTERNS) \
	    --threads $(CHECK_THREADS) --jobs $(CHECK_THREADS) \
	    $(if $(wildcard $(CHECK_CHAIN_REPORT)),--lengths $(CHECK_CHAIN_REPORT)) \
	    $(if $(GATE_FAULT_SAMPLE),--sample $(GATE_FAULT_SAMPLE)) \
	    $(if $(GATE_FAULT_MIN_SHARE),--min-share $(GATE_FAULT_MIN_SHARE))

# ---------------------------------------------------------------------------
# Control outputs known after reset, four-state
# ---------------------------------------------------------------------------

# The simulator exits 1 on $error, and the bench's last line must also say
# that it passed, so a run cut short fails too.
POPPY_XCHECK = timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
    -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
    --top reset_xcheck_tb

check-xcheck: check-xcheck-rtl check-xcheck-netlist

check-xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(POPPY_XCHECK) $(XCHECK_RTL_FILES) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck/rtl.log 2>&1 \
	    || { grep XCHECK $(CHECKS_DIR)/xcheck/rtl.log; exit 1; }
	@grep "^XCHECK" $(CHECKS_DIR)/xcheck/rtl.log
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck/rtl.log

check-xcheck-netlist: $(CHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/xcheck
	$(POPPY_XCHECK) -nospecify $(CHECK_NETLIST) $(XCHECK_BENCH) > $(CHECKS_DIR)/xcheck/netlist.log 2>&1 \
	    || { grep XCHECK $(CHECKS_DIR)/xcheck/netlist.log; exit 1; }
	@grep "^XCHECK" $(CHECKS_DIR)/xcheck/netlist.log
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck/netlist.log

# ---------------------------------------------------------------------------
# SRAM ports on the netlist: reads taken in their cycle, chip select
# deasserted while a port's clock is stopped
# ---------------------------------------------------------------------------

# The locked bench runs unchanged on the netlist with the kit's cell and SRAM
# models, four-state, with the port monitor written from the same netlist as a
# second top. A run passes only if the simulator exits 0 and its log ends the
# bench with BENCH PASS and the monitor with PORTS PASS, with no error line;
# a run that cannot build, times out or crashes fails. SRAM_PORTS_FLAGS passes
# options to the monitor's generator (--late-take 1 reads every take mark a
# cycle late, a wrong monitor that check (a) must refuse).
SRAM_PORTS_DIR     ?= $(CHECKS_DIR)/sram_ports
SRAM_PORTS_TESTS   ?= workload random merge
SRAM_PORTS_FLAGS   ?=
SRAM_PORTS_TIMEOUT ?= 1800

.PHONY: check-sram-ports
check-sram-ports: $(CHECK_NETLIST)
	@rm -rf $(SRAM_PORTS_DIR)
	@mkdir -p $(SRAM_PORTS_DIR)
	$(PYTHON) scripts/sram_port_monitor.py --netlist $(CHECK_NETLIST) --lanes $(LANES) \
	    --out $(SRAM_PORTS_DIR)/sram_port_monitor.sv $(SRAM_PORTS_FLAGS)
	@failed=""; \
	for test in $(SRAM_PORTS_TESTS); do \
	    log=$(SRAM_PORTS_DIR)/$$test.log; start=$$(date +%s); \
	    timeout $(SRAM_PORTS_TIMEOUT) $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	        -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
	        -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	        --top shp_tb --top sram_port_monitor $(CHECK_NETLIST) tb/shp_tb.sv $(SRAM_PORTS_DIR)/sram_port_monitor.sv \
	        +test=$$test +period_ns=10 > $$log 2>&1; status=$$?; \
	    verdict=pass; \
	    [ $$status -eq 0 ] || verdict="exit $$status"; \
	    grep -q "^BENCH PASS" $$log || verdict="$$verdict, no BENCH PASS"; \
	    grep -q "^PORTS PASS" $$log || verdict="$$verdict, no PORTS PASS"; \
	    ! grep -Eq "^(ERROR|FATAL)|: error:" $$log || verdict="$$verdict, errors"; \
	    echo "$$test: $${verdict#pass, } in $$(( $$(date +%s) - start )) s, $$(grep -h '^PORTS [0-9]* cycles' $$log || echo 'no monitor summary')"; \
	    grep -E "^PORTS totals|^shp_tb: .*: " $$log; \
	    for kind in "SRAM ports (a)" "registered asserted" "not deasserted" "SRAM ports (c)"; do \
	        grep -m 1 -F "$$kind" $$log; \
	    done; \
	    grep -E "^(ERROR|FATAL)|: error:" $$log | grep -v "SRAM ports" | head -n 4; \
	    [ "$$verdict" = pass ] || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "SRAM PORTS FAIL:$$failed"; exit 1; fi; \
	echo "SRAM PORTS PASS"

# ---------------------------------------------------------------------------
# Clock tree slew, skew and insertion delay, every corner and mode
# ---------------------------------------------------------------------------

check-clocks: $(CHECK_DEF) $(LIB_FILES)
	@rm -rf $(CHECKS_DIR)/clock
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; \
	for corner in slow typical fast; do \
	    for mode in func shift; do \
	        CLOCK_DEF=$(CHECK_DEF) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	        CLOCK_OUT=$(CHECKS_DIR)/clock/$$corner-$$mode CLOCK_SPEF=$(CHECKS_DIR)/clock/$$corner.spef \
	        timeout 3600 $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl \
	            > $(CHECKS_DIR)/clock/$$corner-$$mode.log 2>&1 || failed=1; \
	        grep "^CLOCK" $(CHECKS_DIR)/clock/$$corner-$$mode.log | tail -n +2 \
	            || tail -n 5 $(CHECKS_DIR)/clock/$$corner-$$mode.log; \
	        grep -q "^CLOCK PASS" $(CHECKS_DIR)/clock/$$corner-$$mode.log || failed=1; \
	    done; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Slew at every SRAM input pin, every corner and mode
# ---------------------------------------------------------------------------

# Each run writes its pin table, its slack by macro and a summary. A run
# fails the check when it exits non-zero, prints no verdict, or leaves a
# table that is empty or holds a line of another form.
SRAM_SLEW_DIR = $(CHECKS_DIR)/sram_slew

check-sram-slew: $(CHECK_DEF) $(LIB_FILES)
	@rm -rf $(SRAM_SLEW_DIR)
	@mkdir -p $(SRAM_SLEW_DIR)
	@failed=0; \
	for corner in slow typical fast; do \
	    for mode in func shift; do \
	        run=$(SRAM_SLEW_DIR)/$$corner-$$mode; \
	        SRAM_DEF=$(CHECK_DEF) SRAM_CORNER=$$corner SRAM_MODE=$$mode \
	        SRAM_OUT=$$run SRAM_SPEF=$(SRAM_SLEW_DIR)/$$corner.spef \
	        timeout 3600 $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit scripts/sram_slew.tcl \
	            > $$run.log 2>&1 || failed=1; \
	        grep "^SRAM $$corner $$mode:" $$run.log || { tail -n 5 $$run.log; failed=1; }; \
	        grep -q "^SRAM PASS $$corner $$mode$$" $$run.log || failed=1; \
	        awk 'NR > 1 && (NF != 9 || $$7 !~ /^(ok|OVER|tied)$$/) { bad = 1 } END { exit bad || NR < 2 }' \
	            $$run/slew.txt 2> /dev/null || { echo "SRAM $$corner $$mode: no table or an unread line"; failed=1; }; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SRAM SLEW FAIL"; exit 1; fi; \
	echo "SRAM SLEW PASS"

# ---------------------------------------------------------------------------
# Clock tree by level, on sign-off's parasitics of each corner
# ---------------------------------------------------------------------------

# A measurement for the run records, not one of the own checks. The typical
# corner also gives the tree's power by level on the workload's activity. A
# stage database (4_cts.odb, 5_1_grt.odb) is measured with LEVELS_PARASITICS
# set to placement or global_routing, which takes the estimates in place of
# the sign-off's parasitics, and LEVELS_ACTIVITY naming a sign-off's activity.
LAYPNR            ?= laypnr
LEVELS_DB         ?= $(PNR_DIR)/6_final.odb
LEVELS_SPEF_DIR   ?= build/signoff/shp/parasitics
LEVELS_PARASITICS ?=
LEVELS_ACTIVITY   ?= $(patsubst %/parasitics,%/activity,$(LEVELS_SPEF_DIR))/activity.tcl
LEVELS_OUT_DIR    ?= $(CHECKS_DIR)/levels
LEVELS_RUN        ?= slow typical fast
LEVELS_CORNERS    := slow:ss_100C_1v60_aged typical:tt_025C_1v80 fast:ff_n40C_1v95

.PHONY: clock-levels
clock-levels: $(LIB_FILES)
	@mkdir -p $(LEVELS_OUT_DIR)
	@for entry in $(LEVELS_CORNERS); do \
	    corner=$${entry%%:*}; \
	    case " $(LEVELS_RUN) " in *" $$corner "*) ;; *) continue ;; esac; \
	    LEVELS_DB=$(LEVELS_DB) LEVELS_CORNER=$$corner LEVELS_OUT=$(LEVELS_OUT_DIR)/$$corner \
	    LEVELS_SPEF=$(if $(LEVELS_PARASITICS),,$(LEVELS_SPEF_DIR)/$${entry#*:}.spef) \
	    LEVELS_PARASITICS=$(LEVELS_PARASITICS) LEVELS_ACTIVITY=$(LEVELS_ACTIVITY) \
	    $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit scripts/clock_levels.tcl \
	        > $(LEVELS_OUT_DIR)/$$corner.log 2>&1 || { tail -n 5 $(LEVELS_OUT_DIR)/$$corner.log; exit 1; }; \
	    grep "sink arrival earliest" $(LEVELS_OUT_DIR)/$$corner.log; \
	    grep "^POWER .* tree, \|^POWER both trees" $(LEVELS_OUT_DIR)/$$corner.log || true; \
	done

# ---------------------------------------------------------------------------
# Clock trunks on the routed layout
# ---------------------------------------------------------------------------

check-trunk: $(CHECK_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/trunk_check.py --def $(CHECK_DEF) --report $(CHECKS_DIR)/trunk_report.txt

# ---------------------------------------------------------------------------
# Utilization at the floorplan and at the end
# ---------------------------------------------------------------------------

check-utilization: $(CHECK_FLOORPLAN) $(CHECK_DEF)
	$(PYTHON) scripts/utilization.py --def $(CHECK_FLOORPLAN) --stage floorplan
	$(PYTHON) scripts/utilization.py --def $(CHECK_DEF) --stage end

# ---------------------------------------------------------------------------
# Pin order of the west and east edges
# ---------------------------------------------------------------------------

check-pins: $(CHECK_DEF)
	@mkdir -p $(dir $(PIN_ORDER_TABLE))
	$(PYTHON) scripts/pin_order.py --def $(CHECK_DEF) --intended $(CHECK_PIN_ORDER) --out $(PIN_ORDER_TABLE)

# ---------------------------------------------------------------------------
# Full sign-off
# ---------------------------------------------------------------------------

# Every stage is rebuilt as far as the GDS, then the sign-off command and
# every own check run one after another. A failure stops none of them, and
# the target fails at the end if any failed. SIGNOFF OPEN passes, because
# every miss it lists stands in signoff/pending.
signoff: lib synth $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_GDS)
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for target in signoff-command $(OWN_CHECKS); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF CHECKS PASSED"

signoff-command:
	@mkdir -p $(CHECKS_DIR)
	$(SIGNOFF) run signoff/shp.toml -j $(CORES) $(SIGNOFF_FLAGS) > $(CHECKS_DIR)/signoff.log 2>&1; \
	    tail -n 30 $(CHECKS_DIR)/signoff.log; \
	    tail -n 1 $(CHECKS_DIR)/signoff.log | grep -Eq "^SIGNOFF (PASS|OPEN)"

# ---------------------------------------------------------------------------
# Register bank loads on the workload run
# ---------------------------------------------------------------------------

# The monitor samples every register bank of the final layout's instance
# power table and every SRAM chip select, beside the unchanged testbench.
SIGNOFF_OUT ?= build/signoff/shp
BANK_DIR    ?= build/bank

bank-loads: $(SIGNOFF_OUT)/power/instances.tsv
	@mkdir -p $(BANK_DIR)
	$(PYTHON) scripts/bank_loads.py monitor --instances $< --out $(BANK_DIR)/bank_monitor.sv
	timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	    -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	    --top shp_tb --top bank_monitor $(RTL_FILES) tb/shp_tb.sv $(BANK_DIR)/bank_monitor.sv \
	    +test=workload +period_ns=10 > $(BANK_DIR)/workload.log 2>&1 || { tail -n 20 $(BANK_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(BANK_DIR)/workload.log
	$(PYTHON) scripts/bank_loads.py table --instances $< --log $(BANK_DIR)/workload.log \
	    --activity $(SIGNOFF_OUT)/activity/activity.tcl --out $(BANK_DIR)/bank_loads.tsv

# ---------------------------------------------------------------------------
# Lockstep of a changed RTL against a reference release
# ---------------------------------------------------------------------------

# The reference RTL (LOCKSTEP_REF, a revision) runs renamed beside the RTL in
# LOCKSTEP_RTL_DIR under the unchanged bench, on every case; the wrapper fails
# a run with $error on the first differing output or gated register bank.
LOCKSTEP_REF     ?= ce33ff7
LOCKSTEP_RTL_DIR ?= rtl
LOCKSTEP_DIR     ?= build/lockstep
LOCKSTEP_CASES   ?= $(basename $(notdir $(wildcard tests/cases/*.stim)))

.PHONY: lockstep
lockstep:
	@rm -rf $(LOCKSTEP_DIR)/ref_src $(LOCKSTEP_DIR)/old $(LOCKSTEP_DIR)/new $(LOCKSTEP_DIR)/runs
	@mkdir -p $(LOCKSTEP_DIR)/ref_src $(LOCKSTEP_DIR)/runs
	@for f in $$(git ls-tree --name-only $(LOCKSTEP_REF) rtl/); do git show $(LOCKSTEP_REF):$$f > $(LOCKSTEP_DIR)/ref_src/$$(basename $$f); done
	$(PYTHON) scripts/lockstep_rename.py --prefix shp_old --out $(LOCKSTEP_DIR)/old $(LOCKSTEP_DIR)/ref_src/*.sv > /dev/null
	$(PYTHON) scripts/lockstep_rename.py --prefix shp_new --only shp --out $(LOCKSTEP_DIR)/new $(LOCKSTEP_RTL_DIR)/*.sv > /dev/null
	$(PYTHON) scripts/lockstep_wrapper.py --ports $(LOCKSTEP_RTL_DIR)/shp.sv --lanes $(LANES) --out $(LOCKSTEP_DIR)/shp_lockstep.sv
	@failed=""; \
	for case in $(LOCKSTEP_CASES); do \
	    timeout 1800 $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	        -DFUNCTIONAL -DUNIT_DELAY= -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	        --top shp_tb $(LOCKSTEP_DIR)/new/*.sv $(LOCKSTEP_DIR)/old/*.sv $(LOCKSTEP_DIR)/shp_lockstep.sv tb/shp_tb.sv \
	        +test=$$case +period_ns=10 > $(LOCKSTEP_DIR)/runs/$$case.log 2>&1 || failed="$$failed $$case"; \
	    grep -q "^BENCH PASS" $(LOCKSTEP_DIR)/runs/$$case.log && grep -q "^LOCKSTEP PASS" $(LOCKSTEP_DIR)/runs/$$case.log \
	        || case " $$failed " in *" $$case "*) ;; *) failed="$$failed $$case";; esac; \
	    echo "$$case: $$(grep -h '^LOCKSTEP SUMMARY' $(LOCKSTEP_DIR)/runs/$$case.log || echo 'no summary')"; \
	done; \
	if [ -n "$$failed" ]; then echo "LOCKSTEP FAILED:$$failed"; exit 1; fi; \
	echo "LOCKSTEP PASSED"

# ---------------------------------------------------------------------------
# scan_en's arrival at the scan flip-flops and clock gates
# ---------------------------------------------------------------------------

# A measurement for the run records, not one of the own checks: both modes
# hold scan_en by case analysis, so this run takes the case off in shift and
# times scan_en from its port at the aged slow corner, on the flow's final
# parasitics of that corner.
ARRIVAL_SPEF ?= $(PNR_DIR)/6_final_slow.spef

.PHONY: scan-enable-arrival
scan-enable-arrival: $(CHECK_DEF) $(LIB_FILES)
	@mkdir -p $(CHECKS_DIR)
	ARRIVAL_DEF=$(CHECK_DEF) ARRIVAL_SPEF=$(ARRIVAL_SPEF) ARRIVAL_OUT=$(CHECKS_DIR)/scan_enable_arrival.txt \
	timeout 1800 $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_enable_arrival.tcl \
	    > $(CHECKS_DIR)/scan_enable_arrival.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/scan_enable_arrival.log; exit 1; }
	@grep "^ARRIVAL" $(CHECKS_DIR)/scan_enable_arrival.log
