# PORT CLOCKS
create_clock -name clk_core -period 888.889 [get_ports clk_core]
create_clock -name clk_cam -period 2500 [get_ports clk_cam]
create_clock -name clk_pix_a -period 4166.667 [get_ports clk_pix_a]
create_clock -name clk_pix_b -period 5555.556 [get_ports clk_pix_b]

# PIXEL CLOCK
# clk_pix stands for the input that the mode selects, on the root buffer behind the mux. The timer
# stops clk_pix_a and clk_pix_b at this pin, so each mode times the pixel domain at one rate and the
# two inputs need no clock group. A group would also remove the bound on the enable handshake
# between them inside the mux. The clock is combinational: otherwise the timer traces its late source
# latency through the enable flop of the NAND stage, which added about 165 ps of insertion at SS.
create_generated_clock -name clk_pix -source [get_ports $pixel_input] -master_clock $pixel_input \
    -combinational [get_pins u_pix_clk_mux.u_buf_root/Y]

# The display engine receives the pixel clock on this port and times the display interface by it.
create_generated_clock -name clk_pix_out -source [get_pins u_pix_clk_mux.u_buf_root/Y] -master_clock clk_pix \
    -divide_by 1 [get_ports clk_pix_out]

# UNCERTAINTY
set_clock_uncertainty -setup 26.667 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_cam]
set_clock_uncertainty -setup 125 [get_clocks clk_pix_a]
set_clock_uncertainty -setup 166.667 [get_clocks clk_pix_b]
set_clock_uncertainty -setup $pixel_setup_uncertainty [get_clocks {clk_pix clk_pix_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cam clk_pix_a clk_pix_b clk_pix clk_pix_out}]

# PULSE WIDTH
# Every pulse out of the mux must be a whole phase of one input. 2080 ps leaves 3.33 ps of the
# 120 Hz half period for rise and fall asymmetry through the port driver, the pin net and the mux.
set_min_pulse_width 2080 [get_pins u_pix_clk_mux.u_buf_root/Y]
