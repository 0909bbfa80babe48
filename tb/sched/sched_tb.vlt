`verilator_config
// The testbench reads the reader abort to allow the command withdrawal that follows it
public_flat_rd -module "sched_ring" -var "reader_abort"
// It follows the buffer states to name the frame that holds each buffer
public_flat_rd -module "detect_sched" -var "state"
