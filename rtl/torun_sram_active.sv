module torun_sram_active (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         access_next,

  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [255:0] read_data,

  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [255:0] write_data
);

  // clock gate, opened in the cycles that access the macro
  // The enable is registered from the access of the next cycle, because the gate sits ahead of the macro in the
  // clock tree. Scan shift stops the clock, so the chains never write the macro.
  logic gate_enable_q;
  logic macro_clk;

  always_ff @(posedge clk) begin
    gate_enable_q <= access_next;
  end

  torun_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable_q && !scan_en),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_address : read_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // checks start after two cycles of reset, because the state is random before
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_seen = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      single_access : assert (!(read_enable && write_enable))
        else $error("active-list macro asked to read and write in one cycle");
      gate_open : assert (scan_en || !(read_enable || write_enable) || gate_enable_q)
        else $error("active-list macro accessed while its clock gate is closed");
    end
  end

endmodule
