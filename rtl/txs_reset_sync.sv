// Reset synchronizer: active-low pin in, active-high synchronous reset out
module txs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic first;
  logic second;

  // Plain flops: the kit's scan flops have no asynchronous reset, so the
  // reset is sampled and used synchronously everywhere behind this.
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  // Scan mode takes the reset straight from the pin
  assign rst = scan_mode ? !rst_n : !second;

endmodule
