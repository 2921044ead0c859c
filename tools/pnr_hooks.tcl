# Router hooks

# Build the clock trees with a skew bound. The bound is an option of this router's tree builder alone.
proc build_clock_tree {root_buffer tree_buffers max_skew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $max_skew
}
