# BANKS
BANK 7 VCCIO 2.5 V;
BANK 2 VCCIO 2.5 V;
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 6 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;

# CLOCKS
FREQUENCY PORT "ref_clk" 100 MHz;
FREQUENCY PORT "port_a_rx_clk" 250 MHz;
FREQUENCY PORT "port_b_rx_clk" 250 MHz;
FREQUENCY PORT "bei_clk" 133.34 MHz;

# REFERENCE AND RESET, BANK 6
LOCATE COMP "ref_clk" SITE "AD1";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "reset_n" SITE "AB1";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# PORT A RECEIVE, BANK 7, C/D PAIRS
LOCATE COMP "port_a_rx_clk" SITE "P6";
IOBUF PORT "port_a_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[0]" SITE "L7";
IOBUF PORT "port_a_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[1]" SITE "K5";
IOBUF PORT "port_a_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[2]" SITE "J7";
IOBUF PORT "port_a_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[3]" SITE "J4";
IOBUF PORT "port_a_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[4]" SITE "K1";
IOBUF PORT "port_a_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[5]" SITE "J3";
IOBUF PORT "port_a_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[6]" SITE "F1";
IOBUF PORT "port_a_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_a_rx_data[7]" SITE "C1";
IOBUF PORT "port_a_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# PORT A TRANSMIT, BANK 7, A/B PAIRS
LOCATE COMP "port_a_tx_data[0]" SITE "N6";
IOBUF PORT "port_a_tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[1]" SITE "N3";
IOBUF PORT "port_a_tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[2]" SITE "K6";
IOBUF PORT "port_a_tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[3]" SITE "H6";
IOBUF PORT "port_a_tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_clk" SITE "L2";
IOBUF PORT "port_a_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[4]" SITE "K2";
IOBUF PORT "port_a_tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[5]" SITE "H2";
IOBUF PORT "port_a_tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[6]" SITE "F2";
IOBUF PORT "port_a_tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "port_a_tx_data[7]" SITE "F3";
IOBUF PORT "port_a_tx_data[7]" IO_TYPE=LVDS;

# PORT B RECEIVE, BANK 2, C/D PAIRS
LOCATE COMP "port_b_rx_clk" SITE "P27";
IOBUF PORT "port_b_rx_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[0]" SITE "L26";
IOBUF PORT "port_b_rx_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[1]" SITE "K28";
IOBUF PORT "port_b_rx_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[2]" SITE "J26";
IOBUF PORT "port_b_rx_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[3]" SITE "J29";
IOBUF PORT "port_b_rx_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[4]" SITE "K32";
IOBUF PORT "port_b_rx_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[5]" SITE "J30";
IOBUF PORT "port_b_rx_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[6]" SITE "F32";
IOBUF PORT "port_b_rx_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "port_b_rx_data[7]" SITE "C32";
IOBUF PORT "port_b_rx_data[7]" IO_TYPE=LVDS DIFFRESISTOR=100;

# PORT B TRANSMIT, BANK 2, A/B PAIRS
LOCATE COMP "port_b_tx_data[0]" SITE "N27";
IOBUF PORT "port_b_tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[1]" SITE "N30";
IOBUF PORT "port_b_tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[2]" SITE "K27";
IOBUF PORT "port_b_tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[3]" SITE "H27";
IOBUF PORT "port_b_tx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_clk" SITE "L31";
IOBUF PORT "port_b_tx_clk" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[4]" SITE "K31";
IOBUF PORT "port_b_tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[5]" SITE "H31";
IOBUF PORT "port_b_tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[6]" SITE "F31";
IOBUF PORT "port_b_tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "port_b_tx_data[7]" SITE "F30";
IOBUF PORT "port_b_tx_data[7]" IO_TYPE=LVDS;

