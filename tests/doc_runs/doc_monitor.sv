// ----------------------------------------------------------------
// doc_monitor.sv: port and register timing beside the testbench
// ----------------------------------------------------------------

`timescale 1ns/1ps

// A second top next to sma_tb. Edge numbers are sma_tb's cycle count,
// which is n after the n-th rising edge of clk.
module doc_monitor;

  bit          trailer_shown = 0;
  bit          ready_seen = 0;
  int unsigned reset_release = 0;
  logic [15:0] overflows_last = '0;
  logic        sticky_last = 1'b0;
  int          frame_number = 0;
  int          frame_bytes = 0;
  logic [47:0] frame_rdata = '0;
  logic [7:0]  frame_status = '0;

  // Transfers at the coming edge
  always @(posedge sma_tb.clk) begin
    if (sma_tb.rst_n && sma_tb.up_valid && sma_tb.up_ready && sma_tb.up_data[47:46] == 2'b10)
      $display("DOC eoe_west %0d %0d", sma_tb.cycle + 1, sma_tb.up_data[45:38]);
    if (sma_tb.rst_n && sma_tb.fib_valid && sma_tb.fib_ready && sma_tb.fib_data[47:46] == 2'b10)
      $display("DOC eoe_north %0d %0d", sma_tb.cycle + 1, sma_tb.fib_data[45:38]);
    if (sma_tb.rst_n && sma_tb.match_valid === 1'b1 && sma_tb.match_ready === 1'b1
        && sma_tb.match_data[47] === 1'b1) begin
      $display("DOC trailer_taken %0d %0d", sma_tb.cycle + 1, sma_tb.match_data[46:39]);
      trailer_shown = 0;
    end
  end

  // State after the last edge
  always @(negedge sma_tb.clk) begin
    if (sma_tb.match_valid === 1'b1 && sma_tb.match_data[47] === 1'b1 && !trailer_shown) begin
      $display("DOC trailer_up %0d %0d", sma_tb.cycle, sma_tb.match_data[46:39]);
      trailer_shown = 1;
    end
    if (sma_tb.dut.u_regs.overflows !== overflows_last) begin
      $display("DOC overflows %0d %0d", sma_tb.cycle, sma_tb.dut.u_regs.overflows);
      overflows_last = sma_tb.dut.u_regs.overflows;
    end
    if (sma_tb.dut.overflow_sticky !== sticky_last) begin
      $display("DOC overflow_sticky %0d %0d", sma_tb.cycle, sma_tb.dut.overflow_sticky);
      sticky_last = sma_tb.dut.overflow_sticky;
    end
    if (sma_tb.rst_n && sma_tb.dut.ready === 1'b1 && !ready_seen) begin
      $display("DOC ready %0d edges after rst_n rose", sma_tb.cycle - reset_release);
      ready_seen = 1;
    end
  end

  // Frames as they leave, numbered from 0 in the order sent
  always @(negedge sma_tb.ring_clk) begin
    if (sma_tb.ring_out_frame === 1'b1) begin
      if (frame_bytes >= 14 && frame_bytes <= 19) frame_rdata = {frame_rdata[39:0], sma_tb.ring_out_data};
      if (frame_bytes == 20) frame_status = sma_tb.ring_out_data;
      frame_bytes++;
    end else if (frame_bytes > 0) begin
      $display("DOC frame %0d length %0d rdata %012h status %02h", frame_number, frame_bytes,
               frame_rdata, frame_status);
      frame_number++;
      frame_bytes  = 0;
      frame_rdata  = '0;
      frame_status = '0;
    end
  end

  always @(negedge sma_tb.rst_n) begin
    ready_seen     = 0;
    trailer_shown  = 0;
  end

  always @(posedge sma_tb.rst_n) reset_release = sma_tb.cycle;

endmodule
