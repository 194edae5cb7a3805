`verilator_config

// scan_in is wired by the chains stitched after placement, and the slice has
// no reset synchronizer for test_mode to bypass
lint_off -rule UNUSEDSIGNAL -file "*/enc_slice.v" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/enc_slice.v" -match "*'test_mode'*"
