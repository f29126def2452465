// APB slave in the pclk domain. Each access is handed to the core by a
// four-phase request and acknowledge, with the address and data held in a
// register bank while the request is high. The core's reset reaches this side
// through its own synchronizer, so an access started or caught by a core reset
// ends with pslverr.
module txs_apb (
  input  logic pclk,
  input  logic presetn,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic request,
  output logic request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic acknowledge,
  input  logic [31:0] response_data,
  input  logic response_error
);

  // Resets and synchronizers
  logic prst;
  logic core_in_reset;
  logic acknowledged;

  txs_reset_sync u_reset_sync (
    .clk (pclk),
    .rst_n (presetn),
    .scan_mode (scan_mode),
    .rst (prst)
  );

  txs_reset_sync u_core_reset_sync (
    .clk (pclk),
    .rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst (core_in_reset)
  );

  txs_sync u_acknowledge_sync (
    .clk (pclk),
    .rst (prst),
    .d (acknowledge),
    .q (acknowledged)
  );

  // Pin registers
  logic select;
  logic enable;
  logic write;
  logic [11:0] address;
  logic [31:0] write_data;

  always_ff @(posedge pclk) begin
    if (prst) begin
      select <= 1'b0;
      enable <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      select <= apb_psel;
      enable <= apb_penable;
      write <= apb_pwrite;
      address <= apb_paddr;
      write_data <= apb_pwdata;
    end
  end

  // The pin registers show an access phase for two cycles after pready, so
  // an answered access is ignored until penable falls.
  logic served;
  logic access;
  logic launch;
  logic refuse;
  logic finish;
  logic abort;
  logic respond;

  assign access = select & enable & !served & !apb_pready;
  assign refuse = access & !request & core_in_reset;
  assign launch = access & !request & !core_in_reset & !acknowledged;
  assign abort = request & core_in_reset;
  assign finish = request & !core_in_reset & acknowledged;
  assign respond = refuse | abort | finish;

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
      served <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      request <= launch | (request & !respond);
      served <= respond | (served & select & enable);
      apb_pready <= respond;
      apb_pslverr <= refuse | abort | (finish & response_error);
    end
  end

  // Request bank, held while the request is high
  logic request_clk;

  txs_clock_gate u_request_gate (
    .clk (pclk),
    .enable (launch | prst),
    .scan_enable (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (prst) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= write;
      request_address <= address;
      request_data <= write_data;
    end
  end

  // Read data
  logic response_clk;

  txs_clock_gate u_response_gate (
    .clk (pclk),
    .enable (respond | prst),
    .scan_enable (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (prst) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= finish & !response_error ? response_data : '0;
    end
  end

endmodule
