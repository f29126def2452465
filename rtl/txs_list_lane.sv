// List memory of one lane, run as the same read-modify-write pipeline as the
// token lane. Pops come from grants and pushes from the enqueue path; whole
// words are forwarded from the write stage, so two ops on one port in flight
// see each other in order. A push behind a non-empty list posts the old tail's
// link to its descriptor bank before the list write.
module txs_list_lane
  import txs_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clearing,
  input  logic [7:0] clear_address,
  input  logic [2:0] sweep_phase_next,
  input  logic pick_here,
  input  logic [7:0] pick_context,
  input  logic [9:0] grant_next_handle,
  input  logic [7:0] grant_next_count,
  input  logic push_request,
  input  logic [7:0] push_context,
  input  logic [9:0] push_handle,
  input  logic [7:0] push_bursts,
  output logic push_go,
  output logic hold,
  output logic push_in_flight,
  output logic [9:0] head,
  output logic [7:0] count,
  output logic keep,
  output logic link_valid,
  output link_entry_t link_entry,
  output logic backlog_set_valid,
  output logic [7:0] backlog_set_context
);

  // Pipeline registers
  logic r_valid;
  logic r_push;
  logic [7:0] r_context;
  logic [7:0] r_grant_context;
  logic [7:0] r_push_context;
  logic [9:0] r_handle;
  logic [7:0] r_bursts;
  logic d_valid;
  logic d_push;
  logic [7:0] d_context;
  logic [9:0] d_handle;
  logic [7:0] d_bursts;
  logic d_forward;
  logic c_valid;
  logic c_push;
  logic [7:0] c_context;
  logic [9:0] c_handle;
  logic [7:0] c_bursts;
  list_word_t c_word;
  logic c_forward;
  logic w_valid;
  logic w_push;
  logic [7:0] w_context;
  list_word_t w_word;
  logic w_was_empty;

  // Pushes read at lane phases 0 and 4, the slots that a lane at full grant
  // rate leaves free. Phase 0 lies under the refill's blocked picks and is
  // always free. Phase 4 is taken only where no grant reads or writes, and the
  // push then keeps the lane's pick two cycles later off its own write.
  logic [2:0] phase_next;
  logic start;

  assign phase_next = sweep_phase_next - 3'(LANE);
  assign push_go = push_request & ((phase_next == 3'd0) | (phase_next == 3'd4)) & !pick_here & !c_valid;
  assign start = pick_here | push_go;
  assign hold = d_valid & d_push;
  assign push_in_flight = (r_valid & r_push) | (d_valid & d_push) | (c_valid & c_push);

  // Memory port
  logic mem_enable;
  logic mem_write;
  logic [7:0] mem_address;
  logic [31:0] mem_write_data;
  list_word_t mem_read_data;

  assign mem_enable = w_valid | r_valid | clearing;
  assign mem_write = w_valid | (clearing & !r_valid);
  assign mem_address = w_valid ? w_context : (r_valid ? r_context : clear_address);
  assign mem_write_data = w_valid ? w_word : '0;

  txs_sram_256x32 u_sram (
    .clk (clk),
    .enable (mem_enable),
    .write (mem_write),
    .address (mem_address),
    .write_data (mem_write_data),
    .read_data (mem_read_data)
  );

  // Pipeline bank clock
  logic bank_clk;
  logic bank_enable;

  assign bank_enable = r_valid | d_valid | c_valid | w_valid | rst;

  txs_clock_gate u_gate (
    .clk (clk),
    .enable (bank_enable),
    .scan_enable (scan_en),
    .gated_clk (bank_clk)
  );

  // D stage: head and count for the grant's descriptor read
  list_word_t d_word;

  assign d_word = d_forward ? w_word : mem_read_data;
  assign head = d_word.head;
  assign count = d_word.count;

  // A push one step ahead has read the list but not written it yet; it will
  // append, so the list stays backlogged whatever the old tail says.
  assign keep = (d_word.count > 8'd1) | (d_word.head != d_word.tail) | (c_valid & c_push & (c_context == d_context));

  // C stage
  list_word_t c_in;
  list_word_t c_next;
  logic c_empty;

  assign c_in = c_forward ? w_word : c_word;
  assign c_empty = (c_in.count == 8'd0);

  always_comb begin
    c_next = c_in;
    if (c_push) begin
      c_next.tail = c_handle;
      if (c_empty) begin
        c_next.head = c_handle;
        c_next.count = c_bursts;
      end
    end else if (c_in.count != 8'd1) begin
      c_next.count = c_in.count - 8'd1;
    end else if (c_in.head != c_in.tail) begin
      c_next.head = grant_next_handle;
      c_next.count = grant_next_count;
    end else begin
      c_next.count = 8'd0;
    end
  end

  assign link_valid = c_valid & c_push & !c_empty;
  assign link_entry.handle = c_in.tail;
  assign link_entry.next_handle = c_handle;
  assign link_entry.next_count = c_bursts;

  // Read stage. The pick's context is loaded without a select, because the
  // pick arrives at the end of the scheduler loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_push <= 1'b0;
      r_grant_context <= '0;
      r_push_context <= '0;
      r_handle <= '0;
      r_bursts <= '0;
    end else begin
      r_valid <= start;
      r_push <= !pick_here;
      r_grant_context <= pick_context;
      r_push_context <= push_context;
      r_handle <= push_handle;
      r_bursts <= push_bursts;
    end
  end

  assign r_context = r_push ? r_push_context : r_grant_context;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      c_valid <= 1'b0;
      w_valid <= 1'b0;
      d_push <= 1'b0;
      c_push <= 1'b0;
      w_push <= 1'b0;
      d_context <= '0;
      c_context <= '0;
      w_context <= '0;
      d_handle <= '0;
      c_handle <= '0;
      d_bursts <= '0;
      c_bursts <= '0;
      d_forward <= 1'b0;
      c_word <= '0;
      c_forward <= 1'b0;
      w_word <= '0;
      w_was_empty <= 1'b0;
    end else begin
      d_valid <= r_valid;
      d_push <= r_push;
      d_context <= r_context;
      d_handle <= r_handle;
      d_bursts <= r_bursts;
      d_forward <= c_valid & (c_context == r_context);

      c_valid <= d_valid;
      c_push <= d_push;
      c_context <= d_context;
      c_handle <= d_handle;
      c_bursts <= d_bursts;
      c_word <= d_word;
      c_forward <= c_valid & (c_context == d_context);

      w_valid <= c_valid;
      w_push <= c_push;
      w_context <= c_context;
      w_word <= c_next;
      w_was_empty <= c_empty;
    end
  end

  // The head descriptor is readable once the list write is done
  assign backlog_set_valid = w_valid & w_push & w_was_empty;
  assign backlog_set_context = w_context;

endmodule
