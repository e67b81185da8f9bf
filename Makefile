SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python

NUM_ENGINES ?= 2
LAYOUT_DIR := build/lce
SIGNOFF_CONFIG := signoff/lce.toml
RELEASE_LAYOUT_DIR := build/lce
ECO_DIR := build/eco
ECO_LAYOUT_DIR := $(ECO_DIR)/layout

include tools/tools.mk

.PHONY: all kit synth placed routed gds picture congestion check-masters check-floorplan \
        model-test early bench test-one-engine signoff-ci signoff-layout ci signoff
all: gds picture eco-layout eco-gds eco-picture

# APPROVED CELLS
kit: build/kit/approved.txt
build/kit/approved.txt: scripts/approved_cells.tcl
	tclsh scripts/approved_cells.tcl build/kit

synth: build/synth/lce.v
placed: $(LAYOUT_DIR)/placed.def
routed: $(LAYOUT_DIR)/final.def

# GDS
gds: $(LAYOUT_DIR)/final.gds
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ --tech-dir $(LAYOUT_DIR)/gds_tech > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

# PICTURES
picture: $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/final.png $(LAYOUT_DIR)/congestion.png $(LAYOUT_DIR)/spares.png \
         $(LAYOUT_DIR)/reset_trees.png
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ openroad -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/$*_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$*_picture.log; exit 1; }
# The spare groups and the reset trees over the cells, with the other wires left out.
$(LAYOUT_DIR)/spares.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ AREA="0 0 2971.68 1999.62" HIGHLIGHT="spare_*" WIDTH=1000 \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/spares_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/spares_picture.log; exit 1; }
$(LAYOUT_DIR)/reset_trees.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ AREA="0 0 2971.68 1999.62" HIGHLIGHT="reset_*" HIGHLIGHT_NETS="reset_*" WIDTH=1000 \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/reset_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/reset_picture.log; exit 1; }
# Use of each gcell edge by the global routes, against its adjusted capacity.
congestion: $(LAYOUT_DIR)/congestion.png
$(LAYOUT_DIR)/congestion.png: $(LAYOUT_DIR)/10_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --guides $(LAYOUT_DIR)/reports/global_route.guide \
	    --grid $(LAYOUT_DIR)/reports/global_route_grid.txt --out $@
flow/pin_order.txt: flow/pin_order.tcl
	tclsh flow/pin_order.tcl

# HAND-OFF VIEWS
# The router's sessions are in tools/tools.mk. Beside them go the pin order with its generator and
# the approved-list script, and each SDC must load in a fresh timer with the views and the kit alone.
VIEW_COPIES := $(LAYOUT_DIR)/views/pin_order.txt $(LAYOUT_DIR)/views/pin_order.tcl $(LAYOUT_DIR)/views/approved_cells.tcl
VIEW_CHECK_DIR := $(LAYOUT_DIR)/view_sdc_check
.PHONY: view-sdc-check
views: $(VIEW_COPIES) view-sdc-check
$(LAYOUT_DIR)/views/pin_order.txt $(LAYOUT_DIR)/views/pin_order.tcl: $(LAYOUT_DIR)/views/%: flow/%
	mkdir -p $(@D)
	cp $< $@
$(LAYOUT_DIR)/views/approved_cells.tcl: scripts/approved_cells.tcl
	mkdir -p $(@D)
	cp $< $@

view-sdc-check: $(VIEW_FILES) scripts/view_sdc_check.tcl scripts/view_wrapper.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        log=$(VIEW_CHECK_DIR)/$${mode}_$$corner.log; \
	        VIEWS_DIR=$(LAYOUT_DIR)/views CHECK_DIR=$(VIEW_CHECK_DIR) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	            sta -no_splash -exit scripts/view_sdc_check.tcl > $$log 2>&1; status=$$?; \
	        grep -E '^(PASS|FAIL) ' $$log || tail -5 $$log; \
	        [ $$status -eq 0 ] && grep -q '^PASS ' $$log || failed=1; \
	    done; \
	done; [ -z "$$failed" ]

