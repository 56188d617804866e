// ----------------------------------------------------------------
// sma_held_check.sv: held fields of the register access crossing
// ----------------------------------------------------------------

`timescale 1ns/1ps

module sma_held_check (
  input logic        clk,
  input logic        rst_n,
  input logic        ring_request,
  input logic        ring_write,
  input logic        ring_coefficient,
  input logic [5:0]  ring_address,
  input logic [47:0] ring_write_data,
  input logic        core_acknowledge,
  input logic [47:0] core_read_data
);

  // Fields are sampled on clk. The ring may launch a field with the edge
  // that raises the request, and the registers load the read data with
  // the edge that raises the acknowledge, so a change counts only when the
  // handshake was already open at the sample before it.
  logic [55:0] access_fields;
  logic [55:0] fields_before;
  logic [47:0] read_before;
  logic        access_open = 1'b0;
  logic        read_open = 1'b0;

  assign access_fields = {ring_write, ring_coefficient, ring_address, ring_write_data};

  always @(posedge clk) begin
    if (rst_n === 1'b1 && access_open) begin
      access_fields_held: assert (access_fields === fields_before)
        else $error("access fields changed from %014h to %014h during an access (request %b, acknowledge %b)",
                    fields_before, access_fields, ring_request, core_acknowledge);
    end
    if (rst_n === 1'b1 && read_open) begin
      read_data_held: assert (core_read_data === read_before)
        else $error("read data changed from %012h to %012h before the request fell",
                    read_before, core_read_data);
    end
    fields_before = access_fields;
    read_before   = core_read_data;
    access_open   = rst_n === 1'b1 && (ring_request === 1'b1 || core_acknowledge === 1'b1);
    read_open     = rst_n === 1'b1 && core_acknowledge === 1'b1 && ring_request === 1'b1;
  end

  // +break=held_fields: the address that the registers see is inverted
  // for two clk cycles in the first access, which the check must report.
  logic [5:0] broken_address;

  initial begin
    if ($test$plusargs("break=held_fields")) begin
      @(posedge ring_request);
      repeat (4) @(negedge clk);
      $display("break=held_fields: address inverted at %0.3f ns", $realtime);
      broken_address = ~ring_address;
      force sma_regs.ring_address = broken_address;
      repeat (2) @(negedge clk);
      release sma_regs.ring_address;
    end
  end

endmodule

bind sma_regs sma_held_check u_held_check (.*);
