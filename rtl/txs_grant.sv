// Grant pipeline from the pick to the four link output buffers. The list word
// arrives at P+2 and starts the descriptor read, the merged descriptor at P+3
// gives the burst, and the grant word enters its link's buffer at P+4.
// gnt_ready drives the output register's load and the buffer's read pointer
// without a register, so a link can take one grant in every cycle.
module txs_grant
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic pick_valid,
  input  logic [9:0] pick_port,
  input  logic [1:0] pick_link,
  input  logic [9:0] list_head [LANES],
  input  logic [7:0] list_count [LANES],
  input  logic [LANES-1:0] list_keep,
  output logic [LANES-1:0] desc_read_valid,
  output logic [7:0] desc_read_address,
  input  desc_word_t desc_read_word [LANES],
  output logic backlog_clear_valid,
  output logic [9:0] backlog_clear_port,
  output logic [17:0] grant_bytes,
  output logic [9:0] grant_next_handle,
  output logic [7:0] grant_next_count,
  output logic charge_valid,
  output logic [1:0] charge_link,
  output logic [5:0] charge_frames,
  output logic [3:0] stage_valid,
  output logic [1:0] stage_link [4],
  output logic [3:0] buffer_used [LINKS],
  output logic [LINKS-1:0] free_valid,
  output logic [9:0] free_handle [LINKS],
  output logic [LINKS-1:0] gnt_valid,
  input  logic [LINKS-1:0] gnt_ready,
  output logic [64*LINKS-1:0] gnt_data
);

  // Stage registers
  logic s1_valid;
  logic [9:0] s1_port;
  logic [1:0] s1_link;
  logic s2_valid;
  logic [9:0] s2_port;
  logic [1:0] s2_link;
  logic s3_valid;
  logic [1:0] s3_link;
  logic [9:0] s3_handle;
  logic [7:0] s3_count;
  logic s4_valid;
  logic [1:0] s4_link;
  grant_word_t s4_word;

  // P+2: list word of the picked lane
  logic [1:0] s2_lane;
  logic [9:0] s2_head;
  logic [7:0] s2_count;

  assign s2_lane = s2_port[1:0];
  assign s2_head = list_head[s2_lane];
  assign s2_count = list_count[s2_lane];

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      desc_read_valid[bank] = s2_valid & (s2_head[1:0] == 2'(bank));
    end
  end

  assign desc_read_address = s2_head[9:2];
  assign backlog_clear_valid = s2_valid & !list_keep[s2_lane];
  assign backlog_clear_port = s2_port;

  // P+3: the burst
  desc_word_t s3_desc;
  logic s3_last;
  logic s3_first;
  grant_word_t s3_word;

  assign s3_desc = desc_read_word[s3_handle[1:0]];
  assign s3_last = (s3_count == 8'd1);
  assign s3_first = (s3_count == s3_desc.payload.bursts);

  always_comb begin
    s3_word.handle = s3_handle;
    s3_word.bytes = s3_last ? s3_desc.payload.last_bytes : s3_desc.payload.full_bytes;
    s3_word.frames = s3_last ? s3_desc.payload.last_frames : s3_desc.payload.full_frames;
    s3_word.index = s3_desc.payload.bursts - s3_count;
    s3_word.last = s3_last;
    s3_word.tag = s3_desc.payload.tag;
    s3_word.first = s3_first;
  end

  assign grant_bytes = s3_word.bytes;
  assign grant_next_handle = s3_desc.next_handle;
  assign grant_next_count = s3_desc.next_count;
  assign charge_valid = s3_valid;
  assign charge_link = s3_link;
  assign charge_frames = s3_word.frames;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s1_port <= '0;
      s2_port <= '0;
      s1_link <= '0;
      s2_link <= '0;
      s3_link <= '0;
      s4_link <= '0;
      s3_handle <= '0;
      s3_count <= '0;
      s4_word <= '0;
    end else begin
      s1_valid <= pick_valid;
      s1_port <= pick_port;
      s1_link <= pick_link;
      s2_valid <= s1_valid;
      s2_port <= s1_port;
      s2_link <= s1_link;
      s3_valid <= s2_valid;
      s3_link <= s2_link;
      s3_handle <= s2_head;
      s3_count <= s2_count;
      s4_valid <= s3_valid;
      s4_link <= s3_link;
      s4_word <= s3_word;
    end
  end

  assign stage_valid = {s4_valid, s3_valid, s2_valid, s1_valid};
  assign stage_link[0] = s1_link;
  assign stage_link[1] = s2_link;
  assign stage_link[2] = s3_link;
  assign stage_link[3] = s4_link;

  // Output buffers: the output register plus a FIFO of seven
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic out_valid;
    logic out_new;
    grant_word_t out_word;
    grant_word_t fifo_word [FIFO_DEPTH];
    logic [2:0] write_pointer;
    logic [2:0] read_pointer;
    logic [2:0] fifo_count;
    logic incoming;
    logic fifo_empty;
    logic load;
    logic pop;
    logic push;
    grant_word_t fifo_head;

    always_comb begin
      fifo_head = '0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (read_pointer == 3'(entry)) begin
          fifo_head = fifo_word[entry];
        end
      end
    end

    assign incoming = s4_valid & (s4_link == 2'(link));
    assign fifo_empty = (fifo_count == 3'd0);
    assign load = !out_valid | gnt_ready[link];
    assign pop = load & !fifo_empty;
    assign push = incoming & !(load & fifo_empty);

    always_ff @(posedge clk) begin
      if (rst) begin
        out_valid <= 1'b0;
        out_new <= 1'b0;
        out_word <= '0;
      end else if (load) begin
        out_valid <= !fifo_empty | incoming;
        out_new <= !fifo_empty | incoming;
        if (!fifo_empty | incoming) begin
          out_word <= fifo_empty ? s4_word : fifo_head;
        end
      end else begin
        out_new <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fifo_count <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
        end
        fifo_count <= fifo_count + 3'(push) - 3'(pop);
      end
    end

    for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      grant_word_t stored;

      txs_clock_gate u_gate (
        .clk (clk),
        .enable ((push & (write_pointer == 3'(entry))) | rst),
        .scan_enable (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (rst) begin
          stored <= '0;
        end else begin
          stored <= s4_word;
        end
      end

      assign fifo_word[entry] = stored;
    end

    assign buffer_used[link] = 4'(out_valid) + 4'(fifo_count);
    assign free_valid[link] = out_valid & out_new & out_word.last;
    assign free_handle[link] = out_word.handle;
    assign gnt_valid[link] = out_valid;
    assign gnt_data[64 * link +: 64] = out_word;
  end

endmodule
