`timescale 1ps / 10fs

module cfg_port_tb;

  localparam int unsigned LANES = 8;
  localparam realtime CLK_HALF = 434.75;
  localparam realtime CFG_HALF = 10000.0;
  localparam realtime CORE_RESET_MIN = 100000.0;
  localparam int unsigned CFG_RESET_MIN = 4;
  localparam int unsigned TRANSFER_CLK_CYCLES = 170;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_TILES = 12'h00C;
  localparam logic [11:0] ADDR_LAST_EDGES = 12'h010;
  localparam logic [11:0] ADDR_LAST_RECORDS = 12'h014;
  localparam logic [11:0] ADDR_PEAK_ACTIVE = 12'h018;
  localparam logic [11:0] ADDR_EDGES_MOVED = 12'h01C;
  localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_SCRATCH = 12'h024;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic raw_rst_n = 1'b0;
  logic raw_cfg_rst_n = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        tile_done = 1'b0;
  logic [63:0] tile_record = '0;
  logic [9:0]  peak_active = '0;
  logic [3:0]  moved = '0;
  logic        sweep_cycle = 1'b0;
  logic        sweep_busy = 1'b0;
  logic        fe_busy = 1'b0;

  logic        rst_n;
  logic        cfg_rst_n;
  logic        req_level;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        core_in_reset;
  logic        ctrl_enable;

  int errors = 0;
  int acks = 0;
  bit started = 1'b0;
  bit core_reset_seen = 1'b0;
  bit ack_before_core_release = 1'b0;
  logic        issued_write = 1'b0;
  logic [11:0] issued_addr = '0;
  logic [31:0] issued_wdata = '0;
  bit core_reset_window = 1'b0;
  bit cfg_reset_window = 1'b0;

  // design under test, wired as at the top level
  torun_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (rst_n)
  );

  torun_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .raw_rst_n (raw_cfg_rst_n),
    .rst_n     (cfg_rst_n)
  );

  torun_cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .rst_n         (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .req_level     (req_level),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata),
    .core_in_reset (core_in_reset)
  );

  torun_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_level     (req_level),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_level     (ack_level),
    .ack_rdata     (ack_rdata),
    .core_in_reset (core_in_reset),
    .ctrl_enable   (ctrl_enable),
    .tile_done     (tile_done),
    .tile_record   (tile_record),
    .peak_active   (peak_active),
    .moved         (moved),
    .sweep_cycle   (sweep_cycle),
    .sweep_busy    (sweep_busy),
    .fe_busy       (fe_busy)
  );

  // clocks
  always #(CLK_HALF) clk = !clk;

  initial begin
    int unsigned phase;
    if (!$value$plusargs("phase=%d", phase)) phase = 7000;
    #(phase % 20000);
    forever #(CFG_HALF) cfg_clk = !cfg_clk;
  end

  // acknowledge monitor
  // An acknowledge may still leave in the first cfg_clk cycles after a reset
  // pin falls, before the reset has crossed, so each window opens late. For
  // the core reset that is three cfg_clk cycles after the core-in-reset flag
  // rises, and the flag rises three clk cycles after the pin falls.
  always @(posedge cfg_clk) begin
    if (cfg_ack) begin
      acks++;
      ack_before_core_release = !core_reset_seen || !raw_rst_n;
      if (core_reset_window) begin
        fail("cfg_ack while the core is in reset");
      end
      if (cfg_reset_window) begin
        fail("cfg_ack while the port is in reset");
      end
    end
  end

  // every access that the core performs is the one the requester holds
  always @(posedge clk) begin
    if (u_registers.access && rst_n && started) begin
      if (req_write !== issued_write || req_addr !== issued_addr || (req_write && req_wdata !== issued_wdata)) begin
        fail($sformatf("core performed %0d %03h %08h, requested %0d %03h %08h (raw %b sync %b)", req_write, req_addr, req_wdata,
                       issued_write, issued_addr, issued_wdata, raw_rst_n, rst_n));
      end
    end
  end

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR %t %s", $realtime, message);
    end
    errors++;
  endtask

  task automatic cfg_cycles(input int unsigned count);
    repeat (count) @(posedge cfg_clk);
    #1000;
  endtask

  task automatic clk_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
    #100;
  endtask

  // one access, held until acknowledged
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input int unsigned timeout = 400);
    int unsigned waited = 0;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    rdata = 'x;
    issued_write = write;
    issued_addr = addr;
    issued_wdata = wdata;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        rdata = cfg_rdata;
        break;
      end
      waited++;
      if (waited == timeout) begin
        fail($sformatf("no cfg_ack for address %03h", addr));
        break;
      end
    end
    #1000;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    @(posedge cfg_clk);
    #1000;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, rdata);
    if (rdata !== 32'd0) begin
      fail($sformatf("write to %03h returned cfg_rdata %08h", addr, rdata));
    end
  endtask

  task automatic check_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    access(1'b0, addr, '0, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, expected));
    end
  endtask

  task automatic check_reset_values();
    check_reg(ADDR_ID, 32'h5042_0000 | LANES);
    check_reg(ADDR_CONTROL, 32'h0000_0001);
    check_reg(ADDR_STATUS, 32'h0);
    check_reg(ADDR_TILES, 32'h0);
    check_reg(ADDR_LAST_EDGES, 32'h0);
    check_reg(ADDR_LAST_RECORDS, 32'h0);
    check_reg(ADDR_PEAK_ACTIVE, 32'h0);
    check_reg(ADDR_EDGES_MOVED, 32'h0);
    check_reg(ADDR_SWEEP_CYCLES, 32'h0);
    check_reg(ADDR_SCRATCH, 32'h0);
  endtask

  // raw reset pulses at the minimum lengths
  task automatic pulse_core_reset();
    raw_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    fork
      begin
        #(3 * 2 * CFG_HALF + 3 * 2 * CLK_HALF + 1.0);
        core_reset_window = 1'b1;
      end
    join_none
    #(CORE_RESET_MIN);
    raw_rst_n = 1'b1;
    core_reset_window = 1'b0;
  endtask

  task automatic pulse_cfg_reset();
    @(negedge cfg_clk);
    raw_cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    #1000;
    cfg_reset_window = 1'b1;
    repeat (CFG_RESET_MIN - 2) @(negedge cfg_clk);
    raw_cfg_rst_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge cfg_clk);
        #1000;
        cfg_reset_window = 1'b0;
      end
    join_none
  endtask

  task automatic pulse_both_resets();
    fork
      pulse_core_reset();
      begin
        #($urandom_range(60000));
        pulse_cfg_reset();
      end
    join
  endtask

  // reset during one access, at a given clk cycle of the transfer
  // kind: 0 core reset, 1 port reset, 2 both
  task automatic reset_during_access(input int unsigned kind, input bit write,
                                     input int unsigned offset);
    logic [31:0] value;
    logic [31:0] rdata;
    int unsigned acks_before;
    bit core_reset;
    value = $urandom;
    core_reset = kind != 1;
    write_reg(ADDR_SCRATCH, value);
    acks_before = acks;
    core_reset_seen = 1'b0;
    fork
      if (write) begin
        access(1'b1, ADDR_SCRATCH, ~value, rdata);
      end else begin
        access(1'b0, ADDR_SCRATCH, '0, rdata);
      end
      begin
        clk_cycles(offset);
        case (kind)
          0: pulse_core_reset();
          1: pulse_cfg_reset();
          default: pulse_both_resets();
        endcase
      end
    join
    cfg_cycles(4);
    if (acks - acks_before != 1) begin
      fail($sformatf("reset kind %0d at cycle %0d: %0d acknowledges", kind, offset, acks - acks_before));
    end
    if (write) begin
      if (rdata !== 32'd0) begin
        fail($sformatf("reset kind %0d at cycle %0d: write returned %08h", kind, offset, rdata));
      end
      // an acknowledged write is kept, or undone by a core reset that came later
      check_scratch_after_write(core_reset && ack_before_core_release, offset, ~value);
    end else begin
      if (rdata !== (core_reset && !ack_before_core_release ? 32'd0 : value)) begin
        fail($sformatf("reset kind %0d at cycle %0d: read gave %08h, expected %08h", kind, offset, rdata, value));
      end
    end
  endtask

  task automatic check_scratch_after_write(input bit undone, input int unsigned offset,
                                           input logic [31:0] written);
    logic [31:0] rdata;
    access(1'b0, ADDR_SCRATCH, '0, rdata);
    if (rdata !== (undone ? 32'd0 : written)) begin
      fail($sformatf("cycle %0d: SCRATCH holds %08h after the write of %08h", offset, rdata, written));
    end
  endtask

  // access raised in the first cfg_clk cycle after a reset ends
  task automatic access_after_reset(input int unsigned kind);
    logic [31:0] value;
    int unsigned acks_before;
    value = $urandom;
    acks_before = acks;
    fork
      begin
        case (kind)
          0: pulse_core_reset();
          1: pulse_cfg_reset();
          default: pulse_both_resets();
        endcase
      end
    join
    write_reg(ADDR_SCRATCH, value);
    check_reg(ADDR_SCRATCH, value);
    if (acks - acks_before != 2) begin
      fail($sformatf("access after reset kind %0d: %0d acknowledges", kind, acks - acks_before));
    end
  endtask

  // requests that meet in one clk cycle
  task automatic meet_on_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                output logic [31:0] rdata, input int unsigned event_kind);
    fork
      access(write, addr, wdata, rdata);
      begin
        do begin
          @(negedge clk);
        end while (!u_registers.access);
        case (event_kind)
          0: begin
            tile_done = 1'b1;
            tile_record = 64'h2 << 62 | 64'h3000 | 64'h0002_0000 | 64'd5;
            peak_active = 10'd9;
          end
          default: begin
            moved = 4'd8;
            sweep_cycle = 1'b1;
          end
        endcase
        @(negedge clk);
        tile_done = 1'b0;
        moved = 4'd0;
        sweep_cycle = 1'b0;
      end
    join
  endtask

  task automatic register_map();
    logic [31:0] rdata;

    // writes to read-only and unmapped words are ignored
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_TILES, 32'hFFFF_FFFF);
    write_reg(12'h028, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    check_reg(12'h028, 32'h0);
    check_reg(12'hFFC, 32'h0);
    check_reg(ADDR_ID | 12'h3, 32'h5042_0000 | LANES);
    check_reset_values();

    // control
    write_reg(ADDR_CONTROL, 32'h0);
    check_reg(ADDR_CONTROL, 32'h0);
    if (ctrl_enable !== 1'b0) fail("ctrl_enable stayed high");
    write_reg(ADDR_CONTROL, 32'h3);
    check_reg(ADDR_CONTROL, 32'h1);
    if (ctrl_enable !== 1'b1) fail("ctrl_enable stayed low");
    write_reg(ADDR_SCRATCH, 32'hDEAD_BEEF);
    check_reg(ADDR_SCRATCH, 32'hDEAD_BEEF);

    // busy
    fe_busy = 1'b1;
    check_reg(ADDR_STATUS, 32'h4);
    fe_busy = 1'b0;
    sweep_busy = 1'b1;
    check_reg(ADDR_STATUS, 32'h4);
    sweep_busy = 1'b0;
    check_reg(ADDR_STATUS, 32'h0);

    // end of tile
    @(negedge clk);
    tile_done = 1'b1;
    tile_record = {2'd2, 14'd0, 16'd7, 16'hBEEF, 2'd0, 1'b1, 1'b0, 12'd2048};
    peak_active = 10'd512;
    @(negedge clk);
    tile_done = 1'b0;
    check_reg(ADDR_TILES, 32'd1);
    check_reg(ADDR_LAST_EDGES, 32'd2048);
    check_reg(ADDR_LAST_RECORDS, 32'hBEEF);
    check_reg(ADDR_PEAK_ACTIVE, 32'd512);
    check_reg(ADDR_STATUS, 32'h2);
    write_reg(ADDR_STATUS, 32'h2);
    check_reg(ADDR_STATUS, 32'h0);

    // counters
    @(negedge clk);
    moved = 4'd8;
    sweep_cycle = 1'b1;
    repeat (10) @(negedge clk);
    moved = 4'd3;
    sweep_cycle = 1'b0;
    @(negedge clk);
    moved = 4'd0;
    check_reg(ADDR_EDGES_MOVED, 32'd83);
    check_reg(ADDR_SWEEP_CYCLES, 32'd10);
    write_reg(ADDR_CONTROL, 32'h3);
    check_reg(ADDR_EDGES_MOVED, 32'd0);
    check_reg(ADDR_SWEEP_CYCLES, 32'd0);
    check_reg(ADDR_CONTROL, 32'h1);

    // a set of a STATUS bit wins over its clear
    meet_on_access(ADDR_STATUS, 1'b1, 32'h3, rdata, 0);
    check_reg(ADDR_STATUS, 32'h3);
    write_reg(ADDR_STATUS, 32'h1);
    check_reg(ADDR_STATUS, 32'h2);
    write_reg(ADDR_STATUS, 32'h2);

    // a clear wins over a count
    meet_on_access(ADDR_CONTROL, 1'b1, 32'h3, rdata, 1);
    check_reg(ADDR_EDGES_MOVED, 32'd0);
    check_reg(ADDR_SWEEP_CYCLES, 32'd0);

    // a read meeting a change returns either value
    meet_on_access(ADDR_TILES, 1'b0, '0, rdata, 0);
    if (rdata !== 32'd2 && rdata !== 32'd3) fail($sformatf("TILES read %08h", rdata));
    meet_on_access(ADDR_EDGES_MOVED, 1'b0, '0, rdata, 1);
    if (rdata !== 32'd0 && rdata !== 32'd8) fail($sformatf("EDGES_MOVED read %08h", rdata));
    check_reg(ADDR_LAST_EDGES, 32'd5);
    check_reg(ADDR_LAST_RECORDS, 32'd2);
    check_reg(ADDR_PEAK_ACTIVE, 32'd9);
  endtask

  // a request held high after its acknowledge is performed once
  task automatic held_request();
    int unsigned acks_before;
    acks_before = acks;
    issued_write = 1'b0;
    issued_addr = ADDR_ID;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_cycles(40);
    cfg_req = 1'b0;
    cfg_cycles(10);
    if (acks - acks_before != 1) fail($sformatf("held request gave %0d acknowledges", acks - acks_before));
  endtask

  initial begin
    int unsigned seed;
    int unsigned state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = seed;
    void'($urandom(state));

    // both resets from power-up
    #(CORE_RESET_MIN);
    raw_cfg_rst_n = 1'b1;
    raw_rst_n = 1'b1;
    started = 1'b1;
    cfg_cycles(3);
    check_reset_values();
    register_map();
    held_request();

    // each reset alone and both, in every clk cycle of a read and a write
    for (int unsigned kind = 0; kind < 3; kind++) begin
      for (int unsigned write = 0; write < 2; write++) begin
        for (int unsigned offset = 0; offset < TRANSFER_CLK_CYCLES; offset++) begin
          reset_during_access(kind, write[0], offset);
        end
      end
    end

    // after a core reset every register is back at its reset value
    write_reg(ADDR_CONTROL, 32'h0);
    pulse_core_reset();
    cfg_cycles(1);
    check_reset_values();

    for (int unsigned kind = 0; kind < 3; kind++) begin
      access_after_reset(kind);
    end

    if (errors == 0) begin
      $display("PASS cfg_port_tb seed %0d, %0d acknowledges", seed, acks);
    end else begin
      $display("FAIL cfg_port_tb seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
