`verilator_config
// The shared package holds constants of every unit.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zhpf_pkg.sv"
// The SEC-DED module is used for one half at a time, and synthesis trims the other.
lint_off -rule PINCONNECTEMPTY -file "*rtl/ctx/sram_controller.sv"
// The request FIFO's fill level is not needed, and the return FIFO can't be full
// when the controller pushes, because every read is issued against a credit.
lint_off -rule PINCONNECTEMPTY -file "*rtl/ctx/context_unit.sv" -match "*write_*"
