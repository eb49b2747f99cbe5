`timescale 1ns/1ps

module lockstep_tb;

  localparam int MaxBeats = 16384;
  localparam int AckTimeout = 40;

  real period_ns = 0.8;
  int unsigned seed = 1;
  longint unsigned run_cycles = 250000;
  int unsigned mismatch_limit = 10;

  // shared inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vertex_valid = 1'b0;
  logic [127:0] vertex_data = '0;
  logic union_ready = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // outputs of both designs
  logic gated_vertex_ready;
  logic gated_union_valid;
  logic [127:0] gated_union_data;
  logic gated_cfg_ack;
  logic [31:0] gated_cfg_rdata;
  logic [15:0] gated_scan_out;
  logic open_vertex_ready;
  logic open_union_valid;
  logic [127:0] open_union_data;
  logic open_cfg_ack;
  logic [31:0] open_cfg_rdata;
  logic [15:0] open_scan_out;

  torun_pbe gated_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .vertex_valid (vertex_valid),
    .vertex_ready (gated_vertex_ready),
    .vertex_data  (vertex_data),
    .union_valid  (gated_union_valid),
    .union_ready  (union_ready),
    .union_data   (gated_union_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (gated_cfg_ack),
    .cfg_rdata    (gated_cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (gated_scan_out)
  );

  torun_pbe_open open_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .vertex_valid (vertex_valid),
    .vertex_ready (open_vertex_ready),
    .vertex_data  (vertex_data),
    .union_valid  (open_union_valid),
    .union_ready  (union_ready),
    .union_data   (open_union_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (open_cfg_ack),
    .cfg_rdata    (open_cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (open_scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the register clock drifts through every phase of the core clock
  initial begin
    #7.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #10.0;
    end
  end

  // comparison
  longint unsigned cycle = 0;
  longint unsigned compared = 0;
  longint unsigned beats_in = 0;
  longint unsigned beats_out = 0;
  longint unsigned acks = 0;
  longint unsigned core_resets = 0;
  longint unsigned port_resets = 0;
  int unsigned mismatches = 0;

  function automatic void compare(input string clock_name);
    string differ;
    differ = "";
    if (gated_vertex_ready !== open_vertex_ready) differ = {differ, " vertex_ready"};
    if (gated_union_valid !== open_union_valid) differ = {differ, " union_valid"};
    if (gated_union_data !== open_union_data) differ = {differ, " union_data"};
    if (gated_cfg_ack !== open_cfg_ack) differ = {differ, " cfg_ack"};
    if (gated_cfg_rdata !== open_cfg_rdata) differ = {differ, " cfg_rdata"};
    if (gated_scan_out !== open_scan_out) differ = {differ, " scan_out"};
    if (differ != "") begin
      mismatches++;
      if (mismatches <= mismatch_limit) begin
        $display("LOCKSTEP MISMATCH at %s fall, clk cycle %0d, %0.3f ns:%s", clock_name, cycle, $realtime, differ);
        $display("  gated vertex_ready %b union_valid %b union_data %032h cfg_ack %b cfg_rdata %08h scan_out %04h",
                 gated_vertex_ready, gated_union_valid, gated_union_data, gated_cfg_ack, gated_cfg_rdata, gated_scan_out);
        $display("  open  vertex_ready %b union_valid %b union_data %032h cfg_ack %b cfg_rdata %08h scan_out %04h",
                 open_vertex_ready, open_union_valid, open_union_data, open_cfg_ack, open_cfg_rdata, open_scan_out);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (vertex_valid && gated_vertex_ready) beats_in <= beats_in + 1;
    if (gated_union_valid && union_ready) beats_out <= beats_out + 1;
  end

  always @(negedge clk) begin
    compare("clk");
    compared++;
  end

  always @(negedge cfg_clk) begin
    compare("cfg_clk");
    if (gated_cfg_ack) acks++;
  end

  // vertex source
  logic [127:0] beats [MaxBeats];
  int beat_count = 0;
  int position = 0;
  int gap_percent = 20;
  int ready_percent = 70;

  task automatic load_case(input string name);
    int file;
    string line;
    logic [127:0] beat;
    file = $fopen({"tests/cases/", name, ".in.hex"}, "r");
    if (file == 0) begin
      $error("LOCKSTEP FAIL cannot open case %s", name);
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

  function automatic logic [63:0] random_slot(input logic [1:0] kind, input int span);
    logic [63:0] slot;
    slot = '0;
    slot[63:62] = kind;
    slot[25:16] = 10'($urandom_range(0, span));
    slot[15:0] = 16'($urandom_range(0, 64 * span));
    return slot;
  endfunction

  // a tile of random polygons, some degenerate, on a small window of scanlines
  task automatic add_random_tile();
    int slots;
    int span;
    logic [63:0] slot [2];
    int fill;
    slots = $urandom_range(2, 60);
    span = $urandom_range(1, 300);
    fill = 0;
    for (int i = 0; i < slots && beat_count < MaxBeats - 2; i++) begin
      case ($urandom_range(0, 9))
        0: slot[fill] = '0;
        1, 2: slot[fill] = random_slot(2'd2, span);
        default: slot[fill] = random_slot(2'd1, span);
      endcase
      fill++;
      if (fill == 2) begin
        beats[beat_count] = {slot[1], slot[0]};
        beat_count++;
        fill = 0;
      end
    end
    slot[fill] = {2'd3, 62'd0};
    if (fill == 0) slot[1] = '0;
    beats[beat_count] = {slot[1], slot[0]};
    beat_count++;
  endtask

  bit taken = 1'b0;

  always @(posedge clk) begin
    taken <= vertex_valid && gated_vertex_ready;
    if (vertex_valid && gated_vertex_ready) begin
      position <= position + 1;
    end
  end

  // inputs change in mid-cycle, and a beat stays offered until it is taken
  always @(negedge clk) begin
    if (!vertex_valid || taken) begin
      vertex_valid = position < beat_count && $urandom_range(0, 99) >= gap_percent;
      vertex_data = vertex_valid ? beats[position] : 128'($urandom) << 96;
    end
    if ($urandom_range(0, 999) < 5) ready_percent = $urandom_range(0, 100);
    union_ready = $urandom_range(0, 99) < ready_percent;
    scan_in = 16'($urandom);
  end

  // register port
  task automatic register_access();
    logic [11:0] address;
    int waited;
    case ($urandom_range(0, 9))
      0: address = 12'($urandom);
      default: address = 12'(4 * $urandom_range(0, 11));
    endcase
    cfg_addr = address;
    cfg_write = $urandom_range(0, 2) == 0;
    cfg_wdata = $urandom;
    // keep the engine enabled most of the time, so the stream keeps moving
    if (cfg_write && address[11:2] == 10'd1) cfg_wdata[0] = $urandom_range(0, 7) != 0;
    cfg_req = 1'b1;
    waited = 0;
    while (!gated_cfg_ack && waited < AckTimeout && rst_n && cfg_rst_n) begin
      @(posedge cfg_clk);
      #1.0;
      waited++;
    end
    cfg_req = 1'b0;
    @(posedge cfg_clk);
    #1.0;
  endtask

  initial begin : register_driver
    @(posedge cfg_rst_n);
    forever begin
      @(posedge cfg_clk);
      #1.0;
      if ($urandom_range(0, 3) == 0 && rst_n && cfg_rst_n) begin
        register_access();
      end
    end
  end

  // resets of each domain, alone and together, at the minimum lengths and longer
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    #(100.0 + $urandom_range(0, 200));
    @(negedge clk);
    rst_n = 1'b1;
    core_resets++;
  endtask

  task automatic port_reset();
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat ($urandom_range(4, 8)) @(posedge cfg_clk);
    #3.0;
    cfg_rst_n = 1'b1;
    port_resets++;
  endtask

  initial begin : main
    longint unsigned next_reset;
    string cases [6] = '{"random1", "random2", "random3", "random4", "directed", "contract_active"};
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("cycles=%d", run_cycles)) ;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    void'($urandom(seed));
    gap_percent = $urandom_range(0, 40);

    // stimulus of this seed
    while (beat_count < MaxBeats - 2048) begin
      if ($urandom_range(0, 2) == 0) begin
        load_case(cases[$urandom_range(0, 5)]);
      end else begin
        add_random_tile();
      end
    end
    $display("LOCKSTEP seed %0d: %0d beats, gap %0d%%", seed, beat_count, gap_percent);

    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #150.0;
    cfg_rst_n = 1'b1;
    #7.0;
    rst_n = 1'b1;

    next_reset = cycle + 20000 + $urandom_range(0, 40000);
    while (cycle < run_cycles && mismatches == 0) begin
      @(posedge clk);
      if (cycle >= next_reset) begin
        case ($urandom_range(0, 2))
          0: core_reset();
          1: port_reset();
          default: fork
            core_reset();
            port_reset();
          join
        endcase
        next_reset = cycle + 20000 + $urandom_range(0, 60000);
      end
    end
    repeat (2) @(posedge clk);

    $display("LOCKSTEP seed %0d: %0d clk cycles compared, %0d beats in, %0d beats out, %0d register accesses, %0d core and %0d port resets",
             seed, compared, beats_in, beats_out, acks, core_resets, port_resets);
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
