LOCATE COMP "port_b_rx_clk" SITE "D30";
LOCATE COMP "port_b_rx_data[7]" SITE "P27";
