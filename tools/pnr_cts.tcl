# Clock tree build for flow/cts.tcl, with laypnr's own bound on skew
# laypnr's clock_tree_synthesis spends skew on data paths unless -max_skew
# bounds it; OpenROAD's tree builder has no such option.

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_extra_args
