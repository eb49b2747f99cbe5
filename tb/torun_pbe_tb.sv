`timescale 1ns/1ps

module torun_pbe_tb;

  localparam int MaxBeats = 32768;
  localparam int MaxRecords = 32768;
  localparam int MaxTiles = 4096;
  localparam int TileEdges = 2048;
  localparam int TileActive = 512;
  localparam int ProgressLimit = 500000;
  localparam int AckTimeout = 200;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrControl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrTiles = 12'h00C;
  localparam logic [11:0] AddrLastEdges = 12'h010;
  localparam logic [11:0] AddrLastRecords = 12'h014;
  localparam logic [11:0] AddrPeakActive = 12'h018;
  localparam logic [11:0] AddrEdgesMoved = 12'h01C;
  localparam logic [11:0] AddrSweepCycles = 12'h020;
  localparam logic [11:0] AddrScratch = 12'h024;
  localparam logic [11:0] AddrStallCycles = 12'h028;

  // run options
  string test_name = "stream";
  string case_name = "";
  string access_kind = "read";
  int unsigned seed = 1;
  int gap_percent = -1;
  int ready_percent = -1;
  int offset_step_ps = 0;
  real period_ns = 0.8695;
  real timeout_us = 20000.0;
  real late_ack_ns = 63.5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic vertex_valid = 1'b0;
  logic vertex_ready;
  logic [127:0] vertex_data = '0;
  logic union_valid;
  logic union_ready = 1'b0;
  logic [127:0] union_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  torun_pbe dut (
    .clk(clk),
    .rst_n(rst_n),
    .vertex_valid(vertex_valid),
    .vertex_ready(vertex_ready),
    .vertex_data(vertex_data),
    .union_valid(union_valid),
    .union_ready(union_ready),
    .union_data(union_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case vectors
  logic [127:0] beats [MaxBeats + 1];
  logic [63:0] records [MaxRecords + 1];
  int beat_count = 0;
  int record_count = 0;
  int case_tiles = 0;
  int tile_first_record [MaxTiles];
  int tile_end_record [MaxTiles];
  int tile_first_beat [MaxTiles];
  int tile_last_beat [MaxTiles];
  int tile_input_edges [MaxTiles];
  int tile_peak_active [MaxTiles];

  // run state
  longint unsigned cycle = 0;
  int lanes = 0;
  bit finished = 1'b0;
  int unsigned driver_random = 1;
  int unsigned ready_random = 1;
  int unsigned main_random = 1;

  // reset tracking
  int core_low_edges = 0;
  int core_high_edges = 0;
  int cfg_low_edges = 0;
  int cfg_high_edges = 0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  bit stream_checks = 1'b0;
  bit cfg_checks = 1'b0;
  int core_resets = 0;

  // stream state
  int stream_passes = 0;
  int driver_pass = 0;
  int driver_position = 0;
  int driver_hold = MaxBeats;
  int presented_pass = 0;
  int presented_position = 0;
  int accepted_pass = -1;
  int accepted_position = -1;
  bit driver_in_tile = 1'b0;
  int tiles_started = 0;
  int current_gap = 0;
  int current_ready = 100;
  int ready_force = -1;
  int idle_cycles = 0;

  // scoreboard state
  int board_pass = 0;
  int board_tile = 0;
  bit board_overflow = 1'b0;
  int board_segments = 0;
  int tiles_received = 0;
  logic [63:0] last_end_record = '0;
  int last_end_tile = -1;
  bit [1:0] status_seen = 2'b00;
  longint merged_edges = 0;
  bit merged_edges_valid = 1'b1;
  longint unsigned clear_cycle = 0;
  int pending [logic [63:0]];
  bit previous_sample_ok = 1'b0;
  logic previous_union_valid = 1'b0;
  logic previous_union_ready = 1'b0;
  logic [127:0] previous_union_data = '0;

  // register access state
  realtime request_time = 0.0;
  realtime ack_time = 0.0;
  int request_tiles = 0;
  int ack_tiles = 0;
  longint unsigned request_cycle = 0;
  longint unsigned ack_cycle = 0;
  int cfg_edges_since_request = 0;
  bit busy_window = 1'b0;
  bit busy_window_open = 1'b1;
  bit busy_window_idle = 1'b1;
  logic previous_cfg_ack = 1'b0;

  // output stalls counted at the ports
  localparam int StallHistory = 65536;
  localparam int CfgHistory = 64;
  localparam real CfgPeriod = 20.0;
  localparam real NearEdge = 0.1;
  longint unsigned stall_edge = 0;
  longint unsigned stall_total [StallHistory];
  realtime stall_edge_time [StallHistory];
  longint unsigned stall_base_edge [2];
  longint unsigned stall_base_total [2];
  int stall_bases = 1;
  int unsigned cfg_edge = 0;
  realtime cfg_edge_time [CfgHistory];
  int stall_reads = 0;
  int stall_changes = 0;
  int stall_near = 0;
  int stall_late = 0;
  int stall_clears = 0;
  int stall_clears_met = 0;
  int stall_clears_near = 0;

  // OUTPUT_STALL against the same stalls, from the edge of its last clear
  longint unsigned flag_base_edge [2];
  longint unsigned flag_base_total [2];
  int flag_bases = 1;
  int flag_reads = 0;
  int flag_near = 0;
  int flag_set_before = 0;
  int flag_set_at = 0;
  int flag_clears = 0;
  int flag_clears_kept = 0;
  int flag_clears_dropped = 0;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    case (record[63:62])
      2'd0: return "empty";
      2'd1: return $sformatf("%016h (segment y %0d..%0d x0 %0d.%0d x1 %0d.%0d sign %0d)", record,
                             record[43:34], record[53:44], record[16:1], record[0] ? 5 : 0,
                             record[33:18], record[17] ? 5 : 0, record[54]);
      2'd2: return $sformatf("%016h (end of tile %0d edges %0d overflow %b records %0d)", record,
                             record[47:32], record[11:0], record[13:12], record[31:16]);
      default: return $sformatf("%016h (kind 3)", record);
    endcase
  endfunction

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s [test %s case %s, clk cycle %0d, %0.3f ns]", reason, test_name, case_name,
               cycle, $realtime);
      $error("%s", reason);
    end
    $finish;
  endtask

  task automatic pass();
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // case loading
  int active_change [1025];

  task automatic add_edge(input logic [63:0] from_vertex, input logic [63:0] to_vertex, inout int edges);
    int y_from;
    int y_to;
    y_from = int'(from_vertex[25:16]);
    y_to = int'(to_vertex[25:16]);
    if (y_from == y_to) return;
    edges++;
    if (edges > TileEdges) return;
    if (y_from < y_to) begin
      active_change[y_from]++;
      active_change[y_to]--;
    end else begin
      active_change[y_to]++;
      active_change[y_from]--;
    end
  endtask

  task automatic load_case(input string name);
    string path;
    int tile;
    int edges;
    int active;
    int peak;
    bit in_tile;
    bit polygon_open;
    logic [63:0] first_vertex;
    logic [63:0] previous_vertex;
    logic [63:0] slot;
    int input_tiles;

    beats[0] = '1;
    records[0] = '1;
    path = {"tests/cases/", name, ".in.hex"};
    $readmemh(path, beats);
    path = {"tests/cases/", name, ".out.hex"};
    $readmemh(path, records);
    if (&beats[0] || &records[0]) fail($sformatf("cannot read the vectors of case %s", name));
    beat_count = int'(beats[0]);
    record_count = int'(records[0]);
    if (beat_count < 1 || beat_count > MaxBeats) fail($sformatf("case %s has %0d beats", name, beat_count));
    if (record_count < 1 || record_count > MaxRecords)
      fail($sformatf("case %s has %0d records", name, record_count));

    // expected tiles
    case_tiles = 0;
    tile_first_record[0] = 1;
    for (int index = 1; index <= record_count; index++) begin
      if ($isunknown(records[index])) fail($sformatf("case %s record %0d is not hex", name, index));
      case (records[index][63:62])
        2'd1: ;
        2'd2: begin
          tile_end_record[case_tiles] = index;
          case_tiles++;
          if (case_tiles >= MaxTiles) fail($sformatf("case %s has too many tiles", name));
          tile_first_record[case_tiles] = index + 1;
        end
        default: fail($sformatf("case %s record %0d has kind %0d", name, index, records[index][63:62]));
      endcase
    end
    if (tile_first_record[case_tiles] != record_count + 1)
      fail($sformatf("case %s ends with segments after its last end-of-tile record", name));

    // input tiles, edges and the largest active count
    input_tiles = 0;
    in_tile = 1'b0;
    polygon_open = 1'b0;
    edges = 0;
    first_vertex = '0;
    previous_vertex = '0;
    for (int index = 1; index <= beat_count; index++) begin
      if ($isunknown(beats[index])) fail($sformatf("case %s beat %0d is not hex", name, index));
      for (int position = 0; position < 2; position++) begin
        slot = beats[index][64 * position +: 64];
        if (slot[63:62] != 2'd0 && !in_tile) begin
          in_tile = 1'b1;
          polygon_open = 1'b0;
          edges = 0;
          foreach (active_change[y]) active_change[y] = 0;
          if (input_tiles < MaxTiles) tile_first_beat[input_tiles] = index - 1;
        end
        case (slot[63:62])
          2'd1: begin
            if (!polygon_open) first_vertex = slot;
            else add_edge(previous_vertex, slot, edges);
            polygon_open = 1'b1;
            previous_vertex = slot;
          end
          2'd2: begin
            if (polygon_open) begin
              add_edge(previous_vertex, slot, edges);
              add_edge(slot, first_vertex, edges);
            end
            polygon_open = 1'b0;
          end
          2'd3: begin
            if (polygon_open) add_edge(previous_vertex, first_vertex, edges);
            polygon_open = 1'b0;
            active = 0;
            peak = 0;
            for (int y = 0; y < 1024; y++) begin
              active += active_change[y];
              if (active > peak) peak = active;
            end
            if (input_tiles < MaxTiles) begin
              tile_last_beat[input_tiles] = index - 1;
              tile_input_edges[input_tiles] = edges;
              tile_peak_active[input_tiles] = peak;
            end
            input_tiles++;
            in_tile = 1'b0;
          end
          default: ;
        endcase
      end
    end
    if (in_tile) fail($sformatf("case %s ends inside a tile", name));
    if (input_tiles != case_tiles)
      fail($sformatf("case %s has %0d tiles in and %0d out", name, input_tiles, case_tiles));
    for (tile = 0; tile < case_tiles; tile++) begin
      edges = tile_input_edges[tile] > TileEdges ? TileEdges : tile_input_edges[tile];
      if (int'(records[tile_end_record[tile]][11:0]) != edges)
        $display("NOTE case %s tile %0d: %0d edges in the input, %0d in the expected end-of-tile record", name,
                 tile, tile_input_edges[tile], records[tile_end_record[tile]][11:0]);
    end
    $display("case %s: %0d beats, %0d records, %0d tiles", name, beat_count, record_count, case_tiles);
  endtask

  // clocks
  initial begin : core_clock
    int high_ps;
    int low_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // the register clock starts off the core clock's grid, so the two drift through every phase
  initial begin : register_clock
    #7.3;
    forever begin
      cfg_clk = 1'b1;
      #10;
      cfg_clk = 1'b0;
      #10;
    end
  end

  always @(negedge rst_n) core_fall_time = $realtime;
  always @(posedge rst_n) core_rise_time = $realtime;

  // scoreboard
  task automatic load_tile();
    pending.delete();
    board_segments = 0;
    if (board_tile >= case_tiles) return;
    board_overflow = |records[tile_end_record[board_tile]][13:12];
    for (int index = tile_first_record[board_tile]; index < tile_end_record[board_tile]; index++) begin
      if (pending.exists(records[index])) pending[records[index]]++;
      else pending[records[index]] = 1;
    end
  endtask

  task automatic restart_stream();
    vertex_valid <= 1'b0;
    driver_pass = 0;
    driver_position = 0;
    driver_hold = MaxBeats;
    accepted_pass = -1;
    accepted_position = -1;
    driver_in_tile = 1'b0;
    tiles_started = 0;
    board_pass = 0;
    board_tile = 0;
    tiles_received = 0;
    last_end_record = '0;
    last_end_tile = -1;
    status_seen = 2'b00;
    merged_edges = 0;
    merged_edges_valid = 1'b1;
    clear_cycle = cycle;
    idle_cycles = 0;
    load_tile();
  endtask

  task automatic receive_record(input logic [63:0] record, input int slot);
    logic [63:0] expected;
    string missing;
    int shown;
    if (record[63:62] == 2'd0) begin
      if (slot == 0) fail($sformatf("pass %0d tile %0d: union_valid with slot 0 empty, union_data %032h", board_pass,
                                    board_tile, union_data));
      return;
    end
    if (board_pass >= stream_passes)
      fail($sformatf("record %s after the last expected tile", record_text(record)));
    if (record[63:62] == 2'd3) fail($sformatf("tile %0d: record of kind 3: %016h", board_tile, record));

    // segments
    if (record[63:62] == 2'd1) begin
      board_segments++;
      if (board_overflow) return;
      if (!pending.exists(record)) begin
        missing = "";
        shown = 0;
        foreach (pending[key]) begin
          if (shown < 3) missing = {missing, "\n    still expected ", record_text(key)};
          shown++;
        end
        fail($sformatf("pass %0d tile %0d slot %0d: unexpected %s, %0d segments still expected%s", board_pass,
                       board_tile, slot, record_text(record), shown, missing));
      end
      if (pending[record] == 1) pending.delete(record);
      else pending[record]--;
      return;
    end

    // end of tile
    expected = records[tile_end_record[board_tile]];
    if (record[15:14] != 2'd0 || record[61:48] != '0)
      fail($sformatf("pass %0d tile %0d: end-of-tile record with nonzero reserved bits: %s", board_pass,
                     board_tile, record_text(record)));
    if (record[13:0] != expected[13:0] || record[47:32] != 16'(tiles_received)
        || (!board_overflow && record[31:16] != expected[31:16]))
      fail($sformatf("pass %0d tile %0d: expected %s (tile number %0d), got %s", board_pass, board_tile,
                     record_text(expected), 16'(tiles_received), record_text(record)));
    if (!board_overflow && pending.size() != 0) begin
      missing = "";
      shown = 0;
      foreach (pending[key]) begin
        if (shown < 4) missing = {missing, "\n    missing ", record_text(key)};
        shown++;
      end
      fail($sformatf("pass %0d tile %0d: end of tile with %0d segments missing%s", board_pass, board_tile,
                     shown, missing));
    end
    tiles_received++;
    last_end_record = record;
    last_end_tile = board_tile;
    status_seen |= record[13:12];
    if (!board_overflow) merged_edges += longint'(record[11:0]);
    board_tile++;
    if (board_tile >= case_tiles) begin
      board_tile = 0;
      board_pass++;
    end
    load_tile();
  endtask

  // input slots accepted
  task automatic note_accepted(input logic [127:0] data);
    for (int position = 0; position < 2; position++) begin
      if (data[64 * position + 62 +: 2] != 2'd0 && !driver_in_tile) begin
        driver_in_tile = 1'b1;
        tiles_started++;
      end
      if (data[64 * position + 62 +: 2] == 2'd3) driver_in_tile = 1'b0;
    end
  endtask

  // core clock domain: reset checks, output monitor, input driver
  always @(posedge clk) begin : core_side
    bit in_reset;
    bit taken;
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000000) core_high_edges++;
    end
    in_reset = !rst_n || core_high_edges <= 3;

    // reset acts
    if (!rst_n && core_low_edges == 3) begin
      stream_checks = 1'b1;
      core_resets++;
      restart_stream();
    end

    if (stream_checks && ((!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 3))) begin
      if (vertex_ready !== 1'b0 || union_valid !== 1'b0)
        fail($sformatf("vertex_ready %b union_valid %b at clk edge %0d after rst_n %s at %0.3f ns", vertex_ready,
                       union_valid, rst_n ? core_high_edges : core_low_edges, rst_n ? "rose" : "fell",
                       rst_n ? core_rise_time : core_fall_time));
    end

    // output stream
    if (stream_checks && !in_reset) begin
      if ($isunknown(union_valid) || $isunknown(vertex_ready))
        fail($sformatf("unknown stream control: union_valid %b vertex_ready %b", union_valid, vertex_ready));
      if (previous_sample_ok && previous_union_valid && !previous_union_ready) begin
        if (!union_valid) fail("union_valid fell while union_ready was low");
        if (union_data !== previous_union_data)
          fail($sformatf("union_data changed while union_ready was low: %032h to %032h", previous_union_data,
                         union_data));
      end
    end
    taken = stream_checks && union_valid === 1'b1 && union_ready;
    if (taken) begin
      if ($isunknown(union_data)) fail($sformatf("union_data has unknown bits: %032h", union_data));
      receive_record(union_data[63:0], 0);
      receive_record(union_data[127:64], 1);
    end
    previous_sample_ok = stream_checks && !in_reset;
    previous_union_valid = union_valid;
    previous_union_ready = union_ready;
    previous_union_data = union_data;

    // progress watchdog
    if (stream_checks && board_pass < stream_passes && !in_reset) begin
      if (taken || (vertex_valid && vertex_ready)) idle_cycles = 0;
      else idle_cycles++;
      if (idle_cycles > ProgressLimit)
        fail($sformatf("no stream transfer for %0d cycles, pass %0d tile %0d, input beat %0d of %0d", idle_cycles,
                       board_pass, board_tile, driver_position, beat_count));
    end

    // busy window of a register read
    if (busy_window) begin
      if (tiles_started == tiles_received) busy_window_open = 1'b0;
      if (tiles_started != tiles_received || vertex_valid) busy_window_idle = 1'b0;
    end

    // output backpressure
    if (cycle % 128 == 0) begin
      ready_random = xorshift(ready_random);
      case (ready_random % 4)
        0: current_ready = 100;
        1: current_ready = 75;
        2: current_ready = 40;
        default: current_ready = 10;
      endcase
      if (ready_percent >= 0) current_ready = ready_percent;
      driver_random = xorshift(driver_random);
      case (driver_random % 3)
        0: current_gap = 0;
        1: current_gap = 20;
        default: current_gap = 60;
      endcase
      if (gap_percent >= 0) current_gap = gap_percent;
    end
    ready_random = xorshift(ready_random);
    if (ready_force >= 0) union_ready <= ready_force[0];
    else union_ready <= (ready_random % 100) < current_ready;

    // input stream
    taken = vertex_valid && vertex_ready === 1'b1 && stream_checks && !in_reset;
    if (taken) begin
      note_accepted(vertex_data);
      accepted_pass = presented_pass;
      accepted_position = presented_position;
    end
    if (!rst_n && core_low_edges >= 3) begin
      vertex_valid <= 1'b0;
    end else if (!vertex_valid || taken) begin
      if (driver_position >= beat_count && driver_pass + 1 < stream_passes) begin
        driver_pass++;
        driver_position = 0;
      end
      driver_random = xorshift(driver_random);
      if (stream_checks && driver_pass < stream_passes && driver_position < beat_count
          && driver_position < driver_hold && (driver_random % 100) >= current_gap) begin
        vertex_valid <= 1'b1;
        vertex_data <= beats[driver_position + 1];
        presented_pass = driver_pass;
        presented_position = driver_position;
        driver_position++;
      end else begin
        vertex_valid <= 1'b0;
      end
    end
  end

  // register clock domain: reset windows and acknowledge rules
  always @(posedge cfg_clk) begin : register_side
    bit port_window;
    bit core_window;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      if (cfg_high_edges < 1000000) cfg_high_edges++;
    end
    if (!cfg_checks && !cfg_rst_n && cfg_low_edges >= 4 && $realtime > 100.0) cfg_checks = 1'b1;
    cfg_edges_since_request++;

    // a reset acts through a two-stage synchronizer and a register, so the first edges of a reset are not judged
    port_window = (!cfg_rst_n && cfg_low_edges >= 4) || (cfg_rst_n && cfg_high_edges <= 2);
    core_window = (!rst_n && $realtime > core_fall_time + late_ack_ns) || (rst_n && $realtime <= core_rise_time + 20.0);
    if (cfg_checks) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack is unknown");
      if (port_window && cfg_ack) fail("cfg_ack during the register-port reset");
      if (port_window && cfg_rdata !== '0) fail($sformatf("cfg_rdata is %08h during the register-port reset", cfg_rdata));
      if (core_window && cfg_ack) fail("cfg_ack during the core reset");
      if (cfg_ack && !cfg_req) fail("cfg_ack without a request");
      if (cfg_ack && previous_cfg_ack) fail("cfg_ack high for two cycles");
      if (cfg_ack && cfg_edges_since_request < 2) fail("cfg_ack in the cycle after the request was raised");
    end
    previous_cfg_ack = cfg_ack;
  end

  // stalls sampled at each clk edge, and the edges of a core reset, which act as clears
  always @(posedge clk) begin : stall_monitor
    longint unsigned slot;
    stall_edge++;
    slot = stall_edge % StallHistory;
    stall_edge_time[slot] = $realtime;
    stall_total[slot] = stall_total[(stall_edge - 1) % StallHistory]
                        + longint'(union_valid === 1'b1 && union_ready === 1'b0);
    if (rst_n !== 1'b1) begin
      stall_bases = 1;
      stall_base_edge[0] = stall_edge;
      stall_base_total[0] = stall_total[slot];
      flag_bases = 1;
      flag_base_edge[0] = stall_edge;
      flag_base_total[0] = stall_total[(stall_edge - 1) % StallHistory];
    end
  end

  always @(posedge cfg_clk) begin : cfg_edge_monitor
    cfg_edge++;
    cfg_edge_time[cfg_edge % CfgHistory] = $realtime;
  end

  // register port
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] result, input bit at_once = 1'b0);
    int waited;
    if (!at_once) @(negedge cfg_clk);
    main_random = xorshift(main_random);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : main_random;
    cfg_edges_since_request = 0;
    request_time = $realtime;
    request_cycle = cycle;
    request_tiles = tiles_received;
    busy_window_open = 1'b1;
    busy_window_idle = 1'b1;
    busy_window = 1'b1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1) break;
      waited++;
      if (waited > AckTimeout)
        fail($sformatf("no cfg_ack %0d cycles after a %s of %03h", waited, write ? "write" : "read", address));
    end
    busy_window = 1'b0;
    result = cfg_rdata;
    ack_time = $realtime;
    ack_cycle = cycle;
    ack_tiles = tiles_received;
    if ($isunknown(result)) fail($sformatf("cfg_rdata has unknown bits at the ack of %03h: %08h", address, result));
    if (write && result != 0) fail($sformatf("cfg_rdata is %08h with the ack of a write", result));
    if (write && address[11:2] == AddrStatus[11:2] && data[3]) note_flag_clear(!at_once);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] result);
    register_access(1'b0, address, '0, result);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // resets
  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(input real length_ns);
    cfg_rst_n = 1'b0;
    #(length_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream_done();
    while (board_pass < stream_passes) @(posedge clk);
  endtask

  // tile registers against the stream seen at the ports
  task automatic check_tile_registers(input string what);
    logic [31:0] value;
    logic [31:0] moved;
    logic [31:0] sweep;
    int peak;
    expect_register(AddrTiles, tiles_received, {what, ", TILES"});
    expect_register(AddrLastEdges, {20'd0, last_end_record[11:0]}, {what, ", LAST_EDGES"});
    expect_register(AddrLastRecords, {16'd0, last_end_record[31:16]}, {what, ", LAST_RECORDS"});
    if (last_end_tile >= 0 && !last_end_record[12]) begin
      peak = last_end_record[13] ? TileActive : tile_peak_active[last_end_tile];
      expect_register(AddrPeakActive, peak, $sformatf("%s, PEAK_ACTIVE of tile %0d", what, last_end_tile));
    end
    expect_status({1'b0, status_seen}, {what, ", STATUS"});
    register_read(AddrSweepCycles, sweep);
    register_read(AddrEdgesMoved, moved);
    if (longint'(sweep) > longint'(cycle - clear_cycle))
      fail($sformatf("%s: SWEEP_CYCLES %0d above the %0d cycles since the clear", what, sweep, cycle - clear_cycle));
    if (longint'(moved) > longint'(sweep) * lanes + 8 * lanes)
      fail($sformatf("%s: EDGES_MOVED %0d above %0d lanes times SWEEP_CYCLES %0d", what, moved, lanes, sweep));
    if (merged_edges_valid && longint'(moved) < merged_edges)
      fail($sformatf("%s: EDGES_MOVED %0d below the %0d edges of the merged tiles", what, moved, merged_edges));
    if (merged_edges_valid && merged_edges > 0 && sweep == 0) fail($sformatf("%s: SWEEP_CYCLES is 0", what));
    $display("%s: TILES %0d, EDGES_MOVED %0d, SWEEP_CYCLES %0d", what, tiles_received, moved, sweep);
  endtask

  task automatic clear_status(input string what);
    logic [31:0] value;
    status_read({what, ", STATUS before its clears"}, value);
    if (status_seen == 2'b00 && !value[3]) return;
    register_write(AddrStatus, 32'hFFFF_FFF4);
    expect_status({1'b0, status_seen}, {what, ", STATUS after writing 0 to its bits"});
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (status_seen[bit_index]) begin
        register_write(AddrStatus, 32'd1 << bit_index);
        status_seen[bit_index] = 1'b0;
        expect_status({1'b0, status_seen}, $sformatf("%s, STATUS after clearing bit %0d", what, bit_index));
      end
    end
    register_write(AddrStatus, 32'h8);
    expect_status({1'b0, status_seen}, {what, ", STATUS after clearing bit 3"});
  endtask

  task automatic read_lanes();
    logic [31:0] value;
    register_read(AddrId, value);
    if (value[31:8] != 24'h504200) fail($sformatf("ID reads %08h", value));
    lanes = int'(value[7:0]);
    if (lanes != 4 && lanes != 8) fail($sformatf("ID gives %0d lanes", lanes));
  endtask

  task automatic run_stream(input int passes);
    logic [31:0] sweep;
    int expected;
    stream_passes = passes;
    wait_stream_done();
    read_lanes();
    check_tile_registers($sformatf("case %s", case_name));

    // The back-pressure pattern comes from the run's seed alone, so the count is exact. It shows a change of
    // the sweep's stalls behind the output queue, which leaves the records and their order as they were.
    if ($value$plusargs("sweep_cycles=%d", expected)) begin
      register_read(AddrSweepCycles, sweep);
      if (sweep != 32'(expected))
        fail($sformatf("case %s: SWEEP_CYCLES %0d in place of the frozen RTL's %0d", case_name, sweep, expected));
    end
    clear_status($sformatf("case %s", case_name));
  endtask

  // a read that meets an end-of-tile record may return the count before or after it
  task automatic check_tiles_in_traffic(input string what);
    logic [31:0] value;
    register_read(AddrTiles, value);
    if (int'(value) < request_tiles || int'(value) > ack_tiles)
      fail($sformatf("%s: TILES reads %0d while %0d to %0d tiles had been sent", what, value, request_tiles, ack_tiles));
  endtask

  // register map, reset values and requests that meet
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [11:0] unmapped [13] = '{12'h02C, 12'h030, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                                   12'h424, 12'h428, 12'h800, 12'hC28, 12'hFFC};
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h1234_5678, 32'h8000_0001};
    logic [11:0] read_only [8] = '{AddrId, AddrTiles, AddrLastEdges, AddrLastRecords, AddrPeakActive, AddrEdgesMoved,
                                   AddrSweepCycles, AddrStallCycles};
    int hold_tile;
    int extra;
    int stable;
    bit counting;
    longint unsigned clear_request;

    // reset values
    read_lanes();
    expect_register(AddrControl, 32'h0000_0001, "reset value of CONTROL");
    expect_register(AddrStatus, 32'h0, "reset value of STATUS");
    expect_register(AddrTiles, 32'h0, "reset value of TILES");
    expect_register(AddrLastEdges, 32'h0, "reset value of LAST_EDGES");
    expect_register(AddrLastRecords, 32'h0, "reset value of LAST_RECORDS");
    expect_register(AddrPeakActive, 32'h0, "reset value of PEAK_ACTIVE");
    expect_register(AddrEdgesMoved, 32'h0, "reset value of EDGES_MOVED");
    expect_register(AddrSweepCycles, 32'h0, "reset value of SWEEP_CYCLES");
    expect_register(AddrScratch, 32'h0, "reset value of SCRATCH");
    expect_register(AddrStallCycles, 32'h0, "reset value of STALL_CYCLES");

    // read and write
    foreach (patterns[index]) begin
      register_write(AddrScratch, patterns[index]);
      expect_register(AddrScratch, patterns[index], "SCRATCH read back");
    end
    register_write(AddrScratch + 12'd3, 32'h0BAD_F00D);
    expect_register(AddrScratch + 12'd1, 32'h0BAD_F00D, "SCRATCH written and read with address bits 1:0 set");
    register_write(AddrControl, 32'h0000_0000);
    expect_register(AddrControl, 32'h0000_0000, "CONTROL after writing 0");
    register_write(AddrControl, 32'hFFFF_FFFE);
    expect_register(AddrControl, 32'h0000_0000, "CONTROL after writing FFFFFFFE");
    register_write(AddrControl, 32'hFFFF_FFFF);
    expect_register(AddrControl, 32'h0000_0001, "CONTROL after writing FFFFFFFF");

    // unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      register_write(unmapped[index], {20'hDEAD0, unmapped[index]});
      expect_register(unmapped[index], 32'h0, "unmapped address");
    end
    expect_register(AddrScratch, 32'h0BAD_F00D, "SCRATCH after writes to unmapped addresses");
    foreach (read_only[index]) begin
      register_read(read_only[index], previous);
      register_write(read_only[index], ~previous);
      expect_register(read_only[index], previous, "read-only register after a write");
    end
    register_write(AddrStatus, 32'hFFFF_FFFF);
    expect_register(AddrStatus, 32'h0, "STATUS after writing FFFFFFFF");
    expect_register(AddrControl, 32'h0000_0001, "CONTROL after the read-only writes");

    // tiles counted, busy, while the stream runs
    stream_passes = 1;
    while (board_pass < stream_passes) begin
      check_tiles_in_traffic("TILES while the stream runs");
      status_read("STATUS while the stream runs", value);
      if (busy_window_open && !value[2]) fail("STATUS.BUSY is 0 while a tile was in the engine");
      if (busy_window_idle && value[2]) fail("STATUS.BUSY is 1 with the engine empty");
    end
    check_tile_registers("first pass");
    clear_status("first pass");

    // enable cleared while a tile loads
    hold_tile = -1;
    for (int tile = 0; tile + 1 < case_tiles; tile++) begin
      if (hold_tile < 0 && tile_last_beat[tile] > tile_first_beat[tile] && tile_first_beat[tile + 1] > tile_last_beat[tile])
        hold_tile = tile;
    end
    if (hold_tile < 0) fail($sformatf("case %s has no tile to test CONTROL.ENABLE on", case_name));
    driver_hold = tile_first_beat[hold_tile] + 1;
    stream_passes = 2;
    while (!(accepted_pass == 1 && accepted_position == tile_first_beat[hold_tile])) @(posedge clk);
    wait_core_cycles(40);
    register_write(AddrControl, 32'h0);
    driver_hold = MaxBeats;
    while (!(board_pass == 1 && board_tile > hold_tile)) @(posedge clk);
    wait_core_cycles(3000);
    if (board_pass != 1 || board_tile != hold_tile + 1 || board_segments != 0)
      fail($sformatf("records of tile %0d came out with CONTROL.ENABLE at 0", hold_tile + 1));
    extra = accepted_position - tile_last_beat[hold_tile];
    if (accepted_pass != 1 || extra > 2)
      fail($sformatf("%0d beats beyond tile %0d accepted with CONTROL.ENABLE at 0", extra, hold_tile));
    expect_register(AddrControl, 32'h0, "CONTROL while disabled");
    register_write(AddrControl, 32'h1);
    wait_stream_done();
    check_tile_registers("pass with CONTROL.ENABLE cleared");
    clear_status("pass with CONTROL.ENABLE cleared");

    // sweep stalled by the output
    ready_force = 0;
    stream_passes = 3;
    previous = 32'hFFFF_FFFF;
    stable = 0;
    for (int attempt = 0; attempt < 60 && stable < 2; attempt++) begin
      wait_core_cycles(2000);
      register_read(AddrSweepCycles, value);
      if (value == previous) stable++;
      else stable = 0;
      previous = value;
    end
    if (stable < 2) fail("SWEEP_CYCLES keeps counting with union_ready low");
    expect_register(AddrTiles, tiles_received, "TILES with union_ready low");
    status_read("STATUS with union_ready low", value);
    if (!value[2]) fail("STATUS.BUSY is 0 with records waiting at the output");

    // counter clear while the sweep counts
    ready_force = -1;
    counting = 1'b0;
    register_read(AddrSweepCycles, previous);
    for (int attempt = 0; attempt < 400 && !counting && board_pass < stream_passes; attempt++) begin
      register_read(AddrSweepCycles, value);
      counting = value != previous;
      previous = value;
    end
    if (!counting) $display("NOTE the counter clear did not meet a counting sweep");
    clear_request = cycle;
    register_write(AddrControl, 32'h3);
    register_read(AddrSweepCycles, value);
    if (longint'(value) > longint'(cycle - clear_request))
      fail($sformatf("SWEEP_CYCLES reads %0d, %0d cycles after COUNTER_CLEAR", value, cycle - clear_request));
    register_read(AddrEdgesMoved, value);
    if (longint'(value) > longint'(cycle - clear_request) * lanes)
      fail($sformatf("EDGES_MOVED reads %0d, %0d cycles after COUNTER_CLEAR", value, cycle - clear_request));
    expect_register(AddrControl, 32'h1, "CONTROL after COUNTER_CLEAR");
    check_tiles_in_traffic("TILES after COUNTER_CLEAR");
    clear_cycle = clear_request;
    merged_edges_valid = 1'b0;
    wait_stream_done();
    check_tile_registers("pass with output stall and counter clear");
    clear_status("pass with output stall and counter clear");
  endtask

  task automatic wait_mid_traffic(input int divisor);
    if (driver_position >= beat_count / divisor || board_pass >= stream_passes) begin
      stream_passes = driver_pass + 2;
      while (driver_pass + 1 < stream_passes) @(posedge clk);
    end
    while (driver_position < beat_count / divisor) @(posedge clk);
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] expected;
    int start_resets;
    realtime fall_time;

    // core reset during tiles, then an access in the first cycle after it
    stream_passes = 1;
    wait_mid_traffic(3);
    $display("core reset at input beat %0d of %0d, %0d tiles out", driver_position, beat_count, tiles_received);
    #0.311;
    start_resets = core_resets;
    core_reset(100.0);
    register_access(1'b1, AddrScratch, 32'h600D_0001, value, 1'b1);
    stream_passes = 1;
    if (core_resets != start_resets + 1) fail("the core reset was not seen");
    expect_register(AddrScratch, 32'h600D_0001, "SCRATCH written in the first cycle after the core reset");
    expect_register(AddrControl, 32'h1, "CONTROL after the core reset");

    // core reset during a read
    wait_mid_traffic(2);
    $display("core reset during a read at input beat %0d, %0d tiles out", driver_position, tiles_received);
    @(negedge cfg_clk);
    fall_time = $realtime + 33.0;
    fork
      register_read(AddrScratch, value);
      begin
        #33.0;
        core_reset(100.0);
      end
    join
    stream_passes = 1;
    expected = ack_time <= fall_time + late_ack_ns ? 32'h600D_0001 : 32'h0;
    if (value !== expected)
      fail($sformatf("read across the core reset returned %08h, expected %08h", value, expected));
    expect_register(AddrScratch, 32'h0, "SCRATCH after the core reset");

    // register-port reset during a write, with the stream running on
    wait_mid_traffic(3);
    $display("register-port reset during a write at input beat %0d, %0d tiles out", driver_position, tiles_received);
    start_resets = core_resets;
    @(negedge cfg_clk);
    fork
      register_write(AddrScratch, 32'h600D_0002);
      begin
        #50.0;
        port_reset(80.0);
      end
    join
    expect_register(AddrScratch, 32'h600D_0002, "SCRATCH after a write across the register-port reset");

    // register-port reset, then an access in the first cycle after it
    wait_mid_traffic(2);
    $display("register-port reset at input beat %0d, %0d tiles out", driver_position, tiles_received);
    @(negedge cfg_clk);
    #3.7;
    port_reset(90.0);
    register_access(1'b1, AddrScratch, 32'h600D_0003, value, 1'b1);
    expect_register(AddrScratch, 32'h600D_0003, "SCRATCH written in the first cycle after the register-port reset");
    if (core_resets != start_resets) fail("a core reset was seen during the register-port resets");
    wait_stream_done();
    read_lanes();
    check_tile_registers("after the resets");
    clear_status("after the resets");
  endtask

  // both resets at their minimum length, started at every offset of a transfer
  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    bit write;
    bit core_acted;
    bit early_ack;
    real span_ns;
    real offset_ns;
    realtime fall_time;
    int iterations;
    int early;
    string kind_name;

    write = access_kind == "write";
    if (offset_step_ps <= 0) offset_step_ps = int'(period_ns * 1000.0);
    register_write(AddrScratch, 32'h1357_9BDF);
    span_ns = ack_time - request_time + 60.0;
    $display("register write took %0.1f ns, offsets %0.1f to %0.1f ns in steps of %0d ps", ack_time - request_time,
             -20.0, span_ns, offset_step_ps);
    iterations = 0;
    early = 0;
    for (int kind = 0; kind < 3; kind++) begin
      kind_name = kind == 0 ? "core" : kind == 1 ? "register-port" : "both";
      core_acted = kind != 1;
      offset_ns = -20.0;
      while (offset_ns <= span_ns) begin
        old_value = {16'hA5C3, 16'(iterations)};
        new_value = {16'h3C5A, 16'(iterations)};
        register_write(AddrScratch, old_value);
        if (core_acted) register_write(AddrControl, 32'h0);
        @(negedge cfg_clk);
        fall_time = $realtime + 20.0 + offset_ns;
        fork
          register_access(write, AddrScratch, new_value, value);
          begin
            #(20.0 + offset_ns);
            case (kind)
              0: core_reset(100.0);
              1: port_reset(80.0);
              default: fork
                core_reset(100.0);
                port_reset(80.0);
              join
            endcase
          end
        join
        early_ack = ack_time <= fall_time + late_ack_ns;
        if (early_ack && core_acted) early++;
        if (!write) begin
          expected = core_acted && !early_ack ? 32'h0 : old_value;
          if (value !== expected)
            fail($sformatf("%s reset %0.2f ns into a read: data %08h, expected %08h (ack %0.2f ns after the reset)",
                           kind_name, offset_ns, value, expected, ack_time - fall_time));
          expected = core_acted ? 32'h0 : old_value;
        end else begin
          expected = core_acted && early_ack ? 32'h0 : new_value;
        end
        expect_register(AddrScratch, expected, $sformatf("SCRATCH after a %s reset %0.2f ns into a %s", kind_name,
                                                          offset_ns, access_kind));
        if (core_acted)
          expect_register(AddrControl, 32'h1, $sformatf("CONTROL after a %s reset %0.2f ns into a %s", kind_name,
                                                         offset_ns, access_kind));
        iterations++;
        offset_ns += offset_step_ps / 1000.0;
      end
    end
    $display("%0d resets across a %s, %0d acknowledged before a core reset acted", iterations, access_kind, early);
    expect_register(AddrStatus, 32'h0, "STATUS after the reset sweep");
    expect_register(AddrTiles, 32'h0, "TILES after the reset sweep");
  endtask

  // sustained workload
  task automatic run_workload();
    logic [31:0] moved;
    logic [31:0] sweep;
    real rate;
    stream_passes = 1;
    wait_stream_done();
    read_lanes();
    register_read(AddrEdgesMoved, moved);
    register_read(AddrSweepCycles, sweep);
    if (sweep == 0) fail("SWEEP_CYCLES is 0 after the workload");
    rate = real'(moved) / real'(sweep);
    if (rate > real'(lanes)) fail($sformatf("%0.3f edges a cycle through %0d lanes", rate, lanes));
    $display("workload: EDGES_MOVED %0d, SWEEP_CYCLES %0d, %0.1f%% of %0d lanes", moved, sweep,
             100.0 * rate / lanes, lanes);
    $display("FIGURE edges_per_cycle %0.3f", rate);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE cycles %0d", sweep);
    check_tile_registers("workload");
  endtask

  // stall counter against the stalls seen at the ports
  function automatic longint unsigned stall_count(input longint unsigned edge_index);
    return stall_total[edge_index % StallHistory];
  endfunction

  function automatic bit stall_at(input longint unsigned edge_index);
    return stall_count(edge_index) != stall_count(edge_index - 1);
  endfunction

  function automatic longint unsigned clk_edge_after(input realtime moment);
    longint unsigned edge_index;
    edge_index = stall_edge;
    while (edge_index > 0 && stall_edge_time[edge_index % StallHistory] > moment) edge_index--;
    return edge_index + 1;
  endfunction

  function automatic realtime cfg_edge_after(input realtime moment, input int count);
    int unsigned edge_index;
    edge_index = cfg_edge;
    while (edge_index > 0 && cfg_edge_time[edge_index % CfgHistory] > moment) edge_index--;
    return cfg_edge_time[(edge_index + count) % CfgHistory];
  endfunction

  // The port takes a request four cfg_clk cycles before its acknowledge, and the access is performed at the
  // third clk edge after that, or at the fourth when the first one follows the cfg_clk edge within NearEdge.
  task automatic locate_access(input bit plain, output longint unsigned access_edge, output bit near);
    realtime take_time;
    longint unsigned first;
    take_time = ack_time - 4 * CfgPeriod;
    if (plain && !(take_time > request_time && take_time <= request_time + CfgPeriod))
      fail($sformatf("a request raised at %0.3f ns was acknowledged at %0.3f ns, not four cfg_clk cycles after the next edge",
                     request_time, ack_time));
    first = clk_edge_after(take_time);
    access_edge = first + 2;
    near = stall_edge_time[first % StallHistory] - take_time < NearEdge;
  endtask

  // the value that the table of counters gives for a read at edge read_edge, counted from one clear edge
  function automatic logic [31:0] stall_expected(input longint unsigned read_edge, input int base);
    if (read_edge - 2 > stall_base_edge[base]) return 32'(stall_count(read_edge - 2) - stall_base_total[base]);
    return 32'd0;
  endfunction

  task automatic check_stall_read(input logic [31:0] value, input longint unsigned read_edge, input bit near,
                                  input string what);
    logic [31:0] allowed [$];
    bit matched [2];
    string listed;
    for (int late = 0; late <= int'(near); late++)
      for (int base = 0; base < stall_bases; base++) allowed.push_back(stall_expected(read_edge + late, base));
    stall_reads++;
    if (near) stall_near++;
    if (!(value inside {allowed})) begin
      listed = "";
      foreach (allowed[index]) listed = {listed, $sformatf(" %0d", allowed[index])};
      fail($sformatf("%s: STALL_CYCLES read at clk edge %0d returned %0d, the stalls at the ports give%s (counted from edge %0d)",
                     what, read_edge, value, listed, stall_base_edge[0]));
    end
    if (near && !(value inside {allowed[0:stall_bases - 1]})) stall_late++;

    // A clear taken near a clk edge leaves two clear edges open. The first read that tells them apart
    // settles it, so later reads are held to that edge alone.
    if (stall_bases == 2) begin
      for (int base = 0; base < 2; base++) begin
        matched[base] = 1'b0;
        for (int late = 0; late <= int'(near); late++)
          if (value == stall_expected(read_edge + late, base)) matched[base] = 1'b1;
      end
      if (matched[0] != matched[1]) begin
        stall_bases = 1;
        if (matched[1]) begin
          stall_base_edge[0] = stall_base_edge[1];
          stall_base_total[0] = stall_base_total[1];
        end
      end
    end

    // the counter steps at the access edge, and only the value before the step is accepted
    if (!near && stall_at(read_edge - 1)) begin
      stall_changes++;
      if (stall_changes <= 4)
        $display("%s: read at clk edge %0d met a change of STALL_CYCLES at that edge and returned %0d, the value before it",
                 what, read_edge, value);
    end
    if (near && stall_near <= 4)
      $display("%s: request taken within %0.0f ps of a clk edge, read at clk edge %0d or %0d accepted, %0d returned", what,
               NearEdge * 1000.0, read_edge, read_edge + 1, value);
  endtask

  task automatic stall_read(input string what, output logic [31:0] value, input bit at_once = 1'b0,
                            input logic [11:0] address = AddrStallCycles);
    longint unsigned read_edge;
    bit near;
    register_access(1'b0, address, '0, value, at_once);
    locate_access(!at_once, read_edge, near);
    check_stall_read(value, read_edge, near, what);
  endtask

  task automatic stall_clear(output longint unsigned clear_edge, output bit near);
    register_write(AddrControl, 32'h3);
    locate_access(1'b1, clear_edge, near);
    stall_bases = near ? 2 : 1;
    for (int late = 0; late < stall_bases; late++) begin
      stall_base_edge[late] = clear_edge + late;
      stall_base_total[late] = stall_count(clear_edge + late);
    end
    stall_clears++;
    if (stall_at(clear_edge - 1) || stall_at(clear_edge)) begin
      stall_clears_met++;
      if (stall_clears_met <= 3)
        $display("COUNTER_CLEAR at clk edge %0d, %0d stalls at edges %0d and %0d dropped", clear_edge,
                 int'(stall_at(clear_edge - 1)) + int'(stall_at(clear_edge)), clear_edge - 1, clear_edge);
    end
    if (near) begin
      stall_clears_near++;
      if (stall_clears_near <= 2)
        $display("COUNTER_CLEAR taken within %0.0f ps of a clk edge, clear at clk edge %0d or %0d accepted",
                 NearEdge * 1000.0, clear_edge, clear_edge + 1);
    end
  endtask

  task automatic wait_stalling(input string what);
    int waited;
    waited = 0;
    while (union_valid !== 1'b1 || union_ready !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) fail($sformatf("%s: no output stall in %0d cycles", what, waited));
    end
  endtask

  // STALL_CYCLES against the stalls at the ports, with clears and resets while it counts
  task automatic run_stall_cycles();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] prior [3];
    logic [11:0] neighbours [4] = '{12'h02C, 12'h428, 12'h828, 12'hC28};
    longint unsigned clear_edge;
    longint unsigned read_edge;
    longint unsigned first;
    realtime rise_time;
    realtime flag_time;
    realtime take_time;
    realtime expected_take;
    bit clear_near;
    bit near;
    bit late_allowed;
    int choice;

    read_lanes();
    stall_read("first read", value);

    // random union_ready while the tiles stream
    stream_passes = 1000;
    for (int index = 0; index < 150; index++) begin
      main_random = xorshift(main_random);
      wait_core_cycles(main_random % 256);
      main_random = xorshift(main_random);
      choice = main_random % 16;
      case (choice)
        0: stall_clear(clear_edge, clear_near);
        1: begin
          wait_stalling("COUNTER_CLEAR under random union_ready");
          stall_clear(clear_edge, clear_near);
        end
        2: begin
          register_write(AddrStallCycles, main_random);
          stall_read("STALL_CYCLES after a write to it", value);
        end
        3: begin
          register_write(AddrControl, 32'h1);
          stall_read("STALL_CYCLES after a write of CONTROL without COUNTER_CLEAR", value);
        end
        4: stall_read("STALL_CYCLES read with address bits 1:0 set", value, 1'b0, AddrStallCycles + 12'd3);
        default: stall_read("random union_ready", value);
      endcase
    end
    if (stall_changes == 0) fail("no read of STALL_CYCLES met a change");

    // neighbouring addresses stay unmapped while it counts
    ready_force = 0;
    wait_stalling("neighbouring addresses");
    wait_core_cycles(200);
    stall_read("before reading the neighbouring addresses", value);
    if (value == 32'h0) fail("STALL_CYCLES is 0 with union_ready held low");
    foreach (neighbours[index]) expect_register(neighbours[index], 32'h0, "unmapped address while STALL_CYCLES counts");

    // union_ready held low, so every clk edge is a stall
    for (int index = 0; index < 24; index++) begin
      main_random = xorshift(main_random);
      wait_core_cycles(main_random % 64);
      if (index % 3 == 0) stall_clear(clear_edge, clear_near);
      else stall_read("union_ready held low", value);
    end
    ready_force = -1;

    // COUNTER_CLEAR clears the three counters together
    for (int attempt = 0; attempt < 40; attempt++) begin
      register_read(AddrSweepCycles, prior[0]);
      register_read(AddrEdgesMoved, prior[1]);
      stall_read("before COUNTER_CLEAR of the three counters", prior[2]);
      if (prior[0] > 2000 && prior[1] > 2000 && prior[2] > 100) break;
      wait_core_cycles(2000);
    end
    if (!(prior[0] > 2000 && prior[1] > 2000 && prior[2] > 100))
      fail($sformatf("the counters stayed low before the clear: SWEEP_CYCLES %0d, EDGES_MOVED %0d, STALL_CYCLES %0d",
                     prior[0], prior[1], prior[2]));
    stall_clear(clear_edge, clear_near);
    register_read(AddrSweepCycles, value);
    locate_access(1'b1, read_edge, near);
    if (longint'(value) > longint'(read_edge + near - clear_edge))
      fail($sformatf("SWEEP_CYCLES reads %0d at clk edge %0d after COUNTER_CLEAR at edge %0d (%0d before)", value, read_edge,
                     clear_edge, prior[0]));
    register_read(AddrEdgesMoved, value);
    locate_access(1'b1, read_edge, near);
    if (longint'(value) > longint'(read_edge + near - clear_edge) * lanes)
      fail($sformatf("EDGES_MOVED reads %0d at clk edge %0d after COUNTER_CLEAR at edge %0d (%0d before)", value, read_edge,
                     clear_edge, prior[1]));
    stall_read("after COUNTER_CLEAR of the three counters", value);
    $display("COUNTER_CLEAR at clk edge %0d with SWEEP_CYCLES %0d, EDGES_MOVED %0d and STALL_CYCLES %0d", clear_edge,
             prior[0], prior[1], prior[2]);

    // core reset while it counts, then a read in the first cycle after it
    ready_force = 0;
    wait_stalling("core reset");
    wait_core_cycles(300);
    stall_read("before the core reset", previous);
    if (previous == 32'h0) fail("STALL_CYCLES is 0 before the core reset");
    #0.311;
    core_reset(100.0);
    rise_time = $realtime;
    stall_read("first cycle after the core reset", value, 1'b1);
    if (value != 32'h0) fail($sformatf("STALL_CYCLES reads %0d in the first access after the core reset", value));
    first = clk_edge_after(rise_time);
    flag_time = stall_edge_time[(first + 2) % StallHistory];
    expected_take = cfg_edge_after(flag_time, 3);
    late_allowed = stall_edge_time[first % StallHistory] - rise_time < NearEdge
                   || cfg_edge_after(flag_time, 1) - flag_time < NearEdge;
    take_time = ack_time - 4 * CfgPeriod;
    if (!(take_time == expected_take || (late_allowed && take_time == expected_take + CfgPeriod)))
      fail($sformatf("a request raised as the core reset ended was taken at %0.3f ns, expected %0.3f ns", take_time,
                     expected_take));
    wait_stalling("after the core reset");
    wait_core_cycles(300);
    stall_read("counting again after the core reset", value);
    if (value == 32'h0) fail("STALL_CYCLES does not count after the core reset");
    $display("core reset: STALL_CYCLES %0d before it, 0 in the first access after it, %0d later", previous, value);

    // register-port reset alone while it counts
    stall_read("before the register-port reset", previous);
    @(negedge cfg_clk);
    #3.7;
    port_reset(80.0);
    rise_time = $realtime;
    stall_read("first cycle after the register-port reset", value, 1'b1);
    if (value <= previous) fail($sformatf("STALL_CYCLES went from %0d to %0d across the register-port reset", previous, value));
    take_time = ack_time - 4 * CfgPeriod;
    expected_take = cfg_edge_after(rise_time, 5);
    if (take_time != expected_take)
      fail($sformatf("a request raised as the register-port reset ended was taken at %0.3f ns, expected %0.3f ns", take_time,
                     expected_take));
    $display("register-port reset: STALL_CYCLES %0d before it, %0d in the first access after it", previous, value);
    wait_core_cycles(300);
    stall_read("after the register-port reset", value);

    // both resets while it counts
    #0.517;
    fork
      core_reset(100.0);
      port_reset(80.0);
    join
    stall_read("first cycle after both resets", value, 1'b1);
    if (value != 32'h0) fail($sformatf("STALL_CYCLES reads %0d in the first access after both resets", value));
    wait_stalling("after both resets");
    wait_core_cycles(300);
    stall_read("counting again after both resets", value);
    if (value == 32'h0) fail("STALL_CYCLES does not count after both resets");
    $display("both resets: STALL_CYCLES 0 in the first access after them, %0d later", value);
    ready_force = -1;

    if (stall_clears_met == 0) fail("no COUNTER_CLEAR met a stall");
    $display("STALL_CYCLES: %0d reads, %0d of them at an edge where it changed, each held to the value before the change",
             stall_reads, stall_changes);
    $display("STALL_CYCLES: %0d reads taken near a clk edge, %0d of them performed one edge later", stall_near,
             stall_late);
    $display("STALL_CYCLES: %0d clears, %0d of them met a stall, %0d taken near a clk edge", stall_clears,
             stall_clears_met, stall_clears_near);
  endtask

  // OUTPUT_STALL against the stalls at the ports
  task automatic note_flag_clear(input bit plain);
    longint unsigned clear_edge;
    bit near;
    locate_access(plain, clear_edge, near);
    flag_bases = near ? 2 : 1;
    for (int late = 0; late < flag_bases; late++) begin
      flag_base_edge[late] = clear_edge + late;
      flag_base_total[late] = stall_count(clear_edge + late - 1);
    end
    flag_clears++;
  endtask

  // a stall at the edge of the clear is kept, so the window starts at the clear edge itself
  function automatic logic flag_expected(input longint unsigned read_edge, input int base);
    return stall_count(read_edge - 1) != flag_base_total[base];
  endfunction

  task automatic check_flag_read(input logic value, input longint unsigned read_edge, input bit near,
                                 input string what);
    logic allowed [$];
    bit matched [2];
    longint unsigned clear_edge;
    for (int late = 0; late <= int'(near); late++)
      for (int base = 0; base < flag_bases; base++) allowed.push_back(flag_expected(read_edge + late, base));
    flag_reads++;
    if (near) flag_near++;
    if (!(value inside {allowed}))
      fail($sformatf("%s: OUTPUT_STALL read at clk edge %0d returned %0d, the stalls at the ports since the clear at edge %0d give %0d",
                     what, read_edge, value, flag_base_edge[0], allowed[0]));

    // a clear taken near a clk edge is settled by the first read that tells its two edges apart
    if (flag_bases == 2) begin
      for (int base = 0; base < 2; base++) begin
        matched[base] = 1'b0;
        for (int late = 0; late <= int'(near); late++)
          if (value == flag_expected(read_edge + late, base)) matched[base] = 1'b1;
      end
      if (matched[0] != matched[1]) begin
        flag_bases = 1;
        if (matched[1]) begin
          flag_base_edge[0] = flag_base_edge[1];
          flag_base_total[0] = flag_base_total[1];
        end
      end
    end

    // reads and clears that met the edge of a set
    clear_edge = flag_base_edge[0];
    if (near || flag_bases != 1 || read_edge - clear_edge > StallHistory / 2) return;
    if (stall_count(read_edge - 2) == flag_base_total[0] && stall_at(read_edge - 1)) flag_set_before++;
    if (stall_count(read_edge - 1) == flag_base_total[0] && stall_at(read_edge)) flag_set_at++;
    if (stall_at(clear_edge) && stall_count(read_edge - 1) == stall_count(clear_edge)) flag_clears_kept++;
    if (stall_at(clear_edge - 1) && stall_count(read_edge - 1) == flag_base_total[0]) flag_clears_dropped++;
  endtask

  task automatic status_read(input string what, output logic [31:0] value, input bit at_once = 1'b0,
                             input logic [11:0] address = AddrStatus);
    longint unsigned read_edge;
    bit near;
    register_access(1'b0, address, '0, value, at_once);
    locate_access(!at_once, read_edge, near);
    if (value[31:4] != '0) fail($sformatf("%s: STATUS reads %08h, bits 31:4 set", what, value));
    check_flag_read(value[3], read_edge, near, what);
  endtask

  task automatic expect_status(input logic [2:0] expected, input string what);
    logic [31:0] value;
    status_read(what, value);
    if (value[2:0] !== expected) fail($sformatf("%s: STATUS reads %08h, expected %b in bits 2:0", what, value, expected));
  endtask

  // union_ready raised a few edges around the clear's access edge, so that the last stall falls before, on or after it
  task automatic clear_at_stall(input int lead);
    logic [31:0] value;
    ready_force = 0;
    wait_stalling("clear at the end of a stall");
    fork
      register_write(AddrStatus, 32'h8);
      begin
        @(negedge cfg_clk);
        @(posedge cfg_clk);
        repeat (lead) @(posedge clk);
        @(negedge clk);
        ready_force = 1;
      end
    join
    status_read("STATUS after a clear at the end of a stall", value);
    ready_force = -1;
  endtask

  // From an idle engine the first output beat of a tile follows the driver's release by a fixed number of
  // cycles, which the last start of the same tile gave. With union_ready low the release is placed so that the
  // first stall falls on the edge before the read's access edge, or on that edge.
  int first_output [MaxTiles];
  int aimed_reads = 0;

  task automatic read_at_first_output(input bit on_access_edge);
    logic [31:0] value;
    int tile;
    int latency;
    int waits;
    realtime period;
    realtime take_time;
    longint unsigned last_edge;
    longint unsigned access_edge;
    longint unsigned release_edge;
    longint unsigned first_edge;

    // driver held before a tile that starts on a beat of its own, engine empty
    tile = -1;
    while (tile < 0) begin
      for (int index = 1; index < case_tiles && tile < 0; index++)
        if (tile_first_beat[index] > tile_last_beat[index - 1] && tile_first_beat[index] >= driver_position)
          tile = index;
      if (tile < 0) @(negedge clk);
    end
    driver_hold = tile_first_beat[tile];
    ready_force = 1;
    while (!(driver_position == driver_hold && !vertex_valid && tiles_started == tiles_received)) @(negedge clk);
    wait_core_cycles(100);
    ready_force = 0;
    wait_core_cycles(4);
    register_write(AddrStatus, 32'h8);

    // access edge of a read raised a few cfg_clk cycles ahead, and the release that puts the first stall beside it
    latency = first_output[tile] > 0 ? first_output[tile] : 200;
    last_edge = stall_edge;
    period = stall_edge_time[last_edge % StallHistory] - stall_edge_time[(last_edge - 1) % StallHistory];
    waits = int'((latency + 30) * period / CfgPeriod) + 1;
    take_time = $realtime + waits * CfgPeriod + CfgPeriod / 2;
    access_edge = last_edge + longint'($floor((take_time - stall_edge_time[last_edge % StallHistory]) / period)) + 3;
    release_edge = access_edge - 1 - latency + longint'(on_access_edge);
    fork
      begin
        repeat (waits) @(negedge cfg_clk);
        status_read("STATUS read at the first output of a tile", value, 1'b1);
      end
      begin
        while (stall_edge + 1 < release_edge) @(negedge clk);
        driver_hold = MaxBeats;
      end
    join

    // the first stall gives the tile's latency for its next start
    wait_stalling("first output of a tile");
    @(negedge clk);
    first_edge = release_edge + 1;
    while (first_edge < stall_edge && !stall_at(first_edge)) first_edge++;
    aimed_reads++;
    if (aimed_reads <= 6)
      $display("tile %0d released at clk edge %0d, first stall at %0d (%0d cycles, %0d expected), read at %0d returned %0d",
               tile, release_edge, first_edge, first_edge - release_edge, latency, access_edge, value[3]);
    first_output[tile] = int'(first_edge - release_edge);
    ready_force = -1;
  endtask

  // OUTPUT_STALL: set by the stalls at the ports, its clear, the writes and resets that leave it
  // the OUTPUT_STALL test at the end of another run, from a core reset with the stream stopped
  task automatic run_output_stall_after();
    stream_passes = driver_pass + 1;
    wait_stream_done();
    stream_passes = 0;
    core_reset(100.0);
    run_output_stall();
  endtask

  task automatic run_output_stall();
    logic [31:0] value;
    logic [31:0] set_values [$];
    logic [31:0] clear_values [$];
    logic [11:0] addresses [$];
    logic [11:0] others [5] = '{AddrControl, AddrTiles, AddrScratch, AddrStallCycles, 12'h408};
    logic [31:0] data;
    longint unsigned clear_edge;
    bit clear_near;
    int reads;
    int choice;
    int held_tiles;
    string unjudged;

    held_tiles = 0;
    for (int tile = 1; tile < case_tiles; tile++)
      if (tile_first_beat[tile] > tile_last_beat[tile - 1]) held_tiles++;
    if (held_tiles == 0) fail($sformatf("case %s has no tile that starts on a beat of its own", case_name));

    read_lanes();
    expect_status(3'b000, "STATUS after the core reset");

    // union_ready low with no traffic, then high with traffic
    ready_force = 0;
    wait_core_cycles(300);
    expect_status(3'b000, "STATUS with union_ready low and the output idle");
    ready_force = 1;
    stream_passes = 1000;
    for (int index = 0; index < 6; index++) begin
      wait_core_cycles(400);
      status_read("STATUS with union_ready high", value);
    end
    if (value[3]) fail("OUTPUT_STALL set with union_ready held high");

    // reads and clears at the edge of a set
    gap_percent = 0;
    current_gap = 0;
    for (int index = 0; index < 72; index++) begin
      main_random = xorshift(main_random);
      if (index % 3 == 0) clear_at_stall(main_random % 4);
      else read_at_first_output(main_random[0]);
    end
    gap_percent = -1;
    $display("OUTPUT_STALL: %0d reads where the first stall after a clear fell on the edge before the access, %0d on the access edge",
             flag_set_before, flag_set_at);
    $display("OUTPUT_STALL: %0d clears kept by a stall at their edge, %0d with the last stall on the edge before",
             flag_clears_kept, flag_clears_dropped);

    // random union_ready, long stalls, clears and other writes
    ready_force = -1;
    for (int index = 0; index < 150; index++) begin
      main_random = xorshift(main_random);
      wait_core_cycles(main_random % 256);
      main_random = xorshift(main_random);
      choice = main_random % 16;
      data = xorshift(main_random);
      case (choice)
        0: register_write(AddrStatus, data & 32'hFFFF_FFFC | 32'h8);
        1: begin
          wait_stalling("clear under random union_ready");
          register_write(AddrStatus, 32'h8);
        end
        2: register_write(AddrStatus, data & 32'hFFFF_FFF4);
        3: stall_clear(clear_edge, clear_near);
        4: register_write(others[data % 5], data & 32'hFFFF_FFFD | 32'h9);
        5: status_read("STATUS read with address bits 1:0 set", value, 1'b0, AddrStatus + 12'd3);
        6: stall_read("STALL_CYCLES beside OUTPUT_STALL", value);
        7: begin
          ready_force = 0;
          wait_core_cycles(200 + data % 2000);
          status_read("STATUS in a long stall", value);
          ready_force = -1;
        end
        default: status_read("STATUS under random union_ready", value);
      endcase
      if (choice < 5) status_read("STATUS after a write", value);
    end

    // set, then no stall, and nothing but its clear may drop it
    ready_force = 0;
    wait_stalling("set before the writes that leave it");
    ready_force = 1;
    wait_core_cycles(4);
    status_read("STATUS after a stall", value);
    if (!value[3]) fail("OUTPUT_STALL is 0 after a stall");
    register_write(AddrStatus, 32'hFFFF_FFF7);
    status_seen = 2'b00;
    status_read("STATUS after writing FFFFFFF7", value);
    register_write(AddrStatus, 32'h0000_0004);
    status_read("STATUS after writing 00000004", value);
    stall_clear(clear_edge, clear_near);
    status_read("STATUS after COUNTER_CLEAR", value);
    foreach (others[index]) begin
      data = others[index] == AddrControl ? 32'hFFFF_FFF9 : 32'hFFFF_FFFF;
      register_write(others[index], data);
      status_read($sformatf("STATUS after writing %08h to %03h", data, others[index]), value);
    end
    reads = 0;
    for (int attempt = 0; attempt < 32 && reads < 3; attempt++) begin
      status_read("STATUS read with random write data", value);
      if (cfg_wdata[3]) reads++;
    end
    if (reads < 3) fail("no read of STATUS carried bit 3 in its write data");
    @(negedge cfg_clk);
    #3.7;
    port_reset(80.0);
    status_read("STATUS in the first cycle after the register-port reset", value, 1'b1);
    if (!value[3]) fail("OUTPUT_STALL is 0 after the register-port reset");

    // core reset in a stall, with union_ready high after it and then low
    ready_force = 0;
    wait_stalling("core reset");
    wait_core_cycles(50);
    #0.311;
    fork
      core_reset(100.0);
      begin
        #50.0;
        ready_force = 1;
      end
    join
    status_read("STATUS in the first cycle after the core reset", value, 1'b1);
    if (value[3]) fail("OUTPUT_STALL is 1 after the core reset with union_ready high");
    ready_force = 0;
    wait_stalling("after the core reset");
    status_read("STATUS in a stall after the core reset", value);
    if (!value[3]) fail("OUTPUT_STALL is 0 in a stall after the core reset");
    #0.517;
    fork
      core_reset(100.0);
      port_reset(80.0);
    join
    status_read("STATUS in the first cycle after both resets", value, 1'b1);
    ready_force = -1;

    // The register map is read with the bit set and cleared, the engine idle. The resets restarted the stream,
    // so one pass leaves TILES at a few tiles, and the counters are cleared, so that their bit 3 reads 0 too.
    stream_passes = 1;
    ready_force = 0;
    wait_stalling("set before the map");
    ready_force = -1;
    wait_stream_done();
    clear_cycle = cycle;
    stall_clear(clear_edge, clear_near);
    merged_edges_valid = 1'b0;
    register_write(AddrScratch, 32'h0);
    for (int address = 0; address <= 12'h030; address += 4) addresses.push_back(12'(address));
    addresses.push_back(AddrStatus + 12'd3);
    addresses.push_back(12'h408);
    addresses.push_back(12'h808);
    addresses.push_back(12'hC08);
    addresses.push_back(12'hFFC);
    expect_status({1'b0, status_seen}, "STATUS with the engine idle");
    foreach (addresses[index]) begin
      register_read(addresses[index], value);
      set_values.push_back(value);
    end
    if (set_values[2] !== {28'd0, 1'b1, 1'b0, status_seen}) fail($sformatf("STATUS reads %08h after a stall", set_values[2]));
    register_write(AddrStatus, 32'h8);
    expect_status({1'b0, status_seen}, "STATUS cleared with the engine idle");
    foreach (addresses[index]) begin
      register_read(addresses[index], value);
      clear_values.push_back(value);
    end
    unjudged = "";
    foreach (addresses[index]) begin
      data = addresses[index][11:2] == AddrStatus[11:2] ? 32'h8 : 32'h0;
      if ((set_values[index] ^ clear_values[index]) !== data)
        fail($sformatf("register %03h reads %08h with OUTPUT_STALL set and %08h with it clear", addresses[index],
                       set_values[index], clear_values[index]));
      if (clear_values[index][3]) unjudged = {unjudged, $sformatf(" %03h", addresses[index])};
    end
    if (unjudged != "") $display("register map: bit 3 reads 1 at%s with OUTPUT_STALL clear", unjudged);
    check_tile_registers("output stall");

    if (flag_set_before == 0 || flag_set_at == 0)
      fail("no read of OUTPUT_STALL met the edge at which it was set");
    if (flag_clears_kept == 0 || flag_clears_dropped == 0)
      fail("no clear of OUTPUT_STALL met a stall at its edge and at the edge before");
    $display("OUTPUT_STALL: %0d reads, %0d taken near a clk edge, %0d clears", flag_reads, flag_near, flag_clears);
  endtask

  // watchdog
  initial begin : watchdog
    if ($value$plusargs("timeout_us=%f", timeout_us)) ;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog after %0.0f us", timeout_us));
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("case=%s", case_name)) ;
    if ($value$plusargs("access=%s", access_kind)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("gap_percent=%d", gap_percent)) ;
    if ($value$plusargs("ready_percent=%d", ready_percent)) ;
    if ($value$plusargs("offset_step_ps=%d", offset_step_ps)) ;
    if (case_name == "" && !(test_name inside {"stream", "registers", "resets", "reset_sweep", "workload", "stall_cycles",
                                              "output_stall"})) begin
      case_name = test_name;
      test_name = "stream";
    end
    if (test_name == "workload") begin
      if (case_name == "") case_name = "workload";
      gap_percent = 0;
      ready_percent = 100;
    end
    if (seed == 0) seed = 1;

    // an acknowledge already crossing may still arrive after a core reset falls: three register cycles, plus the
    // core's reset synchronizer and flag register before the flag starts to cross
    late_ack_ns = 60.0 + 4.0 * period_ns;
    driver_random = xorshift(seed ^ 32'h5EED_0001);
    ready_random = xorshift(seed ^ 32'h5EED_0002);
    main_random = xorshift(seed ^ 32'h5EED_0003);
    if (test_name != "reset_sweep") begin
      if (case_name == "") fail("no case given");
      load_case(case_name);
    end

    // full-length reset of both domains
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #150.0;
    cfg_rst_n = 1'b1;
    #7.0;
    rst_n = 1'b1;
    if (!stream_checks || !cfg_checks) fail("resets did not act");
    @(posedge cfg_clk);

    case (test_name)
      "stream": begin
        run_stream(1);
        if ($test$plusargs("output_stall")) run_output_stall_after();
      end
      "registers": run_registers();
      "resets": begin
        run_resets();
        run_stall_cycles();
        if ($test$plusargs("output_stall")) run_output_stall_after();
      end
      "reset_sweep": run_reset_sweep();
      "workload": run_workload();
      "stall_cycles": run_stall_cycles();
      "output_stall": run_output_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d core cycles", cycle);
    pass();
  end

endmodule