# MODEL
model-test:
	python3 model/lce_model.py --selftest
	python3 model/make_cases.py --check
	python3 model/make_register_cases.py --check

# BENCH OUTSIDE SIGN-OFF
# The SRAM is the project's model, as in sign-off's runs, since the bench reads the pins it records.
KIT_MODELS := tb/lce_sram_model.sv \
              -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              -v $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
BENCH_PACKAGES := tb/lce_macro_pins_pkg.sv tb/lce_bench_if.sv tb/lce_tb_pkg.sv tb/lce_bench_pkg.sv tb/lce_harness.sv
BENCH_RUNS := workload resets reset_access reset_min backpressure widths back_to_back edges palette markers cases random registers
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
                   --timescale 1ns/1ps -DFUNCTIONAL -j 4

# The two-engine bench outside sign-off. BENCH_RUNS=edges picks one run and
# BENCH_DIR moves the build. A failed run shows its first errors.
BENCH_DIR ?= build/bench

$(BENCH_DIR)/Vlce_tb: $(shell cat rtl/files.f) tb/lce_sram_model.sv $(BENCH_PACKAGES) tb/lce_tb.sv
	$(VERILATOR_BENCH) --top-module lce_tb -Mdir $(BENCH_DIR) -o Vlce_tb \
	    -f rtl/files.f $(KIT_MODELS) $(BENCH_PACKAGES) tb/lce_tb.sv > $(BENCH_DIR).log 2>&1 || { tail -20 $(BENCH_DIR).log; exit 1; }

bench: $(BENCH_DIR)/Vlce_tb
	@for run in $(BENCH_RUNS); do \
	    $(BENCH_DIR)/Vlce_tb +test=$$run +wmin=128 +period_ns=7.936 > $(BENCH_DIR)/$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -1); \
	    echo "$$run: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || { grep -m 5 ' ERROR ' $(BENCH_DIR)/$$run.log; failed=1; }; \
	done; [ -z "$$failed" ]

build/one_engine/Vlce_tb_one_engine: $(shell cat rtl/files.f) tb/lce_sram_model.sv $(BENCH_PACKAGES) tests/lce_tb_one_engine.sv
	$(VERILATOR_BENCH) --top-module lce_tb_one_engine -Mdir build/one_engine -o Vlce_tb_one_engine \
	    -f rtl/files.f $(KIT_MODELS) $(BENCH_PACKAGES) tests/lce_tb_one_engine.sv > build/one_engine.log 2>&1 || { tail -20 build/one_engine.log; exit 1; }

# With one engine every run of the bench must pass too, and back_to_back sends
# incompressible full-width lines.
test-one-engine: build/one_engine/Vlce_tb_one_engine
	@for run in $(BENCH_RUNS); do \
	    build/one_engine/Vlce_tb_one_engine +test=$$run +wmin=128 +period_ns=7.936 > build/one_engine/$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' build/one_engine/$$run.log | tail -1); \
	    echo "$$run: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; [ -z "$$failed" ]

# OWN CHECKS
check-masters: build/synth/lce.v build/kit/approved.txt
	python3 scripts/check_masters.py build/synth/lce.v

check-floorplan: $(LAYOUT_DIR)/placed.def
	DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl

# LAYOUT CHECKS
# They run after the sign-off command and read the files of its IR run.
IR_DIR ?= build/signoff/lce/ir
CHECKS_DIR := build/checks
LAYOUT_CHECKS := check-hold-buffers check-tie-nets check-current-density check-top-metal check-layout-masters check-pins \
                 check-spares
.PHONY: layout-checks own-checks $(LAYOUT_CHECKS)
layout-checks: $(LAYOUT_CHECKS)

