FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

design_list = $(shell $(PYTHON) scripts/design_list.py designs/$(1).json $(2))
SLICE_RTL := $(call design_list,slice,files)
ENGINE_RTL := $(call design_list,engine,files)
BENCH_FILES := $(call design_list,engine,bench.files)
MODELS := models/fakeram_256x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v models/ICGx4_ASAP7_75t_L.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v models/TIEHIx1_ASAP7_75t_L.v models/TIELOx1_ASAP7_75t_L.v

# LANES overrides the slice parameter for trial synthesis, into a folder of its own
ifeq ($(LANES),)
SLICE_SYNTH_DIR = build/slice/synth
else
SLICE_SYNTH_DIR = build/synth/lanes$(LANES)
endif
ENGINE_SYNTH_DIR = build/engine/synth
SLICE_NETLIST = $(SLICE_SYNTH_DIR)/enc_slice.v
ENGINE_NETLIST = $(ENGINE_SYNTH_DIR)/enc_engine.v
SLICE_SDC = $(SLICE_SYNTH_DIR)/enc_slice.sdc
ENGINE_SDC = $(ENGINE_SYNTH_DIR)/enc_engine.sdc
SLICE_CONSTRAINTS = constraints/slice_func.sdc
ENGINE_CONSTRAINTS = constraints/engine_func.sdc

include tools/synthesis.mk
-include flow/flow.mk
include scripts/handoff.mk
include scripts/paths.mk
include scripts/power.mk
include eco/eco.mk
include eco/paths.mk

.PHONY: all rtl-lint model-check cases bench synth-slice synth-engine equivalence-slice equivalence-slice-placed \
	place-slice place-slice-global place-engine early early-slice early-engine check-floorplan keep-errors-wrap builder-bench axil-bench ci \
	signoff signoff-design-slice signoff-design-engine sram-edges FORCE

all: synth-slice synth-engine

# a stamp changes only when the content of its files or words changes
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# lint
rtl-lint: build/lint/pass
build/lint/inputs.sum: FORCE
	$(call stamp,$(ENGINE_RTL) $(MODELS) lint/waivers.vlt tools/synthesis.mk)
build/lint/pass: build/lint/inputs.sum
	verilator --lint-only -Wall --top-module enc_slice lint/waivers.vlt $(SLICE_RTL) $(MODELS) > build/lint/slice.log 2>&1 \
		|| { cat build/lint/slice.log; exit 1; }
	verilator --lint-only -Wall --top-module enc_engine lint/waivers.vlt $(ENGINE_RTL) $(MODELS) > build/lint/engine.log 2>&1 \
		|| { cat build/lint/engine.log; exit 1; }
	yosys -q -l build/lint/read_slang.log -p 'read_slang --top enc_engine $(ENGINE_RTL) $(MODELS); hierarchy -check' > /dev/null
	$(call synth_lint,enc_engine,$(ENGINE_RTL)) > build/lint/synth.log 2>&1 || { cat build/lint/synth.log; exit 1; }
	touch $@

