`timescale 1ns / 100fs

module torun_resetx_tb;

  localparam real CLK_HIGH_NS = 0.4348;
  localparam real CLK_LOW_NS = 0.4347;
  localparam real CFG_HALF_NS = 10.0;
  localparam real CORE_RESET_NS = 100.0;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 500;
  localparam int TILE_TIMEOUT_CYCLES = 4000;
  localparam int TAIL_CYCLES = 200;
  localparam int ACK_TIMEOUT_CYCLES = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         vertex_valid = 1'b0;
  logic         vertex_ready;
  logic [127:0] vertex_data = '0;
  logic         union_valid;
  logic         union_ready = 1'b1;
  logic [127:0] union_data;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks, the register port's edges well away from the core's
  initial forever begin
    #CLK_LOW_NS clk = 1'b1;
    #CLK_HIGH_NS clk = 1'b0;
  end

  initial begin
    #3.3;
    forever #CFG_HALF_NS cfg_clk = ~cfg_clk;
  end

  // output checks
  logic checking = 1'b0;
  int   unknown_count = 0;
  int   checked_cycles = 0;

  function automatic void check_known(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) $error("%s is %h at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("vertex_ready", 128'(vertex_ready));
      check_known("union_valid", 128'(union_valid));
      check_known("union_data", union_data);
      check_known("cfg_ack", 128'(cfg_ack));
      check_known("cfg_rdata", 128'(cfg_rdata));
      check_known("scan_out", 128'(scan_out));
      if (unknown_count > 0) begin
        $display("RESETX FAIL");
        $finish;
      end
    end
  end

  // union records
  int segments = 0;
  int tiles_done = 0;

  always @(posedge clk) begin
    if (checking && union_valid === 1'b1 && union_ready) begin
      for (int slot = 0; slot < 2; slot++) begin
        case (union_data[slot * 64 + 62 +: 2])
          2'd1: segments++;
          2'd2: begin
            tiles_done++;
            $display("end-of-tile record %h: %0d edges, %0d segments", union_data[slot * 64 +: 64],
                     union_data[slot * 64 +: 12], union_data[slot * 64 + 16 +: 16]);
          end
          default: ;
        endcase
      end
    end
  end

  // one rectangle, counter-clockwise, then the end of the tile
  function automatic logic [63:0] slot_of(logic [1:0] kind, int x, int y);
    return {kind, 36'd0, 10'(y), 16'(x)};
  endfunction

  logic [127:0] tile [3];

  initial begin
    tile[0] = {slot_of(2'd1, 200, 10), slot_of(2'd1, 100, 10)};
    tile[1] = {slot_of(2'd2, 100, 20), slot_of(2'd1, 200, 20)};
    tile[2] = {64'd0, slot_of(2'd3, 0, 0)};
  end

  task automatic send_tile();
    int wait_cycles;
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge clk);
      vertex_valid = 1'b1;
      vertex_data = tile[beat];
      wait_cycles = 0;
      do begin
        @(posedge clk);
        wait_cycles++;
      end while (vertex_ready !== 1'b1 && wait_cycles < TILE_TIMEOUT_CYCLES);
      if (vertex_ready !== 1'b1) begin
        $error("vertex beat %0d not taken within %0d cycles", beat, TILE_TIMEOUT_CYCLES);
        $finish;
      end
    end
    @(negedge clk);
    vertex_valid = 1'b0;
    vertex_data = '0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int wait_cycles;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    wait_cycles = 0;
    do begin
      @(posedge cfg_clk);
      wait_cycles++;
    end while (cfg_ack !== 1'b1 && wait_cycles < ACK_TIMEOUT_CYCLES);
    if (cfg_ack !== 1'b1) begin
      $error("no cfg_ack for the read of %h within %0d cfg_clk cycles", address, ACK_TIMEOUT_CYCLES);
      $finish;
    end
    data = cfg_rdata;
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  // a run that waits on an unknown handshake must still end
  initial begin
    #50000.0;
    $display("RESETX FAIL: no end after 50 us");
    $finish;
  end

  // a run with one reset left out must fail, which shows that the check can
  logic skip_core_reset;
  logic skip_port_reset;
  real  core_release_ns;
  real  port_release_ns;
  logic [31:0] id;

  // the design's assertions hold only from a reset on, so they wait for it rather than fire on the unknown start
  initial begin
    $assertoff(0, dut);
    skip_core_reset = $test$plusargs("skip_core_reset");
    skip_port_reset = $test$plusargs("skip_port_reset");

    // both resets together at their minimum lengths
    repeat (2) @(negedge cfg_clk);
    if (!skip_core_reset) rst_n = 1'b0;
    if (!skip_port_reset) cfg_rst_n = 1'b0;
    fork
      begin
        #CORE_RESET_NS rst_n = 1'b1;
        core_release_ns = $realtime;
      end
      begin
        repeat (PORT_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        port_release_ns = $realtime;
      end
    join
    $display("core reset released at %0.3f ns, port reset at %0.3f ns", core_release_ns, port_release_ns);

    // past both synchronizers and the output registers
    repeat (3) @(posedge cfg_clk);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    if (!skip_core_reset && !skip_port_reset) $asserton(0, dut);
    repeat (IDLE_CYCLES) @(posedge clk);

    read_register(12'h000, id);
    $display("ID reads %h", id);

    send_tile();
    fork
      wait (tiles_done == 1);
      repeat (TILE_TIMEOUT_CYCLES) @(posedge clk);
    join_any
    disable fork;
    if (tiles_done != 1) begin
      $error("no end-of-tile record within %0d cycles", TILE_TIMEOUT_CYCLES);
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    $display("%0d cycles checked, %0d segments, %0d unknown samples", checked_cycles, segments, unknown_count);
    if (unknown_count == 0 && tiles_done == 1) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL");
    end
    $finish;
  end

endmodule
