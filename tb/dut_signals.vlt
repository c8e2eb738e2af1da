`verilator_config

// WATCHED NETS
public_flat_rd -module "adapter_top" -var "clk_core"
public_flat_rd -module "adapter_top" -var "rst_*"
public_flat_rd -module "adapter_top" -var "port_core_reset"
public_flat_rd -module "adapter_top" -var "bw_valid"
public_flat_rd -module "adapter_top" -var "rd_req_valid"
public_flat_rd -module "adapter_top" -var "rx_bulk_valid"
public_flat_rd -module "adapter_top" -var "rx_prio_valid"

// FORCED PLL STATE
public_flat_rw -module "clock_reset" -var "lock_*"
public_flat_rw -module "EHXPLLL" -var "stable_edges"
