`verilator_config
// help unit state that the flush case watches to pick its moment
public_flat_rd -module "engine_help" -var "active"
public_flat_rd -module "engine_help" -var "window"
// window results that go with each done report
public_flat_rd -module "detect_engines" -var "report_*"
// the shared cell models are linted with the top level
lint_off -file "*tb/models/ecp5_cells.v"
