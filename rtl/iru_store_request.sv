// Store request register for one bank pair
module iru_store_request
  import iru_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        next_enable,
  input  logic        next_write,
  input  logic [15:0] next_address,
  output logic        request_enable,
  output logic        request_write,
  output logic [15:0] request_address
);

  // Each pair keeps its own copy so that it can sit at the mouth of its
  // channel. The keep stops synthesis from merging the copies, whose inputs
  // are mostly the same.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_enable <= next_enable;
      request_write <= next_write;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    request_address <= next_address;
  end

endmodule
