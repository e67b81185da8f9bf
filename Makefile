SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
export PDK_ROOT ?= /opt/pdk
PYTHON_EXE ?= /opt/eda/bin/python

NUM_ENGINES ?= 2
LAYOUT_DIR := build/lce
SIGNOFF_CONFIG := signoff/lce.toml
GRADE_CONFIG := signoff/lce_140.toml
# A layout's own settings, read after flow/settings.tcl by every stage and check. r13 has none.
LAYOUT_SETTINGS :=
export LAYOUT_SETTINGS
DIE_AREA := 0 0 2971.68 1999.62

include tools/tools.mk

.PHONY: all kit synth placed routed gds picture congestion check-masters check-floorplan \
        model-test early bench test-one-engine signoff-ci signoff-layout ci signoff
all: gds picture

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
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ AREA="$(DIE_AREA)" HIGHLIGHT="spare_*" WIDTH=1000 \
	    openroad -gui -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/spares_picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/spares_picture.log; exit 1; }
$(LAYOUT_DIR)/reset_trees.png: $(LAYOUT_DIR)/final.def scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ AREA="$(DIE_AREA)" HIGHLIGHT="reset_*" HIGHLIGHT_NETS="reset_*" WIDTH=1000 \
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
CHECKS_DIR ?= build/checks
LAYOUT_CHECKS := check-hold-buffers check-tie-nets check-current-density check-top-metal check-layout-masters check-pins \
                 check-spares check-spare-access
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

# Every signal pin of every spare within the router's reach, with the base wires held as fixed metal.
check-spare-access: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/spares.txt scripts/spare_access_def.py scripts/check_spare_access.tcl
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/spare_access_def.py $< $(CHECKS_DIR)/spare_access.def --spares $(LAYOUT_DIR)/spares.txt
	@DEF=$(CHECKS_DIR)/spare_access.def SPARES=$(LAYOUT_DIR)/spares.txt \
	    $(call router_check,scripts/check_spare_access.tcl,$(CHECKS_DIR)/spare_access.log); status=$$?; \
	    sed -n '/^\(PASS\|FAIL\) spare access/,$$p' $(CHECKS_DIR)/spare_access.log | grep . \
	        || tail -5 $(CHECKS_DIR)/spare_access.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS ' $(CHECKS_DIR)/spare_access.log

check-layout-masters: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds build/kit/approved.txt
	$(PYTHON_EXE) scripts/check_masters.py $(LAYOUT_DIR)/final.v --gds $(LAYOUT_DIR)/final.gds

# The project's own scripts on the final layout, after the sign-off command.
own-checks: check-floorplan layout-checks clock-report reset-report hold-classes scan-shift four-state unit-bridge recovery

# SIGN-OFF
early: $(LAYOUT_DIR)/placed.def build/kit/approved.txt
	signoff run $(GRADE_CONFIG) --early $<

# Mutants and coverage run from RTL freeze on. Every configuration has the same sources and bench,
# so they run once, under lce.
signoff-ci: build/kit/approved.txt
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6

# The command's own constraint, layout and timing checks on the layout that CI routed, under the
# speed grade. A negative slack or a router violation passes only where tb/pending lists it.
SIGNOFF_LAYOUT_CHECKS := sdc,constrained,exceptions,corners,macros,placement,grid,routing,antenna,parasitics,slack
SIGNOFF_LAYOUT_OUT ?= build/signoff_layout
signoff-layout: $(LAYOUT_DIR)/final.def build/kit/approved.txt
	signoff run $(GRADE_CONFIG) --only $(SIGNOFF_LAYOUT_CHECKS) --out $(SIGNOFF_LAYOUT_OUT) -j 6

