// Token memory of one lane, run as a read-modify-write pipeline: read (R),
// data (D), compute (C), write (W). Grants enter from the pick; the refill has
// the sweep's fixed slot and events and context accesses share one background
// slot per eight cycles, so background ops never overlap each other and only
// grants, which change the bucket alone, are ever forwarded into them. The
// shared slot is free whenever the lane runs at full grant rate, and an op
// that finds it taken has the scheduler keep the next one free.
module txs_token_lane
  import txs_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clearing,
  input  logic [7:0] clear_address,
  input  logic run_next,
  input  logic [SWEEP_BITS-1:0] sweep_next,
  input  logic epoch,
  input  logic [22:0] bucket_depth,
  input  logic [3:0] alarm_shift,
  input  logic [17:0] rate_floor,
  input  logic [17:0] restore_step,
  input  logic pick_here,
  input  logic [7:0] pick_context,
  input  logic [17:0] grant_bytes,
  input  logic event_valid,
  input  logic event_alarm,
  input  logic [7:0] event_context,
  output logic event_take,
  input  logic [EVENT_DEPTH:0] alarm_pending_valid,
  input  logic [7:0] alarm_pending_context [EVENT_DEPTH+1],
  input  logic context_take,
  input  logic context_request,
  input  logic [7:0] context_address,
  input  logic context_write,
  input  logic [1:0] context_field,
  input  logic [23:0] context_write_data,
  output logic context_start,
  output logic context_done,
  output logic [23:0] context_read_data,
  output logic hold,
  output logic wants_slot,
  output logic grant_clear_valid,
  output logic [7:0] grant_clear_context,
  output logic refresh_valid,
  output logic [7:0] refresh_context,
  output logic refresh_value
);

  localparam logic [2:0] KIND_GRANT = 3'd0;
  localparam logic [2:0] KIND_REFILL = 3'd1;
  localparam logic [2:0] KIND_ALARM = 3'd2;
  localparam logic [2:0] KIND_WARNING = 3'd3;
  localparam logic [2:0] KIND_CONTEXT = 3'd4;

  // Pipeline registers
  logic r_valid;
  logic [2:0] r_kind;
  logic [7:0] r_context;
  logic r_grant;
  logic [7:0] r_grant_context;
  logic [2:0] r_other_kind;
  logic [7:0] r_other_context;
  logic d_valid;
  logic [2:0] d_kind;
  logic [7:0] d_context;
  logic d_epoch;
  logic d_forward;
  logic c_valid;
  logic [2:0] c_kind;
  logic [7:0] c_context;
  logic c_forward;
  token_word_t c_word;
  logic [17:0] c_shifted;
  logic w_valid;
  logic [2:0] w_kind;
  logic [7:0] w_context;
  token_word_t w_word;
  logic w_refresh;
  logic w_value;
  logic [23:0] w_read_data;
  logic access_write;
  logic [1:0] access_field;
  logic [23:0] access_data;

  // Start decisions for the next cycle
  logic [2:0] phase_next;
  logic refill_go;
  logic slot_free;
  logic context_go;
  logic event_go;
  logic start;
  logic missed;

  assign phase_next = sweep_next[2:0] - 3'(LANE);
  assign refill_go = run_next & (phase_next == 3'd0);
  assign slot_free = run_next & (phase_next == 3'd4) & !pick_here & !c_valid;
  assign context_go = slot_free & context_request;
  assign event_go = slot_free & !context_request & event_valid;
  assign start = pick_here | refill_go | context_go | event_go;

  assign event_take = event_go;
  assign context_start = context_go;
  assign hold = d_valid & (d_kind != KIND_GRANT);

  // A waiting op that lost its slot to a pick claims the next one, so that no
  // event or context access waits for ever behind an uneven pick pattern. The
  // claim lapses once nothing waits, as after a dropped context access.
  always_ff @(posedge clk) begin
    if (rst) begin
      missed <= 1'b0;
    end else if (context_go | event_go | !(event_valid | context_request)) begin
      missed <= 1'b0;
    end else if (run_next & (phase_next == 3'd4)) begin
      missed <= 1'b1;
    end
  end

  assign wants_slot = missed;

  // Memory port: the write of the op in W, else the read of the op in R
  logic mem_enable;
  logic mem_write;
  logic [7:0] mem_address;
  logic [63:0] mem_write_data;
  token_word_t mem_read_data;

  assign mem_enable = w_valid | r_valid | clearing;
  assign mem_write = w_valid | (clearing & !r_valid);
  assign mem_address = w_valid ? w_context : (r_valid ? r_context : clear_address);
  assign mem_write_data = w_valid ? w_word : '0;

  txs_sram_256x64 u_sram (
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

  // D stage: word with forwarding, and every field but the bucket
  token_word_t d_word;
  token_word_t d_next;
  logic [18:0] raised_rate;
  logic [17:0] restored_rate;

  assign d_word = d_forward ? w_word : mem_read_data;
  assign raised_rate = {1'b0, d_word.rate} + {1'b0, restore_step};
  assign restored_rate = (raised_rate > {1'b0, d_word.ceiling}) ? d_word.ceiling : raised_rate[17:0];

  always_comb begin
    d_next = d_word;
    if (d_kind == KIND_REFILL) begin
      if (d_word.epoch != d_epoch) begin
        if (!d_word.hold & (d_word.rate < d_word.ceiling)) begin
          d_next.rate = restored_rate;
        end
        d_next.hold = 1'b0;
        d_next.epoch = d_epoch;
      end
    end
    if (d_kind == KIND_WARNING) begin
      d_next.hold = 1'b1;
    end
    if ((d_kind == KIND_CONTEXT) & access_write & (access_field == FIELD_RATE)) begin
      d_next.rate = access_data[17:0];
    end
    if ((d_kind == KIND_CONTEXT) & access_write & (access_field == FIELD_CEILING)) begin
      d_next.ceiling = access_data[17:0];
    end
  end

  // C stage: the bucket
  token_word_t c_in;
  token_word_t c_next;
  logic signed [24:0] bucket_wide;
  logic signed [24:0] charged;
  logic signed [24:0] refilled;
  logic signed [24:0] depth_wide;
  logic [17:0] cut_rate;
  logic c_value;
  logic [23:0] c_read_data;

  always_comb begin
    c_in = c_word;
    if (c_forward & (c_kind == KIND_GRANT)) begin
      c_in = w_word;
    end else if (c_forward) begin
      c_in.bucket = w_word.bucket;
    end
  end

  assign bucket_wide = signed'({c_in.bucket[23], c_in.bucket});
  assign depth_wide = signed'({2'b00, bucket_depth});
  assign charged = bucket_wide - signed'({7'd0, grant_bytes});
  assign refilled = bucket_wide + signed'({7'd0, c_in.rate});
  assign cut_rate = c_in.rate - c_shifted;

  always_comb begin
    c_next = c_in;
    case (c_kind)
      KIND_GRANT: begin
        if (charged < -25'sd8388608) begin
          c_next.bucket = 24'h80_0000;
        end else begin
          c_next.bucket = charged[23:0];
        end
      end
      KIND_REFILL: begin
        if (refilled > depth_wide) begin
          c_next.bucket = {1'b0, bucket_depth};
        end else begin
          c_next.bucket = refilled[23:0];
        end
      end
      KIND_ALARM: begin
        if (cut_rate >= rate_floor) begin
          c_next.rate = cut_rate;
        end else if (c_in.rate > rate_floor) begin
          c_next.rate = rate_floor;
        end
        if (!c_in.bucket[23]) begin
          c_next.bucket = '0;
        end
      end
      KIND_CONTEXT: begin
        if (access_write & (access_field == FIELD_TOKENS)) begin
          c_next.bucket = access_data;
        end
      end
      default: begin
      end
    endcase
  end

  // New eligibility, taken from the sums rather than the limited bucket
  always_comb begin
    if (c_kind == KIND_REFILL) begin
      c_value = (refilled > 25'sd0) & (bucket_depth != '0);
    end else begin
      c_value = !access_data[23] & (access_data != '0);
    end
  end

  always_comb begin
    case (access_field)
      FIELD_TOKENS: c_read_data = c_in.bucket;
      FIELD_RATE: c_read_data = {6'd0, c_in.rate};
      FIELD_CEILING: c_read_data = {6'd0, c_in.ceiling};
      FIELD_FLAGS: c_read_data = {22'd0, c_in.epoch, c_in.hold};
    endcase
  end

  // Alarm drains still waiting in the event path keep the bit clear. The
  // check is made one stage early: an alarm that reaches the pin register
  // after it clears the bit itself a cycle after this write.
  logic drain_pending;

  always_comb begin
    drain_pending = 1'b0;
    for (int entry = 0; entry <= EVENT_DEPTH; entry++) begin
      drain_pending = drain_pending | (alarm_pending_valid[entry] & (alarm_pending_context[entry] == c_context));
    end
  end

  // A grant only ever clears its port's bit
  assign grant_clear_valid = c_valid & (c_kind == KIND_GRANT) & (charged <= 25'sd0);
  assign grant_clear_context = c_context;

  // Pipeline registers
  // Read stage. The pick's context is loaded without a select, because the
  // pick arrives at the end of the scheduler loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_grant <= 1'b0;
      r_grant_context <= '0;
      r_other_kind <= KIND_REFILL;
      r_other_context <= '0;
    end else begin
      r_valid <= start;
      r_grant <= pick_here;
      r_grant_context <= pick_context;
      if (refill_go) begin
        r_other_kind <= KIND_REFILL;
        r_other_context <= sweep_next[SWEEP_BITS-1:3];
      end else if (context_go) begin
        r_other_kind <= KIND_CONTEXT;
        r_other_context <= context_address;
      end else begin
        r_other_kind <= event_alarm ? KIND_ALARM : KIND_WARNING;
        r_other_context <= event_context;
      end
    end
  end

  assign r_kind = r_grant ? KIND_GRANT : r_other_kind;
  assign r_context = r_grant ? r_grant_context : r_other_context;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      c_valid <= 1'b0;
      w_valid <= 1'b0;
      d_kind <= KIND_GRANT;
      c_kind <= KIND_GRANT;
      w_kind <= KIND_GRANT;
      d_context <= '0;
      c_context <= '0;
      c_forward <= 1'b0;
      w_context <= '0;
      d_epoch <= 1'b0;
      d_forward <= 1'b0;
      c_word <= '0;
      c_shifted <= '0;
      w_word <= '0;
      w_refresh <= 1'b0;
      w_value <= 1'b0;
      w_read_data <= '0;
    end else begin
      d_valid <= r_valid;
      d_kind <= r_kind;
      d_context <= r_context;
      d_forward <= c_valid & (c_context == r_context);
      d_epoch <= epoch;

      c_valid <= d_valid;
      c_kind <= d_kind;
      c_context <= d_context;
      c_word <= d_next;
      c_forward <= c_valid & (c_context == d_context);
      c_shifted <= d_word.rate >> alarm_shift;

      w_valid <= c_valid;
      w_kind <= c_kind;
      w_context <= c_context;
      w_word <= c_next;
      w_refresh <= c_valid & ((c_kind == KIND_REFILL) | (c_kind == KIND_ALARM) | ((c_kind == KIND_CONTEXT) & access_write & (access_field == FIELD_TOKENS)));
      w_value <= c_value & !drain_pending & (c_kind != KIND_ALARM);
      w_read_data <= c_read_data;
    end
  end

  // Context access parameters, captured when the core takes the access and
  // held to its end
  always_ff @(posedge clk) begin
    if (rst) begin
      access_write <= 1'b0;
      access_field <= FIELD_TOKENS;
      access_data <= '0;
    end else if (context_take) begin
      access_write <= context_write;
      access_field <= context_field;
      access_data <= context_write_data;
    end
  end

  assign refresh_valid = w_valid & w_refresh;
  assign refresh_context = w_context;
  assign refresh_value = w_value;

  assign context_done = w_valid & (w_kind == KIND_CONTEXT);
  assign context_read_data = w_read_data;

endmodule
