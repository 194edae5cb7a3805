# estimates read long port wires slower than extraction does, so hold is repaired again on extracted wires
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
