`verilator_config
// Unused outputs of vendor primitives (spare PLL outputs, feedback and lock internals) are left open.
lint_off -rule PINCONNECTEMPTY -file "*rtl/io/*.sv"
// The clock monitor's divider and the reset synchronizers start from power-up values,
// because their clock can run while no reset reaches them.
lint_off -rule PROCASSINIT -file "*rtl/io/clock_monitor.sv"
lint_off -rule PROCASSINIT -file "*rtl/io/io_reset_sync.sv"
// The transmit phy's training counter runs freely from its configuration value, with no reset.
lint_off -rule PROCASSINIT -file "*rtl/io/port_tx_phy.sv" -match "*'training_word'*"
// Output flops of the SRAM select and the output bus valid start from their configuration values.
lint_off -rule PROCASSINIT -file "*rtl/io/sram_io.sv" -match "*'ce_n_q'*"
lint_off -rule PROCASSINIT -file "*rtl/io/backend_io.sv" -match "*'beo_valid_*'*"
