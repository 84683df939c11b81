// Tile store controller: slot queue, write and read arbitration, bank requests.
// Slots are handed out in a ring, so tiles leave in arrival order. Only the
// newest slot can be filling, which lets a dropped tile give its slot back at
// once by pulling the tail in. Each cycle goes to a whole write or a whole read
// of eight blocks, writes first, and the request goes into one register copy
// per bank pair.
module iru_store_ctrl
  import iru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   tile_start_valid,
  output logic                   tile_start_ready,
  input  logic [7:0]             tile_start_number,
  input  logic [2:0]             tile_start_transform,
  output logic [SLOT_BITS-1:0]   tile_start_slot,
  input  logic                   tile_done,
  input  logic                   tile_drop,
  input  logic                   writeback_valid,
  input  logic [SLOT_BITS-1:0]   writeback_slot,
  input  logic [BLOCK_BITS-1:0]  writeback_block_row,
  output logic                   writeback_done,

  output logic                   tile_ready,
  output logic [7:0]             tile_number,
  output logic [2:0]             tile_transform,
  input  logic                   tile_take,
  input  logic                   read_valid,
  output logic                   read_ready,
  input  logic [BLOCK_BITS-1:0]  read_block_row,
  input  logic [GROUP_BITS-1:0]  read_group,
  input  logic                   tile_release,

  output logic [SLOT_BITS:0]     full_slots,
  output logic [SLOT_BITS:0]     free_slots,

  output logic [GROUP_BITS-1:0]  write_group,

  output logic                   read_issue,
  output logic [2:0]             read_offset,
  output logic                   read_transpose,
  output logic                   read_flip_lr,
  output logic                   read_flip_tb,

  output logic [7:0]             request_enable,
  output logic [7:0]             request_write,
  output logic [8*8-1:0]         request_address
);

  localparam int ADDRESS_BITS = 8;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_FULL,
    SLOT_READING
  } slot_state_t;

  slot_state_t            slot_state [SLOTS];
  logic [7:0]             slot_number [SLOTS];
  logic [2:0]             slot_transform [SLOTS];

  logic [SLOT_BITS-1:0]   head;
  logic [SLOT_BITS-1:0]   take_pointer;
  logic [SLOT_BITS-1:0]   tail;
  logic [SLOT_BITS-1:0]   fill_slot;
  logic                   filling;

  logic [SLOT_BITS-1:0]   read_slot;
  logic                   read_column;
  logic                   read_line_flip;
  logic                   read_group_flip;

  logic                   start_event;
  logic                   done_event;
  logic                   drop_event;
  logic                   take_event;
  logic                   release_event;
  logic                   queue_event;
  logic                   queue_clk;

  logic                   write_grant;
  logic                   read_grant;
  logic                   last_group;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [BLOCK_BITS-1:0]   read_line;
  logic [GROUP_BITS-1:0]   read_line_group;
  logic [ADDRESS_BITS-1:0] tile_base;
  logic [ADDRESS_BITS-1:0] row_address;
  logic [ADDRESS_BITS-1:0] column_base;
  logic [ADDRESS_BITS-1:0] next_address [8];

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    if (slot == SLOT_BITS'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // Queue events
  assign done_event = tile_done && filling && !tile_drop;
  assign drop_event = tile_drop && filling;
  assign tile_start_ready = (free_slots != '0) && (!filling || done_event);
  assign start_event = tile_start_valid && tile_start_ready;
  assign tile_start_slot = tail;

  assign tile_ready = (slot_state[take_pointer] == SLOT_FULL);
  assign tile_number = slot_number[take_pointer];
  assign tile_transform = slot_transform[take_pointer];
  assign take_event = tile_take && tile_ready;
  assign release_event = tile_release && (slot_state[head] == SLOT_READING);

  assign queue_event = start_event || done_event || drop_event || take_event || release_event;

  // Queue state clock gate
  iru_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_event),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // Slot states, pointers and counts
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
      head <= '0;
      take_pointer <= '0;
      tail <= '0;
      filling <= 1'b0;
      free_slots <= (SLOT_BITS + 1)'(SLOTS);
      full_slots <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (start_event && tail == SLOT_BITS'(slot)) begin
          slot_state[slot] <= SLOT_FILLING;
        end
        if (done_event && fill_slot == SLOT_BITS'(slot)) begin
          slot_state[slot] <= SLOT_FULL;
        end
        if (drop_event && fill_slot == SLOT_BITS'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
        if (take_event && take_pointer == SLOT_BITS'(slot)) begin
          slot_state[slot] <= SLOT_READING;
        end
        if (release_event && head == SLOT_BITS'(slot)) begin
          slot_state[slot] <= SLOT_FREE;
        end
      end

      // The dropped slot is always the newest, so the tail simply steps back
      if (start_event) begin
        tail <= next_slot(tail);
      end else if (drop_event) begin
        tail <= fill_slot;
      end
      if (take_event) begin
        take_pointer <= next_slot(take_pointer);
      end
      if (release_event) begin
        head <= next_slot(head);
      end

      if (start_event) begin
        filling <= 1'b1;
      end else if (done_event || drop_event) begin
        filling <= 1'b0;
      end

      free_slots <= free_slots - (SLOT_BITS + 1)'(start_event) + (SLOT_BITS + 1)'(drop_event) + (SLOT_BITS + 1)'(release_event);
      full_slots <= full_slots + (SLOT_BITS + 1)'(done_event) - (SLOT_BITS + 1)'(release_event);
    end
  end

  // Tile number and transform per slot, and the tile being read
  always_ff @(posedge queue_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (start_event && tail == SLOT_BITS'(slot)) begin
        slot_number[slot] <= tile_start_number;
        slot_transform[slot] <= tile_start_transform;
      end
    end
    if (start_event) begin
      fill_slot <= tail;
    end
    // Rotations of 90 and 270 read block columns. The input line runs from
    // the far edge for 90m, 180, 180m and 270 (top-bottom flip), and the
    // groups run backwards for 0m, 90, 90m and 180 (left-right flip).
    if (take_event) begin
      read_slot <= take_pointer;
      read_column <= tile_transform[1];
      read_line_flip <= (tile_transform == 3'b011) || (tile_transform[2:1] == 2'b10) || (tile_transform == 3'b110);
      read_group_flip <= (tile_transform == 3'b001) || (tile_transform[2:1] == 2'b01) || (tile_transform == 3'b100);
    end
  end

  // Arbitration
  assign write_grant = writeback_valid;
  assign read_ready = !writeback_valid;
  assign read_grant = read_valid && read_ready;

  assign last_group = (write_group == GROUP_BITS'(GROUPS - 1));
  assign writeback_done = writeback_valid && last_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_group <= '0;
    end else if (writeback_valid && !last_group) begin
      write_group <= write_group + 1'b1;
    end else begin
      write_group <= '0;
    end
  end

  // Write address, the same in every bank
  assign write_address = ADDRESS_BITS'(writeback_slot) * ADDRESS_BITS'(TILE_WORDS)
                       + ADDRESS_BITS'(writeback_block_row) * ADDRESS_BITS'(GROUPS)
                       + ADDRESS_BITS'(write_group);

  // Input block line and group of the requested output blocks
  always_comb begin
    if (read_line_flip) begin
      read_line = BLOCK_BITS'(BLOCKS - 1) - read_block_row;
    end else begin
      read_line = read_block_row;
    end
    if (read_group_flip) begin
      read_line_group = GROUP_BITS'(GROUPS - 1) - read_group;
    end else begin
      read_line_group = read_group;
    end
  end

  // Read addresses. A row read uses one word in every bank. A column read
  // finds its input row in bank b at 8g + ((b - c) mod 8).
  assign tile_base = ADDRESS_BITS'(read_slot) * ADDRESS_BITS'(TILE_WORDS);
  assign row_address = tile_base + ADDRESS_BITS'(read_line) * ADDRESS_BITS'(GROUPS) + ADDRESS_BITS'(read_line_group);
  assign column_base = tile_base + ADDRESS_BITS'(read_line_group) * ADDRESS_BITS'(8 * GROUPS) + ADDRESS_BITS'(read_line / 8);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] row_in_group;
      row_in_group = 3'(bank) - read_line[2:0];
      if (write_grant) begin
        next_address[bank] = write_address;
      end else if (read_column) begin
        next_address[bank] = column_base + ADDRESS_BITS'(row_in_group) * ADDRESS_BITS'(GROUPS);
      end else begin
        next_address[bank] = row_address;
      end
    end
  end

  // Request register copies, one per bank pair
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_enable;
    logic pair_write;

    iru_store_request u_request (
      .clk             (clk),
      .rst_n           (rst_n),
      .next_enable     (write_grant || read_grant),
      .next_write      (write_grant),
      .next_address    ({next_address[2*pair + 1], next_address[2*pair]}),
      .request_enable  (pair_enable),
      .request_write   (pair_write),
      .request_address (request_address[16*pair +: 16])
    );

    assign request_enable[2*pair] = pair_enable;
    assign request_enable[2*pair + 1] = pair_enable;
    assign request_write[2*pair] = pair_write;
    assign request_write[2*pair + 1] = pair_write;
  end

  // Read controls for the crossbar pipeline
  assign read_issue = read_grant;
  assign read_offset = read_line[2:0];
  assign read_transpose = read_column;
  assign read_flip_lr = read_group_flip;
  assign read_flip_tb = read_line_flip;

endmodule
