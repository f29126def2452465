// Event ingress, the memory clear after reset, the sweep counter and the
// restore tick. An alarm clears its port's eligibility through one registered
// hop; the event itself waits in its lane's queue of four for the token lane's
// background slot, and the queues tell the token lanes which drains are pending.
module txs_ratectl
  import txs_pkg::*;
#(
  parameter int NUM_PORTS = 1024
) (
  input  logic clk,
  input  logic rst,
  input  logic evt_valid,
  input  logic [31:0] evt_data,
  output logic evt_ready,
  input  logic [7:0] tick_sweeps,
  output logic clearing,
  output logic [7:0] clear_address,
  output logic clear_done,
  output logic open_next,
  output logic [SWEEP_BITS-1:0] sweep_next,
  output logic epoch,
  output logic [LANES-1:0] event_valid,
  output logic [LANES-1:0] event_alarm,
  output logic [7:0] event_context [LANES],
  input  logic [LANES-1:0] event_take,
  output logic [EVENT_DEPTH:0] alarm_pending_valid [LANES],
  output logic [7:0] alarm_pending_context [LANES][EVENT_DEPTH+1],
  output logic alarm_clear_valid,
  output logic [9:0] alarm_clear_port,
  output logic [15:0] drops
);

  // Memory clear
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'(CLEAR_WORDS - 1)) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  assign open_next = clear_done | (clearing & (clear_address == 8'(CLEAR_WORDS - 1)));

  // Sweep counter, 0 in the first cycle after the clear
  logic [SWEEP_BITS-1:0] sweep;
  logic [7:0] sweeps_since_tick;
  logic sweep_end;
  logic tick;

  assign sweep_next = clear_done ? sweep + 1'b1 : '0;
  assign sweep_end = clear_done & (sweep == '1);
  assign tick = sweep_end & (tick_sweeps != 8'd0) & ({1'b0, sweeps_since_tick} + 9'd1 >= {1'b0, tick_sweeps});

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= '0;
      sweeps_since_tick <= '0;
      epoch <= 1'b0;
    end else begin
      sweep <= sweep_next;
      if (tick) begin
        sweeps_since_tick <= '0;
        epoch <= !epoch;
      end else if (sweep_end & (sweeps_since_tick != 8'hFF)) begin
        sweeps_since_tick <= sweeps_since_tick + 8'd1;
      end
    end
  end

  // Event pin register and checks
  logic in_valid;
  event_t in_event;
  logic in_good;
  logic in_alarm;
  logic [1:0] in_lane;
  logic transfer;

  assign transfer = evt_valid & evt_ready;
  assign in_good = (in_event.reserved == '0) & ((in_event.kind == EVENT_ALARM) | (in_event.kind == EVENT_WARNING)) & ({1'b0, in_event.port} < 11'(NUM_PORTS));
  assign in_alarm = in_event.kind == EVENT_ALARM;
  assign in_lane = in_event.port[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_event <= '0;
    end else begin
      in_valid <= transfer;
      if (transfer) begin
        in_event <= evt_data;
      end
    end
  end

  // Alarm fast path
  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_clear_valid <= 1'b0;
      alarm_clear_port <= '0;
    end else begin
      alarm_clear_valid <= in_valid & in_good & in_alarm;
      alarm_clear_port <= in_event.port;
    end
  end

  // Dropped events, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= '0;
    end else if (in_valid & !in_good & (drops != 16'hFFFF)) begin
      drops <= drops + 16'd1;
    end
  end

  // Lane queues. evt_ready leaves room for the event in the pin register and
  // one more in every lane, because the lane of the next event is not known.
  logic [2:0] queue_count [LANES];
  logic queue_alarm [LANES][EVENT_DEPTH];
  logic [7:0] queue_context [LANES][EVENT_DEPTH];
  logic [LANES-1:0] room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic push;
    logic pop;
    logic [2:0] tail;

    assign push = in_valid & in_good & (in_lane == 2'(lane));
    assign pop = event_take[lane];
    assign tail = pop ? queue_count[lane] - 3'd1 : queue_count[lane];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[lane] <= '0;
        for (int entry = 0; entry < EVENT_DEPTH; entry++) begin
          queue_alarm[lane][entry] <= 1'b0;
          queue_context[lane][entry] <= '0;
        end
      end else begin
        queue_count[lane] <= queue_count[lane] + 3'(push) - 3'(pop);
        for (int entry = 0; entry < EVENT_DEPTH; entry++) begin
          if (push & (tail == 3'(entry))) begin
            queue_alarm[lane][entry] <= in_alarm;
            queue_context[lane][entry] <= in_event.port[9:2];
          end else if (pop & (entry < EVENT_DEPTH - 1)) begin
            queue_alarm[lane][entry] <= queue_alarm[lane][entry + 1];
            queue_context[lane][entry] <= queue_context[lane][entry + 1];
          end
        end
      end
    end

    assign event_valid[lane] = queue_count[lane] != 3'd0;
    assign event_alarm[lane] = queue_alarm[lane][0];
    assign event_context[lane] = queue_context[lane][0];
    assign room[lane] = (queue_count[lane] + 3'(push) + 3'(transfer)) < 3'(EVENT_DEPTH);

    // Drains still waiting: every queued alarm and an alarm in the pin register
    always_comb begin
      for (int entry = 0; entry < EVENT_DEPTH; entry++) begin
        alarm_pending_valid[lane][entry] = (queue_count[lane] > 3'(entry)) & queue_alarm[lane][entry];
        alarm_pending_context[lane][entry] = queue_context[lane][entry];
      end
      alarm_pending_valid[lane][EVENT_DEPTH] = push & in_alarm;
      alarm_pending_context[lane][EVENT_DEPTH] = in_event.port[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= open_next & (&room);
    end
  end

endmodule
