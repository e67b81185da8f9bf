# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
TOOL_THREADS := 6
LAYOUT_THREADS := 8

# $(call layout_run,SCRIPT,LOG) runs an OpenROAD script in the router.
define layout_run
$(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# $(call router_check,SCRIPT,LOG) runs a check script in the router on four threads and leaves its
# status to the caller. The spare access check needs the router's own detailed route, which judges
# each instance's surroundings.
define router_check
$(LAYPNR) -no_splash -threads 4 -exit $(1) > $(2) 2>&1
endef

# INPUTS
NUM_ENGINES ?= 2
RTL_FILES ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' rtl/files.f),$(wildcard rtl/*.sv))
SRAM_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SYNTH_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
              $(KIT_REF)/sg13g2_sram/lef/$(SRAM_NAME).lef
SYNTH_SDC := constraints/lce_140.func.sdc
EQCHECK_DIR := build/synth/eqcheck

# SYNTHESIS
build/synth/lce.v: $(RTL_FILES) $(SYNTH_SDC) constraints/lce.func_ports.sdc constraints/lce.shared.sdc constraints/lce.scan_chains.tcl tools/synth.tcl build/kit/approved.txt
	mkdir -p build/synth $(EQCHECK_DIR)/in
	rm -rf $(EQCHECK_DIR)/in/stages
	$(GATESYN) tools/synth.tcl top lce_top sources "$(RTL_FILES)" parameters "NUM_ENGINES=$(NUM_ENGINES)" \
	    liberty "$(SYNTH_LIBS)" lef "$(SYNTH_LEFS)" dont_use build/kit/dont_use.txt sdc $(SYNTH_SDC) \
	    netlist $@ stages $(EQCHECK_DIR)/in/stages reports build/synth/reports threads $(TOOL_THREADS) \
	    > build/synth/synth.log 2>&1 || { tail -40 build/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^(cells|registers|area|worst slack|total negative slack|cpu|peak memory) ' build/synth/synth.log

# EQUIVALENCE, RTL AGAINST THE SYNTHESIZED NETLIST
# The checker refuses paths through links, so it runs in the real folder with its
# inputs one level below. Scan outputs are taken off both sides before stitching
# changes them.
$(EQCHECK_DIR)/pass: build/synth/lce.v tools/eqcheck.job.in tools/drop_output.tcl
	rm -f $@ $(EQCHECK_DIR)/in/ref.v $(EQCHECK_DIR)/in/lce.v
	$(GATESYN) ref --top lce_top $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_ENGINES=$(NUM_ENGINES) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v \
	    $(RTL_FILES) > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	tclsh tools/drop_output.tcl scan_out build/synth/lce.v $(EQCHECK_DIR)/in/lce.v
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))',)|; s|,]|]|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck.job.in > $(EQCHECK_DIR)/job.yaml
	cd $(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -15 eqcheck.out; exit $$status
	touch $@

.PHONY: equivalence tools-check
equivalence: $(EQCHECK_DIR)/pass

# LAYOUT STAGES
# Each stage reads the database of the one before it from LAYOUT_DIR and saves
# its own, so a change reruns only the stages after it.
LAYOUT_DIR ?= build/lce
LAYOUT_COMMON := flow/common.tcl flow/settings.tcl flow/rc.tcl $(LAYOUT_SETTINGS)
LAYOUT_SDC := constraints/lce_140.func.sdc constraints/lce.func.sdc constraints/lce.func_ports.sdc constraints/lce.shift.sdc constraints/lce.shared.sdc constraints/lce.scan_chains.tcl
define layout_stage
mkdir -p $(LAYOUT_DIR)/reports
LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.odb: build/synth/lce.v build/kit/approved.txt flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)
$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/macros.tcl $(LAYOUT_COMMON)
	$(call layout_stage,macros)
$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/2_macros.odb flow/pins.tcl flow/pin_order.txt $(LAYOUT_COMMON)
	$(call layout_stage,pins)
$(LAYOUT_DIR)/4_scan_swap.odb: $(LAYOUT_DIR)/3_pins.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan_swap)
$(LAYOUT_DIR)/5_power_grid.odb: $(LAYOUT_DIR)/4_scan_swap.odb flow/power_grid.tcl $(LAYOUT_COMMON)
	$(call layout_stage,power_grid)
$(LAYOUT_DIR)/6_global_place.odb: $(LAYOUT_DIR)/5_power_grid.odb flow/global_place.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,global_place)
$(LAYOUT_DIR)/6_reset_tree.odb: $(LAYOUT_DIR)/6_global_place.odb flow/reset_tree.tcl $(LAYOUT_COMMON)
	$(call layout_stage,reset_tree)
