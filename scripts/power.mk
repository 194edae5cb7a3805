# power by workload, the full-load power by unit and kind, and the full-load IR maps, from the runs of
# power-ratios and of the sign-off
.PHONY: power-table power-breakdown ir-maps

POWER_RUNS ?= build/checks/power

power-table:
	$(PYTHON) scripts/power_table.py --power $(POWER_RUNS) --engine $(ENGINE_RESULTS) --slice $(SLICE_RESULTS) \
		--out doc/power_table.rst

POWER_BREAKDOWN_WORK ?= build/checks/power_breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --power $(POWER_RUNS) --engine $(ENGINE_RESULTS) --slice $(SLICE_RESULTS) \
		--work $(POWER_BREAKDOWN_WORK) --out doc/power_breakdown.rst

ir-maps:
	$(PYTHON) scripts/ir_maps.py --config signoff/slice.toml --run build/signoff/slice --title enc_slice \
		--lef $(PLATFORM_LEF)/fakeram_256x64.lef --lef $(PLATFORM_LEF)/fakeregfile_64x64.lef \
		--block-words "SRAMs, each marked at its one node in the solver" --block-marker 2 --width 640 \
		--out doc/pictures/ir_slice_
	$(PYTHON) scripts/ir_maps.py --config signoff/engine.toml --run build/signoff/engine --title enc_engine \
		--lef $(SLICE_ABSTRACT)/enc_slice.lef --block-words "slices, each marked at its one node in the solver" \
		--block-marker 3 --bin 2 --width 900 --out doc/pictures/ir_engine_
