LOCATE COMP "port_b_tx_data[7]" SITE "P26";
