module torun_sram_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        access_next,

  input  logic        load_enable,
  input  logic [7:0]  load_address,
  input  logic [63:0] load_wdata,

  input  logic        sort_enable,
  input  logic        sort_write,
  input  logic [7:0]  sort_address,
  input  logic [63:0] sort_wdata,

  input  logic        read_enable,
  input  logic [7:0]  read_address,

  output logic [63:0] rdata
);

  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [63:0] wdata;

  // one owner a cycle, so an and-or select is enough
  assign enable = load_enable || sort_enable || read_enable;
  assign write = load_enable || (sort_enable && sort_write);
  assign address = ({8{load_enable}} & load_address) | ({8{sort_enable}} & sort_address) | ({8{read_enable}} & read_address);
  assign wdata = ({64{load_enable}} & load_wdata) | ({64{sort_enable}} & sort_wdata);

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

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // checks start after two cycles of reset, because the state is random before
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // single port
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      assert ($onehot0({load_enable, sort_enable, read_enable}))
        else $error("torun_sram_edge: two accesses in one cycle");
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1] && !scan_en) begin
      gate_open : assert (!enable || gate_enable_q)
        else $error("torun_sram_edge: access while the clock gate is closed");
    end
  end

endmodule
