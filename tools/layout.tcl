# Layout tool options

# Build a clock tree under a skew bound
# Without a bound the tree builder spends skew on data paths.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis -max_skew $max_skew {*}$args
}

# Even out a standing clock tree
# Its cells are sized and moved for skew alone, judged by the timer's present wires, so
# SRAM clock pins hung on the tree by hand count as sinks like any register.
proc balance_clock_tree {max_skew} {
  repair_clock_tree -max_skew $max_skew -no_timing -judge_by skew
}

# Extract the routed wires
# A layout with router violations is still extracted, so that its timing can be read.
proc extract_wires {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
