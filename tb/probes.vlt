`verilator_config

public_flat_rd -module "trace_host" -var "status_word"
public_flat_rd -module "vpu_sync" -var "d"
public_flat_rd -module "vpu_top" -var "local_wr"
public_flat_rd -module "vpu_top" -var "local_addr"
public_flat_rd -module "vpu_top" -var "reg_ack"
public_flat_rd -module "vpu_top" -var "reg_req"
public_flat_rd -module "vpu_top" -var "reg_req_payload"
public_flat_rd -module "vpu_top" -var "reg_ack_payload"
public_flat_rd -module "vpu_top" -var "local_rd"
public_flat_rd -module "vpu_top" -var "slave_rst_n"
public_flat_rd -module "vpu_top" -var "host_rst_n"
public_flat_rd -module "host_top" -var "pending"
public_flat_rd -module "host_top" -var "ack_seen"
public_flat_rd -module "trace_host" -var "handshake_request"
public_flat_rd -module "trace_host" -var "withdraw"
public_flat_rd -module "trace_host" -var "take_stopped"
public_flat_rd -module "trace_host" -var "take_clock"
public_flat_rd -module "trace_request" -var "payload_*"
public_flat_rd -module "trace_recorder" -var "handshake"
public_flat_rd -module "trace_recorder" -var "state_code"
public_flat_rd -module "trace_recorder" -var "write_address"
public_flat_rd -module "trace_recorder" -var "sample_count"
public_flat_rd -module "trace_recorder" -var "trigger_index"
public_flat_rd -module "trace_recorder" -var "stop_cause"
public_flat_rd -module "trace_recorder" -var "triggered"
public_flat_rd -module "trace_host" -var "arm_shown"
public_flat_rd -module "regs_core" -var "loss_events"
