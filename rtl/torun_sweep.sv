module torun_sweep #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [63:0]  head_record,
  input  logic [27:0]  head_x,
  output logic         head_pop,
  input  logic         next_valid,
  input  logic [9:0]   next_y,
  input  logic         tile_end,
  input  logic [11:0]  tile_edges,
  input  logic         tile_edge_overflow,
  output logic         token_take,

  output logic         union_valid,
  input  logic         union_ready,
  output logic [127:0] union_data,

  output logic         tile_done,
  output logic [63:0]  tile_record,
  output logic [9:0]   peak_active,
  output logic [3:0]   moved,
  output logic         sweep_cycle,
  output logic         sweep_busy
);

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 8 or 4");
  end

  logic                      read_ok;
  logic [3:0]                step_records;
  logic [3:0]                read_records;
  logic [3:0]                step_bound;
  logic [3:0]                read_bound;
  logic [3:0]                issue_bound;
  logic [$clog2(512/LANES)-1:0] prefetch_chunk;
  logic [9:0]                prefetch_y;
  logic                      prefetch_apply;
  logic [9:0]                prefetch_start_y;
  logic                      prefetch_start_apply;
  logic                      prefetch_issuing;
  logic                      prefetch_start;
  logic                      prefetch_start_read;
  logic                      prefetch_advance;

  logic                      read_enable;
  logic                      read_copy;
  logic [$clog2(512/LANES)-1:0] read_word;
  logic [LANES*64-1:0]       read_data;
  logic                      read_next;
  logic                      read_copy_next;
  logic                      read_odd_next;
  logic                      push;
  logic                      push_chunk;
  logic                      push_end;
  logic                      push_pass;
  logic                      push_copy;
  logic [$clog2(512/LANES)-1:0] push_word;
  logic [LANES*64-1:0]       push_data;
  logic [9:0]                push_records;
  logic                      wrote;
  logic                      wrote_pass;
  logic                      ended;
  logic                      ended_pass;
  logic [9:0]                ended_records;
  logic                      write_pending;
  logic                      read_blocked;

  logic                      lane_enable;
  logic                      chunk_valid;
  logic                      chunk_first;
  logic [LANES-1:0]          step_valid;
  logic [9:0]                step_y;
  logic [9:0]                step_y_prev;
  logic                      step_apply;
  logic [LANES-1:0]          step_alive;
  logic [LANES-1:0]          read_sign;
  logic [LANES-1:0]          on_boundary;
  logic                      emit_enable;
  logic [LANES-1:0]          emit;
  logic [LANES*74-1:0]       emit_segment;
  logic [15:0]               cycle_stamp;
  logic [15:0]               chunk_stamp;

  logic [53:16]              head_active;
  logic [27:0]               head_active_x;
  logic [LANES-1:0]          head_before;
  logic [LANES*64-1:0]       x_records;
  logic [LANES*28-1:0]       x_values;
  logic [LANES*64-1:0]       merge_records;
  logic [LANES*28-1:0]       merge_xs;
  logic [63:0]               insert_record;
  logic [27:0]               insert_x;
  logic [LANES*(LANES+2)-1:0] order_select;
  logic [LANES*(LANES+2)-1:0] residue_select;
  logic                      residue_load;

  logic [LANES*64-1:0]       order_records;
  logic [LANES*28-1:0]       order_xs;
  logic [LANES*64-1:0]       pair_records;
  // only the last lane's x is compared across chunks
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*28-1:0]       pair_xs;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]          pair_valid;
  logic [LANES-1:0]          swap_allowed;
  logic [LANES-1:0]          inverted;
  logic [LANES-1:0]          swap_left;
  logic                      pair_load;
  logic [LANES*11-1:0]       bounds;

  logic                      end_valid;
  logic [63:0]               end_record;
  logic                      end_accept;

  torun_sweep_control #(
    .LANES (LANES)
  ) u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_ok            (read_ok),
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
    .read_enable        (read_enable),
    .read_copy          (read_copy),
    .read_word          (read_word),
    .read_next          (read_next),
    .read_copy_next     (read_copy_next),
    .read_odd_next      (read_odd_next),
    .push               (push),
    .push_chunk         (push_chunk),
    .push_end           (push_end),
    .push_pass          (push_pass),
    .push_copy          (push_copy),
    .push_word          (push_word),
    .push_records       (push_records),
    .wrote              (wrote),
    .wrote_pass         (wrote_pass),
    .ended              (ended),
    .ended_pass         (ended_pass),
    .ended_records      (ended_records),
    .write_pending      (write_pending),
    .read_blocked       (read_blocked),
    .lane_enable        (lane_enable),
    .chunk_valid        (chunk_valid),
    .chunk_first        (chunk_first),
    .step_valid         (step_valid),
    .step_y             (step_y),
    .step_y_prev        (step_y_prev),
    .step_apply         (step_apply),
    .step_alive         (step_alive),
    .emit_enable        (emit_enable),
    .cycle_stamp        (cycle_stamp),
    .chunk_stamp        (chunk_stamp),
    .step_records       (step_records),
    .read_records       (read_records),
    .head_active        (head_active),
    .head_active_x      (head_active_x),
    .head_before        (head_before),
    .x_records          (x_records),
    .x_values           (x_values),
    .insert_record      (insert_record),
    .insert_x           (insert_x),
    .order_select       (order_select),
    .residue_select     (residue_select),
    .residue_load       (residue_load),
    .pair_valid         (pair_valid),
    .swap_allowed       (swap_allowed),
    .inverted           (inverted),
    .pair_load          (pair_load),
    .bounds             (bounds),
    .end_valid          (end_valid),
    .end_record         (end_record),
    .end_accept         (end_accept),
    .tile_done          (tile_done),
    .output_stalled     (union_valid && !union_ready),
    .peak_active        (peak_active),
    .moved              (moved),
    .sweep_cycle        (sweep_cycle),
    .sweep_busy         (sweep_busy),
    .prefetch_chunk        (prefetch_chunk),
    .prefetch_y            (prefetch_y),
    .prefetch_apply        (prefetch_apply),
    .prefetch_start_y      (prefetch_start_y),
    .prefetch_start_apply  (prefetch_start_apply),
    .prefetch_issuing      (prefetch_issuing),
    .prefetch_start        (prefetch_start),
    .prefetch_start_read   (prefetch_start_read),
    .prefetch_advance      (prefetch_advance)
  );

  torun_active_list #(
    .LANES (LANES)
  ) u_active (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_enable    (read_enable),
    .read_copy      (read_copy),
    .read_word      (read_word),
    .read_data      (read_data),
    .read_next      (read_next),
    .read_copy_next (read_copy_next),
    .read_odd_next  (read_odd_next),
    .push           (push),
    .push_chunk     (push_chunk),
    .push_end       (push_end),
    .push_pass      (push_pass),
    .push_copy      (push_copy),
    .push_word      (push_word),
    .push_data      (push_data),
    .push_records   (push_records),
    .wrote          (wrote),
    .wrote_pass     (wrote_pass),
    .ended          (ended),
    .ended_pass     (ended_pass),
    .ended_records  (ended_records),
    .write_pending  (write_pending),
    .read_blocked   (read_blocked)
  );

  torun_winding #(
    .LANES (LANES)
  ) u_winding (
    .clk          (clk),
    .rst_n        (rst_n),
    .chunk_valid  (chunk_valid),
    .chunk_first  (chunk_first),
    .record_valid (step_valid),
    .record_sign  (read_sign),
    .on_boundary  (on_boundary)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;

    torun_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    torun_sweep_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk              (lane_clk),
      .rst_n            (rst_n),
      .read_record      (read_data[i * 64 +: 64]),
      .read_sign        (read_sign[i]),
      .step_valid       (step_valid[i]),
      .step_y           (step_y),
      .step_y_prev      (step_y_prev),
      .step_apply       (step_apply),
      .step_on_boundary (on_boundary[i]),
      .step_alive       (step_alive[i]),
      .emit             (emit[i]),
      .emit_segment     (emit_segment[i * 74 +: 74]),
      .head_record      (head_active),
      .head_x           (head_active_x),
      .head_before      (head_before[i]),
      .x_record         (x_records[i * 64 +: 64]),
      .x_value          (x_values[i * 28 +: 28]),
      .merge_record     (merge_records[i * 64 +: 64]),
      .merge_x          (merge_xs[i * 28 +: 28]),
      .merge_records    (merge_records),
      .merge_xs         (merge_xs),
      .insert_record    (insert_record),
      .insert_x         (insert_x),
      .order_select     (order_select[i * (LANES + 2) +: LANES + 2]),
      .residue_select   (residue_select[i * (LANES + 2) +: LANES + 2]),
      .residue_load     (residue_load),
      .order_record     (order_records[i * 64 +: 64]),
      .order_x          (order_xs[i * 28 +: 28]),
      .left_record      (i == 0 ? pair_records[(LANES - 1) * 64 +: 64] : order_records[(i + LANES - 1) % LANES * 64 +: 64]),
      .left_x           (i == 0 ? pair_xs[(LANES - 1) * 28 +: 28] : order_xs[(i + LANES - 1) % LANES * 28 +: 28]),
      .right_record     (order_records[(i + 1) % LANES * 64 +: 64]),
      .right_x          (order_xs[(i + 1) % LANES * 28 +: 28]),
      .pair_valid       (pair_valid[i]),
      .swap_allowed     (swap_allowed[i]),
      .inverted         (inverted[i]),
      .swap_left        (swap_left[i]),
      .swap_right       (i == LANES - 1 ? 1'b0 : swap_left[(i + 1) % LANES]),
      .pair_load        (pair_load),
      .pair_record      (pair_records[i * 64 +: 64]),
      .pair_x           (pair_xs[i * 28 +: 28]),
      .bound            (bounds[i * 11 +: 11])
    );
  end

  // the held chunk is written with its last record swapped against the next chunk's first
  always_comb begin
    push_data = pair_records;
    if (swap_left[0]) begin
      push_data[(LANES - 1) * 64 +: 64] = order_records[63:0];
    end
  end

  // With eight lanes the read check counts each chunk at the records that it can emit, known from the pass that
  // wrote it; four lanes count every record of a chunk.
  if (LANES == 8) begin : g_emit_bound
    torun_emit_bound #(
      .LANES (LANES)
    ) u_emit_bound (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (push),
      .push_chunk   (push_chunk),
      .push_end     (push_end),
      .push_word    (push_word),
      .push_data    (push_data),
      .push_records (push_records),
      .chunk        (prefetch_chunk),
      .pass_y       (prefetch_y),
      .pass_apply   (prefetch_apply),
      .start_y      (prefetch_start_y),
      .start_apply  (prefetch_start_apply),
      .issuing      (prefetch_issuing),
      .start        (prefetch_start),
      .start_read   (prefetch_start_read),
      .advance      (prefetch_advance),
      .read_enable  (read_enable),
      .issue_bound  (issue_bound),
      .read_bound   (read_bound),
      .step_bound   (step_bound),
      .chunk_emit   (emit_enable ? emit : '0)
    );
  end else begin : g_lane_count
    assign issue_bound = '0;
    assign read_bound = '0;
    assign step_bound = '0;
  end

  torun_union_out #(
    .LANES (LANES)
  ) u_union (
    .clk           (clk),
    .rst_n         (rst_n),
    .chunk_emit    (emit_enable ? emit : '0),
    .chunk_segment (emit_segment),
    .chunk_stamp   (chunk_stamp),
    .cycle_stamp   (cycle_stamp),
    .step_records  (step_records),
    .read_records  (read_records),
    .step_bound    (step_bound),
    .read_bound    (read_bound),
    .issue_bound   (issue_bound),
    .read_ok       (read_ok),
    .end_valid     (end_valid),
    .end_record    (end_record),
    .end_accept    (end_accept),
    .union_valid   (union_valid),
    .union_ready   (union_ready),
    .union_data    (union_data),
    .tile_done     (tile_done),
    .tile_record   (tile_record)
  );

endmodule
