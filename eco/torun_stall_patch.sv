// The stall counter of the patched register file, with its clear and read strobe decoded from the
// registers that the routed release already holds. Register outputs enter as the scan flops' QN, and the
// output valid register stands for union_valid, which is that register while the core is out of reset.
module torun_stall_patch (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        valid_n,
  input  logic        union_ready,
  input  logic        req_synced_n,
  input  logic        seen_low_n,
  input  logic        ack_n,
  input  logic        write_n,
  input  logic [11:2] addr_n,
  input  logic        wdata_clear_n,
  output logic [31:0] read_data
);

  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h00A;

  logic       access;
  logic [9:0] word_addr;
  logic       counter_clear;
  logic       stall_read;

  // access decode, as the register file has it
  assign word_addr = ~addr_n;
  assign access = !req_synced_n && !seen_low_n && ack_n;
  assign counter_clear = access && !write_n && word_addr == ADDR_CONTROL && !wdata_clear_n;
  assign stall_read = core_rst_n && access && write_n && word_addr == ADDR_STALL_CYCLES;

  torun_stall_counter u_stall_counter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .union_valid (!valid_n),
    .union_ready (union_ready),
    .clear       (counter_clear),
    .read        (stall_read),
    .read_data   (read_data)
  );

endmodule
