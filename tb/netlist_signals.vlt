`verilator_config

// RESET NETS KEPT BY SYNTHESIS
public_flat_rd -module "adapter_top" -var "rst_*"
