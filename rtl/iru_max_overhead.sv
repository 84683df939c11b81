// Largest CYCLES - C - L of one end since the last clear
module iru_max_overhead
  import iru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  record_valid,
  input  logic [COUNT_BITS-1:0] codes,
  input  logic [7:0]            lines,
  input  logic [COUNT_BITS-1:0] cycles,
  output logic [31:0]           max_overhead
);

  // Wide enough for every difference of the 24-bit fields and the 8-bit count
  localparam int OVERHEAD_BITS = COUNT_BITS + 2;

  logic                            overhead_valid;
  logic signed [OVERHEAD_BITS-1:0] overhead;
  logic                            max_empty;
  logic signed [OVERHEAD_BITS-1:0] max_value;

  // Difference, one cycle after the record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overhead_valid <= 1'b0;
    end else begin
      overhead_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      overhead <= $signed(OVERHEAD_BITS'(cycles))
                - $signed(OVERHEAD_BITS'(codes))
                - $signed(OVERHEAD_BITS'(lines));
    end
  end

  // Running maximum. A tile that meets a clear in this stage survives it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      max_empty <= 1'b1;
      max_value <= '0;
    end else if (overhead_valid && (clear || max_empty || overhead > max_value)) begin
      max_empty <= 1'b0;
      max_value <= overhead;
    end else if (clear) begin
      max_empty <= 1'b1;
    end
  end

  // An empty register reads as the most negative 32-bit number
  assign max_overhead = max_empty ? 32'h8000_0000 : 32'(max_value);

endmodule
