BANK 2 VCCIO 2.5 V;
BANK 0 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;

# CLOCKS
FREQUENCY PORT "ref_clk" 100 MHz;
FREQUENCY PORT "port_b_rx_clk" 250 MHz;
FREQUENCY PORT "bei_clk" 133.34 MHz;

# REFERENCE AND RESET
LOCATE COMP "ref_clk" SITE "AD1";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "AB1";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# PORT B
LOCATE COMP "port_b_rx_clk" SITE "P27";
IOBUF PORT "port_b_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[0]" SITE "L26";
IOBUF PORT "port_b_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[1]" SITE "K28";
IOBUF PORT "port_b_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_tx_data" SITE "N27";
IOBUF PORT "port_b_tx_data" IO_TYPE=LVDS;

# BACK-END INPUT BUS
LOCATE COMP "bei_clk" SITE "C17";
IOBUF PORT "bei_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[0]" SITE "B3";
IOBUF PORT "bei_data[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[1]" SITE "B4";
IOBUF PORT "bei_data[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_stop" SITE "F17";
IOBUF PORT "bei_stop" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM
LOCATE COMP "sram_clk" SITE "AC32";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr" SITE "AM28";
IOBUF PORT "sram_addr" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "AG32";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[0]" SITE "AE31";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[1]" SITE "AC31";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