# BACK-END INPUT BUS, BANKS 0 AND 1
LOCATE COMP "bei_data[0]" SITE "B3";
IOBUF PORT "bei_data[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[1]" SITE "B4";
IOBUF PORT "bei_data[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[2]" SITE "A2";
IOBUF PORT "bei_data[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[3]" SITE "A3";
IOBUF PORT "bei_data[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[4]" SITE "A4";
IOBUF PORT "bei_data[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[5]" SITE "A5";
IOBUF PORT "bei_data[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[6]" SITE "D7";
IOBUF PORT "bei_data[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[7]" SITE "C7";
IOBUF PORT "bei_data[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[0]" SITE "B7";
IOBUF PORT "bei_parity[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[8]" SITE "A7";
IOBUF PORT "bei_data[8]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[9]" SITE "F8";
IOBUF PORT "bei_data[9]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[10]" SITE "E8";
IOBUF PORT "bei_data[10]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[11]" SITE "D8";
IOBUF PORT "bei_data[11]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[12]" SITE "C8";
IOBUF PORT "bei_data[12]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[13]" SITE "B8";
IOBUF PORT "bei_data[13]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[14]" SITE "A8";
IOBUF PORT "bei_data[14]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[15]" SITE "F9";
IOBUF PORT "bei_data[15]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[1]" SITE "D9";
IOBUF PORT "bei_parity[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[16]" SITE "C9";
IOBUF PORT "bei_data[16]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[17]" SITE "A9";
IOBUF PORT "bei_data[17]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[18]" SITE "F10";
IOBUF PORT "bei_data[18]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[19]" SITE "E10";
IOBUF PORT "bei_data[19]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[20]" SITE "D10";
IOBUF PORT "bei_data[20]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[21]" SITE "C10";
IOBUF PORT "bei_data[21]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[22]" SITE "B10";
IOBUF PORT "bei_data[22]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[23]" SITE "A10";
IOBUF PORT "bei_data[23]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[2]" SITE "F11";
IOBUF PORT "bei_parity[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[24]" SITE "E11";
IOBUF PORT "bei_data[24]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[25]" SITE "D11";
IOBUF PORT "bei_data[25]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[26]" SITE "C11";
IOBUF PORT "bei_data[26]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[27]" SITE "B11";
IOBUF PORT "bei_data[27]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[28]" SITE "A11";
IOBUF PORT "bei_data[28]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[29]" SITE "F13";
IOBUF PORT "bei_data[29]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[30]" SITE "D13";
IOBUF PORT "bei_data[30]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[31]" SITE "C13";
IOBUF PORT "bei_data[31]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[3]" SITE "A13";
IOBUF PORT "bei_parity[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[32]" SITE "F14";
IOBUF PORT "bei_data[32]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[33]" SITE "E14";
IOBUF PORT "bei_data[33]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[34]" SITE "D14";
IOBUF PORT "bei_data[34]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[35]" SITE "C14";
IOBUF PORT "bei_data[35]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[36]" SITE "B14";
IOBUF PORT "bei_data[36]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[37]" SITE "A14";
IOBUF PORT "bei_data[37]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[38]" SITE "F15";
IOBUF PORT "bei_data[38]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[39]" SITE "D15";
IOBUF PORT "bei_data[39]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[4]" SITE "C15";
IOBUF PORT "bei_parity[4]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[40]" SITE "A15";
IOBUF PORT "bei_data[40]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[41]" SITE "F16";
IOBUF PORT "bei_data[41]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[42]" SITE "E16";
IOBUF PORT "bei_data[42]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[43]" SITE "D16";
IOBUF PORT "bei_data[43]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[44]" SITE "C16";
IOBUF PORT "bei_data[44]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[45]" SITE "B16";
IOBUF PORT "bei_data[45]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[46]" SITE "A16";
IOBUF PORT "bei_data[46]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[47]" SITE "A17";
IOBUF PORT "bei_data[47]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[5]" SITE "B17";
IOBUF PORT "bei_parity[5]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_clk" SITE "C17";
IOBUF PORT "bei_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_valid" SITE "D17";
IOBUF PORT "bei_valid" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_header" SITE "E17";
IOBUF PORT "bei_header" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_stop" SITE "F17";
IOBUF PORT "bei_stop" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "bei_data[48]" SITE "A18";
IOBUF PORT "bei_data[48]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[49]" SITE "C18";
IOBUF PORT "bei_data[49]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[50]" SITE "D18";
IOBUF PORT "bei_data[50]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[51]" SITE "F18";
IOBUF PORT "bei_data[51]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[52]" SITE "A19";
IOBUF PORT "bei_data[52]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[53]" SITE "B19";
IOBUF PORT "bei_data[53]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[54]" SITE "C19";
IOBUF PORT "bei_data[54]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[55]" SITE "D19";
IOBUF PORT "bei_data[55]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[6]" SITE "E19";
IOBUF PORT "bei_parity[6]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[56]" SITE "F19";
IOBUF PORT "bei_data[56]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[57]" SITE "A20";
IOBUF PORT "bei_data[57]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[58]" SITE "C20";
IOBUF PORT "bei_data[58]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[59]" SITE "D20";
IOBUF PORT "bei_data[59]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[60]" SITE "F20";
IOBUF PORT "bei_data[60]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[61]" SITE "A22";
IOBUF PORT "bei_data[61]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[62]" SITE "B22";
IOBUF PORT "bei_data[62]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_data[63]" SITE "C22";
IOBUF PORT "bei_data[63]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "bei_parity[7]" SITE "D22";
IOBUF PORT "bei_parity[7]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# BACK-END OUTPUT BUS, BANKS 1 AND 6
LOCATE COMP "beo_stop" SITE "E22";
IOBUF PORT "beo_stop" IO_TYPE=LVCMOS33 PULLMODE=NONE;
LOCATE COMP "beo_data[0]" SITE "F22";
IOBUF PORT "beo_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[1]" SITE "A23";
IOBUF PORT "beo_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[2]" SITE "B23";
IOBUF PORT "beo_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[3]" SITE "C23";
IOBUF PORT "beo_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[4]" SITE "D23";
IOBUF PORT "beo_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[5]" SITE "E23";
IOBUF PORT "beo_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[6]" SITE "F23";
IOBUF PORT "beo_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[7]" SITE "A24";
IOBUF PORT "beo_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[0]" SITE "C24";
IOBUF PORT "beo_parity[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[8]" SITE "D24";
IOBUF PORT "beo_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[9]" SITE "F24";
IOBUF PORT "beo_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[10]" SITE "A25";
IOBUF PORT "beo_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[11]" SITE "B25";
IOBUF PORT "beo_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[12]" SITE "C25";
IOBUF PORT "beo_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[13]" SITE "D25";
IOBUF PORT "beo_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[14]" SITE "E25";
IOBUF PORT "beo_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[15]" SITE "F25";
IOBUF PORT "beo_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[1]" SITE "A26";
IOBUF PORT "beo_parity[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[16]" SITE "B26";
IOBUF PORT "beo_data[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[17]" SITE "C26";
IOBUF PORT "beo_data[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[18]" SITE "D26";
IOBUF PORT "beo_data[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[19]" SITE "A28";
IOBUF PORT "beo_data[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[20]" SITE "A29";
IOBUF PORT "beo_data[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[21]" SITE "A30";
IOBUF PORT "beo_data[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[22]" SITE "A31";
IOBUF PORT "beo_data[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[23]" SITE "B29";
IOBUF PORT "beo_data[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[2]" SITE "B30";
IOBUF PORT "beo_parity[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[24]" SITE "U4";
IOBUF PORT "beo_data[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[25]" SITE "V4";
IOBUF PORT "beo_data[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[26]" SITE "V6";
IOBUF PORT "beo_data[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[27]" SITE "V7";
IOBUF PORT "beo_data[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[28]" SITE "P2";
IOBUF PORT "beo_data[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[29]" SITE "P3";
IOBUF PORT "beo_data[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[30]" SITE "R3";
IOBUF PORT "beo_data[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[31]" SITE "T3";
IOBUF PORT "beo_data[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[3]" SITE "N1";
IOBUF PORT "beo_parity[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[32]" SITE "P1";
IOBUF PORT "beo_data[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[33]" SITE "U2";
IOBUF PORT "beo_data[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[34]" SITE "U3";
IOBUF PORT "beo_data[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[35]" SITE "R1";
IOBUF PORT "beo_data[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[36]" SITE "T2";
IOBUF PORT "beo_data[36]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[37]" SITE "W3";
IOBUF PORT "beo_data[37]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[38]" SITE "Y3";
IOBUF PORT "beo_data[38]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[39]" SITE "T1";
IOBUF PORT "beo_data[39]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[4]" SITE "U1";
IOBUF PORT "beo_parity[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_clk" SITE "V1";
IOBUF PORT "beo_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_valid" SITE "W1";
IOBUF PORT "beo_valid" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_header" SITE "Y7";
IOBUF PORT "beo_header" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[40]" SITE "Y6";
IOBUF PORT "beo_data[40]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[41]" SITE "Y5";
IOBUF PORT "beo_data[41]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[42]" SITE "W5";
IOBUF PORT "beo_data[42]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[43]" SITE "Y4";
IOBUF PORT "beo_data[43]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[44]" SITE "W4";
IOBUF PORT "beo_data[44]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[45]" SITE "AB7";
IOBUF PORT "beo_data[45]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[46]" SITE "AC6";
IOBUF PORT "beo_data[46]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[47]" SITE "AB5";
IOBUF PORT "beo_data[47]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[5]" SITE "AB6";
IOBUF PORT "beo_parity[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[48]" SITE "AC7";
IOBUF PORT "beo_data[48]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[49]" SITE "AD7";
IOBUF PORT "beo_data[49]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[50]" SITE "AD6";
IOBUF PORT "beo_data[50]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[51]" SITE "AE6";
IOBUF PORT "beo_data[51]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[52]" SITE "AE5";
IOBUF PORT "beo_data[52]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[53]" SITE "AE4";
IOBUF PORT "beo_data[53]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[54]" SITE "AB3";
IOBUF PORT "beo_data[54]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[55]" SITE "AB4";
IOBUF PORT "beo_data[55]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[6]" SITE "AC5";
IOBUF PORT "beo_parity[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[56]" SITE "AD4";
IOBUF PORT "beo_data[56]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[57]" SITE "W2";
IOBUF PORT "beo_data[57]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[58]" SITE "Y1";
IOBUF PORT "beo_data[58]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[59]" SITE "AD3";
IOBUF PORT "beo_data[59]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[60]" SITE "AE3";
IOBUF PORT "beo_data[60]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[61]" SITE "AC3";
IOBUF PORT "beo_data[61]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[62]" SITE "AB2";
IOBUF PORT "beo_data[62]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_data[63]" SITE "AC2";
IOBUF PORT "beo_data[63]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "beo_parity[7]" SITE "AE2";
IOBUF PORT "beo_parity[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# SRAM, BANKS 4 AND 3
LOCATE COMP "sram_addr[0]" SITE "AM28";
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[1]" SITE "AM29";
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[2]" SITE "AL28";
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[3]" SITE "AK28";
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[4]" SITE "AK32";
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[5]" SITE "AJ32";
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[6]" SITE "AM30";
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[7]" SITE "AL30";
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[8]" SITE "AK31";
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[9]" SITE "AJ31";
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[10]" SITE "AM31";
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[11]" SITE "AL32";
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[12]" SITE "AG28";
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[13]" SITE "AG29";
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[14]" SITE "AJ28";
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[15]" SITE "AH28";
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[16]" SITE "AH30";
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[17]" SITE "AG30";
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[18]" SITE "AK29";
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_addr[19]" SITE "AK30";
IOBUF PORT "sram_addr[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_ce_n" SITE "AH32";
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_we_n" SITE "AG32";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_adv_ld_n" SITE "AJ29";
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_cke_n" SITE "AJ30";
IOBUF PORT "sram_cke_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_clk" SITE "AC32";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_oe_n" SITE "AB32";
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[0]" SITE "AE31";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[1]" SITE "AC31";
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[2]" SITE "AB31";
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[3]" SITE "AC30";
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[4]" SITE "AE30";
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[5]" SITE "AD30";
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[6]" SITE "Y32";
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[7]" SITE "W31";
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[8]" SITE "AD29";
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_bw_n[0]" SITE "AC28";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[9]" SITE "AB29";
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[10]" SITE "AB30";
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[11]" SITE "AE29";
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[12]" SITE "AE28";
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[13]" SITE "AE27";
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[14]" SITE "AD27";
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[15]" SITE "AD26";
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[16]" SITE "AC26";
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[17]" SITE "AB27";
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_bw_n[1]" SITE "AB28";
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[18]" SITE "AC27";
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[19]" SITE "AB26";
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[20]" SITE "W29";
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[21]" SITE "Y29";
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[22]" SITE "W28";
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[23]" SITE "Y28";
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[24]" SITE "Y27";
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[25]" SITE "Y26";
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[26]" SITE "W32";
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_bw_n[2]" SITE "V32";
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sram_dq[27]" SITE "U32";
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[28]" SITE "T32";
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[29]" SITE "Y30";
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[30]" SITE "W30";
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[31]" SITE "T31";
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[32]" SITE "R32";
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[33]" SITE "U30";
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[34]" SITE "U31";
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[35]" SITE "P32";
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_bw_n[3]" SITE "N32";
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
