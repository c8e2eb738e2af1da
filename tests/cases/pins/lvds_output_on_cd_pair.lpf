LOCATE COMP "port_a_tx_data[0]" SITE "D3";
