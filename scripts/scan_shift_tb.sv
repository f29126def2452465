// Scan shift through every chain of the stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [95:0] enq_data = '0;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [31:0] evt_data = '0;
  logic [3:0] crd_return = '0;
  logic [3:0] gnt_valid;
  logic [3:0] gnt_ready = '0;
  logic [255:0] gnt_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  siljan_txs dut (.*);

  // both clocks from the tester, in phase
  always #(HALF_PERIOD) clk = !clk;
  always #(HALF_PERIOD) pclk = !pclk;

  int length [CHAINS];
  bit inverting [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverting%0d=%%d", chain), inverting[chain])) begin
        $fatal(1, "chain %0d: length or inversion not given", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // One random bit a cycle goes into each chain at the falling edge; the bit that comes out
  // there must be the one shifted in as many cycles ago as the chain is long.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #1;
    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = sent[chain][cycle - length[chain]] ^ inverting[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 3) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            wrong[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < 64) begin
        $error("chain %0d does not shift", chain);
      end
    end
    $finish;
  end

endmodule
