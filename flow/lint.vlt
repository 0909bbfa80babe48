`verilator_config

// Vendor cell models are read for their ports only
lint_off -file "*/share/yosys/*"
