`verilator_config
// The package holds constants for every unit; this unit uses a few.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/zhpf_pkg.sv"
// The receiver checks buffer room itself before a frame is written, so write_ready is not needed there.
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_port.sv" -match "*write_ready*"
// Transmit FIFO fill levels are not needed on the core side.
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_port.sv" -match "*fifo_count*"
// Only the sign of the credit margin decides.
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_tx.sv" -match "*credit_margin*"
