// Buffer-to-buffer credit of the four links and the link masks for the next
// pick. Each mask is computed twice, as if this cycle's pick went to the link
// and as if it did not, so the scheduler only selects one of the two. A write
// of LINK_CREDIT loads the counter and enables the link, or disables it when
// its disable bit is set; the masks take the enable's next state, so that a
// disabling write lets no pick through in the cycle after it.
module txs_credit
  import txs_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [LINKS-1:0] crd_return,
  input  logic credit_write,
  input  logic [1:0] credit_write_link,
  input  logic [15:0] credit_write_value,
  input  logic credit_write_disable,
  input  logic charge_valid,
  input  logic [1:0] charge_link,
  input  logic [5:0] charge_frames,
  input  logic [3:0] stage_valid,
  input  logic [1:0] stage_link [4],
  input  logic [3:0] buffer_used [LINKS],
  output logic [LINKS-1:0] link_ok_if_picked,
  output logic [LINKS-1:0] link_ok_if_idle,
  output logic [15:0] credit [LINKS],
  output logic [LINKS-1:0] enabled
);

  logic [LINKS-1:0] returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= '0;
    end else begin
      returned <= crd_return;
    end
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic [3:0] on_link;
    logic [1:0] uncharged;
    logic [2:0] unbuffered;
    logic load;
    logic enable_next;
    logic signed [17:0] counter_next;
    logic signed [17:0] available;
    logic [4:0] occupied;

    always_comb begin
      for (int stage = 0; stage < 4; stage++) begin
        on_link[stage] = stage_valid[stage] & (stage_link[stage] == 2'(link));
      end
    end

    // Grants that will be picked but not yet charged, and not yet in the
    // buffer, in the next cycle
    assign uncharged = 2'(on_link[0]) + 2'(on_link[1]);
    assign unbuffered = 3'(on_link[0]) + 3'(on_link[1]) + 3'(on_link[2]);

    assign load = credit_write & (credit_write_link == 2'(link));
    assign enable_next = load ? !credit_write_disable : enabled[link];

    always_comb begin
      counter_next = signed'({{2{credit[link][15]}}, credit[link]});
      if (enabled[link] & returned[link]) begin
        counter_next = counter_next + 18'sd1;
      end
      if (charge_valid & (charge_link == 2'(link))) begin
        counter_next = counter_next - signed'({12'd0, charge_frames});
      end
      if (load) begin
        counter_next = signed'({{2{credit_write_value[15]}}, credit_write_value});
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        credit[link] <= '0;
        enabled[link] <= 1'b0;
      end else begin
        credit[link] <= counter_next[15:0];
        enabled[link] <= enable_next;
      end
    end

    // The buffer count ignores this cycle's pop, which costs at most one
    // cycle of room and keeps gnt_ready out of the mask.
    assign available = counter_next - signed'({16'd0, uncharged});
    assign occupied = 5'(buffer_used[link]) + 5'(on_link[3]) + 5'(unbuffered);

    assign link_ok_if_idle[link] = enable_next & (available > 18'sd0) & (occupied + 5'd1 <= 5'(OUT_DEPTH));
    assign link_ok_if_picked[link] = enable_next & (available > 18'sd1) & (occupied + 5'd2 <= 5'(OUT_DEPTH));
  end

endmodule