$(LAYOUT_DIR)/7_scan_stitch.odb: $(LAYOUT_DIR)/6_reset_tree.odb flow/scan_stitch.tcl constraints/lce.scan_chains.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan_stitch)
$(LAYOUT_DIR)/7_detail_place.odb: $(LAYOUT_DIR)/7_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,detail_place)
$(LAYOUT_DIR)/placed.odb $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/spares.txt &: $(LAYOUT_DIR)/7_detail_place.odb flow/spares.tcl $(LAYOUT_COMMON)
	$(call layout_stage,spares)
$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/placed.odb flow/cts.tcl flow/clock_balance.tcl $(LAYOUT_COMMON)
	$(call layout_stage,cts)
$(LAYOUT_DIR)/9_cts_repair.odb: $(LAYOUT_DIR)/8_cts.odb flow/cts_repair.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,cts_repair)
$(LAYOUT_DIR)/10_global_route.odb: $(LAYOUT_DIR)/9_cts_repair.odb flow/global_route.tcl flow/clock_balance.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,global_route)
$(LAYOUT_DIR)/11_detail_route.odb: $(LAYOUT_DIR)/10_global_route.odb flow/detail_route.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,detail_route)
$(LAYOUT_DIR)/11_sram_lead.odb: $(LAYOUT_DIR)/11_detail_route.odb flow/sram_lead.tcl flow/clock_balance.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,sram_lead)
$(LAYOUT_DIR)/12_eco.odb: $(LAYOUT_DIR)/11_sram_lead.odb flow/eco.tcl flow/clock_balance.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,eco)
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/12_eco.odb flow/finish.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call layout_stage,finish)

.PHONY: route-estimate clock-report reset-report hold-classes path-classes
route-estimate: $(LAYOUT_DIR)/placed.odb
	$(call layout_stage,route_estimate)
clock-report: $(LAYOUT_DIR)/final.odb scripts/clock_report.tcl
	STAGE=8_cts LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_report_cts.log 2>&1 || { tail -30 $(LAYOUT_DIR)/clock_report_cts.log; exit 1; }
	STAGE=final PARASITICS=extracted LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit scripts/clock_report.tcl > $(LAYOUT_DIR)/clock_report_final.log 2>&1 || { tail -30 $(LAYOUT_DIR)/clock_report_final.log; exit 1; }

# Worst setup path of each path class at slow, on a stage's database (STAGE, PARASITICS).
PATH_STAGE ?= final
PATH_PARASITICS ?= extracted
path-classes: scripts/path_classes.tcl
	STAGE=$(PATH_STAGE) PARASITICS=$(PATH_PARASITICS) LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) \
	    -exit scripts/path_classes.tcl > $(LAYOUT_DIR)/path_classes_$(PATH_STAGE).log 2>&1; \
	    status=$$?; sed -n '/^Path classes/,$$p' $(LAYOUT_DIR)/path_classes_$(PATH_STAGE).log; exit $$status

# Cell density of each space between the SRAM columns and of the north band, on a stage's database.
DENSITY_STAGE ?= placed
.PHONY: strip-density
strip-density: scripts/strip_density.tcl
	@STAGE=$(DENSITY_STAGE) LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads 4 -exit scripts/strip_density.tcl \
	    > $(LAYOUT_DIR)/strip_density_$(DENSITY_STAGE).log 2>&1; status=$$?; \
	    sed -n '/^Strip density/,$$p' $(LAYOUT_DIR)/strip_density_$(DENSITY_STAGE).log; \
	    [ $$status -eq 0 ] || { tail -5 $(LAYOUT_DIR)/strip_density_$(DENSITY_STAGE).log; exit 1; }

reset-report: $(LAYOUT_DIR)/final.odb scripts/reset_report.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit scripts/reset_report.tcl > $(LAYOUT_DIR)/reset_report.log 2>&1; \
	    status=$$?; sed -n '/^Reset report/,$$p' $(LAYOUT_DIR)/reset_report.log; exit $$status

hold-classes: $(LAYOUT_DIR)/final.odb scripts/hold_buffer_classes.tcl
	STAGE=final LAYOUT_DIR=$(LAYOUT_DIR) $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit scripts/hold_buffer_classes.tcl > $(LAYOUT_DIR)/hold_classes_final.log 2>&1 || { tail -30 $(LAYOUT_DIR)/hold_classes_final.log; exit 1; }
	sed -n '/^Hold buffers of/,/^An endpoint/p' $(LAYOUT_DIR)/reports/hold_classes_final.rpt

