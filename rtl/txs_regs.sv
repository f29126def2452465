// Core side of the APB bridge and the register file. A synchronized request is
// decoded and answered with the acknowledge held until the request falls;
// context accesses become a read-modify-write in the token lane of CTX_PORT
// and wait for the memory clear to end. The core reads the APB side's request
// bank only in the cycle that it takes a request: a context access's
// direction, field and write data are captured then, in the token lanes. A
// context access whose request falls before its lane starts it is dropped;
// one that its lane has started completes there and is not answered.
module txs_regs
  import txs_pkg::*;
#(
  parameter int NUM_PORTS = 1024
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic request,
  input  logic request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic acknowledge,
  output logic [31:0] response_data,
  output logic response_error,
  input  logic clear_done,
  input  logic epoch,
  input  logic [15:0] credit [LINKS],
  input  logic [LINKS-1:0] enabled,
  input  logic [LINKS-1:0] gnt_valid,
  input  logic [15:0] enq_drops,
  input  logic [15:0] evt_drops,
  output logic [3:0] alarm_shift,
  output logic [17:0] rate_floor,
  output logic [17:0] restore_step,
  output logic [7:0] tick_sweeps,
  output logic [22:0] bucket_depth,
  output logic [2*GROUPS-1:0] group_link,
  output logic credit_write,
  output logic [1:0] credit_write_link,
  output logic [15:0] credit_write_value,
  output logic credit_write_disable,
  output logic context_take,
  output logic [LANES-1:0] context_request,
  output logic [7:0] context_address,
  output logic context_write,
  output logic [1:0] context_field,
  output logic [23:0] context_write_data,
  input  logic context_start,
  input  logic context_done,
  input  logic [23:0] context_read_data
);

  // Request synchronizer. After a core reset a request still high from
  // before it is not served, since its APB access has already ended with an
  // error.
  logic requested;
  logic armed;

  txs_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d (request),
    .q (requested)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!requested) begin
      armed <= 1'b1;
    end
  end

  // Decode
  logic [11:0] address;
  logic aligned;
  logic is_context;
  logic is_credit;
  logic known;
  logic read_only;
  logic bad;

  assign address = {request_address[11:2], 2'b00};
  assign aligned = request_address[1:0] == 2'b00;
  assign is_context = (address == ADDR_CTX_TOKENS) | (address == ADDR_CTX_RATE) | (address == ADDR_CTX_CEILING) | (address == ADDR_CTX_FLAGS);
  assign is_credit = address[11:4] == ADDR_LINK_CREDIT[11:4];
  assign read_only = (address == ADDR_ID) | (address == ADDR_STATUS) | (address == ADDR_NUM_PORTS) | (address == ADDR_ENQ_DROPS) | (address == ADDR_EVT_DROPS) | (address == ADDR_CTX_FLAGS);
  assign known = read_only | is_context | is_credit | (address == ADDR_ALARM_SHIFT) | (address == ADDR_RATE_FLOOR) | (address == ADDR_RESTORE_STEP) | (address == ADDR_TICK_SWEEPS) | (address == ADDR_BUCKET_DEPTH) | (address == ADDR_GROUP_LINK) | (address == ADDR_CTX_PORT);
  assign bad = !aligned | !known | (request_write & read_only);

  // Access sequence
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_CONTEXT = 2'd1;
  localparam logic [1:0] STATE_WAIT = 2'd2;
  localparam logic [1:0] STATE_ANSWER = 2'd3;

  logic [1:0] state;
  logic begin_access;
  logic plain;
  logic write_strobe;

  assign begin_access = (state == STATE_IDLE) & requested & armed;
  assign plain = begin_access & (bad | !is_context);
  assign write_strobe = plain & !bad & request_write;

  // Register file
  logic [9:0] context_port;
  logic file_clk;

  txs_clock_gate u_file_gate (
    .clk (clk),
    .enable (write_strobe | rst),
    .scan_enable (scan_en),
    .gated_clk (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (rst) begin
      alarm_shift <= ALARM_SHIFT_RESET;
      rate_floor <= '0;
      restore_step <= '0;
      tick_sweeps <= '0;
      bucket_depth <= BUCKET_DEPTH_RESET;
      group_link <= '0;
      context_port <= '0;
    end else begin
      if (address == ADDR_ALARM_SHIFT) begin
        alarm_shift <= request_data[3:0];
      end
      if (address == ADDR_RATE_FLOOR) begin
        rate_floor <= request_data[17:0];
      end
      if (address == ADDR_RESTORE_STEP) begin
        restore_step <= request_data[17:0];
      end
      if (address == ADDR_TICK_SWEEPS) begin
        tick_sweeps <= request_data[7:0];
      end
      if (address == ADDR_BUCKET_DEPTH) begin
        bucket_depth <= request_data[22:0];
      end
      if (address == ADDR_GROUP_LINK) begin
        group_link <= request_data;
      end
      if (address == ADDR_CTX_PORT) begin
        context_port <= request_data[9:0];
      end
    end
  end

  assign credit_write = write_strobe & is_credit;
  assign credit_write_link = address[3:2];
  assign credit_write_value = request_data[15:0];
  assign credit_write_disable = request_data[30];

  // Read values
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {30'd0, epoch, clear_done};
      ADDR_NUM_PORTS: read_value = 32'(NUM_PORTS);
      ADDR_ALARM_SHIFT: read_value = {28'd0, alarm_shift};
      ADDR_RATE_FLOOR: read_value = {14'd0, rate_floor};
      ADDR_RESTORE_STEP: read_value = {14'd0, restore_step};
      ADDR_TICK_SWEEPS: read_value = {24'd0, tick_sweeps};
      ADDR_BUCKET_DEPTH: read_value = {9'd0, bucket_depth};
      ADDR_GROUP_LINK: read_value = group_link;
      ADDR_ENQ_DROPS: read_value = {16'd0, enq_drops};
      ADDR_EVT_DROPS: read_value = {16'd0, evt_drops};
      ADDR_CTX_PORT: read_value = {22'd0, context_port};
      default: read_value = '0;
    endcase
    if (is_credit) begin
      // [29] IDLE: disabled, with an empty output buffer. A pick of a disabled
      // link is in its buffer within 5 cycles of its write, before any later
      // access can read this register.
      read_value = {enabled[address[3:2]], 1'b0, !enabled[address[3:2]] & !gnt_valid[address[3:2]], 13'd0,
                    credit[address[3:2]]};
    end
  end

  // Context access to the token lane of CTX_PORT. The lanes capture the
  // access from the bank when the core takes it, and the lane of CTX_PORT
  // starts it only while the request is still seen.
  assign context_take = begin_access & !plain;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      context_request[lane] = (state == STATE_CONTEXT) & requested & clear_done & (context_port[1:0] == 2'(lane));
    end
  end

  assign context_address = context_port[9:2];
  assign context_write = request_write;
  assign context_field = address[3:2] - 2'd1;
  assign context_write_data = request_data[23:0];

  logic answer_plain;
  logic answer_context;

  assign answer_plain = (state == STATE_IDLE) & plain;
  assign answer_context = (state == STATE_WAIT) & context_done & requested;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (plain) begin
            state <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end else if (begin_access) begin
            state <= STATE_CONTEXT;
          end
        end
        STATE_CONTEXT: begin
          if (!requested) begin
            state <= STATE_IDLE;
          end else if (context_start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (context_done & !requested) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end else if (context_done) begin
            state <= STATE_ANSWER;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!requested) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The response has no reset. A core reset drops the acknowledge at once,
  // but the pclk side can still see it high for two of its cycles before it
  // sees the reset, and it then takes the response, which must still be the
  // answer to its own access.
  always_ff @(posedge clk) begin
    if (answer_plain) begin
      response_error <= bad;
      response_data <= (bad | request_write) ? '0 : read_value;
    end else if (answer_context) begin
      response_error <= 1'b0;
      response_data <= request_write ? '0 : {8'd0, context_read_data};
    end
  end

endmodule
