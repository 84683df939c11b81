// Clock-crossing FIFO of 256 16-bit words on a two-port SRAM.
// Each side keeps a binary pointer and sends its Gray copy through iru_sync to
// the other side. The read side issues SRAM reads ahead into a two-word buffer
// that is loaded straight from the macro pins, so a word streams out every
// cycle while the SRAM's slow clock-to-output stays inside one register stage.
module iru_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [15:0] write_data,
  output logic        write_ready,
  output logic [8:0]  write_free,

  input  logic        read_clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [15:0] read_data,
  input  logic        read_ready
);

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic        write_enable;
  logic [8:0]  write_pointer;
  logic [8:0]  write_pointer_next;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_synced;
  logic [8:0]  read_pointer_seen;

  logic        read_issue;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_next;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_synced;
  logic [8:0]  write_pointer_seen;
  logic        read_empty;
  logic [15:0] sram_data;
  logic        sram_pending;
  logic        sram_capture;
  logic        read_take;
  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        buffer_tail;
  logic [1:0][15:0] buffer_word;

  // Write side
  assign write_ready = (write_free != 9'd0);
  assign write_enable = write_valid && write_ready;
  assign write_pointer_next = write_pointer + {8'd0, write_enable};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_seen <= '0;
      write_free <= 9'd256;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      read_pointer_seen <= gray_to_binary(read_gray_synced);
      write_free <= (read_pointer_seen - write_pointer_next) ^ 9'h100;
    end
  end

  iru_sync #(
    .WIDTH (9)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  iru_fifo_ram u_ram (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[7:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[7:0]),
    .read_data     (sram_data)
  );

  // Read side
  iru_sync #(
    .WIDTH (9)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // A word left on the SRAM outputs stays there until the next read, so we
  // issue a read only when the buffer has room for that word whatever the
  // consumer does this cycle. The SRAM pins then never wait on read_ready.
  assign read_empty = (read_pointer == write_pointer_seen);
  assign read_issue = !read_empty && (!sram_pending || buffer_count != 2'd2);
  assign read_pointer_next = read_pointer + {8'd0, read_issue};

  assign read_valid = (buffer_count != 2'd0);
  assign read_take = read_valid && read_ready;
  assign sram_capture = sram_pending && (buffer_count != 2'd2 || read_take);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_pointer_seen <= '0;
      sram_pending <= 1'b0;
      buffer_count <= '0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      write_pointer_seen <= gray_to_binary(write_gray_synced);
      sram_pending <= read_issue || (sram_pending && !sram_capture);
      buffer_count <= buffer_count + {1'b0, sram_capture} - {1'b0, read_take};
      if (read_take) begin
        buffer_head <= !buffer_head;
      end
      if (sram_capture) begin
        buffer_tail <= !buffer_tail;
      end
    end
  end

  // Read data registers at the macro pins
  always_ff @(posedge read_clk) begin
    if (sram_capture) begin
      buffer_word[buffer_tail] <= sram_data;
    end
  end

  assign read_data = buffer_word[buffer_head];

endmodule
