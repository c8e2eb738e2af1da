`verilator_config

// The set index uses only the low bits of the context and block number.
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'ctx'\[11\]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'block'\[7:6\]*"

// Records, entries and frames are registered whole, and each stage reads only its fields.
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'last_entry'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'work'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'work_entry'*"

// The staging pointers carry a wrap bit that the RAM address does not use.
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'last_address'*"

// The tracker waits for the advance unit's done pulse and needs no busy flag.
lint_off -rule UNUSEDSIGNAL -file "*rtl/crc/write_tracker.sv" -match "*'advance_busy'*"

// Package constants are shared by both units and the testbenches.
lint_off -rule UNUSEDPARAM -file "*rtl/crc/crc32c_pkg.sv"
