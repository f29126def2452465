// Siljan-TXS transmit shaper top level
module siljan_txs
  import txs_pkg::*;
#(
  parameter int NUM_PORTS = 896
) (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic enq_valid,
  output logic enq_ready,
  input  logic [95:0] enq_data,
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [31:0] evt_data,
  input  logic [3:0] crd_return,
  output logic [3:0] gnt_valid,
  input  logic [3:0] gnt_ready,
  output logic [255:0] gnt_data,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Core reset
  logic rst;

  txs_reset_sync u_reset_sync (
    .clk (clk),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst (rst)
  );

  // Clear, sweep and events
  logic clearing;
  logic [7:0] clear_address;
  logic clear_done;
  logic open_next;
  logic [SWEEP_BITS-1:0] sweep_next;
  logic epoch;
  logic [LANES-1:0] event_valid;
  logic [LANES-1:0] event_alarm;
  logic [7:0] event_context [LANES];
  logic [LANES-1:0] event_take;
  logic [EVENT_DEPTH:0] alarm_pending_valid [LANES];
  logic [7:0] alarm_pending_context [LANES][EVENT_DEPTH+1];
  logic alarm_clear_valid;
  logic [9:0] alarm_clear_port;
  logic [15:0] evt_drops;
  logic [7:0] tick_sweeps;

  txs_ratectl #(
    .NUM_PORTS (NUM_PORTS)
  ) u_ratectl (
    .clk (clk),
    .rst (rst),
    .evt_valid (evt_valid),
    .evt_data (evt_data),
    .evt_ready (evt_ready),
    .tick_sweeps (tick_sweeps),
    .clearing (clearing),
    .clear_address (clear_address),
    .clear_done (clear_done),
    .open_next (open_next),
    .sweep_next (sweep_next),
    .epoch (epoch),
    .event_valid (event_valid),
    .event_alarm (event_alarm),
    .event_context (event_context),
    .event_take (event_take),
    .alarm_pending_valid (alarm_pending_valid),
    .alarm_pending_context (alarm_pending_context),
    .alarm_clear_valid (alarm_clear_valid),
    .alarm_clear_port (alarm_clear_port),
    .drops (evt_drops)
  );

  // Registers and the APB bridge
  logic request;
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;
  logic [3:0] alarm_shift;
  logic [17:0] rate_floor;
  logic [17:0] restore_step;
  logic [22:0] bucket_depth;
  logic [2*GROUPS-1:0] group_link;
  logic credit_write;
  logic [1:0] credit_write_link;
  logic [15:0] credit_write_value;
  logic credit_write_disable;
  logic [15:0] credit [LINKS];
  logic [LINKS-1:0] enabled;
  logic [15:0] enq_drops;
  logic context_take;
  logic [LANES-1:0] context_request;
  logic [7:0] context_address;
  logic context_write;
  logic [1:0] context_field;
  logic [23:0] context_write_data;
  logic [LANES-1:0] context_start;
  logic [LANES-1:0] context_done;
  logic [23:0] context_read_data [LANES];
  logic [23:0] context_answer;

  txs_apb u_apb (
    .pclk (pclk),
    .presetn (presetn),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .scan_en (scan_en),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request (request),
    .request_write (request_write),
    .request_address (request_address),
    .request_data (request_data),
    .acknowledge (acknowledge),
    .response_data (response_data),
    .response_error (response_error)
  );

  always_comb begin
    context_answer = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      context_answer = context_answer | (context_done[lane] ? context_read_data[lane] : 24'd0);
    end
  end

  txs_regs #(
    .NUM_PORTS (NUM_PORTS)
  ) u_regs (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .request (request),
    .request_write (request_write),
    .request_address (request_address),
    .request_data (request_data),
    .acknowledge (acknowledge),
    .response_data (response_data),
    .response_error (response_error),
    .clear_done (clear_done),
    .epoch (epoch),
    .credit (credit),
    .enabled (enabled),
    .gnt_valid (gnt_valid),
    .enq_drops (enq_drops),
    .evt_drops (evt_drops),
    .alarm_shift (alarm_shift),
    .rate_floor (rate_floor),
    .restore_step (restore_step),
    .tick_sweeps (tick_sweeps),
    .bucket_depth (bucket_depth),
    .group_link (group_link),
    .credit_write (credit_write),
    .credit_write_link (credit_write_link),
    .credit_write_value (credit_write_value),
    .credit_write_disable (credit_write_disable),
    .context_take (context_take),
    .context_request (context_request),
    .context_address (context_address),
    .context_write (context_write),
    .context_field (context_field),
    .context_write_data (context_write_data),
    .context_start (|context_start),
    .context_done (|context_done),
    .context_read_data (context_answer)
  );

  // Scheduler
  logic [HANDLES-1:0] eligible;
  logic [HANDLES-1:0] backlog;
  logic [LINKS-1:0] link_ok_if_picked;
  logic [LINKS-1:0] link_ok_if_idle;
  logic [LANES-1:0] lane_hold;
  logic [LANES-1:0] lane_wants_slot;
  logic pick_valid;
  logic [9:0] pick_port;
  logic [1:0] pick_link;

  txs_sched u_sched (
    .clk (clk),
    .rst (rst),
    .run (clear_done),
    .eligible (eligible),
    .backlog (backlog),
    .group_link (group_link),
    .link_ok_if_picked (link_ok_if_picked),
    .link_ok_if_idle (link_ok_if_idle),
    .sweep_phase_next (sweep_next[2:0]),
    .lane_hold (lane_hold),
    .lane_wants_slot (lane_wants_slot),
    .pick_valid (pick_valid),
    .pick_port (pick_port),
    .pick_link (pick_link)
  );

  // Grant pipeline and output buffers
  logic [9:0] list_head [LANES];
  logic [7:0] list_count [LANES];
  logic [LANES-1:0] list_keep;
  logic [LANES-1:0] desc_read_valid;
  logic [7:0] desc_read_address;
  desc_word_t desc_read_word [LANES];
  logic backlog_clear_valid;
  logic [9:0] backlog_clear_port;
  logic [17:0] grant_bytes;
  logic [9:0] grant_next_handle;
  logic [7:0] grant_next_count;
  logic charge_valid;
  logic [1:0] charge_link;
  logic [5:0] charge_frames;
  logic [3:0] stage_valid;
  logic [1:0] stage_link [4];
  logic [3:0] buffer_used [LINKS];
  logic [LINKS-1:0] free_valid;
  logic [9:0] free_handle [LINKS];

  txs_grant u_grant (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .pick_valid (pick_valid),
    .pick_port (pick_port),
    .pick_link (pick_link),
    .list_head (list_head),
    .list_count (list_count),
    .list_keep (list_keep),
    .desc_read_valid (desc_read_valid),
    .desc_read_address (desc_read_address),
    .desc_read_word (desc_read_word),
    .backlog_clear_valid (backlog_clear_valid),
    .backlog_clear_port (backlog_clear_port),
    .grant_bytes (grant_bytes),
    .grant_next_handle (grant_next_handle),
    .grant_next_count (grant_next_count),
    .charge_valid (charge_valid),
    .charge_link (charge_link),
    .charge_frames (charge_frames),
    .stage_valid (stage_valid),
    .stage_link (stage_link),
    .buffer_used (buffer_used),
    .free_valid (free_valid),
    .free_handle (free_handle),
    .gnt_valid (gnt_valid),
    .gnt_ready (gnt_ready),
    .gnt_data (gnt_data)
  );

  // Link credit
  txs_credit u_credit (
    .clk (clk),
    .rst (rst),
    .crd_return (crd_return),
    .credit_write (credit_write),
    .credit_write_link (credit_write_link),
    .credit_write_value (credit_write_value),
    .credit_write_disable (credit_write_disable),
    .charge_valid (charge_valid),
    .charge_link (charge_link),
    .charge_frames (charge_frames),
    .stage_valid (stage_valid),
    .stage_link (stage_link),
    .buffer_used (buffer_used),
    .link_ok_if_picked (link_ok_if_picked),
    .link_ok_if_idle (link_ok_if_idle),
    .credit (credit),
    .enabled (enabled)
  );

  // Enqueue
  logic [LANES-1:0] full_free;
  logic [PARTIAL_BITS:0] partial_free [LANES];
  logic [LANES-1:0] push_in_flight;
  logic [LANES-1:0] push_go;
  logic [LANES-1:0] full_valid;
  payload_t full_payload;
  logic [LANES-1:0] push_request;
  logic [7:0] push_context;
  logic [9:0] push_handle;
  logic [7:0] push_bursts;

  txs_enq #(
    .NUM_PORTS (NUM_PORTS)
  ) u_enq (
    .clk (clk),
    .rst (rst),
    .open_next (open_next),
    .enq_valid (enq_valid),
    .enq_data (enq_data),
    .enq_ready (enq_ready),
    .free_valid (free_valid),
    .free_handle (free_handle),
    .full_free (full_free),
    .partial_free (partial_free),
    .push_in_flight (push_in_flight),
    .push_go (push_go),
    .full_valid (full_valid),
    .full_payload (full_payload),
    .push_request (push_request),
    .push_context (push_context),
    .push_handle (push_handle),
    .push_bursts (push_bursts),
    .drops (enq_drops)
  );

  // Lanes and descriptor banks
  logic [LANES-1:0] grant_clear_valid;
  logic [7:0] grant_clear_context [LANES];
  logic [LANES-1:0] refresh_valid;
  logic [7:0] refresh_context [LANES];
  logic [LANES-1:0] refresh_value;
  logic [LANES-1:0] link_valid;
  link_entry_t link_entry [LANES];
  logic [LANES-1:0] backlog_set_valid;
  logic [7:0] backlog_set_context [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic pick_here;
    logic token_hold;
    logic token_wants_slot;
    logic list_hold;
    logic bank_link_valid;
    link_entry_t bank_link_entry;

    assign pick_here = pick_valid & (pick_port[1:0] == 2'(lane));
    assign lane_hold[lane] = token_hold | list_hold;
    assign lane_wants_slot[lane] = token_wants_slot;

    txs_token_lane #(
      .LANE (lane)
    ) u_token (
      .clk (clk),
      .rst (rst),
      .scan_en (scan_en),
      .clearing (clearing),
      .clear_address (clear_address),
      .run_next (open_next),
      .sweep_next (sweep_next),
      .epoch (epoch),
      .bucket_depth (bucket_depth),
      .alarm_shift (alarm_shift),
      .rate_floor (rate_floor),
      .restore_step (restore_step),
      .pick_here (pick_here),
      .pick_context (pick_port[9:2]),
      .grant_bytes (grant_bytes),
      .event_valid (event_valid[lane]),
      .event_alarm (event_alarm[lane]),
      .event_context (event_context[lane]),
      .event_take (event_take[lane]),
      .alarm_pending_valid (alarm_pending_valid[lane]),
      .alarm_pending_context (alarm_pending_context[lane]),
      .context_take (context_take),
      .context_request (context_request[lane]),
      .context_address (context_address),
      .context_write (context_write),
      .context_field (context_field),
      .context_write_data (context_write_data),
      .context_start (context_start[lane]),
      .context_done (context_done[lane]),
      .context_read_data (context_read_data[lane]),
      .hold (token_hold),
      .wants_slot (token_wants_slot),
      .grant_clear_valid (grant_clear_valid[lane]),
      .grant_clear_context (grant_clear_context[lane]),
      .refresh_valid (refresh_valid[lane]),
      .refresh_context (refresh_context[lane]),
      .refresh_value (refresh_value[lane])
    );

    txs_list_lane #(
      .LANE (lane)
    ) u_list (
      .clk (clk),
      .rst (rst),
      .scan_en (scan_en),
      .clearing (clearing),
      .clear_address (clear_address),
      .sweep_phase_next (sweep_next[2:0]),
      .pick_here (pick_here),
      .pick_context (pick_port[9:2]),
      .grant_next_handle (grant_next_handle),
      .grant_next_count (grant_next_count),
      .push_request (push_request[lane]),
      .push_context (push_context),
      .push_handle (push_handle),
      .push_bursts (push_bursts),
      .push_go (push_go[lane]),
      .hold (list_hold),
      .push_in_flight (push_in_flight[lane]),
      .head (list_head[lane]),
      .count (list_count[lane]),
      .keep (list_keep[lane]),
      .link_valid (link_valid[lane]),
      .link_entry (link_entry[lane]),
      .backlog_set_valid (backlog_set_valid[lane]),
      .backlog_set_context (backlog_set_context[lane])
    );

    // Bank k takes handles with handle[1:0] = k; at most one push posts a
    // link in a cycle
    always_comb begin
      bank_link_valid = 1'b0;
      bank_link_entry = '0;
      for (int source = 0; source < LANES; source++) begin
        if (link_valid[source] & (link_entry[source].handle[1:0] == 2'(lane))) begin
          bank_link_valid = 1'b1;
          bank_link_entry = link_entry[source];
        end
      end
    end

    txs_desc_bank u_desc (
      .clk (clk),
      .rst (rst),
      .scan_en (scan_en),
      .read_valid (desc_read_valid[lane]),
      .read_address (desc_read_address),
      .read_word (desc_read_word[lane]),
      .full_valid (full_valid[lane]),
      .full_payload (full_payload),
      .full_free (full_free[lane]),
      .link_valid (bank_link_valid),
      .link_entry (bank_link_entry),
      .partial_free (partial_free[lane])
    );
  end

  // Backlog set from the one push that writes its list in a cycle
  logic backlog_set_any;
  logic [9:0] backlog_set_port;

  always_comb begin
    backlog_set_any = 1'b0;
    backlog_set_port = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (backlog_set_valid[lane]) begin
        backlog_set_any = 1'b1;
        backlog_set_port = {backlog_set_context[lane], 2'(lane)};
      end
    end
  end

  txs_elig #(
    .NUM_PORTS (NUM_PORTS)
  ) u_elig (
    .clk (clk),
    .rst (rst),
    .alarm_clear_valid (alarm_clear_valid),
    .alarm_clear_port (alarm_clear_port),
    .grant_clear_valid (grant_clear_valid),
    .grant_clear_context (grant_clear_context),
    .refresh_valid (refresh_valid),
    .refresh_context (refresh_context),
    .refresh_value (refresh_value),
    .backlog_clear_valid (backlog_clear_valid),
    .backlog_clear_port (backlog_clear_port),
    .backlog_set_valid (backlog_set_any),
    .backlog_set_port (backlog_set_port),
    .eligible (eligible),
    .backlog (backlog)
  );

endmodule
