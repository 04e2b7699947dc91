`verilator_config

// The top verilates each slice once, as a library, and not flat.
hier_block -module "mce_slice"
