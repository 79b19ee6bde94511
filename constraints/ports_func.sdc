source /opt/signoff/sdc.tcl

# CAMERA
set camera_clock [at_mean_arrival clk_cam]
set camera_inputs [get_ports {cam_tdata[*] cam_tvalid cam_tlast cam_tuser}]
set_input_delay {*}$camera_clock -max 1100 $camera_inputs
set_input_delay {*}$camera_clock -min 0 $camera_inputs
set_output_delay {*}$camera_clock -max 1000 [get_ports cam_tready]
set_output_delay {*}$camera_clock -min 0 [get_ports cam_tready]

# POSE AND CONTROL
set pose_clock [at_mean_arrival clk_core]
set pose_inputs [get_ports {pose_tdata[*] pose_tvalid pose_tlast}]
set pose_outputs [get_ports {pose_tready pose_irq}]
set_input_delay {*}$pose_clock -max 400 $pose_inputs
set_input_delay {*}$pose_clock -min 0 $pose_inputs
set_output_delay {*}$pose_clock -max 350 $pose_outputs
set_output_delay {*}$pose_clock -min 0 $pose_outputs

# DISPLAY
# The display engine samples these outputs and launches disp_tready on the clk_pix_out that it
# receives, so both directions count from that port rather than from the mean arrival at the pixel
# registers. The tree delay from the mux to those registers then shows in every display path, and the
# budget holds at the pins whatever the tree. at_mean_arrival has no register of clk_pix_out to
# measure and would give the same words.
set display_outputs [get_ports {disp_tdata[*] disp_tvalid disp_tlast disp_tuser}]
set_input_delay -clock clk_pix_out -max $display_budget [get_ports disp_tready]
set_input_delay -clock clk_pix_out -min 0 [get_ports disp_tready]
set_output_delay -clock clk_pix_out -max $display_budget $display_outputs
set_output_delay -clock clk_pix_out -min 0 $display_outputs
