// Descriptor memory of one bank with its write buffer: one full entry (a new
// exchange's payload) and four partial entries (an old tail's link). Grant reads
// always have the memory; in other cycles the buffer drains, a partial entry by
// a read and a write in back-to-back free cycles. A grant read merges any entry
// still pending for its handle.
module txs_desc_bank
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic read_valid,
  input  logic [7:0] read_address,
  output desc_word_t read_word,
  input  logic full_valid,
  input  payload_t full_payload,
  output logic full_free,
  input  logic link_valid,
  input  link_entry_t link_entry,
  output logic [PARTIAL_BITS:0] partial_free
);

  // Write buffer
  logic full_held;
  payload_t full_word;
  logic [9:0] full_next_handle;
  logic [7:0] full_next_count;
  logic [PARTIAL_SLOTS-1:0] partial_held;
  link_entry_t partial_entry [PARTIAL_SLOTS];

  // Drain order: a started read-modify-write, the full entry, then a new
  // read-modify-write
  logic rmw_read_done;
  logic [PARTIAL_BITS-1:0] rmw_slot;
  logic write_partial;
  logic write_full;
  logic read_partial;
  logic [PARTIAL_BITS-1:0] read_slot;

  assign write_partial = !read_valid & rmw_read_done & partial_held[rmw_slot];
  assign write_full = !read_valid & !write_partial & full_held;
  assign read_partial = !read_valid & !write_partial & !write_full & (|partial_held);

  always_comb begin
    read_slot = '0;
    for (int slot = PARTIAL_SLOTS - 1; slot >= 0; slot--) begin
      if (partial_held[slot]) begin
        read_slot = PARTIAL_BITS'(slot);
      end
    end
  end

  // Memory port
  logic mem_enable;
  logic mem_write;
  logic [7:0] mem_address;
  desc_word_t mem_write_data;
  desc_word_t mem_read_data;

  assign mem_enable = read_valid | write_partial | write_full | read_partial;
  assign mem_write = write_partial | write_full;

  always_comb begin
    if (read_valid) begin
      mem_address = read_address;
    end else if (write_partial) begin
      mem_address = partial_entry[rmw_slot].handle[9:2];
    end else if (write_full) begin
      mem_address = full_word.handle[9:2];
    end else begin
      mem_address = partial_entry[read_slot].handle[9:2];
    end
  end

  always_comb begin
    mem_write_data = '0;
    if (write_partial) begin
      mem_write_data.payload = mem_read_data.payload;
      mem_write_data.next_handle = partial_entry[rmw_slot].next_handle;
      mem_write_data.next_count = partial_entry[rmw_slot].next_count;
    end else begin
      mem_write_data.payload = full_word;
      mem_write_data.next_handle = full_next_handle;
      mem_write_data.next_count = full_next_count;
    end
  end

  txs_sram_256x128 u_sram (
    .clk (clk),
    .enable (mem_enable),
    .write (mem_write),
    .address (mem_address),
    .write_data (mem_write_data),
    .read_data (mem_read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_read_done <= 1'b0;
      rmw_slot <= '0;
    end else begin
      rmw_read_done <= read_partial;
      rmw_slot <= read_slot;
    end
  end

  // Grant read merge, one cycle after the read
  logic [7:0] read_address_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_address_held <= '0;
    end else if (read_valid) begin
      read_address_held <= read_address;
    end
  end

  always_comb begin
    read_word = mem_read_data;
    if (full_held & (full_word.handle[9:2] == read_address_held)) begin
      read_word.payload = full_word;
      read_word.next_handle = full_next_handle;
      read_word.next_count = full_next_count;
    end
    for (int slot = 0; slot < PARTIAL_SLOTS; slot++) begin
      if (partial_held[slot] & (partial_entry[slot].handle[9:2] == read_address_held)) begin
        read_word.next_handle = partial_entry[slot].next_handle;
        read_word.next_count = partial_entry[slot].next_count;
      end
    end
  end

  // Full entry. A link for the held exchange merges into it, and then keeps
  // it held even if it was written in the same cycle.
  logic link_to_full;
  logic payload_clk;

  assign link_to_full = link_valid & full_held & (full_word.handle == link_entry.handle);
  assign full_free = !full_held;

  txs_clock_gate u_gate (
    .clk (clk),
    .enable (full_valid | rst),
    .scan_enable (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (rst) begin
      full_word <= '0;
    end else begin
      full_word <= full_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      full_held <= 1'b0;
      full_next_handle <= '0;
      full_next_count <= '0;
    end else if (full_valid) begin
      full_held <= 1'b1;
      full_next_handle <= '0;
      full_next_count <= '0;
    end else if (link_to_full) begin
      full_held <= 1'b1;
      full_next_handle <= link_entry.next_handle;
      full_next_count <= link_entry.next_count;
    end else if (write_full) begin
      full_held <= 1'b0;
    end
  end

  // Partial entries. A new full entry for a handle drops a stale link left
  // from the handle's previous exchange.
  logic [PARTIAL_SLOTS-1:0] allocate;

  always_comb begin
    allocate = '0;
    for (int slot = PARTIAL_SLOTS - 1; slot >= 0; slot--) begin
      if (!partial_held[slot]) begin
        allocate = '0;
        allocate[slot] = link_valid & !link_to_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < PARTIAL_SLOTS; slot++) begin
        partial_held[slot] <= 1'b0;
        partial_entry[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < PARTIAL_SLOTS; slot++) begin
        if (allocate[slot]) begin
          partial_held[slot] <= 1'b1;
          partial_entry[slot] <= link_entry;
        end else if (full_valid & (partial_entry[slot].handle == full_payload.handle)) begin
          partial_held[slot] <= 1'b0;
        end else if (write_partial & (rmw_slot == PARTIAL_BITS'(slot))) begin
          partial_held[slot] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    partial_free = '0;
    for (int slot = 0; slot < PARTIAL_SLOTS; slot++) begin
      partial_free = partial_free + (PARTIAL_BITS + 1)'(!partial_held[slot]);
    end
  end

endmodule
