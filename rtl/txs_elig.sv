// Eligibility and backlog vectors, one bit per remote port. Each lane writes
// only its own ports, so the per-lane ports decode a context and the alarm and
// backlog ports decode a full port index. A grant's clear comes late in its
// cycle, so it is registered per lane and masks the bit at once, while the
// bit itself follows a cycle later. Bits of ports at or above NUM_PORTS stay
// low.
module txs_elig
  import txs_pkg::*;
#(
  parameter int NUM_PORTS = 1024
) (
  input  logic clk,
  input  logic rst,
  input  logic alarm_clear_valid,
  input  logic [9:0] alarm_clear_port,
  input  logic [LANES-1:0] grant_clear_valid,
  input  logic [7:0] grant_clear_context [LANES],
  input  logic [LANES-1:0] refresh_valid,
  input  logic [7:0] refresh_context [LANES],
  input  logic [LANES-1:0] refresh_value,
  input  logic backlog_clear_valid,
  input  logic [9:0] backlog_clear_port,
  input  logic backlog_set_valid,
  input  logic [9:0] backlog_set_port,
  output logic [HANDLES-1:0] eligible,
  output logic [HANDLES-1:0] backlog
);

  // Grant clears of the last cycle, with the context held as two one-hot
  // halves so that each bit needs only one gate to find its own. No other
  // write can reach such a bit in the cycle after, because a lane's
  // background ops never start right after a pick of the lane.
  logic [LANES-1:0] drained_valid;
  logic [15:0] drained_group [LANES];
  logic [15:0] drained_index [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      drained_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        drained_group[lane] <= '0;
        drained_index[lane] <= '0;
      end
    end else begin
      drained_valid <= grant_clear_valid;
      for (int lane = 0; lane < LANES; lane++) begin
        drained_group[lane] <= 16'd1 << grant_clear_context[lane][7:4];
        drained_index[lane] <= 16'd1 << grant_clear_context[lane][3:0];
      end
    end
  end

  for (genvar port = 0; port < HANDLES; port++) begin : g_port
    if (port < NUM_PORTS) begin : g_live
      localparam int LANE = port % 4;
      localparam int CONTEXT = port / 4;

      logic alarm_hit;
      logic grant_hit;
      logic stored;
      logic refresh_hit;
      logic clear_hit;
      logic set_hit;

      assign alarm_hit = alarm_clear_valid & (alarm_clear_port == 10'(port));
      assign grant_hit = drained_valid[LANE] & drained_group[LANE][CONTEXT / 16] & drained_index[LANE][CONTEXT % 16];
      assign refresh_hit = refresh_valid[LANE] & (refresh_context[LANE] == 8'(CONTEXT));
      assign clear_hit = backlog_clear_valid & (backlog_clear_port == 10'(port));
      assign set_hit = backlog_set_valid & (backlog_set_port == 10'(port));

      // A grant's outcome is later in memory order than a background write of
      // the cycle before, and an alarm clear beats both.
      always_ff @(posedge clk) begin
        if (rst) begin
          stored <= 1'b0;
        end else if (alarm_hit | grant_hit) begin
          stored <= 1'b0;
        end else if (refresh_hit) begin
          stored <= refresh_value[LANE];
        end
      end

      assign eligible[port] = stored & !grant_hit;

      always_ff @(posedge clk) begin
        if (rst) begin
          backlog[port] <= 1'b0;
        end else if (set_hit) begin
          backlog[port] <= 1'b1;
        end else if (clear_hit) begin
          backlog[port] <= 1'b0;
        end
      end
    end else begin : g_absent
      assign eligible[port] = 1'b0;
      assign backlog[port] = 1'b0;
    end
  end

endmodule
