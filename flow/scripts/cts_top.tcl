# the top's steps after the tree: balance it against the partitions, then the
# repairs that every level runs
set cts_top_dir [file dirname [file normalize [info script]]]
source $cts_top_dir/cts_balance.tcl
source $cts_top_dir/cts_repair.tcl
