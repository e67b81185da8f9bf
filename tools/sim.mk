# SIMULATION
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_DIR := build/sim
SIM_TIME_LIMIT := 900
SIM_LOG_LIMIT := 20000000
KIT_CELL_MODEL = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# The SRAM model needs FUNCTIONAL, or its delayed pins stay undriven.
SIM_KIT_MODELS = -DFUNCTIONAL $(KIT_REF)/sg13g2_sram/verilog/$(SRAM_NAME).v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  -v $(KIT_CELL_MODEL) -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
POPPY_SIM = timeout $(SIM_TIME_LIMIT) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
             --timescale 1ns/1ps --seed $(SIM_SEED)

# $(call sim_run,LOG,VERDICT,ARGUMENTS) runs the simulator in four states. Only
# exit 0 with the bench's own PASS line passes, so a time-out, a crash or a log
# cut at the size limit fails.
define sim_run
$(POPPY_SIM) $(3) 2>&1 | head -c $(SIM_LOG_LIMIT) > $(1); status=$${PIPESTATUS[0]}; \
tail -25 $(1); \
[ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1) || { echo "simulation failed with exit $$status, log in $(1)"; exit 1; }
endef

.PHONY: scan-shift four-state

# SCAN SHIFT ON THE ROUTED NETLIST
# SCAN_NETLIST may name a damaged copy, which then runs without the layout.
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SCAN_SHIFT_DIR ?= $(SIM_DIR)/scan_shift

scan-shift: $(SCAN_NETLIST) scripts/scan_shift_data.py tb/lce_scan_shift_tb.sv
	mkdir -p $(SCAN_SHIFT_DIR)
	python3 scripts/scan_shift_data.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(KIT_CELL_MODEL) \
	    --out $(SCAN_SHIFT_DIR)/scan_chains.svh > $(SCAN_SHIFT_DIR)/chains.log 2>&1 || { cat $(SCAN_SHIFT_DIR)/chains.log; exit 1; }
	tail -1 $(SCAN_SHIFT_DIR)/chains.log
	$(call sim_run,$(SCAN_SHIFT_DIR)/sim.log,SCAN SHIFT,--top lce_scan_shift_tb -nospecify +incdir+$(SCAN_SHIFT_DIR) \
	    $(SIM_KIT_MODELS) $(SCAN_NETLIST) tb/lce_scan_shift_tb.sv)

# FOUR-STATE RTL RUN FROM AN UNKNOWN START
FOUR_STATE_DIR ?= $(SIM_DIR)/four_state
FOUR_STATE_BENCH ?= tb/lce_four_state_tb.sv

four-state: $(RTL_FILES) $(FOUR_STATE_BENCH)
	mkdir -p $(FOUR_STATE_DIR)
	$(call sim_run,$(FOUR_STATE_DIR)/sim.log,FOUR STATE,--top lce_four_state_tb -G NUM_ENGINES=$(NUM_ENGINES) \
	    $(SIM_KIT_MODELS) $(RTL_FILES) $(FOUR_STATE_BENCH))

# BRIDGE UNIT BENCH
# The bridge runs first from random register values, then from unknown ones. A
# register without a reset stays unknown in four states, which hides what it does
# after power-up. BRIDGE_RTL may name a damaged copy of the bridge.
BRIDGE_RTL ?= rtl/lce_cdc_bridge.sv
BRIDGE_DIR ?= build/unit_bridge
BRIDGE_SOURCES = rtl/lce_sync.sv rtl/lce_reset_sync.sv $(BRIDGE_RTL) tests/lce_cdc_bridge_tb.sv

.PHONY: unit-bridge
unit-bridge: $(BRIDGE_SOURCES)
	mkdir -p $(BRIDGE_DIR)
	$(call sim_run,$(BRIDGE_DIR)/random_start.log,UNIT,--top lce_cdc_bridge_tb \
	    --two-state=random:$(SIM_SEED) --two-state-module lce_cdc_bridge $(BRIDGE_SOURCES))
	$(call sim_run,$(BRIDGE_DIR)/four_state.log,UNIT,--top lce_cdc_bridge_tb $(BRIDGE_SOURCES))

# RECOVERY AFTER AN OUT_READY STALL
# One 300-cycle stall in incompressible lines of each width, with both engine counts and the input
# at its full and at the sensor's rate. A run fails when in_ready falls before the stall, or later
# than the line after the one in progress when out_ready rises. Then, with no stall, a frame of wide
# lines followed by one of narrower lines, where a run fails on any pause inside a packet. Last, a
# 3,000-cycle stall at two phases, where a run fails if in_ready first falls after the first beat of
# the line after the next.
# RECOVERY_MERGER may name a damaged copy of the merger.
RECOVERY_MERGER ?= rtl/lce_merger.sv
RECOVERY_DIR ?= build/recovery
RECOVERY_WIDTHS := 16 17 21 24 32 64 128 256 512
RECOVERY_DROPS := 512/16 512/1 64/2
RECOVERY_FALLS := 3000 3011
RECOVERY_SOURCES = $(filter-out rtl/lce_merger.sv,$(RTL_FILES)) $(RECOVERY_MERGER) tb/lce_sram_model.sv \
                   tb/lce_macro_pins_pkg.sv tests/lce_recovery_tb.sv
RECOVERY_MODELS = -v $(KIT_CELL_MODEL) -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call recovery_run,LOG,ENGINES,ARGUMENTS) runs one case and prints its verdict.
define recovery_run
$(POPPY_SIM) --top lce_recovery_tb -G ENGINES=$(2) $(RECOVERY_MODELS) $(RECOVERY_SOURCES) $(3) > $(1) 2>&1; \
status=$$?; \
echo "$$(basename $(1) .log): $$(grep -E '^(LAST LOW|STEADY|FALL)' $(1) | tr '\n' ' ')$$(grep -E '^RECOVERY (PASS|FAIL)' $(1))"; \
[ $$status -eq 0 ] && grep -q '^RECOVERY PASS' $(1) || failed=1
endef

.PHONY: recovery
recovery: $(RECOVERY_SOURCES)
	@mkdir -p $(RECOVERY_DIR)
	@for engines in 2 1; do for beats in $(RECOVERY_WIDTHS); do for valid in 16 15; do \
	    lines=$$(( 40000 / beats )); [ $$lines -gt 4000 ] && lines=4000; [ $$lines -lt 50 ] && lines=50; \
	    $(call recovery_run,$(RECOVERY_DIR)/e$${engines}_b$${beats}_v$${valid}.log,$$engines,+beats=$$beats \
	        +lines=$$lines +valid=$$valid +stall=300 +stall_at=3000 +max_lines=1); \
	done; done; \
	for drop in $(RECOVERY_DROPS); do \
	    $(call recovery_run,$(RECOVERY_DIR)/e$${engines}_drop$${drop/\//_}.log,$$engines,+beats=$${drop%/*} \
	        +lines=2 +narrow_beats=$${drop#*/} +narrow_lines=40 +valid=16 +stall=0); \
	done; \
	for phase in $(RECOVERY_FALLS); do \
	    $(call recovery_run,$(RECOVERY_DIR)/e$${engines}_fall$${phase}.log,$$engines,+beats=512 +lines=50 \
	        +valid=16 +stall=3000 +stall_at=$$phase +max_lines=1); \
	done; done; [ -z "$$failed" ]
