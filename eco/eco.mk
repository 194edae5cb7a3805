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
