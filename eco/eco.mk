# functional ECOs on the routed release engine; release sources stay as they are and each
# ECO patches a copy of them under build/eco
ECO = keep_errors
ECO_DIR = build/eco/$(ECO)
ECO_SOURCES = $(ECO_DIR)/src
ECO_DESIGN = designs/engine_eco.json
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ENGINE_RTL))
ECO_PATCHES = $(wildcard eco/$(ECO)/rtl.patch eco/$(ECO)/tb.patch)

.PHONY: eco-sources eco-bench

# patched copies of the RTL and benches
eco-sources: $(ECO_SOURCES)/pass
$(ECO_SOURCES)/inputs.sum: FORCE
	$(call stamp,$(ENGINE_RTL) $(wildcard tb/*.sv tb/*.py tb/unit/*.sv) $(ECO_PATCHES))
$(ECO_SOURCES)/pass: $(ECO_SOURCES)/inputs.sum
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# every run of the bench on the patched RTL
eco-bench: $(ECO_DIR)/bench/pass
$(ECO_DIR)/bench/inputs.sum: $(ECO_SOURCES)/pass FORCE
	$(call stamp,$(ECO_RTL) $(MODELS) $(wildcard $(ECO_SOURCES)/tb/*.sv) $(wildcard tests/cases/*.hex) \
		$(ECO_DESIGN) scripts/run_bench.py)
$(ECO_DIR)/bench/pass: $(ECO_DIR)/bench/inputs.sum
	$(PYTHON) scripts/run_bench.py $(ECO_DESIGN) --out $(ECO_DIR)/bench --models $(MODELS) --threads $(THREADS)
	touch $@

# the patched RTL, synthesized as the release engine is, for equivalence with the ECO's layout
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/enc_engine.v
.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_SOURCES)/pass FORCE
	$(call stamp,$(ECO_RTL) $(ENGINE_CONSTRAINTS) $(SYNTH_INPUTS))
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sum
	$(call synthesize,enc_engine,$(ECO_SYNTH_DIR),$(ENGINE_CONSTRAINTS),$(ECO_RTL),-blackbox enc_slice)
	cat $(ECO_SYNTH_DIR)/counts.txt

# the added logic alone, as gates that the layout stage joins to the release nets
ECO_LOGIC_DIR = $(ECO_DIR)/logic
ECO_LOGIC = $(ECO_LOGIC_DIR)/enc_keep_errors_logic.v
ECO_LOGIC_SOURCES = eco/$(ECO)/logic.v rtl/enc_clock_gate.v
.PHONY: eco-logic
eco-logic: $(ECO_LOGIC)
$(ECO_LOGIC_DIR)/inputs.sum: FORCE
	$(call stamp,$(ECO_LOGIC_SOURCES) eco/$(ECO)/logic.sdc $(SYNTH_INPUTS))
$(ECO_LOGIC): $(ECO_LOGIC_DIR)/inputs.sum
	$(call synthesize,enc_keep_errors_logic,$(ECO_LOGIC_DIR),eco/$(ECO)/logic.sdc,$(ECO_LOGIC_SOURCES))
	cat $(ECO_LOGIC_DIR)/counts.txt

# the ECO stage on the routed release engine, and the flow's final stage on its result
ECO_LAYOUT_DIR = $(ENGINE_LAYOUT)/results/asap7/engine/eco
ECO_LAYOUT_REPORTS = $(ENGINE_LAYOUT)/reports/asap7/engine/eco
ECO_CELLS = $(ECO_DIR)/logic/cells.tcl
ECO_FLOW = $(ENGINE_ROUTE_FLOW) FLOW_VARIANT=eco
.PHONY: eco-layout eco-final
$(ECO_CELLS): $(ECO_LOGIC) eco/netlist_cells.py
	$(PYTHON) eco/netlist_cells.py $< --top enc_keep_errors_logic --out $@

$(ECO_DIR)/layout.sum: FORCE
	$(call stamp,eco/$(ECO)/layout.tcl tools/eco_route.tcl $(ECO_CELLS) $(ENGINE_RESULTS)/6_final.odb)
$(ECO_LAYOUT_DIR)/6_1_fill.odb: $(ECO_DIR)/layout.sum
	mkdir -p $(ECO_LAYOUT_DIR) $(ECO_LAYOUT_REPORTS)
	rm -f $(ECO_LAYOUT_DIR)/6_*
	cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_LAYOUT_DIR)/6_1_fill.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO)/layout.tcl RUN_LOG_NAME_STEM=eco_$(ECO) \
		ECO_START=$(abspath $(ENGINE_RESULTS))/6_final ECO_CELLS=$(abspath $(ECO_CELLS)) \
		ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl ECO_REPORT_DIR=$(abspath $(ECO_LAYOUT_REPORTS)) \
		ECO_WINDOW_UM=20 ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_R \
		ECO_TAP_BUFFER=BUFx2_ASAP7_75t_R

eco-layout: layout-engine-final $(ECO_CELLS)
	$(MAKE) --no-print-directory $(ECO_LAYOUT_DIR)/6_1_fill.odb

eco-final: eco-layout
	$(call finish_needed,$(ECO_LAYOUT_DIR)) { cp $(ECO_LAYOUT_DIR)/6_1_fill.sdc $(ECO_LAYOUT_DIR)/6_final.sdc && \
		$(ECO_FLOW) do-6_report && $(ECO_FLOW) do-gds; }

# KEEP_ERRORS across its wrap, on a bench of its own that presets the counter
.PHONY: eco-wrap
eco-wrap: $(ECO_DIR)/wrap/pass
$(ECO_DIR)/wrap/inputs.sum: $(ECO_SOURCES)/pass FORCE
	$(call stamp,$(ECO_RTL) $(MODELS) eco/$(ECO)/wrap_tb.sv)
$(ECO_DIR)/wrap/pass: $(ECO_DIR)/wrap/inputs.sum
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module enc_keep_errors_wrap_tb -j $(THREADS) \
		--Mdir $(ECO_DIR)/wrap/obj -o bench $(ECO_RTL) $(MODELS) eco/$(ECO)/wrap_tb.sv > $(ECO_DIR)/wrap/build.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/wrap/build.log; exit 1; }
	$(ECO_DIR)/wrap/obj/bench +period_ns=0.943 > $(ECO_DIR)/wrap/run.log 2>&1; \
		grep -v '^- ' $(ECO_DIR)/wrap/run.log | grep . | tail -1 | grep -qx 'BENCH PASS' || { cat $(ECO_DIR)/wrap/run.log; exit 1; }
	touch $@

pins-engine-eco: eco-final
	$(PYTHON) scripts/pin_order.py engine $(ECO_LAYOUT_DIR)/6_final.def --out $(PIN_TABLES)/engine_eco.csv

# the ECO engine's whole sign-off run, after the release levels'
ECO_SIGNOFF ?= build/signoff/engine_eco
.PHONY: signoff-engine-eco
signoff-engine-eco: eco-sources eco-synth eco-final pins-engine-eco
	$(SIGNOFF) run signoff/engine_eco.toml -j $(THREADS) --record

# the project's own checks on the ECO engine, beside the release engine's
ECO_CHECKS ?= build/checks/engine_eco
ECO_SIGNOFF_PARASITICS = $(ECO_SIGNOFF)/parasitics
ECO_TWINS = layout-check-engine-eco check-bumps-eco clock-balance-eco stream-nets-eco four-state-eco sram-idle-eco \
	netlist-shares-eco scan-shift-eco flat-timing-eco worst-paths-eco power-ratios-eco power-table-eco
.PHONY: $(ECO_TWINS) eco-abstract

layout-check-engine-eco: eco-final
	$(PYTHON) scripts/check_floorplan.py engine --placed $(ECO_LAYOUT_DIR)/6_final.def \
		--slice-lef $(SLICE_ABSTRACT)/enc_slice.lef

check-bumps-eco: eco-final
	$(PYTHON) scripts/bump_sources.py --check $(ECO_LAYOUT_DIR)/6_final.def signoff/engine_eco.toml

# clock balance and stream nets on the ECO sign-off's extraction
clock-balance-eco: eco-final
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_CHECKS)/clock_balance.tsv
	for corner in slow typical fast; do \
		$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/clock_balance.tcl CORNERS=$$corner \
		TIMING_SDC_SOURCE=$(CURDIR)/constraints/engine_func.sdc BALANCE_PARASITICS=$(abspath $(ECO_SIGNOFF_PARASITICS)) \
		BALANCE_REPORT=$(abspath $(ECO_CHECKS))/clock_balance.tsv RUN_LOG_NAME_STEM=clock_balance_$$corner \
		> $(ECO_CHECKS)/clock_balance_$$corner.log 2>&1 || { tail -20 $(ECO_CHECKS)/clock_balance_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_balance.py $(ECO_CHECKS)/clock_balance.tsv --max-difference 20

stream-nets-eco: eco-final
	mkdir -p $(ECO_CHECKS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/stream_report.tcl CORNERS=slow \
		TIMING_SDC_SOURCE=$(CURDIR)/constraints/engine_func.sdc STREAM_SPEF=$(abspath $(ECO_SIGNOFF_PARASITICS))/SS.spef \
		STREAM_SLEWS=$(abspath $(ECO_CHECKS))/stream_slews.tsv RUN_LOG_NAME_STEM=stream_report \
		> $(ECO_CHECKS)/stream_report.log 2>&1 || { tail -20 $(ECO_CHECKS)/stream_report.log; exit 1; }
	$(PYTHON) scripts/stream_nets.py $(ECO_LAYOUT_DIR)/6_final.def $(ECO_CHECKS)/stream_slews.tsv --max-slew 288

# the patched RTL
four-state-eco: eco-sources
	sh scripts/four_state.sh --design $(ECO_DESIGN) --out $(ECO_CHECKS)/four_state

sram-idle-eco: eco-sources
	sh scripts/sram_idle.sh --design $(ECO_DESIGN) --out $(ECO_CHECKS)/sram_idle_two-state

# the routed ECO engine, with the release slice
netlist-shares-eco: eco-final
	$(PYTHON) scripts/netlist_shares.py $(ECO_LAYOUT_DIR)/6_final.v --top enc_engine

scan-shift-eco: eco-final
	sh scripts/scan_shift.sh --levels engine --engine-netlist $(ECO_LAYOUT_DIR)/6_final.v \
		--engine-def $(ECO_LAYOUT_DIR)/6_final.def --out $(ECO_CHECKS)/scan_shift

flat-timing-eco: eco-final
	sh scripts/flat_timing.sh --engine-netlist $(ECO_LAYOUT_DIR)/6_final.v --engine-parasitics $(ECO_SIGNOFF_PARASITICS) \
		--engine-timing $(ECO_SIGNOFF)/timing --out $(ECO_CHECKS)/flat_timing

worst-paths-eco: eco-final
	sh scripts/worst_paths.sh --levels engine --engine-signoff $(ECO_SIGNOFF) --engine-def $(ECO_LAYOUT_DIR)/6_final.def \
		--threads $(THREADS) --out $(ECO_CHECKS)/worst_paths

# power of the ECO netlist under its own bench; the table stays in the build folder, because
# doc/power_table.rst is release 1.0's
power-ratios-eco: eco-final eco-sources
	sh scripts/power_ratios.sh --engine $(ECO_LAYOUT_DIR) --design $(ECO_DESIGN) \
		--testbench $(ECO_SOURCES)/tb/enc_engine_tb.sv --out $(ECO_CHECKS)/power

power-table-eco:
	$(PYTHON) scripts/power_table.py --power $(ECO_CHECKS)/power --engine $(ECO_LAYOUT_DIR) --slice $(SLICE_RESULTS) \
		--design $(ECO_DESIGN) --out $(ECO_CHECKS)/power_table.rst

# abstract of the ECO engine for the hand-off, with one corner loaded in each session
ECO_ABSTRACT ?= $(ECO_DIR)/abstract
eco-abstract: eco-final
	mkdir -p $(ECO_ABSTRACT)
	$(call stale,$(ECO_ABSTRACT)/enc_engine.sdc,$(ECO_LAYOUT_DIR)/6_final.odb) \
		grep -v set_driving_cell $(ECO_LAYOUT_DIR)/6_final.sdc > $(ECO_ABSTRACT)/enc_engine.sdc
	for corner in slow typical fast; do \
		$(call stale,$(ECO_ABSTRACT)/enc_engine_$$corner.lib,$(ECO_LAYOUT_DIR)/6_final.odb) \
		$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/$(LAYOUT_SCRIPTS)/abstract.tcl CORNERS=$$corner \
		ABSTRACT_DIR=$(abspath $(ECO_ABSTRACT)) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# the ECO sign-off run and every twin, after the release steps and before the hand-off
ECO_SIGNOFF_STEPS = signoff-engine-eco eco-wrap $(ECO_TWINS) eco-paths