# Both layouts go through detailed routing, the lead stage and the ECO stage side by side, and then
# through their checks side by side, each with its own log.
.PHONY: ci-layout
ci-layout: check-floorplan early signoff-layout equivalence-routed
ci: tools-check model-test unit-bridge recovery signoff-ci check-masters equivalence
	$(MAKE) --no-print-directory layouts LAYOUT_TARGETS=routed
	$(MAKE) --no-print-directory ci-layout > build/lce.ci.log 2>&1 & r13=$$!; \
	    $(MAKE) --no-print-directory $(COMPACT) ci-layout > $(COMPACT_DIR).ci.log 2>&1 & compact=$$!; \
	    status=0; \
	    wait $$r13 || status=1; wait $$compact || status=1; \
	    for log in build/lce.ci.log $(COMPACT_DIR).ci.log; do \
	        echo "== $$log"; grep -E '^(PASS|FAIL) |SIGNOFF|EQUIVALENT|Verdict' $$log | tail -12; \
	    done; \
	    [ $$status -eq 0 ] || { tail -40 build/lce.ci.log $(COMPACT_DIR).ci.log; exit 1; }

# Both configurations judge the one layout, lce at the specification's 126 MHz and lce_140 at the
# speed grade, and the own checks run once after them. Every script runs, whatever the command's
# verdict, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
signoff: layouts
	status=0; \
	    signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	    signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	    signoff run $(COMPACT_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory -k own-checks || status=1; \
	    $(MAKE) --no-print-directory -k $(COMPACT) own-checks path-classes || status=1; exit $$status

# COMPACT DERIVATIVE
# The same netlist laid out in the second SoC's slot, in a folder of its own with its own settings.
# r13's results repeat at eight router threads, so the derivative takes six beside it.
COMPACT_CONFIG := signoff/lce_compact.toml
COMPACT_DIR := build/lce_compact
COMPACT := LAYOUT_DIR=$(COMPACT_DIR) LAYOUT_SETTINGS=flow/settings_compact.tcl LAYOUT_THREADS=6 \
           SIGNOFF_CONFIG=$(COMPACT_CONFIG) GRADE_CONFIG=$(COMPACT_CONFIG) DIE_AREA="0 0 2679.84 1999.62" \
           VIEW_MODES="func shift" IR_DIR=build/signoff/lce_compact/ir CHECKS_DIR=$(COMPACT_DIR)/checks \
           SIM_DIR=$(COMPACT_DIR)/sim SIGNOFF_LAYOUT_OUT=build/signoff_layout_compact
.PHONY: layouts
compact-%: build/synth/lce.v build/kit/approved.txt flow/pin_order.txt
	$(MAKE) --no-print-directory $(COMPACT) $*

# Both layouts side by side, each with its own log.
LAYOUT_TARGETS ?= gds views picture
layouts: build/synth/lce.v build/kit/approved.txt flow/pin_order.txt
	mkdir -p $(COMPACT_DIR)
	$(MAKE) --no-print-directory $(LAYOUT_TARGETS) > build/lce.make.log 2>&1 & r13=$$!; \
	    $(MAKE) --no-print-directory $(COMPACT) $(LAYOUT_TARGETS) > $(COMPACT_DIR).make.log 2>&1 & compact=$$!; \
	    status=0; \
	    wait $$r13 || { tail -30 build/lce.make.log; status=1; }; \
	    wait $$compact || { tail -30 $(COMPACT_DIR).make.log; status=1; }; exit $$status

# The kit's extra DRC rules, outside make signoff for their run time (over an hour, mostly on one
# core), in a copy of the configuration whose shared part turns them on. EXTRA_DRC_CONFIG picks the
# configuration, and EXTRA_DRC_ARGS may name another layout folder (-D layout=FOLDER).
EXTRA_DRC_CONFIG ?= $(SIGNOFF_CONFIG)
EXTRA_DRC_ARGS ?=
EXTRA_DRC_DIR := build/extra_drc
.PHONY: extra-drc
extra-drc:
	mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false/extra_rules = true/' signoff/lce.shared.toml > $(EXTRA_DRC_DIR)/lce.shared.toml
	grep -q '^extra_rules = true' $(EXTRA_DRC_DIR)/lce.shared.toml
	sed 's|"signoff/lce.shared.toml"|"$(EXTRA_DRC_DIR)/lce.shared.toml"|' $(EXTRA_DRC_CONFIG) > $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG))
	grep -q '"$(EXTRA_DRC_DIR)/lce.shared.toml"' $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG))
	signoff run $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG)) --only drc --out $(EXTRA_DRC_DIR)/signoff $(EXTRA_DRC_ARGS)
