module memory_shift_watch #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input logic            clk,
  input logic            scan_en,
  input logic            ce_in,
  input logic            we_in,
  input logic [BITS-1:0] memory [WORDS]
);

  logic [BITS-1:0] saved [WORDS];
  int unsigned windows = 0;
  int unsigned changed_words = 0;
  int unsigned shift_rises = 0;
  int unsigned shift_accesses = 0;
  int unsigned shift_writes = 0;

  always @(posedge scan_en) begin
    saved = memory;
  end

  always @(negedge scan_en) begin
    int changed;
    changed = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (memory[i] !== saved[i]) changed++;
    end
    windows++;
    changed_words += changed;
    if (changed != 0) begin
      $error("SHIFT FAIL %m: %0d words changed in shift window %0d", changed, windows);
    end
  end

  always @(posedge clk) begin
    if (scan_en) begin
      shift_rises++;
    end
  end

  // accesses that the idle logic still requests in shift, which the closed gate must drop
  always @(posedge torun_pbe.clk) begin
    if (scan_en && ce_in) begin
      shift_accesses++;
      if (we_in) shift_writes++;
    end
  end

  final begin
    $display("SHIFT MACRO %m windows %0d rises %0d accesses %0d writes %0d changed_words %0d",
             windows, shift_rises, shift_accesses, shift_writes, changed_words);
  end

endmodule

bind fakeram_256x64 memory_shift_watch #(.WORDS(256), .BITS(64)) u_shift_watch (
  .clk     (clk),
  .scan_en (torun_pbe.scan_en),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .memory  (mem)
);

bind fakeram7_64x256 memory_shift_watch #(.WORDS(64), .BITS(256)) u_shift_watch (
  .clk     (clk),
  .scan_en (torun_pbe.scan_en),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .memory  (memory)
);
