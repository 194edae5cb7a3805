# worst slack of the paths that an ECO touches, on the release engine and on the ECO engine, each on
# its own sign-off's extraction: eco/NAME/paths.tcl appends a line for each group of paths, layout and
# corner, and eco/paths_table.py tabulates them and fails on a negative slack of the ECO engine or a
# missing figure. Named on the command line as the other ECO targets (eco/eco.mk)
ifneq ($(strip $(ECO)),)
ENGINE_SIGNOFF_RUN ?= build/signoff/engine
eco-paths: eco-final
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_CHECKS)/touched_paths.tsv
	for corner in slow fast; do \
		$(ENGINE_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO)/paths.tcl CORNERS=$$corner PATHS_LAYOUT=release \
		TIMING_SDC_SOURCE=$(CURDIR)/constraints/engine_func.sdc PATHS_PARASITICS=$(abspath $(ENGINE_SIGNOFF_RUN))/parasitics \
		PATHS_REPORT=$(abspath $(ECO_CHECKS))/touched_paths.tsv RUN_LOG_NAME_STEM=touched_paths_$$corner \
		> $(ECO_CHECKS)/touched_paths_release_$$corner.log 2>&1 || { tail -20 $(ECO_CHECKS)/touched_paths_release_$$corner.log; exit 1; }; \
		$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO)/paths.tcl CORNERS=$$corner PATHS_LAYOUT=eco \
		TIMING_SDC_SOURCE=$(CURDIR)/constraints/engine_func.sdc PATHS_PARASITICS=$(abspath $(ECO_SIGNOFF))/parasitics \
		PATHS_REPORT=$(abspath $(ECO_CHECKS))/touched_paths.tsv RUN_LOG_NAME_STEM=touched_paths_$$corner \
		> $(ECO_CHECKS)/touched_paths_eco_$$corner.log 2>&1 || { tail -20 $(ECO_CHECKS)/touched_paths_eco_$$corner.log; exit 1; }; \
	done
	$(PYTHON) eco/paths_table.py $(ECO_CHECKS)/touched_paths.tsv --out $(ECO_CHECKS)/touched_paths.rst
endif
