// Ring write control, arrived count and camera frame bookkeeping.
module ring_ctrl (
  input  logic         clk,
  input  logic         rst,
  input  logic [10:0]  cfg_cam_rows,

  // INGEST STREAM
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [255:0] wr_data,
  input  logic [6:0]   wr_word,
  input  logic [10:0]  wr_row,
  input  logic         wr_frame_start,
  input  logic         wr_row_end,
  input  logic         wr_row_bad,
  input  logic         wr_abort,
  input  logic         cam_frame_start_seen,

  // SLICE WRITE PORTS
  output logic [11:0]  sl_wr_valid,
  output logic [7:0]   sl_wr_addr,
  output logic [255:0] sl_wr_data,
  input  logic [11:0]  sl_wr_stall,

  // SCHEDULER
  input  logic         frame_bind,
  input  logic [15:0]  retire_ptr,
  output logic [15:0]  arrived_abs,
  output logic         next_row_started,  // a word of row arrived_abs has been taken
  output logic [31:0]  slot_bad,
  output logic         cam_frame_valid,   // a camera frame has started since reset
  output logic         bound_ready,       // the bound frame's base is known
  output logic [15:0]  bound_base,
  output logic [10:0]  bad_from
);

  // STATE
  logic [15:0] old_abs;            // row whose slot the next row takes
  logic        out_row_end;
  logic        out_row_bad;
  logic [4:0]  pend_starts;        // starts seen but not yet written
  logic        wf_valid;
  logic [15:0] wf_base;
  logic [10:0] wf_bad_from;
  logic        bound_valid;
  logic [4:0]  bound_wait;         // starts to write before the bound frame's own
  logic        bound_end_valid;
  logic [15:0] bound_end;

  // WRAP-SAFE COMPARE
  function automatic logic older(input logic [15:0] a, input logic [15:0] b);
    return 16'(a - b) >= 16'h8000;
  endfunction

  // SLOT HOLD
  // The incoming word always belongs to row arrived_abs, because a word is
  // accepted only when the output register is empty. Only rows of a frame
  // newer than the bound one are free without retirement. Rows of older
  // frames wait for the pointer, because the previous display frame's last
  // spans can still be in flight at a binding.
  logic in_newer;
  logic held;
  assign in_newer = !bound_valid
                  || ((bound_wait == 5'd0) && bound_end_valid && !older(old_abs, bound_end));
  assign held = !in_newer && !older(old_abs, retire_ptr);

  logic out_valid;
  logic out_go;
  assign out_valid = |sl_wr_valid;
  assign out_go = out_valid && !(|(sl_wr_valid & sl_wr_stall));
  // No word is taken in the binding cycle, so the scheduler's view of the next row holds for it.
  assign wr_ready = !rst && !out_valid && !held && !frame_bind;

  logic accept;
  logic accept_word;
  logic accept_start;
  logic accept_abort;
  assign accept = wr_valid && wr_ready;
  assign accept_abort = accept && wr_abort;
  assign accept_word = accept && !wr_abort;
  assign accept_start = accept_word && wr_frame_start;

  // SLICE AND ADDRESS
  logic [2:0] group;
  logic [3:0] line;
  logic [3:0] slice;
  logic [11:0] slice_onehot;
  assign group = 3'(wr_word % 7'd6);
  assign line = 4'(wr_word / 7'd6);
  assign slice = arrived_abs[0] ? 4'd6 + {1'b0, group} : {1'b0, group};
  always_comb begin
    slice_onehot = '0;
    slice_onehot[slice] = 1'b1;
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      sl_wr_valid <= '0;
    end else if (accept_word) begin
      sl_wr_valid <= slice_onehot;
    end else if (out_go) begin
      sl_wr_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_word) begin
      sl_wr_addr <= {arrived_abs[4:1], line};
      sl_wr_data <= wr_data;
      out_row_end <= wr_row_end;
      out_row_bad <= wr_row_bad;
    end
  end

  // ARRIVED COUNT AND BAD BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      arrived_abs <= '0;
      old_abs <= 16'hFFE0;
      slot_bad <= '0;
    end else if (out_go && out_row_end) begin
      arrived_abs <= arrived_abs + 16'd1;
      old_abs <= old_abs + 16'd1;
      slot_bad[arrived_abs[4:0]] <= out_row_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (out_go && out_row_end)) begin
      next_row_started <= 1'b0;
    end else if (accept_word) begin
      next_row_started <= 1'b1;
    end
  end

  // WRITING FRAME
  logic [15:0] wf_base_next;
  logic [10:0] wf_bad_next;
  logic [4:0]  pend_after;
  always_comb begin
    wf_base_next = wf_base;
    wf_bad_next = wf_bad_from;
    if (accept_start) begin
      wf_base_next = arrived_abs;
      wf_bad_next = cfg_cam_rows;
    end else if (accept_abort) begin
      wf_bad_next = wr_row;
    end
  end
  assign pend_after = pend_starts - {4'd0, accept_start};

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_starts <= '0;
      wf_valid <= 1'b0;
      wf_base <= '0;
      wf_bad_from <= '0;
    end else begin
      pend_starts <= pend_after + {4'd0, cam_frame_start_seen};
      wf_valid <= wf_valid || accept_start;
      wf_base <= wf_base_next;
      wf_bad_from <= wf_bad_next;
    end
  end

  // BOUND FRAME
  // A bind names the newest started frame. When its start is still on the way
  // through ingest, its base is taken when that start is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_valid <= 1'b0;
      bound_wait <= '0;
      bound_base <= '0;
      bound_end_valid <= 1'b0;
      bound_end <= '0;
      bad_from <= '0;
    end else if (frame_bind) begin
      bound_valid <= 1'b1;
      bound_end_valid <= 1'b0;
      bound_wait <= pend_after;
      if (pend_after == 5'd0) begin
        bound_base <= wf_base_next;
        bad_from <= wf_bad_next;
      end else begin
        bad_from <= cfg_cam_rows;
      end
    end else if (bound_valid) begin
      if (accept_start) begin
        if (bound_wait != 5'd0) begin
          bound_wait <= bound_wait - 5'd1;
          if (bound_wait == 5'd1) begin
            bound_base <= arrived_abs;
            bad_from <= cfg_cam_rows;
          end
        end else if (!bound_end_valid) begin
          bound_end_valid <= 1'b1;
          bound_end <= arrived_abs;
        end
      end
      if (accept_abort && (bound_wait == 5'd0) && !bound_end_valid) begin
        bad_from <= wr_row;
      end
    end
  end

  // OUTPUTS
  assign cam_frame_valid = wf_valid || (pend_starts != 5'd0);
  assign bound_ready = bound_valid && (bound_wait == 5'd0);

endmodule
