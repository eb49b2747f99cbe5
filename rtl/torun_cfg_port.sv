module torun_cfg_port (
  input  logic        cfg_clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        req_level,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_level,
  input  logic [31:0] ack_rdata,
  input  logic        core_in_reset
);

  logic        ack_synced;
  logic        core_reset_synced;

  logic        req_q;
  logic        take_ok_q;
  logic        hold_write_q;
  logic [11:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        cfg_ack_q;
  logic [31:0] cfg_rdata_q;

  logic        take;
  logic        done;

  // core crossings
  // both synchronizers leave reset at 1, so that after a port reset nothing is
  // taken until the core is seen out of reset with its acknowledge low
  torun_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  torun_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (cfg_clk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_synced)
  );

  // handshake
  assign take = cfg_req && take_ok_q && !req_q && !ack_synced && !core_reset_synced;
  assign done = req_q && ack_synced && !core_reset_synced;

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (core_reset_synced || done) begin
      req_q <= 1'b0;
    end else if (take) begin
      req_q <= 1'b1;
    end
  end

  // only an acknowledge clears this, so a request dropped by a core reset is taken again
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      take_ok_q <= 1'b1;
    end else if (done) begin
      take_ok_q <= 1'b0;
    end else if (!cfg_req) begin
      take_ok_q <= 1'b1;
    end
  end

  // request holding
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      hold_write_q <= 1'b0;
      hold_addr_q <= '0;
      hold_wdata_q <= '0;
    end else if (take) begin
      hold_write_q <= cfg_write;
      hold_addr_q <= cfg_addr;
      hold_wdata_q <= cfg_wdata;
    end
  end

  // acknowledge
  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_rdata_q <= '0;
    end else begin
      cfg_ack_q <= done;
      cfg_rdata_q <= done && !hold_write_q ? ack_rdata : '0;
    end
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;
  assign req_level = req_q;
  assign req_write = hold_write_q;
  assign req_addr = hold_addr_q;
  assign req_wdata = hold_wdata_q;

endmodule
