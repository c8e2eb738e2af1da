`verilator_config
// The vendor cell declarations come with the synthesis tool and are outside the project's control.
lint_off -file "*/ecp5/cells_bb.v"
