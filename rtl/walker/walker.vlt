`verilator_config
// The package is shared by every unit, and this one uses only a few of its constants.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zhpf_pkg.sv"
// Byte offsets and counts are multiples of 4, so their two low bits are never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker/walker_lane.sv" -match "*'map_offset'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker/walker_lane.sv" -match "*'map_bytes'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker/walker_port.sv" -match "*'map_offset'[1:0]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker/walker_port.sv" -match "*'map_bytes'[1:0]*"
// A fill beat is a whole item, of which the lane decodes only the fields it rebuilds offsets from.
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker/walker_lane.sv" -match "*'f0_data'*"
// Each wait-cycle compare is a subtraction of which only the borrow is used.
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker/walker_lane.sv" -match "*'*_borrow'*"
