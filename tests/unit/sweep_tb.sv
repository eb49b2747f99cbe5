`timescale 1ps / 1ps

module sweep_tb #(
  parameter int LANES = 8
);

  localparam int MAX_EDGES = 65536;
  localparam int MAX_TILES = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #434 clk = !clk;

  // stimulus from the driver: per tile the edge count, overflow and the edges in batch order
  logic [95:0] edge_words [MAX_EDGES];
  logic [31:0] tile_words [MAX_TILES];
  int          tile_total;
  int          ready_mode;
  int          seed;
  string       out_path;

  int          use_sorter;

  logic         head_valid;
  logic [63:0]  head_record;
  logic [27:0]  head_x;
  logic         head_pop;
  logic         next_valid;
  logic [9:0]   next_y;
  logic         tile_end;
  logic [11:0]  tile_edges;
  logic         tile_edge_overflow;
  logic         token_take;

  logic         model_head_valid;
  logic [63:0]  model_head_record;
  logic [27:0]  model_head_x;
  logic         model_next_valid;
  logic [9:0]   model_next_y;
  logic         model_tile_end;
  logic [11:0]  model_tile_edges;
  logic         model_tile_edge_overflow;
  logic         sorter_head_valid;
  logic [63:0]  sorter_head_record;
  logic [27:0]  sorter_head_x;
  logic         sorter_next_valid;
  logic [9:0]   sorter_next_y;
  logic         sorter_tile_end;
  logic [11:0]  sorter_tile_edges;
  logic         sorter_tile_edge_overflow;
  logic         edge_valid;
  logic         edge_ready;
  logic         edge_token;
  logic [63:0]  edge_data;
  logic         union_valid;
  logic         union_ready;
  logic [127:0] union_data;
  logic         tile_done;
  logic [63:0]  tile_record;
  logic [9:0]   peak_active;
  logic [3:0]   moved;
  logic         sweep_cycle;
  logic         sweep_busy;

  torun_sweep #(
    .LANES (LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .head_valid         (head_valid),
    .head_record        (head_record),
    .head_x             (head_x),
    .head_pop           (head_pop),
    .next_valid         (next_valid),
    .next_y             (next_y),
    .tile_end           (tile_end),
    .tile_edges         (tile_edges),
    .tile_edge_overflow (tile_edge_overflow),
    .token_take         (token_take),
    .union_valid        (union_valid),
    .union_ready        (union_ready),
    .union_data         (union_data),
    .tile_done          (tile_done),
    .tile_record        (tile_record),
    .peak_active        (peak_active),
    .moved              (moved),
    .sweep_cycle        (sweep_cycle),
    .sweep_busy         (sweep_busy)
  );

  // behavioural insertion sorter: a batch is the run of edges up to a batch mark
  int tile_index;
  int tile_base;
  int edge_index;
  int tile_count_edges;
  int batch_end;
  int load_wait;
  int gap;

  function automatic int find_batch_end(int from, int limit);
    int i;
    i = from + 1;
    while (i < limit && !edge_words[i][95]) begin
      i++;
    end
    return i;
  endfunction

  always_comb begin
    tile_count_edges = tile_index < tile_total ? int'(tile_words[tile_index][11:0]) : 0;
    model_head_valid = tile_index < tile_total && gap == 0 && load_wait == 0 && edge_index < batch_end;
    model_head_record = edge_words[tile_base + edge_index][63:0];
    model_head_x = edge_words[tile_base + edge_index][91:64];
    model_next_valid = tile_index < tile_total && gap == 0 && load_wait == 0;
    model_next_y = edge_words[tile_base + edge_index][9:0];
    model_tile_end = tile_index < tile_total && gap == 0 && load_wait == 0 && edge_index >= tile_count_edges;
    model_tile_edges = tile_words[tile_index][11:0];
    model_tile_edge_overflow = tile_words[tile_index][12];
  end

  // the insertion sorter itself, fed with each tile's edges and then its token
  int stream_tile;
  int stream_base;
  int stream_index;
  int stream_gap;

  always_comb begin
    int count;
    count = stream_tile < tile_total ? int'(tile_words[stream_tile][11:0]) : 0;
    edge_valid = use_sorter != 0 && stream_tile < tile_total && stream_gap == 0;
    edge_token = stream_index >= count;
    edge_data = edge_token ? {51'd0, tile_words[stream_tile][12:0]} : edge_words[stream_base + stream_index][63:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_tile <= 0;
      stream_base <= 0;
      stream_index <= 0;
      stream_gap <= 0;
    end else if (stream_gap > 0) begin
      stream_gap <= stream_gap - 1;
    end else if (edge_valid && edge_ready) begin
      if (edge_token) begin
        stream_base <= stream_base + int'(tile_words[stream_tile][11:0]);
        stream_tile <= stream_tile + 1;
        stream_index <= 0;
      end else begin
        stream_index <= stream_index + 1;
      end
      stream_gap <= $urandom_range(0, 3) == 0 ? $urandom_range(1, 4) : 0;
    end
  end

  torun_insert_sorter u_sorter (
    .clk                (clk),
    .rst_n              (rst_n),
    .edge_valid         (edge_valid),
    .edge_ready         (edge_ready),
    .edge_token         (edge_token),
    .edge_data          (edge_data),
    .head_valid         (sorter_head_valid),
    .head_record        (sorter_head_record),
    .head_x             (sorter_head_x),
    .head_pop           (use_sorter != 0 && head_pop),
    .next_valid         (sorter_next_valid),
    .next_y             (sorter_next_y),
    .tile_end           (sorter_tile_end),
    .tile_edges         (sorter_tile_edges),
    .tile_edge_overflow (sorter_tile_edge_overflow),
    .token_take         (use_sorter != 0 && token_take)
  );

  assign head_valid = use_sorter != 0 ? sorter_head_valid : model_head_valid;
  assign head_record = use_sorter != 0 ? sorter_head_record : model_head_record;
  assign head_x = use_sorter != 0 ? sorter_head_x : model_head_x;
  assign next_valid = use_sorter != 0 ? sorter_next_valid : model_next_valid;
  assign next_y = use_sorter != 0 ? sorter_next_y : model_next_y;
  assign tile_end = use_sorter != 0 ? sorter_tile_end : model_tile_end;
  assign tile_edges = use_sorter != 0 ? sorter_tile_edges : model_tile_edges;
  assign tile_edge_overflow = use_sorter != 0 ? sorter_tile_edge_overflow : model_tile_edge_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_index <= 0;
      tile_base <= 0;
      edge_index <= 0;
      batch_end <= 0;
      load_wait <= 2;
      gap <= 0;
    end else begin
      if (gap > 0) begin
        gap <= gap - 1;
      end else if (load_wait > 0) begin
        load_wait <= load_wait - 1;
        if (load_wait == 1 && edge_index < tile_count_edges) begin
          batch_end <= find_batch_end(tile_base + edge_index, tile_base + tile_count_edges) - tile_base;
        end
      end else if (head_pop && use_sorter == 0) begin
        if (edge_index + 1 >= batch_end) begin
          load_wait <= 1 + $urandom_range(0, 3);
        end
        edge_index <= edge_index + 1;
      end else if (token_take && use_sorter == 0) begin
        tile_base <= tile_base + tile_count_edges;
        tile_index <= tile_index + 1;
        edge_index <= 0;
        batch_end <= 0;
        gap <= $urandom_range(0, 5);
        load_wait <= 2;
      end
    end
  end

  pop_valid : assert property (@(posedge clk) disable iff (!rst_n) head_pop |-> head_valid)
    else $error("head_pop without head_valid");

  // union port
  int out_file;
  int tiles_seen;
  longint moved_total;
  longint sweep_total;
  longint cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      union_ready <= 1'b0;
    end else if (ready_mode == 0) begin
      union_ready <= 1'b1;
    end else begin
      union_ready <= $urandom_range(0, 99) < ready_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      cycles <= cycles + 1;
      moved_total <= moved_total + longint'(moved);
      if (sweep_cycle) begin
        sweep_total <= sweep_total + 1;
      end
      if (union_valid && union_ready) begin
        for (int s = 0; s < 2; s++) begin
          if (union_data[s * 64 + 62 +: 2] != 2'd0) begin
            $fdisplay(out_file, "%016x", union_data[s * 64 +: 64]);
          end
        end
        if (union_data[62 +: 2] == 2'd0) begin
          $error("union beat with empty slot 0");
        end
      end
      if (tile_done) begin
        $fdisplay(out_file, "peak %0d", peak_active);
        tiles_seen <= tiles_seen + 1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("sorter=%d", use_sorter)) use_sorter = 0;
    if (!$value$plusargs("out=%s", out_path)) out_path = "sweep_out.txt";
    void'($urandom(seed));
    $readmemh("edges.hex", edge_words);
    $readmemh("tiles.hex", tile_words);
    if (!$value$plusargs("tiles=%d", tile_total)) tile_total = 1;
    out_file = $fopen(out_path, "w");
    tiles_seen = 0;
    moved_total = 0;
    sweep_total = 0;
    cycles = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (tiles_seen == tile_total);
        repeat (4) @(posedge clk);
      end
      begin
        repeat (20000000) @(posedge clk);
        $display("TIMEOUT after %0d tiles", tiles_seen);
      end
    join_any
    $display("FIGURE edges_moved %0d", moved_total);
    $display("FIGURE sweep_cycles %0d", sweep_total);
    $display("FIGURE cycles %0d", cycles);
    if (sweep_total > 0) begin
      $display("FIGURE edges_per_cycle %0.3f", real'(moved_total) / real'(sweep_total));
    end
    $fclose(out_file);
    $finish;
  end

endmodule
