yosys -import

read_json $::env(NETSIM_JSON)

# Every TRELLIS_IO is a bidirectional SRAM data pin mapped from BB, with the same ports. It goes
# back to BB because Verilator rejects the tristate test in the TRELLIS_IO model at top-level pins.
select -assert-none t:TRELLIS_IO r:DIR=BIDIR %d
chtype -map TRELLIS_IO BB t:TRELLIS_IO
setparam -unset DIR t:BB

write_verilog -noattr $::env(NETSIM_NETLIST)
