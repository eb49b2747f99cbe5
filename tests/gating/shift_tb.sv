`timescale 1ns/1ps

module shift_tb;

  localparam int MaxBeats = 8192;
  localparam int Windows = 4;
  localparam int ShiftCycles = 200;

  string case_name = "random2";
  real period_ns = 0.8;
  int unsigned seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vertex_valid = 1'b0;
  logic vertex_ready;
  logic [127:0] vertex_data = '0;
  logic union_valid;
  logic union_ready = 1'b1;
  logic [127:0] union_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  torun_pbe dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vertex_valid (vertex_valid),
    .vertex_ready (vertex_ready),
    .vertex_data  (vertex_data),
    .union_valid  (union_valid),
    .union_ready  (union_ready),
    .union_data   (union_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'h000),
    .cfg_wdata    (32'h0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #7.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #10.0;
    end
  end

  // vertex stream
  logic [127:0] beats [MaxBeats];
  int beat_count = 0;
  int position = 0;

  always @(posedge clk) begin
    if (vertex_valid && vertex_ready) begin
      position <= position + 1;
    end
  end

  always @(negedge clk) begin
    vertex_valid = rst_n && position < beat_count;
    vertex_data = position < beat_count ? beats[position] : '0;
    if (scan_en) begin
      scan_in = 16'($urandom);
    end
  end

  task automatic load_case(input string path);
    int file;
    string line;
    logic [127:0] beat;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SHIFT FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(file) && beat_count < MaxBeats) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 0 && line.substr(0, 1) != "//" && $sscanf(line, "%h", beat) == 1) begin
        beats[beat_count] = beat;
        beat_count++;
      end
    end
    $fclose(file);
  endtask

  // shift windows
  int window = 0;
  longint unsigned cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  task automatic shift_window(input int cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    scan_en = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    #(period_ns / 4.0);
    scan_en = 1'b0;
    window++;
  endtask

  initial begin
    int start [Windows];
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
    load_case({"tests/cases/", case_name, ".in.hex"});
    $display("SHIFT case %s: %0d beats", case_name, beat_count);

    // windows spread over loading and sweeping
    start[0] = 10;
    start[1] = 300;
    start[2] = 800 + $urandom_range(0, 400);
    start[3] = 2000 + $urandom_range(0, 2000);

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #150.0;
    cfg_rst_n = 1'b1;
    #7.0;
    rst_n = 1'b1;

    for (int i = 0; i < Windows; i++) begin
      while (cycle < longint'(start[i])) @(posedge clk);
      shift_window(ShiftCycles);
    end

    // the engine state is lost in shift, so a reset follows as on the tester
    repeat (20) @(posedge clk);
    rst_n = 1'b0;
    #150.0;
    rst_n = 1'b1;
    repeat (50) @(posedge clk);
    $display("SHIFT DONE %0d windows of %0d cycles", window, ShiftCycles);
    $finish;
  end

endmodule
