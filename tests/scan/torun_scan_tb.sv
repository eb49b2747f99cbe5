`timescale 1ns/1ps

module torun_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int LIMIT = 8192;
  localparam int ONE_AT = 8;

  logic         clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] union_data;
  logic [31:0]  cfg_rdata;
  logic         union_valid;
  logic         vertex_ready;
  logic         cfg_ack;

  // both clocks from one 10 ns source, as in scan shift
  torun_pbe dut (
    .clk          (clk),
    .cfg_clk      (clk),
    .rst_n        (1'b0),
    .cfg_rst_n    (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .vertex_valid (1'b0),
    .vertex_data  ('0),
    .vertex_ready (vertex_ready),
    .union_valid  (union_valid),
    .union_data   (union_data),
    .union_ready  (1'b1),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     ('0),
    .cfg_wdata    ('0),
    .cfg_rdata    (cfg_rdata),
    .cfg_ack      (cfg_ack)
  );

  int unsigned length [CHAINS];
  bit          pattern [CHAINS][LIMIT];
  int unsigned checked [CHAINS];
  int unsigned wrong [CHAINS];
  int          first_wrong [CHAINS];
  int unsigned longest;
  int unsigned shifts;
  int          failures;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] == 0) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = longest + EXTRA;
    if (shifts > LIMIT) begin
      $display("SCAN FAIL chain of %0d registers is longer than the testbench allows", longest);
      $fatal(1);
    end

    // a lone one, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int unsigned bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = bit_index < 2 * ONE_AT ? bit_index == ONE_AT : 1'($urandom);
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // each shift: drive at the falling edge, clock, and sample just before the next falling edge
    for (int unsigned shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #5 clk = 1'b1;
      #4.9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 >= length[chain]) begin
          logic expected;
          expected = pattern[chain][shift + 1 - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = shift;
            end
          end
        end
      end
      #0.1 clk = 1'b0;
    end

    failures = 0;
    $display("chain  length  inverted  bits checked  wrong  first wrong shift");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8s  %12d  %5d  %17s", chain, length[chain], length[chain][0] ? "yes" : "no",
               checked[chain], wrong[chain], first_wrong[chain] < 0 ? "-" : $sformatf("%0d", first_wrong[chain]));
      if (wrong[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
