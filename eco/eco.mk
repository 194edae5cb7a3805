# a functional ECO on the routed release engine, named on make's command line: make eco-final ECO=NAME,
# with the ECO's own files in eco/NAME/ (see "Layout ECOs" in scripts/README.rst). Release sources stay
# as they are; each ECO patches a copy of them under build/eco/NAME. Without ECO=NAME the targets only
# say so and fail, and no rule below names a file.
ECO ?=
ECO_TARGETS = eco-start eco-sources eco-design eco-synth eco-early eco-logic eco-layout eco-final eco-signoff eco-paths
.PHONY: $(ECO_TARGETS) eco-folder

ifeq ($(strip $(ECO)),)

$(ECO_TARGETS):
	@echo "$@: no ECO named; give its folder under eco/ on the command line, make $@ ECO=NAME"; exit 2

else

ECO_DIR = build/eco/$(ECO)
ECO_SOURCES = $(ECO_DIR)/src
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(ENGINE_RTL))
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
# the ECO's sign-off configuration (frozen check and goals), its design description, and where
# its sign-off run and own checks write
ECO_CONFIG ?= signoff/engine_$(ECO).toml
ECO_SIGNOFF ?= build/signoff/engine_$(ECO)
ECO_CHECKS ?= build/checks/engine_$(ECO)
# settings of the layout stage that are the ECO's own, passed to it on the flow's command line
ECO_LAYOUT_VARS ?=
-include eco/$(ECO)/settings.mk

eco-folder:
	@test -d eco/$(ECO) || { echo "no folder eco/$(ECO) for ECO=$(ECO)"; exit 2; }

# first step of every ECO target: the rebuilt start databases must have the committed base layers,
# the slice's too, since the engine holds it; no ECO step runs on another base, with -j neither
eco-start: eco-folder layout-slice-final layout-engine-final
	status=0; \
	$(PYTHON) scripts/base_fingerprint.py $(SLICE_RESULTS)/6_final.def --check doc/base/slice.fingerprint || status=1; \
	$(PYTHON) scripts/base_fingerprint.py $(ENGINE_RESULTS)/6_final.def --check doc/base/engine.fingerprint || status=1; \
	exit $$status

