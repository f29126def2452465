// Picks one remote port per cycle by a four-level round robin: link, then that
// link's lane, then that (link, lane) pair's group, then that (lane, group)
// pair's port. The port and group picks of every lane and link are computed in
// parallel from the request vector, and the busy and link masks act per lane and
// per link, so the loop from the pointers back to themselves ends in a select.
module txs_sched
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic run,
  input  logic [HANDLES-1:0] eligible,
  input  logic [HANDLES-1:0] backlog,
  input  logic [2*GROUPS-1:0] group_link,
  input  logic [LINKS-1:0] link_ok_if_picked,
  input  logic [LINKS-1:0] link_ok_if_idle,
  input  logic [2:0] sweep_phase_next,
  input  logic [LANES-1:0] lane_hold,
  input  logic [LANES-1:0] lane_wants_slot,
  output logic pick_valid,
  output logic [9:0] pick_port,
  output logic [1:0] pick_link
);

  // Loop state
  logic [1:0] link_pointer;
  logic [1:0] lane_pointer [LINKS];
  logic [3:0] group_pointer [LINKS][LANES];
  logic [3:0] port_pointer [LANES][GROUPS];
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] picked_1;
  logic [LANES-1:0] picked_2;
  logic [LINKS-1:0] link_ok;

  // Requests per (lane, group)
  logic [GROUP_PORTS-1:0] port_request [LANES][GROUPS];
  logic [GROUPS-1:0] has_group [LANES];
  logic [3:0] port_pick [LANES][GROUPS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int index = 0; index < GROUP_PORTS; index++) begin
          port_request[lane][group][index] = eligible[64 * group + 4 * index + lane] & backlog[64 * group + 4 * index + lane];
        end
        has_group[lane][group] = |port_request[lane][group];
        port_pick[lane][group] = round_robin16(port_request[lane][group], port_pointer[lane][group]);
      end
    end
  end

  // Group and lane picks per link
  logic [GROUPS-1:0] group_request [LINKS][LANES];
  logic [3:0] group_pick [LINKS][LANES];
  logic [LANES-1:0] lane_request [LINKS];
  logic [1:0] lane_pick [LINKS];
  logic [LINKS-1:0] link_request;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_request[link][lane][group] = has_group[lane][group] & (group_link[2 * group +: 2] == 2'(link));
        end
        group_pick[link][lane] = round_robin16(group_request[link][lane], group_pointer[link][lane]);
        lane_request[link][lane] = (|group_request[link][lane]) & !lane_busy[lane];
      end
      lane_pick[link] = round_robin4(lane_request[link], lane_pointer[link]);
      link_request[link] = link_ok[link] & (|lane_request[link]);
    end
  end

  // Final select
  logic [1:0] chosen_link;
  logic [1:0] chosen_lane;
  logic [3:0] chosen_group;
  logic [3:0] chosen_index;

  assign chosen_link = round_robin4(link_request, link_pointer);
  assign chosen_lane = lane_pick[chosen_link];
  assign chosen_group = group_pick[chosen_link][chosen_lane];
  assign chosen_index = port_pick[chosen_lane][chosen_group];

  assign pick_valid = run & (|link_request);
  assign pick_port = {chosen_group, chosen_index, chosen_lane};
  assign pick_link = chosen_link;

  // Pointer enables, decoded per link so that no enable waits for the last mux
  logic [LINKS-1:0] link_taken;
  logic group_step [LINKS][LANES];
  logic port_step [LANES][GROUPS];
  logic [LANES-1:0] lane_taken;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_taken[link] = pick_valid & (chosen_link == 2'(link));
      for (int lane = 0; lane < LANES; lane++) begin
        group_step[link][lane] = link_taken[link] & (lane_pick[link] == 2'(lane));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = pick_valid & (chosen_lane == 2'(lane));
      for (int group = 0; group < GROUPS; group++) begin
        port_step[lane][group] = 1'b0;
        for (int link = 0; link < LINKS; link++) begin
          port_step[lane][group] = port_step[lane][group] | (group_step[link][lane] & (group_pick[link][lane] == 4'(group)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_pointer <= '0;
      for (int link = 0; link < LINKS; link++) begin
        lane_pointer[link] <= '0;
      end
    end else begin
      if (pick_valid) begin
        link_pointer <= chosen_link + 2'd1;
      end
      for (int link = 0; link < LINKS; link++) begin
        if (link_taken[link]) begin
          lane_pointer[link] <= lane_pick[link] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          group_pointer[link][lane] <= '0;
        end
      end
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (group_step[link][lane]) begin
            group_pointer[link][lane] <= group_pick[link][lane] + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          port_pointer[lane][group] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (port_step[lane][group]) begin
            port_pointer[lane][group] <= port_pick[lane][group] + 4'd1;
          end
        end
      end
    end
  end

  // Lane busy for the next cycle. A pick keeps its lane busy for three cycles.
  // The refill of lane l reads at sweep phase l, so picks at phases l+2, l+4
  // and l+7 would meet it in the memory. A token lane op that has lost its
  // slot at phase l+4 to a pick also keeps phases l and l+3 free, which
  // leaves it the next one.
  logic [LANES-1:0] phase_block;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] phase;
      phase = sweep_phase_next - 3'(lane);
      phase_block[lane] = (phase == 3'd2) | (phase == 3'd4) | (phase == 3'd7);
      phase_block[lane] = phase_block[lane] | (lane_wants_slot[lane] & ((phase == 3'd0) | (phase == 3'd3)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy <= '0;
      picked_1 <= '0;
      picked_2 <= '0;
      link_ok <= '0;
    end else begin
      lane_busy <= lane_taken | picked_1 | picked_2 | lane_hold | phase_block;
      picked_1 <= lane_taken;
      picked_2 <= picked_1;
      for (int link = 0; link < LINKS; link++) begin
        link_ok[link] <= link_taken[link] ? link_ok_if_picked[link] : link_ok_if_idle[link];
      end
    end
  end

endmodule
