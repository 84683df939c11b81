// Throughput record queue of one end, RECORD_DEPTH entries in gated flops.
// A record that finds the queue full is dropped, unless a pop in the same
// cycle makes room for it.
module iru_record_queue
  import iru_pkg::*;
#(
  parameter int WIDTH = 84
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             pushed,
  output logic             lost
);

  localparam int INDEX_BITS = (RECORD_DEPTH > 1) ? $clog2(RECORD_DEPTH) : 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(RECORD_DEPTH - 1);

  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0]   count;
  logic                  full;
  logic                  popped;
  logic [RECORD_DEPTH-1:0][WIDTH-1:0] entry;

  assign full = (count == (INDEX_BITS+1)'(RECORD_DEPTH));
  assign head_valid = (count != '0);
  assign popped = pop && head_valid;
  assign pushed = push && (!full || popped);
  assign lost = push && !pushed;

  // Pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (popped) begin
        head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
      end
      if (pushed) begin
        tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(pushed) - (INDEX_BITS+1)'(popped);
    end
  end

  // Storage, one clock gate per entry
  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_entry
    logic entry_clk;

    iru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pushed && tail == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[i] <= push_data;
    end
  end

  assign head_data = entry[head];

endmodule
