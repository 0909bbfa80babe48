`verilator_config
// The testbench reads the reader abort to allow the command withdrawal that follows it
public_flat_rd -module "sched_ring" -var "reader_abort"
// It follows the buffer states to name the frame that holds each buffer
public_flat_rd -module "detect_sched" -var "state"
// It follows the retire decision, the pointers and the column free flags of the ring
public_flat_rd -module "sched_ring" -var "retire"
public_flat_rd -module "sched_ring" -var "retire_pointer"
public_flat_rd -module "sched_ring" -var "alloc_pointer"
public_flat_rd -module "sched_ring" -var "column_free"
