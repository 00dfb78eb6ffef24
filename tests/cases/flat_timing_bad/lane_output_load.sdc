# Flat timing, bad constraints

# Load the net behind one lane output with 2 pF, so that the path out of the
# lane misses setup by far
set_load 2000 [get_nets -of_objects [get_pins u_lane3/cor_valid]]
