layout_default_goal := $(.DEFAULT_GOAL)
include tools/layout.mk

FLOW_HOME ?= /opt/orfs/flow
LAYOUT_CORES = 4
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDFL* ICGx*DC*
LAYOUT_SCRIPTS = flow/scripts
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

SLICE_NETLIST ?= build/slice/synth/enc_slice.v
SLICE_SDC ?= build/slice/synth/enc_slice.sdc
ENGINE_NETLIST ?= build/engine/synth/enc_engine.v
ENGINE_SDC ?= build/engine/synth/enc_engine.sdc

SLICE_LAYOUT ?= build/slice/layout
SLICE_RESULTS = $(SLICE_LAYOUT)/results/asap7/slice/base
SLICE_REPORTS = $(SLICE_LAYOUT)/reports/asap7/slice/base
ENGINE_LAYOUT ?= build/engine/layout
ENGINE_RESULTS = $(ENGINE_LAYOUT)/results/asap7/engine/base
ENGINE_REPORTS = $(ENGINE_LAYOUT)/reports/asap7/engine/base
SLICE_ABSTRACT ?= $(SLICE_LAYOUT)/abstract

# the rest of a recipe line runs only where the first file is missing or older than the second
stale = test $(1) -nt $(2) ||

# the flow's GDS merge depends on a phony target, so every call of its last stage streams the
# GDS again, with a new date inside, and sign-off no longer finds the GDS that it judged; the
# last stage runs only where its database or GDS is missing or older than the route
finish_needed = test -f $(1)/6_1_fill.odb && test -f $(1)/6_final.gds && test $(1)/6_final.gds -nt $(1)/5_route.odb ||

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(LAYOUT_CORES) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)'
SLICE_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(abspath $(SLICE_LAYOUT)) \
	SLICE_NETLIST=$(abspath $(SLICE_NETLIST)) SLICE_SDC=$(abspath $(SLICE_SDC)) \
	-o $(abspath $(SLICE_RESULTS))/1_2_yosys.v -o $(abspath $(SLICE_RESULTS))/1_2_yosys.sdc
ENGINE_FLOW = $(FLOW) DESIGN_CONFIG=$(CURDIR)/flow/engine/config.mk WORK_HOME=$(abspath $(ENGINE_LAYOUT)) \
	ENGINE_NETLIST=$(abspath $(ENGINE_NETLIST)) ENGINE_SDC=$(abspath $(ENGINE_SDC)) \
	SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)) \
	-o $(abspath $(ENGINE_RESULTS))/1_2_yosys.v -o $(abspath $(ENGINE_RESULTS))/1_2_yosys.sdc

.PHONY: layout-slice-floorplan layout-slice-global-place layout-slice-place layout-slice-route layout-slice-final
.PHONY: layout-slice-abstract
.PHONY: layout-engine-floorplan layout-engine-place layout-pictures layout-check-slice layout-check-engine

# a new netlist or SDC restarts the flow at its first stage
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

# the engine reads the slice as a hard block, so its netlist loses any empty enc_slice module
# and the parameters written on the slice instances
$(ENGINE_RESULTS)/1_2_yosys.v: $(ENGINE_NETLIST)
	mkdir -p $(@D)
	awk '/^ *module +enc_slice[ (]/ {skip = 1} !skip {print} /^ *endmodule/ {skip = 0}' $< \
		| sed -E 's/^( *enc_slice) +#\([^;]*\) +\\/\1 \\/' > $@
	rm -f $(@D)/1_synth.odb

$(ENGINE_RESULTS)/1_2_yosys.sdc: $(ENGINE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(@D)/1_synth.odb

# the flow's hooks are no prerequisites of its stages: a stage restarts here when the content
# of its hooks or settings changes, not their dates
hook_stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_LAYOUT)/floorplan.sum: FORCE
	$(call hook_stamp,flow/slice/config.mk $(addprefix $(LAYOUT_SCRIPTS)/,slice_outline.tcl slice_macros.tcl \
		taps.tcl slice_grid.tcl scan_swap.tcl) tools/layout.mk,$(LAYOUT_DONT_USE))
$(SLICE_LAYOUT)/floorplan.inputs: $(SLICE_LAYOUT)/floorplan.sum
	rm -f $(SLICE_RESULTS)/2_1_floorplan.odb
	touch $@