# reference model and test cases
model-check: build/model/self_test.pass
build/model/self_test.sum: FORCE
	$(call stamp,$(wildcard model/*.py))
build/model/self_test.pass: build/model/self_test.sum
	$(PYTHON) model/enc_model.py --self-test > build/model/self_test.log 2>&1 || { tail -20 build/model/self_test.log; exit 1; }
	touch $@

cases: build/model/cases.pass
build/model/cases.sum: FORCE
	$(call stamp,$(wildcard model/*.py))
build/model/cases.pass: build/model/cases.sum
	$(PYTHON) model/gen_cases.py > build/model/cases.log 2>&1 || { tail -20 build/model/cases.log; exit 1; }
	touch $@

# testbench, every run
bench: build/bench/pass
build/bench/inputs.sum: FORCE
	$(call stamp,$(ENGINE_RTL) $(MODELS) $(BENCH_FILES) $(wildcard tests/cases/*.hex) designs/engine.json scripts/run_bench.py)
build/bench/pass: build/bench/inputs.sum
	$(PYTHON) scripts/run_bench.py designs/engine.json --out build/bench --models $(MODELS) --threads $(THREADS)
	touch $@

# the builder with its own register files against the model, and the files' same-edge read
BUILDER_BENCH = build/checks/builder_bench
BUILDER_BENCH_FILES = tb/unit/enc_builder_tb.sv $(filter rtl/enc_build%,$(SLICE_RTL)) rtl/enc_clock_gate.v \
	rtl/enc_memory_clock_gate.v rtl/enc_regfile_64x64.v models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v \
	models/ICGx4_ASAP7_75t_L.v
builder-bench: $(BUILDER_BENCH)/pass
$(BUILDER_BENCH)/inputs.sum: FORCE
	$(call stamp,$(BUILDER_BENCH_FILES) tests/cases/builder/builder.hex)
$(BUILDER_BENCH)/pass: $(BUILDER_BENCH)/inputs.sum
	rm -rf $@ $(BUILDER_BENCH)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module enc_builder_tb -j $(THREADS) \
		--Mdir $(BUILDER_BENCH)/obj -o bench $(BUILDER_BENCH_FILES) > $(BUILDER_BENCH)/build.log 2>&1 \
		|| { tail -20 $(BUILDER_BENCH)/build.log; exit 1; }
	$(BUILDER_BENCH)/obj/bench > $(BUILDER_BENCH)/run.log 2>&1; status=$$?; \
		grep -v '^- ' $(BUILDER_BENCH)/run.log | grep . | tail -1 | grep -qE '^[0-9]+ passed, 0 failed$$' && [ $$status = 0 ] \
		|| { tail -40 $(BUILDER_BENCH)/run.log; exit 1; }
	grep -v '^- ' $(BUILDER_BENCH)/run.log | grep . | tail -1
	touch $@

# the AXI4-Lite port and the registers with both reset synchronizers
AXIL_BENCH = build/checks/axil_bench
AXIL_BENCH_FILES = tb/unit/enc_axil_unit_tb.sv rtl/enc_reset_sync.v rtl/enc_axil_port.v rtl/enc_regs.v \
	rtl/enc_revision.v rtl/enc_clock_gate.v models/INVx1_ASAP7_75t_L.v models/AO22x1_ASAP7_75t_L.v \
	models/ICGx1_ASAP7_75t_L.v models/TIEHIx1_ASAP7_75t_L.v models/TIELOx1_ASAP7_75t_L.v
axil-bench: $(AXIL_BENCH)/pass
$(AXIL_BENCH)/inputs.sum: FORCE
	$(call stamp,$(AXIL_BENCH_FILES))
$(AXIL_BENCH)/pass: $(AXIL_BENCH)/inputs.sum
	rm -rf $@ $(AXIL_BENCH)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module enc_axil_unit_tb -j $(THREADS) \
		--Mdir $(AXIL_BENCH)/obj -o bench $(AXIL_BENCH_FILES) > $(AXIL_BENCH)/build.log 2>&1 \
		|| { tail -20 $(AXIL_BENCH)/build.log; exit 1; }
	$(AXIL_BENCH)/obj/bench > $(AXIL_BENCH)/run.log 2>&1; status=$$?; \
		grep -v '^- ' $(AXIL_BENCH)/run.log | grep . | tail -1 | grep -qE '^[0-9]+ passed, 0 failed$$' && [ $$status = 0 ] \
		|| { tail -40 $(AXIL_BENCH)/run.log; exit 1; }
	grep -v '^- ' $(AXIL_BENCH)/run.log | grep . | tail -1
	touch $@

# KEEP_ERRORS across its wrap, on a bench of its own that presets the counter through the hierarchy,
# which a run of the engine bench may not do; it passes when its last line is BENCH PASS
KEEP_ERRORS_WRAP = build/checks/keep_errors_wrap
KEEP_ERRORS_WRAP_BENCH = tb/checks/enc_keep_errors_wrap_tb.sv
keep-errors-wrap: $(KEEP_ERRORS_WRAP)/pass
$(KEEP_ERRORS_WRAP)/inputs.sum: FORCE
	$(call stamp,$(ENGINE_RTL) $(MODELS) $(KEEP_ERRORS_WRAP_BENCH))
$(KEEP_ERRORS_WRAP)/pass: $(KEEP_ERRORS_WRAP)/inputs.sum
	rm -rf $@ $(KEEP_ERRORS_WRAP)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module enc_keep_errors_wrap_tb -j $(THREADS) \
		--Mdir $(KEEP_ERRORS_WRAP)/obj -o bench $(ENGINE_RTL) $(MODELS) $(KEEP_ERRORS_WRAP_BENCH) \
		> $(KEEP_ERRORS_WRAP)/build.log 2>&1 || { tail -20 $(KEEP_ERRORS_WRAP)/build.log; exit 1; }
	$(KEEP_ERRORS_WRAP)/obj/bench +period_ns=0.943 > $(KEEP_ERRORS_WRAP)/run.log 2>&1; status=$$?; \
		grep -v '^- ' $(KEEP_ERRORS_WRAP)/run.log | grep . | tail -1 | grep -qx 'BENCH PASS' && [ $$status = 0 ] \
		|| { cat $(KEEP_ERRORS_WRAP)/run.log; exit 1; }
	grep -v '^- ' $(KEEP_ERRORS_WRAP)/run.log | grep . | tail -1
	touch $@

# synthesis
synth-slice: $(SLICE_NETLIST)
$(SLICE_SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_CONSTRAINTS) $(SYNTH_INPUTS),LANES=$(LANES))
$(SLICE_SDC): $(SLICE_NETLIST)
$(SLICE_NETLIST): $(SLICE_SYNTH_DIR)/inputs.sum
	$(call synthesize,enc_slice,$(SLICE_SYNTH_DIR),$(SLICE_CONSTRAINTS),$(SLICE_RTL),$(if $(LANES),-parameter LANES=$(LANES)))
	cat $(SLICE_SYNTH_DIR)/counts.txt

synth-engine: $(ENGINE_NETLIST)
$(ENGINE_SYNTH_DIR)/inputs.sum: FORCE
	$(call stamp,$(ENGINE_RTL) $(ENGINE_CONSTRAINTS) $(SYNTH_INPUTS))
$(ENGINE_SDC): $(ENGINE_NETLIST)
$(ENGINE_NETLIST): $(ENGINE_SYNTH_DIR)/inputs.sum
	$(call synthesize,enc_engine,$(ENGINE_SYNTH_DIR),$(ENGINE_CONSTRAINTS),$(ENGINE_RTL),-blackbox enc_slice)
	cat $(ENGINE_SYNTH_DIR)/counts.txt

# equivalence with the RTL
equivalence-slice: build/slice/equivalence/synth.pass
build/slice/equivalence/synth.pass: $(SLICE_NETLIST) tools/equivalence.sh
	$(call equivalence,build/slice/equivalence/synth,enc_slice,$(SLICE_NETLIST),$(SLICE_SYNTH_DIR)/hints,,$(SLICE_RTL))
	touch $@

# the netlist of the global placement, with scan stitched and taps left out
SLICE_PLACED_NETLIST = $(SLICE_RESULTS)/3_3_place_gp.v
$(SLICE_PLACED_NETLIST): $(SLICE_RESULTS)/3_3_place_gp.odb scripts/write_netlist.tcl
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_netlist.tcl STAGE=3_3_place_gp RUN_LOG_NAME_STEM=3_3_place_gp_netlist

equivalence-slice-placed: build/slice/equivalence/placed.pass
build/slice/equivalence/placed.pass: $(SLICE_PLACED_NETLIST) tools/equivalence.sh scripts/netlist_drop_ports.py
	$(call equivalence,build/slice/equivalence/placed,enc_slice,$(SLICE_PLACED_NETLIST),$(SLICE_SYNTH_DIR)/hints,--scan,$(SLICE_RTL))
	touch $@

# layout, by the flow's own targets
place-slice: layout-slice-place
place-slice-global: layout-slice-global-place
place-engine: layout-engine-place
check-floorplan: layout-check-slice

# constraints and taps before routing; CI does not place the engine
SLICE_EARLY_DEF ?= $(SLICE_RESULTS)/3_3_place_gp.def
early: early-slice early-engine
early-slice:
	$(SIGNOFF) run signoff/slice.toml --early $(SLICE_EARLY_DEF) --out build/signoff_early/slice -j $(THREADS)
early-engine: $(ENGINE_NETLIST)
	$(SIGNOFF) run signoff/engine.toml --early $(ENGINE_NETLIST) --out build/signoff_early/engine -j $(THREADS)

# sources and bench as sign-off sees them
signoff-design-slice:
	$(SIGNOFF) run signoff/slice.toml --only lock,design,bench,coverage,mutants --out build/signoff_design/slice -j $(THREADS)
signoff-design-engine:
	$(SIGNOFF) run signoff/engine.toml --only lock,design,bench,coverage,mutants --out build/signoff_design/engine -j $(THREADS)

# the engine's mutants take most of the time, so the other steps run beside them on half the threads
CI_SIDE_THREADS = $(shell echo $$(( ($(THREADS) + 1) / 2 )))
ci:
	@sh scripts/ci.sh THREADS=$(THREADS) signoff-design-engine -- THREADS=$(CI_SIDE_THREADS) signoff-design-slice \
		keep-errors-wrap builder-bench axil-bench place-slice equivalence-slice-placed early-slice early-engine check-floorplan

# every level through the flow to GDS, a whole sign-off run each, slice first, and the
# project's own checks; every step runs, and the count of failed ones decides. The hand-off
# comes last, after the power table that it copies
SIGNOFF_STEPS = signoff-slice signoff-engine ir-maps layout-check-slice layout-check-engine check-bumps clock-balance \
	stream-nets four-state sram-idle sram-edges keep-errors-wrap builder-bench axil-bench memory-gates netlist-shares spare-distance spare-equiv scan-shift flat-timing worst-paths power-ratios \
	power-table power-breakdown pictures-routed handoff
.PHONY: $(SIGNOFF_STEPS)
signoff:
	@sh scripts/ci.sh $(SIGNOFF_STEPS)

signoff-slice: layout-slice-abstract
	$(SIGNOFF) run signoff/slice.toml -j $(THREADS) --record
signoff-engine: layout-engine-final check-bumps
	$(SIGNOFF) run signoff/engine.toml -j $(THREADS) --record
check-bumps: layout-engine-final
	$(PYTHON) scripts/bump_sources.py --check $(ENGINE_RESULTS)/6_final.def signoff/engine.toml
four-state:
	sh scripts/four_state.sh
sram-idle:
	sh scripts/sram_idle.sh
sram-edges:
	sh scripts/sram_edges.sh
netlist-shares: layout-slice-final layout-engine-final
	$(PYTHON) scripts/netlist_shares.py $(SLICE_RESULTS)/6_final.v --top enc_slice
	$(PYTHON) scripts/netlist_shares.py $(ENGINE_RESULTS)/6_final.v --top enc_engine
spare-distance: layout-slice-final layout-engine-final
	$(PYTHON) scripts/spare_distance.py slice --def $(SLICE_RESULTS)/6_final.def
	$(PYTHON) scripts/spare_distance.py engine --def $(ENGINE_RESULTS)/6_final.def --slice-lef $(SLICE_ABSTRACT)/enc_slice.lef
# spare flops unobservable, and no register but a spare open in the sign-off's equivalence check
spare-equiv: layout-slice-final layout-engine-final
	status=0; \
	$(PYTHON) scripts/spare_equiv.py $(SLICE_RESULTS)/6_final.v --top enc_slice --points $(SLICE_SIGNOFF)/equiv/points.txt || status=1; \
	$(PYTHON) scripts/spare_equiv.py $(ENGINE_RESULTS)/6_final.v --top enc_engine --points $(ENGINE_SIGNOFF)/equiv/points.txt || status=1; \
	exit $$status
scan-shift: layout-slice-final layout-engine-final
	sh scripts/scan_shift.sh
flat-timing: layout-slice-final layout-engine-final
	sh scripts/flat_timing.sh
power-ratios: layout-slice-final layout-engine-final
	sh scripts/power_ratios.sh

FORCE:

# pictures of both routed levels for the documents
ROUTED_PICTURE_LEFS = $(wildcard $(PLATFORM_LEF)/asap7_tech_*.lef) $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef
# the supply straps hide the whole engine, so the README's picture leaves out the supply nets and
# every layer above M7, where the stream wires run
SIGNAL_PICTURE_OPTIONS = {Nets/Power false} {Nets/Ground false} {Layers/V7 false} {Layers/M8 false} \
	{Layers/V8 false} {Layers/M9 false}
pictures-routed:
	mkdir -p build/layout
	QT_QPA_PLATFORM=offscreen DEF=$(SLICE_RESULTS)/6_final.def IMAGE=build/layout/slice_routed.png WIDTH=480 \
		LEFS="$(ROUTED_PICTURE_LEFS) $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef" \
		openroad -exit -no_init -no_splash $(LAYOUT_SCRIPTS)/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE_RESULTS)/6_final.def IMAGE=build/layout/engine_routed.png WIDTH=800 \
		LEFS="$(ROUTED_PICTURE_LEFS) $(SLICE_ABSTRACT)/enc_slice.lef" \
		openroad -exit -no_init -no_splash $(LAYOUT_SCRIPTS)/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ENGINE_RESULTS)/6_final.def IMAGE=build/layout/engine_routed_signals.png WIDTH=800 \
		LEFS="$(ROUTED_PICTURE_LEFS) $(SLICE_ABSTRACT)/enc_slice.lef" DISPLAY_OPTIONS='$(SIGNAL_PICTURE_OPTIONS)' \
		openroad -exit -no_init -no_splash $(LAYOUT_SCRIPTS)/picture_routed.tcl
