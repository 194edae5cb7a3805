# worst paths of both levels, held to the sign-off's worst slack
.PHONY: worst-paths unit-size
worst-paths: layout-slice-final layout-engine-final
	sh scripts/worst_paths.sh --threads $(THREADS)

# cells, flops and area by unit, written into the plan
unit-size: $(SLICE_NETLIST) $(ENGINE_NETLIST)
	$(PYTHON) scripts/unit_size.py --slice $(SLICE_NETLIST) --engine $(ENGINE_NETLIST) --update doc/plan.rst
