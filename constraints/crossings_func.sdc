# CAMERA AND CORE
# The camera FIFO crosses with Gray pointers through two-flop synchronisers, and its words are read
# only after the synchronised pointer shows them, so one period of the reading clock bounds them.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_max_delay 2500 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cam]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam]

# CORE AND PIXEL
# The display FIFO's words and tags, the raster position and the shadow registers are held until a
# synchronised pointer or handshake says they may be read, so they too are bounded to one period of
# the reading clock (the 120 Hz one for the pixel side in both modes).
set_max_delay 4166.667 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]

# SYNCHRONISERS
# A Gray pointer must not skew by a whole writer cycle between its bits, so the first stage of
# every synchroniser takes one core period, the shortest of the clocks that it joins. The clock
# pairs above already drop the hold check.
set_max_delay 888.889 -ignore_clock_latency -to [get_pins {*.sync_meta_q*/D}]

# PIXEL MUX ENABLES
# Each enable is synchronised on the falling edge of its own input clock. It reads the other enable,
# and sel_b from the pixel domain, which runs on the input that is not selected in this mode. These
# crossings are bounded to 2000 ps, inside half of the 240 MHz period. sel_b into the selected side
# is timed as the half-cycle path that it is.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_pix_a] -to [get_clocks clk_pix_b]
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_pix_b]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_pix_b] -to [get_clocks clk_pix_a]
set_false_path -hold -from [get_clocks clk_pix_b] -to [get_clocks clk_pix_a]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks $pixel_other]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks $pixel_other]
