// Enqueue ingress. An exchange is held in the pin register while it is checked
// and its payload is posted to its descriptor bank, and then moves to the push
// register, where it waits for a slot in its list lane. enq_ready rises again
// as soon as the pin register is free, so one exchange can be checked while
// the one before waits for its push. The handle-busy vector marks handles from
// acceptance to the first showing of their last burst.
module txs_enq
  import txs_pkg::*;
#(
  parameter int NUM_PORTS = 1024
) (
  input  logic clk,
  input  logic rst,
  input  logic open_next,
  input  logic enq_valid,
  input  logic [95:0] enq_data,
  output logic enq_ready,
  input  logic [LINKS-1:0] free_valid,
  input  logic [9:0] free_handle [LINKS],
  input  logic [LANES-1:0] full_free,
  input  logic [PARTIAL_BITS:0] partial_free [LANES],
  input  logic [LANES-1:0] push_in_flight,
  input  logic [LANES-1:0] push_go,
  output logic [LANES-1:0] full_valid,
  output payload_t full_payload,
  output logic [LANES-1:0] push_request,
  output logic [7:0] push_context,
  output logic [9:0] push_handle,
  output logic [7:0] push_bursts,
  output logic [15:0] drops
);

  // Pin register and its state
  logic held;
  logic fresh;
  logic posted;
  payload_t exchange;
  logic transfer;

  assign transfer = enq_valid & enq_ready;

  // Checks, in the first cycle only
  logic [HANDLES-1:0] handle_busy;
  logic drop;
  logic accepted;

  assign drop = fresh & (handle_busy[exchange.handle] | ({1'b0, exchange.port} >= 11'(NUM_PORTS)) | (exchange.bursts == 8'd0));
  assign accepted = held & !drop;

  // Payload post and the move to the push register
  logic [1:0] bank;
  logic post;
  logic move;
  logic leave;
  logic push_held;
  logic [1:0] push_lane;
  logic push_leaves;

  assign bank = exchange.handle[1:0];
  assign post = accepted & !posted & full_free[bank];
  assign move = accepted & (posted | post) & (!push_held | push_leaves);
  assign leave = drop | move;

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      full_valid[index] = post & (bank == 2'(index));
    end
  end

  assign full_payload = exchange;

  // Push register
  logic [2:0] links_in_flight;
  logic links_fit;

  assign links_in_flight = 3'(push_in_flight[0]) + 3'(push_in_flight[1]) + 3'(push_in_flight[2]) + 3'(push_in_flight[3]);

  // Every push in flight may still post a link to any bank
  always_comb begin
    links_fit = 1'b1;
    for (int index = 0; index < LANES; index++) begin
      links_fit = links_fit & (3'(partial_free[index]) > links_in_flight);
    end
  end

  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      push_request[index] = push_held & links_fit & (push_lane == 2'(index));
    end
  end

  assign push_leaves = |(push_go & push_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_held <= 1'b0;
      push_lane <= '0;
      push_context <= '0;
      push_handle <= '0;
      push_bursts <= '0;
    end else begin
      push_held <= move | (push_held & !push_leaves);
      if (move) begin
        push_lane <= exchange.port[1:0];
        push_context <= exchange.port[9:2];
        push_handle <= exchange.handle;
        push_bursts <= exchange.bursts;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      fresh <= 1'b0;
      posted <= 1'b0;
      enq_ready <= 1'b0;
    end else begin
      held <= transfer | (held & !leave);
      fresh <= transfer;
      posted <= !transfer & (posted | post);
      enq_ready <= open_next & !(transfer | (held & !leave));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exchange <= '0;
    end else if (transfer) begin
      exchange <= enq_data;
    end
  end

  // Handle-busy vector
  always_ff @(posedge clk) begin
    if (rst) begin
      handle_busy <= '0;
    end else begin
      for (int handle = 0; handle < HANDLES; handle++) begin
        logic freed;
        freed = 1'b0;
        for (int link = 0; link < LINKS; link++) begin
          freed = freed | (free_valid[link] & (free_handle[link] == 10'(handle)));
        end
        if (fresh & accepted & (exchange.handle == 10'(handle))) begin
          handle_busy[handle] <= 1'b1;
        end else if (freed) begin
          handle_busy[handle] <= 1'b0;
        end
      end
    end
  end

  // Dropped enqueues, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
    end else if (drop & (drops != 16'hFFFF)) begin
      drops <= drops + 16'd1;
    end
  end

endmodule
