module torun_pbe #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vertex_valid,
  output logic         vertex_ready,
  input  logic [127:0] vertex_data,

  output logic         union_valid,
  input  logic         union_ready,
  output logic [127:0] union_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic core_rst_n;
  logic port_rst_n;

  torun_reset_sync u_rst_sync_core (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  torun_reset_sync u_rst_sync_cfg (
    .clk       (cfg_clk),
    .raw_rst_n (cfg_rst_n),
    .rst_n     (port_rst_n)
  );

  // vertex input
  logic        ctrl_enable;
  logic        enable_hold;
  logic        beat_valid;
  logic        beat_ready;
  logic [1:0]  beat_kind0;
  logic [15:0] beat_x0;
  logic [9:0]  beat_y0;
  logic [1:0]  beat_kind1;
  logic [15:0] beat_x1;
  logic [9:0]  beat_y1;
  logic        in_busy;

  torun_vertex_in u_vertex_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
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

  // edge builder
  logic        load_buffer;
  logic [1:0]  load_write;
  logic [10:0] load_index0;
  logic [63:0] load_record0;
  logic [10:0] load_index1;
  logic [63:0] load_record1;
  logic        load_buffer_next;
  logic [1:0]  load_write_next;
  logic [2:0]  load_bank_next;
  logic        tile_loaded;
  logic [11:0] loaded_edges;
  logic        loaded_overflow;
  logic        buffer_free;
  logic        build_busy;

  torun_edge_builder u_edge_builder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ctrl_enable      (ctrl_enable),
    .enable_hold      (enable_hold),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_kind0       (beat_kind0),
    .beat_x0          (beat_x0),
    .beat_y0          (beat_y0),
    .beat_kind1       (beat_kind1),
    .beat_x1          (beat_x1),
    .beat_y1          (beat_y1),
    .load_buffer      (load_buffer),
    .load_write       (load_write),
    .load_index0      (load_index0),
    .load_record0     (load_record0),
    .load_index1      (load_index1),
    .load_record1     (load_record1),
    .load_buffer_next (load_buffer_next),
    .load_write_next  (load_write_next),
    .load_bank_next   (load_bank_next),
    .tile_loaded      (tile_loaded),
    .tile_edges       (loaded_edges),
    .tile_overflow    (loaded_overflow),
    .buffer_free      (buffer_free),
    .build_busy       (build_busy)
  );

  // edge sort
  logic         sort_buffer;
  logic [7:0]   sort_enable;
  logic         sort_write;
  logic [7:0]   sort_address;
  logic [63:0]  sort_wdata;
  logic [511:0] sort_rdata;
  logic         sort_buffer_next;
  logic [7:0]   sort_enable_next;
  logic         tile_sorted;
  logic [11:0]  sorted_edges;
  logic         sorted_overflow;
  logic         sort_busy;

  torun_edge_sort u_edge_sort (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .tile_loaded      (tile_loaded),
    .tile_edges       (loaded_edges),
    .tile_overflow    (loaded_overflow),
    .sort_buffer      (sort_buffer),
    .sort_enable      (sort_enable),
    .sort_write       (sort_write),
    .sort_address     (sort_address),
    .sort_wdata       (sort_wdata),
    .sort_rdata       (sort_rdata),
    .sort_buffer_next (sort_buffer_next),
    .sort_enable_next (sort_enable_next),
    .tile_sorted      (tile_sorted),
    .sorted_edges     (sorted_edges),
    .sorted_overflow  (sorted_overflow),
    .sort_busy        (sort_busy)
  );

  // edge table
  logic        edge_valid;
  logic        edge_ready;
  logic        edge_token;
  logic [63:0] edge_data;
  logic        fe_busy;

  torun_edge_table u_edge_table (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .load_buffer      (load_buffer),
    .load_write       (load_write),
    .load_index0      (load_index0),
    .load_record0     (load_record0),
    .load_index1      (load_index1),
    .load_record1     (load_record1),
    .load_buffer_next (load_buffer_next),
    .load_write_next  (load_write_next),
    .load_bank_next   (load_bank_next),
    .sort_buffer      (sort_buffer),
    .sort_enable      (sort_enable),
    .sort_write       (sort_write),
    .sort_address     (sort_address),
    .sort_wdata       (sort_wdata),
    .sort_rdata       (sort_rdata),
    .sort_buffer_next (sort_buffer_next),
    .sort_enable_next (sort_enable_next),
    .tile_sorted      (tile_sorted),
    .sorted_edges     (sorted_edges),
    .sorted_overflow  (sorted_overflow),
    .edge_valid       (edge_valid),
    .edge_ready       (edge_ready),
    .edge_token       (edge_token),
    .edge_data        (edge_data),
    .buffer_free      (buffer_free),
    .in_busy          (in_busy),
    .build_busy       (build_busy),
    .sort_busy        (sort_busy),
    .fe_busy          (fe_busy)
  );

  // insertion sorter
  logic        head_valid;
  logic [63:0] head_record;
  logic [27:0] head_x;
  logic        head_pop;
  logic        next_valid;
  logic [9:0]  next_y;
  logic        tile_end;
  logic [11:0] tile_edges;
  logic        tile_edge_overflow;
  logic        token_take;

  torun_insert_sorter u_insert_sorter (
    .clk                (clk),
    .rst_n              (core_rst_n),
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

  // sweep
  logic        tile_done;
  logic [63:0] tile_record;
  logic [9:0]  peak_active;
  logic [3:0]  moved;
  logic        sweep_cycle;
  logic        sweep_busy;

  torun_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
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

  // register port crossing
  logic        req_level;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        core_in_reset;

  torun_cfg_port u_cfg_port (
    .cfg_clk       (cfg_clk),
    .rst_n         (port_rst_n),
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
    .rst_n         (core_rst_n),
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
    .fe_busy       (fe_busy),
    .union_valid   (union_valid),
    .union_ready   (union_ready)
  );

  // scan chains are stitched in the layout, which drives these
  assign scan_out = '0;

endmodule
