# RESETS
# The reset pins are asynchronous and each one reaches only reset synchronisers, which assert and
# release synchronously. They keep a bound of one core period, the fastest clock they can meet, and
# no hold check.
set reset_ports [get_ports {rst_core_n rst_cam_n rst_pix_n}]
set_max_delay 888.889 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
