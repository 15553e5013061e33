# The tile's functional constraints with a clock slew limit that the
# unbuffered placed tree cannot meet
source flow/lane_tile_func.sdc
set_max_transition 50 -clock_path [get_clocks clk]
