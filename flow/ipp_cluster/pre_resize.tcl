set hook_dir [file dirname [info script]]
source $hook_dir/reset_tree.tcl
source $hook_dir/../ipp_port/scan_enable_tree.tcl
