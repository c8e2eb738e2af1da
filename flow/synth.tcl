yosys -import

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set cells [exec yosys-config --datdir]/ecp5

# READ
# The I/O buffer and vendor cell libraries give slang the primitives as black boxes.
read_verilog -lib $cells/cells_io.vh
read_slang -v $cells/cells_bb.v -f $build/sources.f --top $top

# MAP
synth_ecp5 -nowidelut -top $top -json $build/adapter.json

# REPORT
tee -q -o $build/synth_stat.json stat -json