# patched copies of the RTL and benches; an ECO without patches copies them as they are
eco-sources: eco-start $(ECO_SOURCES)/pass
$(ECO_SOURCES)/inputs.sum: FORCE
	$(call stamp,$(ENGINE_RTL) $(wildcard tb/*.sv tb/*.py tb/unit/*.sv tb/checks/*.sv) $(ECO_PATCHES))
$(ECO_SOURCES)/pass: $(ECO_SOURCES)/inputs.sum | eco-start
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	touch $@

# the configuration's design checks, bench, coverage and mutants on the patched sources
eco-design: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_design/engine_$(ECO) \
		-j $(THREADS)

# the patched RTL, synthesized as the release engine is, for equivalence with the ECO's layout
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/enc_engine.v
eco-synth: eco-sources $(ECO_NETLIST)
$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_SOURCES)/pass FORCE
	$(call stamp,$(ECO_RTL) $(ENGINE_CONSTRAINTS) $(SYNTH_INPUTS))
$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sum
	$(call synthesize,enc_engine,$(ECO_SYNTH_DIR),$(ENGINE_CONSTRAINTS),$(ECO_RTL),-blackbox enc_slice)
	cat $(ECO_SYNTH_DIR)/counts.txt

# constraints of the configuration on the patched synthesized netlist
eco-early: eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_NETLIST) --out build/signoff_early/engine_$(ECO) -j $(THREADS)

# the added logic alone, module enc_NAME_logic in eco/NAME/logic.v under eco/NAME/logic.sdc, as gates
# that the layout stage joins to the release nets; it may use the project's clock gate
ECO_LOGIC_DIR = $(ECO_DIR)/logic
ECO_LOGIC_TOP ?= enc_$(ECO)_logic
ECO_LOGIC = $(ECO_LOGIC_DIR)/$(ECO_LOGIC_TOP).v
ECO_LOGIC_SOURCES ?= eco/$(ECO)/logic.v rtl/enc_clock_gate.v
eco-logic: eco-start $(ECO_LOGIC)
$(ECO_LOGIC_DIR)/inputs.sum: FORCE
	$(call stamp,$(ECO_LOGIC_SOURCES) eco/$(ECO)/logic.sdc $(SYNTH_INPUTS))
$(ECO_LOGIC): $(ECO_LOGIC_DIR)/inputs.sum | eco-start
	$(call synthesize,$(ECO_LOGIC_TOP),$(ECO_LOGIC_DIR),eco/$(ECO)/logic.sdc,$(ECO_LOGIC_SOURCES))
	cat $(ECO_LOGIC_DIR)/counts.txt

# the layout stage eco/NAME/layout.tcl on the routed release engine, with the router's incremental
# steps of tools/eco_route.tcl, into the flow variant eco_NAME; then the flow's final stage on its result
ECO_LAYOUT_DIR = $(ENGINE_LAYOUT)/results/asap7/engine/eco_$(ECO)
ECO_LAYOUT_REPORTS = $(ENGINE_LAYOUT)/reports/asap7/engine/eco_$(ECO)
ECO_CELLS = $(ECO_LOGIC_DIR)/cells.tcl
ECO_FLOW = $(ENGINE_ROUTE_FLOW) FLOW_VARIANT=eco_$(ECO)
$(ECO_CELLS): $(ECO_LOGIC) eco/netlist_cells.py
	$(PYTHON) eco/netlist_cells.py $< --top $(ECO_LOGIC_TOP) --out $@

# a metal-only ECO has no eco/NAME/logic.v, and its layout stage adds no cell
ECO_LAYOUT_CELLS = $(if $(wildcard eco/$(ECO)/logic.v),$(ECO_CELLS))

$(ECO_DIR)/layout.sum: FORCE
	$(call stamp,eco/$(ECO)/layout.tcl tools/eco_route.tcl $(ECO_LAYOUT_CELLS) $(ENGINE_RESULTS)/6_final.odb,$(ECO_LAYOUT_VARS))
$(ECO_LAYOUT_DIR)/6_1_fill.odb: $(ECO_DIR)/layout.sum
	mkdir -p $(ECO_LAYOUT_DIR) $(ECO_LAYOUT_REPORTS)
	rm -f $(ECO_LAYOUT_DIR)/6_*
	cp $(ENGINE_RESULTS)/6_final.sdc $(ECO_LAYOUT_DIR)/6_1_fill.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO)/layout.tcl RUN_LOG_NAME_STEM=eco_$(ECO) \
		ECO_START=$(abspath $(ENGINE_RESULTS))/6_final $(if $(ECO_LAYOUT_CELLS),ECO_CELLS=$(abspath $(ECO_CELLS))) \
		ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl ECO_REPORT_DIR=$(abspath $(ECO_LAYOUT_REPORTS)) $(ECO_LAYOUT_VARS)

eco-layout: eco-start $(ECO_LAYOUT_CELLS)
	$(MAKE) --no-print-directory ECO=$(ECO) $(ECO_LAYOUT_DIR)/6_1_fill.odb

eco-final: eco-layout
	$(call finish_needed,$(ECO_LAYOUT_DIR)) { cp $(ECO_LAYOUT_DIR)/6_1_fill.sdc $(ECO_LAYOUT_DIR)/6_final.sdc && \
		$(ECO_FLOW) do-6_report && $(ECO_FLOW) do-gds; }

# the ECO engine's whole sign-off run on its frozen configuration, with its pin order written first
# for the configuration's [[rebuilt]] table
eco-signoff: eco-synth eco-final
	$(PYTHON) scripts/pin_order.py engine $(ECO_LAYOUT_DIR)/6_final.def --out $(PIN_TABLES)/engine_$(ECO).csv
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --record

endif
