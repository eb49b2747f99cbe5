module frontend_tb;

  localparam int unsigned MAX_BEATS = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         vertex_valid;
  logic         vertex_ready;
  logic [127:0] vertex_data;
  logic         ctrl_enable;
  logic         edge_valid;
  logic         edge_ready;
  logic         edge_token;
  logic [63:0]  edge_data;
  logic         fe_busy;

  logic         enable_hold;
  logic         beat_valid;
  logic         beat_ready;
  logic [1:0]   beat_kind0;
  logic [15:0]  beat_x0;
  logic [9:0]   beat_y0;
  logic [1:0]   beat_kind1;
  logic [15:0]  beat_x1;
  logic [9:0]   beat_y1;
  logic         in_busy;
  logic         load_buffer;
  logic [1:0]   load_write;
  logic [10:0]  load_index0;
  logic [63:0]  load_record0;
  logic [10:0]  load_index1;
  logic [63:0]  load_record1;
  logic         tile_loaded;
  logic [11:0]  tile_edges;
  logic         tile_overflow;
  logic         buffer_free;
  logic         build_busy;
  logic         sort_buffer;
  logic [7:0]   sort_enable;
  logic         sort_write;
  logic [7:0]   sort_address;
  logic [63:0]  sort_wdata;
  logic [511:0] sort_rdata;
  logic         tile_sorted;
  logic [11:0]  sorted_edges;
  logic         sorted_overflow;
  logic         sort_busy;

  always #5 clk = !clk;

  torun_vertex_in u_vertex_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .vertex_valid (vertex_valid),
    .vertex_ready (vertex_ready),
    .vertex_data  (vertex_data),
    .ctrl_enable  (ctrl_enable),
    .enable_hold  (enable_hold),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_kind0   (beat_kind0),
    .beat_x0      (beat_x0),
    .beat_y0      (beat_y0),
    .beat_kind1   (beat_kind1),
    .beat_x1      (beat_x1),
    .beat_y1      (beat_y1),
    .in_busy      (in_busy)
  );

  torun_edge_builder u_edge_builder (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_enable   (ctrl_enable),
    .enable_hold   (enable_hold),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_kind0    (beat_kind0),
    .beat_x0       (beat_x0),
    .beat_y0       (beat_y0),
    .beat_kind1    (beat_kind1),
    .beat_x1       (beat_x1),
    .beat_y1       (beat_y1),
    .load_buffer   (load_buffer),
    .load_write    (load_write),
    .load_index0   (load_index0),
    .load_record0  (load_record0),
    .load_index1   (load_index1),
    .load_record1  (load_record1),
    .tile_loaded   (tile_loaded),
    .tile_edges    (tile_edges),
    .tile_overflow (tile_overflow),
    .buffer_free   (buffer_free),
    .build_busy    (build_busy)
  );

  torun_edge_sort u_edge_sort (
    .clk             (clk),
    .rst_n           (rst_n),
    .tile_loaded     (tile_loaded),
    .tile_edges      (tile_edges),
    .tile_overflow   (tile_overflow),
    .sort_buffer     (sort_buffer),
    .sort_enable     (sort_enable),
    .sort_write      (sort_write),
    .sort_address    (sort_address),
    .sort_wdata      (sort_wdata),
    .sort_rdata      (sort_rdata),
    .tile_sorted     (tile_sorted),
    .sorted_edges    (sorted_edges),
    .sorted_overflow (sorted_overflow),
    .sort_busy       (sort_busy)
  );

  torun_edge_table u_edge_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_buffer     (load_buffer),
    .load_write      (load_write),
    .load_index0     (load_index0),
    .load_record0    (load_record0),
    .load_index1     (load_index1),
    .load_record1    (load_record1),
    .sort_buffer     (sort_buffer),
    .sort_enable     (sort_enable),
    .sort_write      (sort_write),
    .sort_address    (sort_address),
    .sort_wdata      (sort_wdata),
    .sort_rdata      (sort_rdata),
    .tile_sorted     (tile_sorted),
    .sorted_edges    (sorted_edges),
    .sorted_overflow (sorted_overflow),
    .edge_valid      (edge_valid),
    .edge_ready      (edge_ready),
    .edge_token      (edge_token),
    .edge_data       (edge_data),
    .buffer_free     (buffer_free),
    .in_busy         (in_busy),
    .build_busy      (build_busy),
    .sort_busy       (sort_busy),
    .fe_busy         (fe_busy)
  );

  // stimulus file: beat count, then one beat a line
  logic [127:0] beats [MAX_BEATS];
  int unsigned  beat_count;
  int unsigned  tiles;
  int unsigned  input_gap;
  int unsigned  stall_mode;
  int unsigned  enable_mode;
  int unsigned  seed;
  int           out_file;
  string        beats_path;
  string        out_path;

  int unsigned  sent;
  int unsigned  tokens;
  int unsigned  stall_left;
  int unsigned  cycle;
  int unsigned  sort_start;
  int unsigned  ready_low_cycles;
  logic         hold_valid;
  logic         hold_seen;
  logic [63:0]  hold_data;
  logic         hold_token;

  initial begin
    if (!$value$plusargs("beats=%s", beats_path)) begin
      $fatal(1, "frontend_tb: +beats=FILE missing");
    end
    if (!$value$plusargs("out=%s", out_path)) begin
      out_path = "frontend_out.txt";
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 0;
    end
    if (!$value$plusargs("gap=%d", input_gap)) begin
      input_gap = 0;
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    if (!$value$plusargs("enable=%d", enable_mode)) begin
      enable_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(beats_path, beats);
    beat_count = beats[0][31:0];
    out_file = $fopen(out_path, "w");
  end

  // reset at the start and once in mid-traffic, with beats offered from the first cycle after each
  int unsigned reset_at;
  int unsigned reset_left;
  int unsigned clock_count = 0;
  int unsigned resets;

  initial begin
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
  end

  always_ff @(posedge clk) begin
    clock_count <= clock_count + 1;
    if (clock_count == 0) begin
      reset_left <= 5;
      resets <= 0;
    end else if (reset_at != 0 && clock_count == reset_at) begin
      rst_n <= 1'b0;
      reset_left <= 1 + ($urandom % 8);
      resets <= resets + 1;
      $fwrite(out_file, "# reset\n");
    end else if (reset_left != 0) begin
      reset_left <= reset_left - 1;
    end else begin
      rst_n <= 1'b1;
    end
    if (!rst_n && vertex_ready) begin
      $error("frontend_tb: vertex_ready high in reset");
    end
  end

  // input driver: valid stays up with its data until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vertex_valid <= 1'b0;
      vertex_data <= '0;
      sent <= 0;
    end else begin
      if (vertex_valid && vertex_ready) begin
        sent <= sent + 1;
      end
      if (!vertex_valid || vertex_ready) begin
        if (((vertex_valid && vertex_ready) ? sent + 1 : sent) < beat_count
            && ($urandom % 100) >= input_gap) begin
          vertex_valid <= 1'b1;
          vertex_data <= beats[((vertex_valid && vertex_ready) ? sent + 1 : sent) + 1];
        end else begin
          vertex_valid <= 1'b0;
        end
      end
    end
  end

  // ENABLE: 0 held high, 1 random low spans
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
    end else if (enable_mode != 0) begin
      if (($urandom % 400) == 0) begin
        ctrl_enable <= !ctrl_enable;
      end
    end
  end

  // output sink: 0 always ready, 1 random, 2 random with long stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_ready <= 1'b0;
      stall_left <= 0;
    end else if (stall_mode == 0) begin
      edge_ready <= 1'b1;
    end else if (stall_left != 0) begin
      edge_ready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if (stall_mode == 2 && ($urandom % 500) == 0) begin
      edge_ready <= 1'b0;
      stall_left <= 200 + ($urandom % 3000);
    end else begin
      edge_ready <= ($urandom % 2) == 0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens <= 0;
      cycle <= 0;
      hold_valid <= 1'b0;
      ready_low_cycles <= 0;
    end else begin
      cycle <= cycle + 1;
      if (edge_valid && edge_ready) begin
        $fwrite(out_file, "%0d %016h\n", edge_token, edge_data);
        if (edge_token) begin
          tokens <= tokens + 1;
        end
      end
      hold_valid <= edge_valid && !edge_ready;
      hold_data <= edge_data;
      hold_token <= edge_token;
      if (hold_valid && !(edge_valid && edge_data == hold_data && edge_token == hold_token)) begin
        $error("frontend_tb: output changed while stalled");
      end
      if (u_edge_sort.take) begin
        sort_start <= cycle;
      end
      if (tile_sorted) begin
        $fwrite(out_file, "# sort %0d edges %0d cycles\n", sorted_edges, cycle - sort_start);
      end
      if (!vertex_ready) begin
        ready_low_cycles <= ready_low_cycles + 1;
      end
      hold_seen <= u_edge_builder.enable_hold;
      if (!ctrl_enable && vertex_ready && u_edge_builder.enable_hold && hold_seen) begin
        $error("frontend_tb: vertex_ready high while a tile waits for ENABLE");
      end
    end
  end

  // end of run
  initial begin
    wait (rst_n);
    wait (clock_count > reset_at + 20);
    wait (tokens == tiles && sent == beat_count);
    repeat (4) @(posedge clk);
    if (fe_busy) begin
      @(negedge fe_busy);
    end
    repeat (4) @(posedge clk);
    if (fe_busy || edge_valid) begin
      $error("frontend_tb: front end still busy after the last token");
    end
    $fwrite(out_file, "# cycles %0d\n", cycle);
    $fclose(out_file);
    $finish;
  end

  initial begin
    #(1000 * 1000 * 100);
    $fatal(1, "frontend_tb: timeout after %0d tokens and %0d beats", tokens, sent);
  end

endmodule
