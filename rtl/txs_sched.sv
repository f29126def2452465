// Picks one remote port per cycle by a four-level round robin: a free lane,
// then that lane's link, then that (link, lane) pair's group, then that (lane,
// group) pair's port. Each lane forms its own link, group and port choice in
// parallel from the request vector, and the busy and link masks act per lane
// and per link, so the loop from the pointers back to themselves ends in one
// select by the chosen lane.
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
  logic [1:0] lane_pointer;
  logic [1:0] link_pointer [LANES];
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

  // Group picks per (link, lane), and each lane's link, group and port
  logic [GROUPS-1:0] group_request [LINKS][LANES];
  logic [3:0] group_pick [LINKS][LANES];
  logic [LINKS-1:0] link_request [LANES];
  logic [1:0] lane_link [LANES];
  logic [3:0] lane_group [LANES];
  logic [3:0] lane_index [LANES];
  logic [LANES-1:0] lane_request;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int link = 0; link < LINKS; link++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_request[link][lane][group] = has_group[lane][group] & (group_link[2 * group +: 2] == 2'(link));
        end
        group_pick[link][lane] = round_robin16(group_request[link][lane], group_pointer[link][lane]);
        link_request[lane][link] = link_ok[link] & (|group_request[link][lane]);
      end
      lane_link[lane] = round_robin4(link_request[lane], link_pointer[lane]);
      lane_group[lane] = group_pick[lane_link[lane]][lane];
      lane_index[lane] = port_pick[lane][lane_group[lane]];
      lane_request[lane] = (|link_request[lane]) & !lane_busy[lane];
    end
  end

  // Final select
  logic [1:0] chosen_lane;

  assign chosen_lane = round_robin4(lane_request, lane_pointer);

  assign pick_valid = run & (|lane_request);
  assign pick_port = {lane_group[chosen_lane], lane_index[chosen_lane], chosen_lane};
  assign pick_link = lane_link[chosen_lane];

  // Pointer enables, decoded per lane so that no enable waits for the last mux
  logic [LANES-1:0] lane_taken;
  logic group_step [LINKS][LANES];
  logic port_step [LANES][GROUPS];
  logic [LINKS-1:0] link_taken;

  always_comb begin
    link_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane] = pick_valid & (chosen_lane == 2'(lane));
      for (int link = 0; link < LINKS; link++) begin
        group_step[link][lane] = lane_taken[lane] & (lane_link[lane] == 2'(link));
        link_taken[link] = link_taken[link] | group_step[link][lane];
      end
      for (int group = 0; group < GROUPS; group++) begin
        port_step[lane][group] = lane_taken[lane] & (lane_group[lane] == 4'(group));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_pointer <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        link_pointer[lane] <= '0;
      end
    end else begin
      if (pick_valid) begin
        lane_pointer <= chosen_lane + 2'd1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_taken[lane]) begin
          link_pointer[lane] <= lane_link[lane] + 2'd1;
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
