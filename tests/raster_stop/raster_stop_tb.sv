`timescale 1ns/1ps

module raster_stop_tb;

  nevara_wrp_tb bench ();

  // COUNTER PRESET
  // Sets the row counters to what 2^15 more camera rows, plus an offset, would leave in them. The
  // offset puts the sign change of the wrap-safe compares with the arrived count inside the first
  // span that needs rows: its first row then lies more than 2^15 rows behind the arrived count, and
  // its last row less than 2^15 rows behind it. At rest the retirement pointer stands 31 rows below
  // the arrived count, since rows are retired only when ingest needs their slot. Bases, the bound
  // frame's end and every queued index are left as they are.
  initial begin
    logic [15:0] arrived;
    logic [15:0] old;
    logic [15:0] writing;
    logic [15:0] retire;
    logic [15:0] bound;
    logic [15:0] delta;
    int          rows_in;
    int          offset;
    bit          taken;

    wait (bench.preset_request);
    @(negedge bench.clk_core);
    arrived = bench.dut.u_ring_ctrl.arrived_abs;
    old = bench.dut.u_ring_ctrl.old_abs;
    writing = bench.dut.u_ring_ctrl.wf_base;
    retire = bench.dut.u_span_sched.retire_ptr;
    bound = bench.dut.u_ring_ctrl.bound_base;
    rows_in = int'(16'(arrived - bound));
    offset = bench.preset_first_row - rows_in + 1;
    delta = 16'(32768 + offset);
    $display("preset: arrived 0x%04h, retirement pointer 0x%04h, bound base 0x%04h, writing base 0x%04h, %0d rows of the bound frame in",
             arrived, retire, bound, writing, rows_in);

    // quiescence
    if (bench.dut.u_ring_ctrl.sl_wr_valid != '0 || bench.cam_tvalid !== 1'b0 || retire != 16'(arrived - 16'd31)
        || bench.dut.u_ring_ctrl.pend_starts != '0 || writing != bound) begin
      $display("preset: block not quiescent (write register 0x%03h, camera valid %b, pointer %0d rows behind, %0d starts pending)",
               bench.dut.u_ring_ctrl.sl_wr_valid, bench.cam_tvalid, int'(16'(arrived - retire)), bench.dut.u_ring_ctrl.pend_starts);
      bench.preset_done = 1;
    end
    else if (offset < 1 || rows_in + offset > bench.preset_last_row) begin
      $display("preset: no offset puts the sign change inside rows %0d to %0d with %0d rows in", bench.preset_first_row,
               bench.preset_last_row, rows_in);
      bench.preset_done = 1;
    end
    else begin
      bench.dut.u_ring_ctrl.arrived_abs = arrived + delta;
      bench.dut.u_ring_ctrl.old_abs = old + delta;
      bench.dut.u_ring_ctrl.wf_base = writing + delta;
      bench.dut.u_span_sched.retire_ptr = retire + delta;
      repeat (4) @(negedge bench.clk_core);
      taken = bench.dut.u_ring_ctrl.arrived_abs == 16'(arrived + delta)
           && bench.dut.u_ring_ctrl.old_abs == 16'(old + delta)
           && bench.dut.u_ring_ctrl.wf_base == 16'(writing + delta)
           && bench.dut.u_span_sched.retire_ptr == 16'(retire + delta)
           && bench.dut.u_ring_ctrl.bound_base == bound;
      $display("preset: 0x%04h (2^15 + %0d) added, arrived 0x%04h, pointer 0x%04h, writing base 0x%04h, bound base 0x%04h: %s",
               delta, offset, bench.dut.u_ring_ctrl.arrived_abs, bench.dut.u_span_sched.retire_ptr,
               bench.dut.u_ring_ctrl.wf_base, bench.dut.u_ring_ctrl.bound_base, taken ? "taken" : "NOT taken");
      bench.preset_delta = delta;
      bench.preset_ok = taken;
      bench.preset_done = 1;
    end
  end

endmodule
