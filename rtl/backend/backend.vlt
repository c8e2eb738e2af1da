`verilator_config
// The shared package holds constants of every unit.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zhpf_pkg.sv"
// The output-side queues are flow-controlled by in_ready alone.
lint_off -rule PINCONNECTEMPTY -file "*rtl/backend/backend_unit.sv" -match "*in_space*"
// The receiver holds the bus off by bei_stop on in_space, so these two never see in_ready low.
lint_off -rule PINCONNECTEMPTY -file "*rtl/backend/backend_unit.sv" -match "*in_ready*"
