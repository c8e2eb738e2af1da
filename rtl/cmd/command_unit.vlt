`verilator_config
// Only the encoder half of the shared SEC-DED module is used.
lint_off -rule PINCONNECTEMPTY -file "*rtl/cmd/command_unit.sv" -match "*decode_*"
// Requesters that move on when their request is taken leave its acceptance open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/cmd/command_unit.sv" -match "*_accepted*"
// The sequence number of a response is not part of its status record.
lint_off -rule UNUSEDSIGNAL -file "*rtl/cmd/command_unit.sv" -match "*function variable*entry*"
// The shared package holds constants of every unit.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zhpf_pkg.sv"
