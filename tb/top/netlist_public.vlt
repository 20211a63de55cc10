`verilator_config

// Keep only the harness nets visible to cocotb
public_flat_rw -module "harness" -var "*"
