SLICE_GDS = $(abspath $(SLICE_RESULTS))/6_final.gds
ENGINE_ROUTE_FLOW = $(ENGINE_FLOW) SLICE_GDS=$(SLICE_GDS)

.PHONY: layout-engine-route layout-engine-final

# the flow's hooks are no prerequisites of its stages: a stage restarts when their content changes
$(ENGINE_LAYOUT)/cts.sum: FORCE
	$(call hook_stamp,$(addprefix $(LAYOUT_SCRIPTS)/,engine_cts_prepare.tcl engine_cts_repair.tcl) \
		tools/layout_settings.tcl)
$(ENGINE_LAYOUT)/cts.inputs: $(ENGINE_LAYOUT)/cts.sum
	rm -f $(ENGINE_RESULTS)/4_1_cts.odb
	touch $@

$(ENGINE_LAYOUT)/grt.sum: FORCE
	$(call hook_stamp,$(LAYOUT_SCRIPTS)/engine_channels.tcl)
$(ENGINE_LAYOUT)/grt.inputs: $(ENGINE_LAYOUT)/grt.sum
	rm -f $(ENGINE_RESULTS)/5_1_grt.odb
	touch $@

$(ENGINE_LAYOUT)/route.sum: FORCE
	$(call hook_stamp,tools/routed_repair.tcl)
$(ENGINE_LAYOUT)/route.inputs: $(ENGINE_LAYOUT)/route.sum
	rm -f $(ENGINE_RESULTS)/5_2_route.odb
	touch $@

$(ENGINE_LAYOUT)/final.sum: FORCE
	$(call hook_stamp,$(LAYOUT_SCRIPTS)/engine_layer_rc.tcl $(SLICE_GDS))
$(ENGINE_LAYOUT)/final.inputs: $(ENGINE_LAYOUT)/final.sum
	rm -f $(ENGINE_RESULTS)/6_1_fill.odb
	touch $@

# clock tree, global and detailed routing, fill
layout-engine-route: layout-engine-place $(ENGINE_LAYOUT)/cts.inputs $(ENGINE_LAYOUT)/grt.inputs \
		$(ENGINE_LAYOUT)/route.inputs
	$(ENGINE_ROUTE_FLOW) cts
	$(call stale,$(ENGINE_REPORTS)/4_cts_summary.txt,$(ENGINE_RESULTS)/4_cts.odb) \
		$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/engine_report.tcl STAGE=4_cts RUN_LOG_NAME_STEM=4_cts_report
	$(ENGINE_ROUTE_FLOW) route
	$(call stale,$(ENGINE_REPORTS)/5_1_grt_summary.txt,$(ENGINE_RESULTS)/5_1_grt.odb) \
		$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/engine_report.tcl STAGE=5_1_grt RUN_LOG_NAME_STEM=5_1_grt_report

# final database, DEF and GDS with the routed slice, and timing on extracted wires
layout-engine-final: layout-engine-route $(ENGINE_LAYOUT)/final.inputs
	$(call finish_needed,$(ENGINE_RESULTS)) $(ENGINE_ROUTE_FLOW) finish
	$(call stale,$(ENGINE_REPORTS)/6_final_summary.txt,$(ENGINE_RESULTS)/6_final.odb) \
		$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/engine_report.tcl STAGE=6_final RUN_LOG_NAME_STEM=6_final_report

# clock balance and stream nets of the routed engine, on the sign-off's extraction
ENGINE_CHECKS = build/checks/engine
ENGINE_SIGNOFF_PARASITICS ?= build/signoff/engine/parasitics
.PHONY: clock-balance stream-nets
clock-balance: layout-engine-final
	mkdir -p $(ENGINE_CHECKS)
	rm -f $(ENGINE_CHECKS)/clock_balance.tsv
	for corner in slow typical fast; do \
		$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/clock_balance.tcl CORNERS=$$corner \
		TIMING_SDC_SOURCE=$(CURDIR)/constraints/engine_func.sdc BALANCE_PARASITICS=$(abspath $(ENGINE_SIGNOFF_PARASITICS)) BALANCE_REPORT=$(abspath $(ENGINE_CHECKS))/clock_balance.tsv \
		RUN_LOG_NAME_STEM=clock_balance_$$corner > $(ENGINE_CHECKS)/clock_balance_$$corner.log 2>&1 \
		|| { tail -20 $(ENGINE_CHECKS)/clock_balance_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_balance.py $(ENGINE_CHECKS)/clock_balance.tsv --max-difference 20

stream-nets: layout-engine-final
	mkdir -p $(ENGINE_CHECKS)
	$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/stream_report.tcl CORNERS=slow \
		TIMING_SDC_SOURCE=$(CURDIR)/constraints/engine_func.sdc STREAM_SPEF=$(abspath $(ENGINE_SIGNOFF_PARASITICS))/SS.spef STREAM_SLEWS=$(abspath $(ENGINE_CHECKS))/stream_slews.tsv \
		RUN_LOG_NAME_STEM=stream_report > $(ENGINE_CHECKS)/stream_report.log 2>&1 \
		|| { tail -20 $(ENGINE_CHECKS)/stream_report.log; exit 1; }
	$(PYTHON) scripts/stream_nets.py $(ENGINE_RESULTS)/6_final.def $(ENGINE_CHECKS)/stream_slews.tsv --max-slew 288

# abstract of the routed engine for integration, with one corner loaded in each session
ENGINE_ABSTRACT ?= $(ENGINE_LAYOUT)/abstract
.PHONY: layout-engine-abstract
layout-engine-abstract: layout-engine-final
	mkdir -p $(ENGINE_ABSTRACT)
	$(call stale,$(ENGINE_ABSTRACT)/enc_engine.sdc,$(ENGINE_RESULTS)/6_final.odb) \
		grep -v set_driving_cell $(ENGINE_RESULTS)/6_final.sdc > $(ENGINE_ABSTRACT)/enc_engine.sdc
	for corner in slow typical fast; do \
		$(call stale,$(ENGINE_ABSTRACT)/enc_engine_$$corner.lib,$(ENGINE_RESULTS)/6_final.odb) \
		$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/abstract.tcl CORNERS=$$corner \
		ABSTRACT_DIR=$(abspath $(ENGINE_ABSTRACT)) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
