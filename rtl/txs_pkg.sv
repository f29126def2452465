// Field layouts, register map and shared constants of Siljan-TXS
package txs_pkg;

  // Sizes
  localparam int LANES = 4;
  localparam int LINKS = 4;
  localparam int GROUPS = 16;
  localparam int GROUP_PORTS = 16;
  localparam int HANDLES = 1024;
  localparam int SWEEP_BITS = 11;
  localparam int OUT_DEPTH = 8;
  localparam int FIFO_DEPTH = OUT_DEPTH - 1;
  localparam int EVENT_DEPTH = 4;
  localparam int PARTIAL_SLOTS = 4;
  localparam int PARTIAL_BITS = 2;
  localparam int CLEAR_WORDS = 256;

  // Enqueue payload, as enq_data and descriptor bits 95:0
  typedef struct packed {
    logic [19:0] tag;
    logic [5:0] last_frames;
    logic [17:0] last_bytes;
    logic [5:0] full_frames;
    logic [17:0] full_bytes;
    logic [7:0] bursts;
    logic [9:0] port;
    logic [9:0] handle;
  } payload_t;

  // Token word: [23:0] bucket, [41:24] rate, [59:42] ceiling, [60] hold, [61] tick epoch
  typedef struct packed {
    logic [1:0] zero;
    logic epoch;
    logic hold;
    logic [17:0] ceiling;
    logic [17:0] rate;
    logic [23:0] bucket;
  } token_word_t;

  // List word: [9:0] head, [19:10] tail, [27:20] bursts left in the head exchange
  typedef struct packed {
    logic [3:0] zero;
    logic [7:0] count;
    logic [9:0] tail;
    logic [9:0] head;
  } list_word_t;

  // Descriptor word: [95:0] payload, [105:96] next handle, [113:106] next burst count
  typedef struct packed {
    logic [13:0] zero;
    logic [7:0] next_count;
    logic [9:0] next_handle;
    payload_t payload;
  } desc_word_t;

  // Grant word of one link on gnt_data
  typedef struct packed {
    logic first;
    logic [19:0] tag;
    logic last;
    logic [7:0] index;
    logic [5:0] frames;
    logic [17:0] bytes;
    logic [9:0] handle;
  } grant_word_t;

  // Event word on evt_data
  typedef struct packed {
    logic [19:0] reserved;
    logic [1:0] kind;
    logic [9:0] port;
  } event_t;

  localparam logic [1:0] EVENT_ALARM = 2'd1;
  localparam logic [1:0] EVENT_WARNING = 2'd2;

  // Old tail's link, posted to a descriptor bank as a partial entry
  typedef struct packed {
    logic [9:0] handle;
    logic [7:0] next_count;
    logic [9:0] next_handle;
  } link_entry_t;

  // Context access fields
  localparam logic [1:0] FIELD_TOKENS = 2'd0;
  localparam logic [1:0] FIELD_RATE = 2'd1;
  localparam logic [1:0] FIELD_CEILING = 2'd2;
  localparam logic [1:0] FIELD_FLAGS = 2'd3;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_NUM_PORTS = 12'h008;
  localparam logic [11:0] ADDR_ALARM_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_RATE_FLOOR = 12'h014;
  localparam logic [11:0] ADDR_RESTORE_STEP = 12'h018;
  localparam logic [11:0] ADDR_TICK_SWEEPS = 12'h01C;
  localparam logic [11:0] ADDR_BUCKET_DEPTH = 12'h020;
  localparam logic [11:0] ADDR_GROUP_LINK = 12'h024;
  localparam logic [11:0] ADDR_LINK_CREDIT = 12'h030;
  localparam logic [11:0] ADDR_ENQ_DROPS = 12'h040;
  localparam logic [11:0] ADDR_EVT_DROPS = 12'h044;
  localparam logic [11:0] ADDR_CTX_PORT = 12'h080;
  localparam logic [11:0] ADDR_CTX_TOKENS = 12'h084;
  localparam logic [11:0] ADDR_CTX_RATE = 12'h088;
  localparam logic [11:0] ADDR_CTX_CEILING = 12'h08C;
  localparam logic [11:0] ADDR_CTX_FLAGS = 12'h090;

  localparam logic [31:0] ID_VALUE = 32'h5458_0002;
  localparam logic [3:0] ALARM_SHIFT_RESET = 4'd1;
  localparam logic [22:0] BUCKET_DEPTH_RESET = 23'h40_0000;

  // Lowest set bit of a request vector
  function automatic logic [3:0] lowest16(input logic [15:0] request);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (request[bit_index]) begin
        index = 4'(bit_index);
      end
    end
    return index;
  endfunction

  // Round robin pick: the first request at or after the pointer, else the first from 0
  function automatic logic [3:0] round_robin16(input logic [15:0] request, input logic [3:0] pointer);
    logic [15:0] upper;
    upper = request & ~((16'd1 << pointer) - 16'd1);
    if (upper != '0) begin
      return lowest16(upper);
    end
    return lowest16(request);
  endfunction

  function automatic logic [1:0] round_robin4(input logic [3:0] request, input logic [1:0] pointer);
    logic [3:0] upper;
    upper = request & ~((4'd1 << pointer) - 4'd1);
    if (upper != '0) begin
      return lowest16({12'd0, upper})[1:0];
    end
    return lowest16({12'd0, request})[1:0];
  endfunction

endpackage
