# Lane settings with three floorplan faults

# Route signals on M7, which the lane leaves to the top
set signal_layers M2-M7

# Swap the input and output parts of the pin edge
set input_span {0.52 0.96}
set output_span {0.04 0.48}

# Plan three chains where the lane has four
set scan_chains {sclk {0 1 2}}
