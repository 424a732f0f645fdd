`verilator_config

// Verilate the partition once for its eight instances
hier_block -module "lcp_cam"
