# laypnr options for the layout flow

# Bound the clock tree's skew, since laypnr's tree builder otherwise spends
# skew on data paths, and let it copy no clock gate, so that every gate stays
# under its own name
set clock_tree_options [list -max_skew $clock_max_skew -no_gate_clones]
