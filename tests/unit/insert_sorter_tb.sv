`timescale 1ps / 10fs

module insert_sorter_tb;

  localparam int unsigned DEPTH = 32;
  localparam int unsigned TILES = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        edge_valid = 1'b0;
  logic        edge_ready;
  logic        edge_token = 1'b0;
  logic [63:0] edge_data = '0;
  logic        head_valid;
  logic [63:0] head_record;
  logic [27:0] head_x;
  logic        head_pop = 1'b0;
  logic        next_valid;
  logic [9:0]  next_y;
  logic        tile_end;
  logic [11:0] tile_edges;
  logic        tile_edge_overflow;
  logic        token_take = 1'b0;

  // stream of one tile: records, then the token
  typedef struct packed {
    bit        token;
    bit [63:0] data;
  } item_t;

  item_t stimulus[$];
  bit [63:0] expected[$];
  int unsigned batch_sizes[$];
  bit [9:0] batch_ys[$];
  bit [12:0] expected_tokens[$];

  int errors = 0;
  int pops = 0;
  int tiles_ended = 0;
  int unsigned pop_percent = 50;
  int unsigned valid_percent = 80;
  int unsigned batch_left = 0;
  int unsigned cycle = 0;
  int unsigned complete_wait = 0;

  torun_insert_sorter u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready),
    .edge_token         (edge_token),
    .edge_data          (edge_data),
    .head_valid         (head_valid),
    .head_record        (head_record),
    .head_x             (head_x),
    .head_pop           (head_pop),
    .next_valid         (next_valid),
    .next_y             (next_y),
    .tile_end           (tile_end),
    .tile_edges         (tile_edges),
    .tile_edge_overflow (tile_edge_overflow),
    .token_take         (token_take)
  );

  always #(434.75) clk = !clk;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // reference
  function automatic longint start_x(input bit [63:0] record);
    longint x_end;
    longint slope;
    longint height;
    x_end = longint'(record[35:20]);
    slope = longint'(signed'(record[62:36]));
    height = longint'(record[19:10]) - longint'(record[9:0]);
    return x_end * 1024 - slope * height;
  endfunction

  // 1 when a sorts strictly after b
  function automatic bit key_after(input bit [63:0] a, input bit [63:0] b);
    longint xa;
    longint xb;
    longint slope_a;
    longint slope_b;
    xa = start_x(a);
    xb = start_x(b);
    slope_a = longint'(signed'(a[62:36]));
    slope_b = longint'(signed'(b[62:36]));
    if (xa != xb) return xa > xb;
    if (a[63] != b[63]) return a[63] > b[63];
    if (slope_a != slope_b) return slope_a > slope_b;
    return a[19:10] > b[19:10];
  endfunction

  function automatic bit [63:0] make_edge(input int unsigned y_start, input int unsigned height,
                                          input int unsigned x_start, input int unsigned x_end,
                                          input bit sign);
    longint dx;
    longint magnitude;
    longint slope;
    dx = longint'(x_end) - longint'(x_start);
    magnitude = ((dx < 0 ? -dx : dx) * 2048 + height) / (2 * height);
    slope = dx < 0 ? -magnitude : magnitude;
    return {sign, slope[26:0], 16'(x_end), 10'(y_start + height), 10'(y_start)};
  endfunction

  // one tile of edges in start order, with runs of equal starts and equal keys
  task automatic make_tile(input int unsigned tile);
    bit [63:0] edges[$];
    bit [63:0] batch[$];
    int unsigned count;
    int unsigned y;
    int unsigned run;
    int unsigned style;
    int unsigned x_base;
    bit [63:0] record;
    style = tile % 4;
    count = tile == 0 ? 1 : $urandom_range(style == 3 ? 200 : 80);
    y = $urandom_range(3);
    x_base = $urandom_range(65535);
    while (edges.size() < count && y < 1023) begin
      run = $urandom_range(100) < 10 ? $urandom_range(70, 33) : $urandom_range(8, 1);
      repeat (run) begin
        int unsigned height;
        int unsigned x_start;
        int unsigned x_end;
        height = $urandom_range(100) < 20 ? 1 : $urandom_range(1023 - y, 1);
        case (style)
          // integer slopes from a few start points give many equal x
          0: begin
            x_start = x_base + $urandom_range(3);
            x_end = x_start + (($urandom_range(6) - 3) * height);
          end
          1: begin
            x_start = $urandom_range(1) ? 0 : 65535;
            x_end = $urandom_range(1) ? 0 : 65535;
          end
          default: begin
            x_start = $urandom_range(65535);
            x_end = $urandom_range(65535);
          end
        endcase
        if (x_end > 65535) x_end = x_start;
        edges.push_back(make_edge(y, height, x_start, x_end, 1'($urandom_range(1))));
      end
      y += $urandom_range(100) < 30 ? 0 : $urandom_range(20, 1);
      if (y > 1022) break;
    end

    // batches: equal starts, at most DEPTH each, sorted stably
    for (int unsigned i = 0; i < edges.size(); i++) begin
      record = edges[i];
      stimulus.push_back({1'b0, record});
      batch.push_back(record);
      if (i + 1 == edges.size() || edges[i + 1][9:0] != record[9:0] || batch.size() == DEPTH) begin
        // stable insertion sort
        for (int unsigned j = 1; j < batch.size(); j++) begin
          bit [63:0] moving;
          int k;
          moving = batch[j];
          k = j - 1;
          while (k >= 0 && key_after(batch[k], moving)) begin
            batch[k + 1] = batch[k];
            k--;
          end
          batch[k + 1] = moving;
        end
        foreach (batch[j]) expected.push_back(batch[j]);
        batch_sizes.push_back(batch.size());
        batch_ys.push_back(record[9:0]);
        batch.delete();
      end
    end
    stimulus.push_back({1'b1, 51'd0, 1'(tile % 5 == 4), 12'(edges.size())});
    expected_tokens.push_back({1'(tile % 5 == 4), 12'(edges.size())});
  endtask

  // source
  initial begin
    item_t item;
    wait (rst_n);
    forever begin
      @(posedge clk);
      #100;
      if (!edge_valid && stimulus.size() != 0 && $urandom_range(99) < valid_percent) begin
        item = stimulus.pop_front();
        edge_valid = 1'b1;
        edge_token = item.token;
        edge_data = item.data;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && edge_valid && edge_ready) begin
      #50;
      edge_valid = 1'b0;
      edge_token = 1'b0;
      edge_data = 'x;
    end
  end

  // sink
  always @(negedge clk) begin
    head_pop = head_valid && $urandom_range(99) < pop_percent;
    token_take = tile_end && $urandom_range(99) < 50;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (next_valid && !head_valid) fail("next_valid without head_valid");
      if (next_valid) begin
        if (batch_ys.size() == 0) begin
          fail("batch beyond the stimulus");
        end else if (next_y !== batch_ys[0]) begin
          fail($sformatf("next_y %0d, expected %0d", next_y, batch_ys[0]));
        end
        if (batch_left == 0 && batch_sizes.size() != 0) begin
          batch_left = batch_sizes[0];
          if ($countones(u_dut.valid_q) != batch_left) begin
            fail($sformatf("batch complete with %0d entries, expected %0d", $countones(u_dut.valid_q), batch_left));
          end
        end
      end
      if (head_pop) begin
        if (!head_valid) fail("pop without head_valid");
        if (expected.size() == 0) begin
          fail("pop beyond the stimulus");
        end else begin
          if (head_record !== expected[0]) begin
            fail($sformatf("head %016h, expected %016h", head_record, expected[0]));
          end
          if (head_x !== 28'(start_x(expected[0]))) begin
            fail($sformatf("head_x %07h, expected %07h", head_x, 28'(start_x(expected[0]))));
          end
          void'(expected.pop_front());
        end
        pops++;
        batch_left--;
        if (batch_left == 0) begin
          void'(batch_sizes.pop_front());
          void'(batch_ys.pop_front());
        end
      end
      if (tile_end && token_take) begin
        if (batch_left != 0) begin
          fail("tile ended inside a batch");
        end
        if (expected_tokens.size() == 0) begin
          fail("token beyond the stimulus");
        end else begin
          if ({tile_edge_overflow, tile_edges} !== expected_tokens[0]) begin
            fail($sformatf("token %04h, expected %04h", {tile_edge_overflow, tile_edges}, expected_tokens[0]));
          end
          void'(expected_tokens.pop_front());
        end
        tiles_ended++;
      end
    end
  end

  initial begin
    int unsigned seed;
    int unsigned state;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    state = seed;
    void'($urandom(state));
    for (int unsigned tile = 0; tile < TILES; tile++) begin
      make_tile(tile);
    end
    repeat (4) @(posedge clk);
    #100;
    rst_n = 1'b1;

    // vary the pressure at both ends
    fork
      begin
        forever begin
          repeat (500) @(posedge clk);
          pop_percent = $urandom_range(100, 5);
          valid_percent = $urandom_range(100, 20);
        end
      end
    join_none

    while (tiles_ended < TILES && cycle < 400000) @(posedge clk);
    if (tiles_ended != TILES) fail($sformatf("%0d of %0d tiles ended", tiles_ended, TILES));
    if (expected.size() != 0) fail($sformatf("%0d records never left", expected.size()));
    if (errors == 0) begin
      $display("PASS insert_sorter_tb seed %0d, %0d records, %0d tiles", seed, pops, tiles_ended);
    end else begin
      $display("FAIL insert_sorter_tb seed %0d, %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