# the scripts that a level's settings list for the end of global placement
global_place_scripts = $(addprefix $(LAYOUT_SCRIPTS)/,$(shell sed -n -E 's/^(export +)?GLOBAL_PLACE_SCRIPTS *\+?= *//p' $(1)))

$(SLICE_LAYOUT)/place.sum: FORCE
	$(call hook_stamp,$(addprefix $(LAYOUT_SCRIPTS)/,global_place_hooks.tcl slice_pins.tcl frozen_pins.tcl place_repair.tcl) \
		$(call global_place_scripts,flow/slice/config.mk) doc/pins/slice.csv)
$(SLICE_LAYOUT)/place.inputs: $(SLICE_LAYOUT)/place.sum
	rm -f $(SLICE_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(SLICE_LAYOUT)/cts.sum: FORCE
	$(call hook_stamp,$(addprefix $(LAYOUT_SCRIPTS)/,cts_prepare.tcl cts_repair.tcl) tools/layout_settings.tcl)
$(SLICE_LAYOUT)/cts.inputs: $(SLICE_LAYOUT)/cts.sum
	rm -f $(SLICE_RESULTS)/4_1_cts.odb
	touch $@

$(ENGINE_LAYOUT)/floorplan.sum: FORCE
	$(call hook_stamp,flow/engine/config.mk $(addprefix $(LAYOUT_SCRIPTS)/,engine_outline.tcl engine_macros.tcl \
		taps.tcl engine_grid.tcl scan_swap.tcl revision_keep.tcl) tools/layout.mk $(addprefix $(SLICE_ABSTRACT)/,enc_slice.lef \
		enc_slice_slow.lib enc_slice_typical.lib enc_slice_fast.lib),$(LAYOUT_DONT_USE))
$(ENGINE_LAYOUT)/floorplan.inputs: $(ENGINE_LAYOUT)/floorplan.sum
	rm -f $(ENGINE_RESULTS)/1_synth.odb $(ENGINE_RESULTS)/2_1_floorplan.odb
	touch $@

$(ENGINE_LAYOUT)/place.sum: FORCE
	$(call hook_stamp,$(addprefix $(LAYOUT_SCRIPTS)/,global_place_hooks.tcl engine_pins.tcl frozen_pins.tcl \
		place_repair.tcl) $(call global_place_scripts,flow/engine/config.mk) doc/pins/engine.csv)
$(ENGINE_LAYOUT)/place.inputs: $(ENGINE_LAYOUT)/place.sum
	rm -f $(ENGINE_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

layout-slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_LAYOUT)/floorplan.inputs
	$(SLICE_FLOW) floorplan
	$(call stale,$(SLICE_RESULTS)/2_floorplan.def,$(SLICE_RESULTS)/2_floorplan.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/write_def.tcl STAGE=2_floorplan RUN_LOG_NAME_STEM=2_floorplan_def

layout-slice-global-place: layout-slice-floorplan $(SLICE_LAYOUT)/place.inputs
	$(SLICE_FLOW) 3_3_place_gp
	$(call stale,$(SLICE_RESULTS)/3_3_place_gp.def,$(SLICE_RESULTS)/3_3_place_gp.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/write_def.tcl STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_place_gp_def

layout-slice-place: layout-slice-global-place
	$(SLICE_FLOW) place
	$(call stale,$(SLICE_RESULTS)/3_place.def,$(SLICE_RESULTS)/3_place.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/write_def.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_place_def
	$(call stale,$(SLICE_REPORTS)/3_place_summary.txt,$(SLICE_RESULTS)/3_place.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/report_place.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_place_report

# clock tree, global and detailed routing, fill
layout-slice-route: layout-slice-place $(SLICE_LAYOUT)/cts.inputs
	$(SLICE_FLOW) cts
	$(call stale,$(SLICE_REPORTS)/4_cts_summary.txt,$(SLICE_RESULTS)/4_cts.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/report_stage.tcl STAGE=4_cts RUN_LOG_NAME_STEM=4_cts_report
	$(SLICE_FLOW) route
	$(call stale,$(SLICE_REPORTS)/5_1_grt_summary.txt,$(SLICE_RESULTS)/5_1_grt.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/report_stage.tcl STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_grt_report

# final database, DEF and GDS, with timing on extracted wires
layout-slice-final: layout-slice-route
	$(call finish_needed,$(SLICE_RESULTS)) $(SLICE_FLOW) finish
	$(call stale,$(SLICE_REPORTS)/6_final_summary.txt,$(SLICE_RESULTS)/6_final.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/report_stage.tcl STAGE=6_final RUN_LOG_NAME_STEM=6_final_report

# abstract of the routed slice, with one corner loaded in each session
layout-slice-abstract: layout-slice-final
	mkdir -p $(SLICE_ABSTRACT)
	$(call stale,$(SLICE_ABSTRACT)/enc_slice.sdc,$(SLICE_RESULTS)/6_final.odb) \
		grep -v set_driving_cell $(SLICE_RESULTS)/6_final.sdc > $(SLICE_ABSTRACT)/enc_slice.sdc
	for corner in slow typical fast; do \
		$(call stale,$(SLICE_ABSTRACT)/enc_slice_$$corner.lib,$(SLICE_RESULTS)/6_final.odb) \
		$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/abstract.tcl CORNERS=$$corner \
		ABSTRACT_DIR=$(abspath $(SLICE_ABSTRACT)) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

layout-engine-floorplan: layout-slice-abstract $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc \
		$(ENGINE_LAYOUT)/floorplan.inputs
	$(ENGINE_FLOW) floorplan
	$(call stale,$(ENGINE_RESULTS)/2_floorplan.def,$(ENGINE_RESULTS)/2_floorplan.odb) \
		$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/write_def.tcl STAGE=2_floorplan RUN_LOG_NAME_STEM=2_floorplan_def

layout-engine-place: layout-engine-floorplan $(ENGINE_LAYOUT)/place.inputs
	$(ENGINE_FLOW) place
	$(call stale,$(ENGINE_RESULTS)/3_place.def,$(ENGINE_RESULTS)/3_place.odb) \
		$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/write_def.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_place_def
	$(call stale,$(ENGINE_REPORTS)/3_place_summary.txt,$(ENGINE_RESULTS)/3_place.odb) \
		$(ENGINE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/report_place.tcl STAGE=3_place RUN_LOG_NAME_STEM=3_place_report

# pictures for the README
layout-pictures:
	mkdir -p build/layout
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_RESULTS)/3_place.def IMAGE=build/layout/slice.png WIDTH=640 DENSITY=0 \
		LEFS="$(wildcard $(PLATFORM_LEF)/asap7_tech_*.lef) $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef" \
		openroad -exit -no_init -no_splash $(LAYOUT_SCRIPTS)/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE_RESULTS)/3_place.def IMAGE=build/layout/engine.png WIDTH=1280 DENSITY=1 \
		LEFS="$(wildcard $(PLATFORM_LEF)/asap7_tech_*.lef) $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(SLICE_ABSTRACT)/enc_slice.lef" \
		openroad -exit -no_init -no_splash $(LAYOUT_SCRIPTS)/picture.tcl

# floorplan and scan targets, on the latest placement of each level
layout-check-slice:
	python3 scripts/check_floorplan.py slice --floorplan $(SLICE_RESULTS)/2_floorplan.def \
		--placed $$(ls -t $(SLICE_RESULTS)/3_3_place_gp.def $(SLICE_RESULTS)/3_place.def 2>/dev/null | head -1)

layout-check-engine:
	python3 scripts/check_floorplan.py engine --placed $(ENGINE_RESULTS)/3_place.def --slice-lef $(SLICE_ABSTRACT)/enc_slice.lef

.DEFAULT_GOAL := $(layout_default_goal)

-include flow/engine.mk

# request paths into the SRAM clock gates at SS, on the flow's extraction of the routed slice
.PHONY: memory-gates
memory-gates: layout-slice-final
	mkdir -p build/checks
	rm -f build/checks/memory_gates.tsv
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/memory_gate_paths.tcl CORNERS=slow \
		MEMORY_GATE_REPORT=$(abspath build/checks/memory_gates.tsv) RUN_LOG_NAME_STEM=memory_gates \
		> build/checks/memory_gates.log 2>&1 || { tail -20 build/checks/memory_gates.log; exit 1; }
	$(PYTHON) scripts/memory_gates.py build/checks/memory_gates.tsv