# EQUIVALENCE, RTL AGAINST THE ROUTED NETLIST
# Same job as for synthesis, on the netlist after scan stitching, the tree, repair and antenna diodes.
# Fill is already left out of final.v, and the checker lets off cells that only load a net.
EQCHECK_ROUTED_DIR := $(LAYOUT_DIR)/eqcheck_routed
$(EQCHECK_ROUTED_DIR)/pass: $(LAYOUT_DIR)/final.v build/synth/lce.v tools/eqcheck.job.in tools/drop_output.tcl
	rm -rf $@ $(EQCHECK_ROUTED_DIR)/in
	mkdir -p $(EQCHECK_ROUTED_DIR)/in
	$(GATESYN) ref --top lce_top $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_ENGINES=$(NUM_ENGINES) \
	    --remove-port scan_out --findings $(EQCHECK_ROUTED_DIR)/in/ref.findings -o $(EQCHECK_ROUTED_DIR)/in/ref.v \
	    $(RTL_FILES) > $(EQCHECK_ROUTED_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_ROUTED_DIR)/ref.log; exit 1; }
	cp -r $(EQCHECK_DIR)/in/stages $(EQCHECK_ROUTED_DIR)/in/stages
	tclsh tools/drop_output.tcl scan_out $(LAYOUT_DIR)/final.v $(EQCHECK_ROUTED_DIR)/in/lce.v
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(realpath $(lib))',)|; s|,]|]|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck.job.in > $(EQCHECK_ROUTED_DIR)/job.yaml
	cd "$$(realpath $(EQCHECK_ROUTED_DIR))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -15 eqcheck.out; exit $$status
	touch $@

.PHONY: equivalence-routed
equivalence-routed: $(EQCHECK_ROUTED_DIR)/pass

tools-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# HAND-OFF VIEWS
# One router session a corner, so that each timing view has its own corner's delays alone. Each
# session writes the corner's SPEF, both modes' timing views and SDC, and at the slow corner the
# abstract, the netlist and the DEF.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func func140 shift
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(LAYOUT_DIR)/views/lce_$(mode)_$(corner).lib))
.PHONY: views view-correlation
views: $(VIEW_FILES) $(LAYOUT_DIR)/views/lce.gds
$(LAYOUT_DIR)/views/lce_func_%.lib $(LAYOUT_DIR)/views/lce_func140_%.lib $(LAYOUT_DIR)/views/lce_shift_%.lib \
$(LAYOUT_DIR)/views/lce_func_%.sdc $(LAYOUT_DIR)/views/lce_func140_%.sdc $(LAYOUT_DIR)/views/lce_shift_%.sdc \
$(LAYOUT_DIR)/views/lce_%.spef: \
    $(LAYOUT_DIR)/final.odb flow/views.tcl flow/view_sdc.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	mkdir -p $(LAYOUT_DIR)/views
	LAYOUT_DIR=$(LAYOUT_DIR) VIEW_CORNER=$* $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit flow/views.tcl \
	    > $(LAYOUT_DIR)/views_$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/views_$*.log; exit 1; }
$(LAYOUT_DIR)/views/lce.gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(LAYOUT_DIR)/views
	cp $< $@

# Slack of each port group in each mode's timing view against flat timing of the routed layout, at
# every corner. Flat and model timing of each mode and corner run in sessions of their own, one after
# another. A report: it fails on a missing file, a failed session or a group without paths, and never
# on a difference.
CORRELATION_DIR := $(LAYOUT_DIR)/view_correlation
view-correlation: $(VIEW_FILES) scripts/view_correlation.tcl scripts/view_wrapper.tcl
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        for role in flat model; do \
	            log=$(CORRELATION_DIR)/$${role}_$${mode}_$$corner.log; \
	            CORRELATION_ROLE=$$role CORRELATION_DIR=$(CORRELATION_DIR) LAYOUT_DIR=$(LAYOUT_DIR) VIEW_MODE=$$mode \
	                VIEW_CORNER=$$corner $(LAYPNR) -no_splash -threads $(LAYOUT_THREADS) -exit scripts/view_correlation.tcl \
	                > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	            grep '^stage correlation_' $$log || { echo "$$log has no closing line"; exit 1; }; \
	        done; \
	    done; \
	done
	CORRELATION_ROLE=table CORRELATION_DIR=$(CORRELATION_DIR) LAYOUT_DIR=$(LAYOUT_DIR) tclsh scripts/view_correlation.tcl \
	    > $(CORRELATION_DIR)/table.txt; status=$$?; cat $(CORRELATION_DIR)/table.txt; exit $$status

include tools/sim.mk
