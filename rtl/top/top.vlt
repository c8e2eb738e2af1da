`verilator_config
// Unit outputs the top does not need are left open on purpose: echoes of the context
// index, first and last flags that other fields already carry, and spare strobes.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/adapter_top.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/adapter_top.sv"
// Every reset is released synchronously to its clock, so a flop may take it either way.
lint_off -rule SYNCASYNCNET -file "*rtl/top/adapter_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/link/link_port.sv"
