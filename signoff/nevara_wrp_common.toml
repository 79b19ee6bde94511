# MODES
[[mode]]
name = "func_120"
sdc = ["constraints/func_120.sdc"]

[[mode]]
name = "func_90"
sdc = ["constraints/func_90.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[routing]
top_layer = "M7"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cam_n", "rst_pix_n"]
reason = "each reset port enters its domain's reset_sync only, which asserts and releases on its own clock; rst_pix_n also feeds the two enable-side reset synchronisers of the pixel mux"

[[crossing]]
scheme = "reset"
from = ["u_pix_rst.rst_q"]
reason = "the pixel reset reaches the core side only through a reset_sync there, so that a crossing FIFO is reset when either of its domains is"

[[crossing]]
scheme = "synchroniser"
from = ["u_cam_ingest.flush_req_q", "u_cam_ingest.rd_gray_q", "u_cam_ingest.wr_flush_q", "u_cam_ingest.wr_gray_q", "u_cam_ingest.wr_settle_q", "u_disp_fifo.core_req_q", "u_disp_fifo.flush_req_q", "u_disp_fifo.rd_gray_q", "u_disp_fifo.wr_flush_q", "u_disp_fifo.wr_gray_q", "u_disp_out.pos_ack_q", "u_disp_out.pos_req_q", "u_disp_out.report_toggle_q", "u_disp_out.shadow_ack_q", "u_pose_rx.shadow_req"]
reason = "Gray pointers of the camera and display FIFOs, and the request, acknowledge and toggle levels of the handshakes, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_clk_mux.en_a_q", "u_pix_clk_mux.en_b_q"]
to = ["u_pix_clk_mux.en_b_meta_q", "u_pix_clk_mux.en_a_meta_q"]
gated_by = ["u_disp_out.sh_rate_b_q", "u_pix_clk_mux.hold_b_q", "u_pix_clk_mux.delay_a_q"]
reason = "each enable of the pixel clock mux is synchronised on the falling edge of the other input clock; the rate select, which changes at most once a frame, and the reset-order hold and force of the mux gate the first stage"

[[crossing]]
scheme = "synchroniser"
from = ["u_disp_out.sh_rate_b_q"]
to = ["u_pix_clk_mux.en_a_meta_q", "u_pix_clk_mux.en_b_meta_q"]
gated_by = ["u_pix_clk_mux.en_a_q", "u_pix_clk_mux.en_b_q", "u_pix_clk_mux.hold_b_q", "u_pix_clk_mux.delay_a_q"]
reason = "the rate select of the pixel clock mux enters the enable synchroniser of each input clock, where the other side's enable and the reset-order hold and force gate it"

[[crossing]]
scheme = "qualified"
from = ["u_pose_rx.shadow_rate_b", "u_pose_rx.shadow_rate_write", "u_pose_rx.shadow_fill", "u_pose_rx.shadow_total_words", "u_pose_rx.shadow_total_lines", "u_pose_rx.shadow_active_words", "u_pose_rx.shadow_active_lines"]
reason = "display shadow registers, held in the core domain from the request until the synchronised acknowledge, and loaded in the pixel domain in vertical blank on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_disp_out.pos_hold_q"]
reason = "raster line and frame tag, held by the display from its request until the synchronised acknowledge, and taken by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_disp_out.report_shown_q"]
reason = "end-of-frame report bit, held until the next report, and read by the core on the synchronised report toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cam_ingest.fifo_mem"]
reason = "camera FIFO words, read by the core only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_disp_fifo.word_mem", "u_disp_fifo.tag_mem"]
reason = "display FIFO words and span tags, read by the pixel domain only behind the synchronised Gray write pointer"