# OpenROAD prints its reading of the DEF, so its log is kept and only the verdict is shown.
define openroad_check
	@mkdir -p $(CHECKS_DIR)
	@DEF=$< openroad -no_splash -exit $(1) > $(CHECKS_DIR)/$(2).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) ' $(CHECKS_DIR)/$(2).log || tail -5 $(CHECKS_DIR)/$(2).log; \
	    [ $$status -eq 0 ] && grep -q '^PASS ' $(CHECKS_DIR)/$(2).log
endef

check-hold-buffers: $(LAYOUT_DIR)/final.def
	$(call openroad_check,scripts/check_hold_buffers.tcl,hold_buffers)

check-tie-nets: $(LAYOUT_DIR)/final.def
	$(call openroad_check,scripts/check_tie_nets.tcl,tie_nets)

check-pins: $(LAYOUT_DIR)/final.def flow/pin_order.txt
	$(call openroad_check,scripts/check_pins.tcl,pins)

check-current-density: $(LAYOUT_DIR)/final.def
	python3 scripts/check_current_density.py --ir-dir $(IR_DIR) --def $<

check-top-metal: $(LAYOUT_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_top_metal.py $<

# Spare groups where the spare stage left them, tied by their own tie cells, outputs open, out of the
# chains, within reach of every row site, and of the planned share of area.
# On an ECO layout SPARES_USED names the ECO's list of the spares that it uses.
SPARES_USED ?=
check-spares: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/spares.txt build/kit/approved.txt
	python3 scripts/check_spares.py --def $< --spares $(LAYOUT_DIR)/spares.txt --approved build/kit/approved.txt \
	    --chains $(LAYOUT_DIR)/scan_chains.txt $(if $(SPARES_USED),--used $(SPARES_USED))

check-layout-masters: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds build/kit/approved.txt
	$(PYTHON_EXE) scripts/check_masters.py $(LAYOUT_DIR)/final.v --gds $(LAYOUT_DIR)/final.gds

# The project's own scripts on the final layout, after the sign-off command.
own-checks: check-floorplan layout-checks clock-report reset-report hold-classes scan-shift four-state unit-bridge

# SIGN-OFF
early: $(LAYOUT_DIR)/placed.def build/kit/approved.txt
	signoff run $(SIGNOFF_CONFIG) --early $<

# Mutants and coverage run from RTL freeze on.
signoff-ci: build/kit/approved.txt
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6

# The command's own constraint, layout and timing checks on the layout that CI routed. A negative
# slack or a router violation passes only where signoff/pending lists it.
SIGNOFF_LAYOUT_CHECKS := sdc,constrained,exceptions,corners,macros,placement,grid,routing,antenna,parasitics,slack
signoff-layout: $(LAYOUT_DIR)/final.def build/kit/approved.txt
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out build/signoff_layout -j 6

ci: tools-check model-test unit-bridge signoff-ci check-masters equivalence placed check-floorplan early routed \
    signoff-layout equivalence-routed eco-ci

# Every script runs, whatever the command's verdict, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
# Release 1.4 first, then the metal-only ECO on it (release 1.5). Each configuration's own checks
# run whatever its verdict, and the target fails if anything failed.
.PHONY: signoff-release-1-4 signoff-eco
signoff:
	status=0; \
	    $(MAKE) --no-print-directory signoff-release-1-4 || status=1; \
	    $(MAKE) --no-print-directory signoff-eco || status=1; \
	    exit $$status

signoff-release-1-4: gds views picture
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	    $(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

# METAL-ONLY ECO, RELEASE 1.5
# Release 1.4's sources stay as they are, so the targets above rebuild its layout. The ECO works
# on copies under build/eco with the patches in eco/ applied, and on release 1.4's routed database.
ECO_CONFIG := signoff/lce_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
.PHONY: eco-sources eco-bench eco-model-test
eco-sources: $(ECO_DIR)/rtl/patched $(ECO_DIR)/tb/patched $(ECO_DIR)/model/patched

# $(call eco_copy,FOLDER,PATCH) copies a source folder and applies its patch to the copy.
define eco_copy
rm -rf $(ECO_DIR)/$(1)
mkdir -p $(ECO_DIR)
cp -r $(1) $(ECO_DIR)/$(1)
patch --no-backup-if-mismatch -s -d $(ECO_DIR) -p1 < $(2)
touch $(ECO_DIR)/$(1)/patched
endef

$(ECO_DIR)/rtl/patched: $(RTL_FILES) rtl/files.f eco/rtl.patch
	$(call eco_copy,rtl,eco/rtl.patch)
$(ECO_DIR)/tb/patched: $(wildcard tb/*.sv) eco/tb.patch
	$(call eco_copy,tb,eco/tb.patch)
$(ECO_DIR)/model/patched: $(wildcard model/*.py) eco/model.patch
	$(call eco_copy,model,eco/model.patch)

# The patched model's self-tests, and the committed case files against what it writes.
eco-model-test: $(ECO_DIR)/model/patched
	python3 $(ECO_DIR)/model/lce_model.py --selftest
	python3 $(ECO_DIR)/model/make_cases.py --check --dir tests/cases
	python3 $(ECO_DIR)/model/make_register_cases.py --check

# The patched bench on the patched RTL, outside sign-off, as for the bench above.
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
ECO_BENCH_RUNS ?= $(BENCH_RUNS)
ECO_BENCH_PACKAGES = $(addprefix $(ECO_DIR)/,$(BENCH_PACKAGES))

$(ECO_BENCH_DIR)/Vlce_tb: $(ECO_DIR)/rtl/patched $(ECO_DIR)/tb/patched $(wildcard $(ECO_DIR)/rtl/*.sv $(ECO_DIR)/tb/*.sv)
	$(VERILATOR_BENCH) --top-module lce_tb -Mdir $(ECO_BENCH_DIR) -o Vlce_tb \
	    $(ECO_RTL_FILES) $(ECO_DIR)/tb/lce_sram_model.sv $(wordlist 2,99,$(KIT_MODELS)) $(ECO_BENCH_PACKAGES) \
	    $(ECO_DIR)/tb/lce_tb.sv > $(ECO_BENCH_DIR).log 2>&1 || { tail -20 $(ECO_BENCH_DIR).log; exit 1; }

eco-bench: $(ECO_BENCH_DIR)/Vlce_tb
	@for run in $(ECO_BENCH_RUNS); do \
	    $(ECO_BENCH_DIR)/Vlce_tb +test=$$run +wmin=128 +period_ns=7.936 > $(ECO_BENCH_DIR)/$$run.log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_DIR)/$$run.log | tail -1); \
	    echo "$$run: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || { grep -m 5 ' ERROR ' $(ECO_BENCH_DIR)/$$run.log; failed=1; }; \
	done; [ -z "$$failed" ]

# THE PATCH
# The checker's list of changed register inputs must be what the spare-mapped logic drives. The
# plan binds each gate to a spare and each input to a net of the base layout, whose final DEF
# must be release 1.4's own (eco/start.md5).
ECO_PLAN_INPUTS := $(RELEASE_LAYOUT_DIR)/final.def $(RELEASE_LAYOUT_DIR)/spares.txt $(RELEASE_LAYOUT_DIR)/scan_chains.txt \
                   $(ECO_PATCH_DIR)/spare_logic.v eco/bindings.txt $(ECO_PATCH_DIR)/changed.txt
$(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/scan_chains.txt $(ECO_PATCH_DIR)/spares_used.txt &: $(ECO_PLAN_INPUTS) \
    eco/plan_patch.py eco/start.md5 eco/spares_barred.txt
	md5sum --quiet -c eco/start.md5
	python3 eco/plan_patch.py --def $(RELEASE_LAYOUT_DIR)/final.def --spares $(RELEASE_LAYOUT_DIR)/spares.txt \
	    --chains $(RELEASE_LAYOUT_DIR)/scan_chains.txt --logic $(ECO_PATCH_DIR)/spare_logic.v --bindings eco/bindings.txt \
	    --changed $(ECO_PATCH_DIR)/changed.txt --tcl $(ECO_PATCH_DIR)/patch.tcl --report $(ECO_PATCH_DIR)/report.txt \
	    --chains-out $(ECO_PATCH_DIR)/scan_chains.txt --used $(ECO_PATCH_DIR)/spares_used.txt --barred eco/spares_barred.txt

# THE LAYOUT
# Every other net of the patched DEF is held as special wiring for the route of the touched nets,
# whose wiring is then spliced into the patched DEF. The ECO folder gets the lists that the checks
# read: spares, used spares, chains and touched nets.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_WORK_DIR)/scratch.def: $(ECO_WORK_DIR)/patched.def $(ECO_WORK_DIR)/touched_nets.txt eco/hold_wires.py
	python3 eco/hold_wires.py hold $(ECO_WORK_DIR)/patched.def $(ECO_WORK_DIR)/touched_nets.txt $@

$(ECO_LAYOUT_DIR)/final.def: $(ECO_WORK_DIR)/routed.def $(ECO_WORK_DIR)/patched.def eco/hold_wires.py \
    $(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/scan_chains.txt $(ECO_PATCH_DIR)/spares_used.txt
	rm -rf $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_LAYOUT_DIR)/reports
	python3 eco/hold_wires.py splice $(ECO_WORK_DIR)/patched.def $(ECO_WORK_DIR)/touched_nets.txt $< $@
	python3 eco/hold_wires.py check $(ECO_WORK_DIR)/patched.def $(ECO_WORK_DIR)/touched_nets.txt $@ \
	    --top-layer $(ECO_TOP_LAYER)
	cp $(ECO_PATCH_DIR)/patch.tcl $(ECO_PATCH_DIR)/scan_chains.txt $(ECO_PATCH_DIR)/spares_used.txt \
	    $(ECO_WORK_DIR)/touched_nets.txt $(RELEASE_LAYOUT_DIR)/spares.txt $(ECO_LAYOUT_DIR)/
	cp -r $(ECO_WORK_DIR)/reports $(ECO_LAYOUT_DIR)/reports/before_route

$(ECO_LAYOUT_DIR)/reports/eco_changes.txt: $(ECO_LAYOUT_DIR)/final.def $(RELEASE_LAYOUT_DIR)/final.def eco/compare_layouts.py
	python3 eco/compare_layouts.py --start $(RELEASE_LAYOUT_DIR)/final.def --final $< \
	    --touched $(ECO_LAYOUT_DIR)/touched_nets.txt --held $(ECO_HELD_LAYERS) --report $@
endif

# Layers that keep their masks, as the ECO's sign-off configuration holds them.
ECO_HELD_LAYERS := TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-synth eco-layout eco-gds eco-picture
eco-synth: $(ECO_SYNTH_DIR)/lce.v
eco-layout: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/reports/eco_changes.txt
eco-gds: $(ECO_LAYOUT_DIR)/final.gds

# GDS, PICTURES AND OWN CHECKS OF THE ECO LAYOUT
# The targets above, run on the ECO folder. Its layout files come from the ECO stages alone, so the
# inner make is told not to remake them from release 1.4's stages.
ifneq ($(LAYOUT_DIR),$(ECO_LAYOUT_DIR))
$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/final.def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --out $@ --tech-dir $(ECO_LAYOUT_DIR)/gds_tech > $(ECO_LAYOUT_DIR)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/gds.log; exit 1; }
$(ECO_LAYOUT_DIR)/final.png: $(ECO_LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO_LAYOUT_DIR)/final_picture.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/final_picture.log; exit 1; }
endif

# The register block with the used spares and the rerouted nets (doc/images/lce_eco_spares.png).
$(ECO_LAYOUT_DIR)/patch.png: $(ECO_LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ AREA="0 1600 520 1999.62" WIDTH=1000 \
	    HIGHLIGHT="$$(cut -d' ' -f2 $(ECO_LAYOUT_DIR)/spares_used.txt | tr '\n' ' ')" \
	    HIGHLIGHT_NETS="$$(tr '\n' ' ' < $(ECO_LAYOUT_DIR)/touched_nets.txt)" \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(ECO_LAYOUT_DIR)/patch_picture.log 2>&1 || { tail -20 $(ECO_LAYOUT_DIR)/patch_picture.log; exit 1; }
eco-picture: $(ECO_LAYOUT_DIR)/final.png $(ECO_LAYOUT_DIR)/patch.png

ECO_FOLDERS := LAYOUT_DIR=$(ECO_LAYOUT_DIR) IR_DIR=build/signoff/lce_eco/ir CHECKS_DIR=$(ECO_DIR)/checks \
               SIM_DIR=$(ECO_DIR)/sim SPARES_USED=$(ECO_LAYOUT_DIR)/spares_used.txt \
               -o $(ECO_LAYOUT_DIR)/final.odb -o $(ECO_LAYOUT_DIR)/final.def -o $(ECO_LAYOUT_DIR)/final.v \
               -o $(ECO_LAYOUT_DIR)/spares.txt -o $(ECO_LAYOUT_DIR)/scan_chains.txt
.PHONY: eco-checks check-eco-floorplan eco-four-state eco-views eco-view-correlation
eco-checks: $(ECO_LAYOUT_DIR)/final.gds $(ECO_LAYOUT_DIR)/reports/eco_changes.txt eco-sources
	$(MAKE) --no-print-directory -k $(ECO_FOLDERS) check-eco-floorplan layout-checks hold-classes eco-clock-report \
	    reset-report scan-shift eco-four-state

# The floorplan, macro, pin side, chain and layer targets, on the final layout since the ECO has no
# placement stage of its own.
check-eco-floorplan: $(ECO_LAYOUT_DIR)/final.def
	DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl

eco-four-state: eco-sources
	$(MAKE) --no-print-directory four-state RTL_FILES="$(ECO_RTL_FILES)" FOUR_STATE_BENCH=$(ECO_DIR)/tb/lce_four_state_tb.sv \
	    FOUR_STATE_DIR=$(ECO_DIR)/sim/four_state

# Hand-off views of release 1.5, from the ECO database. make views still builds release 1.4's.
eco-views: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/final.gds
	$(MAKE) --no-print-directory $(ECO_FOLDERS) views
eco-view-correlation: eco-views
	$(MAKE) --no-print-directory $(ECO_FOLDERS) view-correlation

signoff-eco: eco-layout eco-gds eco-views eco-picture eco-sources
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	    $(MAKE) --no-print-directory -k eco-checks || status=1; exit $$status

# The ECO in CI: its patched bench and model in sign-off, the ECO stages on the layout just routed,
# and equivalence of its netlist with the patched RTL.
.PHONY: eco-ci
eco-ci: eco-sources eco-model-test eco-layout eco-equivalence-routed
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco_bench

# The kit's extra DRC rules, outside make signoff for their run time (over an hour, mostly on one
# core), in a copy of a configuration that turns them on. EXTRA_DRC_CONFIG picks the configuration.
EXTRA_DRC_CONFIG ?= $(SIGNOFF_CONFIG)
EXTRA_DRC_DIR := build/extra_drc
.PHONY: extra-drc
extra-drc:
	mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false/extra_rules = true/' $(EXTRA_DRC_CONFIG) > $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG))
	grep -q '^extra_rules = true' $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG))
	signoff run $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG)) --only drc --out $(EXTRA_DRC_DIR)/signoff
