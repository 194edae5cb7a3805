# pin order from the final DEF, compared by sign-off with doc/pins
PIN_TABLES ?= build/pins
.PHONY: pins-slice pins-engine pins-doc handoff

pins-slice: layout-slice-final
	$(PYTHON) scripts/pin_order.py slice $(SLICE_RESULTS)/6_final.def --out $(PIN_TABLES)/slice.csv
pins-engine: layout-engine-final
	$(PYTHON) scripts/pin_order.py engine $(ENGINE_RESULTS)/6_final.def --out $(PIN_TABLES)/engine.csv
signoff-slice: pins-slice
signoff-engine: pins-engine

# the committed tables, renewed after a layout change
pins-doc: pins-slice pins-engine
	mkdir -p doc/pins
	cp $(PIN_TABLES)/slice.csv doc/pins/slice.csv
	cp $(PIN_TABLES)/engine.csv doc/pins/engine.csv

# views for integration, from the routed layouts and the last whole sign-off run of each level
HANDOFF ?= build/handoff
SLICE_SIGNOFF ?= build/signoff/slice
ENGINE_SIGNOFF ?= build/signoff/engine
HANDOFF_LAYOUT ?= layout-slice-abstract layout-engine-abstract
HANDOFF_POWER ?= doc/power_table.rst doc/pictures/ir_slice_VDD.png doc/pictures/ir_slice_VSS.png \
	doc/pictures/ir_engine_VDD.png doc/pictures/ir_engine_VSS.png
HANDOFF_RUN ?=
HANDOFF_CHECKS ?= build/checks/handoff

# LEVEL, final results, abstract folder, sign-off folder
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/enc_$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/enc_$(1).v
	cp $(3)/enc_$(1).lef $(3)/enc_$(1)_slow.lib $(3)/enc_$(1)_typical.lib $(3)/enc_$(1)_fast.lib $(HANDOFF)/$(1)/
	cp $(4)/parasitics/SS.spef $(HANDOFF)/$(1)/enc_$(1)_slow.spef
	cp $(4)/parasitics/TT.spef $(HANDOFF)/$(1)/enc_$(1)_typical.spef
	cp $(4)/parasitics/FF.spef $(HANDOFF)/$(1)/enc_$(1)_fast.spef
	$(PYTHON) scripts/pin_order.py $(1) $(2)/6_final.def --out $(HANDOFF)/$(1)/enc_$(1)_pins.csv
	sh scripts/handoff_sdc.sh --levels $(1) --$(1)-signoff $(4) --$(1)-netlist $(2)/6_final.v --out $(HANDOFF)
endef

# every check runs; the manifest records their verdicts, and the target fails after it when one failed
handoff: $(HANDOFF_LAYOUT)
	rm -rf $(HANDOFF)/slice $(HANDOFF)/engine $(HANDOFF)/power $(HANDOFF)/manifest.csv
	$(call handoff_level,slice,$(SLICE_RESULTS),$(SLICE_ABSTRACT),$(SLICE_SIGNOFF))
	$(call handoff_level,engine,$(ENGINE_RESULTS),$(ENGINE_ABSTRACT),$(ENGINE_SIGNOFF))
	mkdir -p $(HANDOFF)/power $(HANDOFF_CHECKS)
	for file in $(HANDOFF_POWER); do if [ -f $$file ]; then cp -p $$file $(HANDOFF)/power/; fi; done
	sh scripts/handoff_views.sh $(HANDOFF) $(HANDOFF_CHECKS)/views; echo $$? > $(HANDOFF_CHECKS)/views.status
	sh scripts/handoff_sdc_check.sh --slice-signoff $(SLICE_SIGNOFF) --engine-signoff $(ENGINE_SIGNOFF) \
		--slice-netlist $(HANDOFF)/slice/enc_slice.v --engine-netlist $(HANDOFF)/engine/enc_engine.v \
		--sdc $(HANDOFF) --work $(HANDOFF_CHECKS)/timing; echo $$? > $(HANDOFF_CHECKS)/timing.status
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --slice-layout $(SLICE_RESULTS)/6_final.odb \
		--engine-layout $(ENGINE_RESULTS)/6_final.odb --slice-signoff $(SLICE_SIGNOFF) --engine-signoff $(ENGINE_SIGNOFF) \
		--power $(HANDOFF_POWER) --label "$(HANDOFF_RUN)" \
		--check views=$$(cat $(HANDOFF_CHECKS)/views.status) --check timing=$$(cat $(HANDOFF_CHECKS)/timing.status)
	test "$$(cat $(HANDOFF_CHECKS)/views.status)" = 0
	test "$$(cat $(HANDOFF_CHECKS)/timing.status)" = 0
