`verilator_config

public_flat_rd -module "trace_host" -var "status_word"
public_flat_rd -module "vpu_sync" -var "d"
public_flat_rd -module "vpu_top" -var "local_wr"
public_flat_rd -module "vpu_top" -var "local_addr"
public_flat_rd -module "regs_core" -var "loss_events"
