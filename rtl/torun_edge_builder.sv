module torun_edge_builder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_enable,
  output logic        enable_hold,

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [1:0]  beat_kind0,
  input  logic [15:0] beat_x0,
  input  logic [9:0]  beat_y0,
  input  logic [1:0]  beat_kind1,
  input  logic [15:0] beat_x1,
  input  logic [9:0]  beat_y1,

  output logic        load_buffer,
  output logic [1:0]  load_write,
  output logic [10:0] load_index0,
  output logic [63:0] load_record0,
  output logic [10:0] load_index1,
  output logic [63:0] load_record1,
  output logic        load_buffer_next,
  output logic [1:0]  load_write_next,
  output logic [2:0]  load_bank_next,

  output logic        tile_loaded,
  output logic [11:0] tile_edges,
  output logic        tile_overflow,

  input  logic        buffer_free,

  output logic        build_busy
);

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_VERTEX = 2'd1;
  localparam logic [1:0] KIND_LAST = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam int unsigned LANES = 2;
  localparam int unsigned DIVIDE_STAGES = 13;
  localparam logic [11:0] MAX_EDGES = 12'd2048;

  // polygon and tile state
  logic        open_q;
  logic [15:0] first_x_q;
  logic [9:0]  first_y_q;
  logic [15:0] prev_x_q;
  logic [9:0]  prev_y_q;
  logic        half_q;
  logic        tile_open_q;
  logic [1:0]  credits_q;

  // slot 0
  logic [1:0]  kind0;
  logic        slot0_a_valid;
  logic        slot0_b_valid;
  logic [15:0] slot0_b_from_x;
  logic [9:0]  slot0_b_from_y;
  logic        open1;
  logic [15:0] first1_x;
  logic [9:0]  first1_y;
  logic [15:0] prev1_x;
  logic [9:0]  prev1_y;

  // slot 1
  logic        slot1_a_valid;
  logic        slot1_b_valid;
  logic [15:0] slot1_b_from_x;
  logic [9:0]  slot1_b_from_y;
  logic        open2;
  logic [15:0] first2_x;
  logic [9:0]  first2_y;
  logic [15:0] prev2_x;
  logic [9:0]  prev2_y;

  logic        split;
  logic        start_needed;
  logic        can_start;
  logic        hold;
  logic        fire;
  logic        tile_end;
  logic        take0;
  logic        take1;
  logic        take2;
  logic        take3;

  // edge end points, packed as {from_x, from_y, to_x, to_y}
  logic [51:0] candidate0;
  logic [51:0] candidate1;
  logic [51:0] candidate2;
  logic [51:0] candidate3;
  logic [51:0] lane0_edge;
  logic [51:0] lane1_edge;
  logic        lane0_valid;
  logic        lane1_valid;

  assign kind0 = half_q ? KIND_EMPTY : beat_kind0;

  // slot 0 edges and state
  assign slot0_a_valid = open_q && (kind0 == KIND_VERTEX || kind0 == KIND_LAST) && (prev_y_q != beat_y0);
  assign slot0_b_from_x = (kind0 == KIND_LAST) ? beat_x0 : prev_x_q;
  assign slot0_b_from_y = (kind0 == KIND_LAST) ? beat_y0 : prev_y_q;
  assign slot0_b_valid = open_q && (kind0 == KIND_LAST || kind0 == KIND_END) && (slot0_b_from_y != first_y_q);

  always_comb begin
    open1 = open_q;
    first1_x = first_x_q;
    first1_y = first_y_q;
    prev1_x = prev_x_q;
    prev1_y = prev_y_q;
    if (kind0 == KIND_VERTEX) begin
      open1 = 1'b1;
      prev1_x = beat_x0;
      prev1_y = beat_y0;
      if (!open_q) begin
        first1_x = beat_x0;
        first1_y = beat_y0;
      end
    end else if (kind0 != KIND_EMPTY) begin
      open1 = 1'b0;
    end
  end

  // slot 1 edges and state
  assign slot1_a_valid = open1 && (beat_kind1 == KIND_VERTEX || beat_kind1 == KIND_LAST) && (prev1_y != beat_y1);
  assign slot1_b_from_x = (beat_kind1 == KIND_LAST) ? beat_x1 : prev1_x;
  assign slot1_b_from_y = (beat_kind1 == KIND_LAST) ? beat_y1 : prev1_y;
  assign slot1_b_valid = open1 && (beat_kind1 == KIND_LAST || beat_kind1 == KIND_END) && (slot1_b_from_y != first1_y);

  always_comb begin
    open2 = open1;
    first2_x = first1_x;
    first2_y = first1_y;
    prev2_x = prev1_x;
    prev2_y = prev1_y;
    if (beat_kind1 == KIND_VERTEX) begin
      open2 = 1'b1;
      prev2_x = beat_x1;
      prev2_y = beat_y1;
      if (!open1) begin
        first2_x = beat_x1;
        first2_y = beat_y1;
      end
    end else if (beat_kind1 != KIND_EMPTY) begin
      open2 = 1'b0;
    end
  end

  // A beat that gives three edges, or ends a tile in slot 0 with more in slot 1,
  // is taken in two cycles, slot 0 first.
  assign split = (kind0 == KIND_END && beat_kind1 != KIND_EMPTY)
              || ((slot0_a_valid || slot0_b_valid) && slot1_a_valid && slot1_b_valid);

  // tile start and ENABLE
  assign start_needed = !tile_open_q && (kind0 != KIND_EMPTY || beat_kind1 != KIND_EMPTY);
  assign can_start = ctrl_enable && (credits_q != 2'd0);
  assign hold = start_needed && !can_start;
  assign fire = beat_valid && !hold;
  assign beat_ready = fire && !split;
  assign enable_hold = beat_valid && start_needed && !ctrl_enable;
  assign tile_end = (kind0 == KIND_END) || (!split && beat_kind1 == KIND_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      half_q <= 1'b0;
      tile_open_q <= 1'b0;
      credits_q <= 2'd2;
    end else begin
      if (fire) begin
        half_q <= split;
        if (split) begin
          open_q <= open1;
        end else begin
          open_q <= open2;
        end
        if (tile_end) begin
          tile_open_q <= 1'b0;
        end else if (start_needed) begin
          tile_open_q <= 1'b1;
        end
      end
      if (fire && start_needed && !buffer_free) begin
        credits_q <= credits_q - 2'd1;
      end else if (!(fire && start_needed) && buffer_free) begin
        credits_q <= credits_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      if (split) begin
        first_x_q <= first1_x;
        first_y_q <= first1_y;
        prev_x_q <= prev1_x;
        prev_y_q <= prev1_y;
      end else begin
        first_x_q <= first2_x;
        first_y_q <= first2_y;
        prev_x_q <= prev2_x;
        prev_y_q <= prev2_y;
      end
    end
  end

  // candidates in stream order, then packed into two lanes
  assign candidate0 = {prev_x_q, prev_y_q, beat_x0, beat_y0};
  assign candidate1 = {slot0_b_from_x, slot0_b_from_y, first_x_q, first_y_q};
  assign candidate2 = {prev1_x, prev1_y, beat_x1, beat_y1};
  assign candidate3 = {slot1_b_from_x, slot1_b_from_y, first1_x, first1_y};
  assign take0 = slot0_a_valid;
  assign take1 = slot0_b_valid;
  assign take2 = slot1_a_valid && !split;
  assign take3 = slot1_b_valid && !split;

  always_comb begin
    if (take0) begin
      lane0_edge = candidate0;
    end else if (take1) begin
      lane0_edge = candidate1;
    end else if (take2) begin
      lane0_edge = candidate2;
    end else begin
      lane0_edge = candidate3;
    end
    if (take0 && take1) begin
      lane1_edge = candidate1;
    end else if ((take0 || take1) && take2) begin
      lane1_edge = candidate2;
    end else begin
      lane1_edge = candidate3;
    end
  end

  assign lane0_valid = fire && (take0 || take1 || take2 || take3);
  assign lane1_valid = fire && (take0 ? (take1 || take2 || take3) : (take2 && take3));

  // stage 1: end points
  logic [LANES-1:0] edge_valid_q;
  logic [51:0]      edge_q [LANES];
  logic             edge_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid_q <= '0;
      edge_end_q <= 1'b0;
    end else begin
      edge_valid_q <= {lane1_valid, lane0_valid};
      edge_end_q <= fire && tile_end;
    end
  end

  always_ff @(posedge clk) begin
    edge_q[0] <= lane0_edge;
    edge_q[1] <= lane1_edge;
  end

  // stage 2: orientation and differences
  logic [LANES-1:0]   orient_valid_q;
  logic               orient_end_q;
  logic [9:0]         orient_y_start_q [LANES];
  logic [9:0]         orient_y_end_q [LANES];
  logic [15:0]        orient_x_end_q [LANES];
  logic               orient_sign_q [LANES];
  logic signed [16:0] orient_dx_q [LANES];
  logic [9:0]         orient_dy_q [LANES];

  // stage 3: divider operands
  logic [LANES-1:0]   operand_valid_q;
  logic               operand_end_q;
  logic [36:0]        operand_fields_q [LANES];
  logic               operand_negative_q [LANES];
  logic               operand_remainder_q [LANES];
  logic [25:0]        operand_work_q [LANES];
  logic [9:0]         operand_dy_q [LANES];
  logic [11:0]        operand_triple_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orient_valid_q <= '0;
      orient_end_q <= 1'b0;
      operand_valid_q <= '0;
      operand_end_q <= 1'b0;
    end else begin
      orient_valid_q <= edge_valid_q;
      orient_end_q <= edge_end_q;
      operand_valid_q <= orient_valid_q;
      operand_end_q <= orient_end_q;
    end
  end

  // fields are {sign, x_end, y_end, y_start}
  for (genvar lane = 0; lane < LANES; lane++) begin : g_prepare
    logic [15:0] from_x;
    logic [9:0]  from_y;
    logic [15:0] to_x;
    logic [9:0]  to_y;
    logic        upward;
    logic [15:0] magnitude;
    logic [26:0] numerator;

    assign {from_x, from_y, to_x, to_y} = edge_q[lane];
    assign upward = to_y > from_y;

    always_ff @(posedge clk) begin
      if (upward) begin
        orient_y_start_q[lane] <= from_y;
        orient_y_end_q[lane] <= to_y;
        orient_x_end_q[lane] <= to_x;
        orient_dx_q[lane] <= $signed({1'b0, to_x}) - $signed({1'b0, from_x});
        orient_dy_q[lane] <= to_y - from_y;
      end else begin
        orient_y_start_q[lane] <= to_y;
        orient_y_end_q[lane] <= from_y;
        orient_x_end_q[lane] <= from_x;
        orient_dx_q[lane] <= $signed({1'b0, from_x}) - $signed({1'b0, to_x});
        orient_dy_q[lane] <= from_y - to_y;
      end
      orient_sign_q[lane] <= upward;
    end

    // the rounding term dy sits below the scaled |dx|, since dy < 2^11
    assign magnitude = orient_dx_q[lane][16] ? 16'(-orient_dx_q[lane]) : orient_dx_q[lane][15:0];
    assign numerator = {magnitude, 1'b0, orient_dy_q[lane]};

    always_ff @(posedge clk) begin
      operand_fields_q[lane] <= {orient_sign_q[lane], orient_x_end_q[lane], orient_y_end_q[lane], orient_y_start_q[lane]};
      operand_negative_q[lane] <= orient_dx_q[lane][16];
      operand_remainder_q[lane] <= numerator[26];
      operand_work_q[lane] <= numerator[25:0];
      operand_dy_q[lane] <= orient_dy_q[lane];
      operand_triple_q[lane] <= {1'b0, orient_dy_q[lane], 1'b0} + {2'b00, orient_dy_q[lane]};
    end
  end

  // stages 4 to 16: radix-4 restoring division by 2 dy, with 3 dy kept for the multiple 6 dy
  logic [LANES-1:0] divide_valid_q [DIVIDE_STAGES+1];
  logic             divide_end_q [DIVIDE_STAGES+1];
  logic [36:0]      divide_fields_q [LANES][DIVIDE_STAGES+1];
  logic             divide_negative_q [LANES][DIVIDE_STAGES+1];
  logic [10:0]      divide_remainder_q [LANES][DIVIDE_STAGES+1];
  logic [25:0]      divide_work_q [LANES][DIVIDE_STAGES+1];
  logic [9:0]       divide_dy_q [LANES][DIVIDE_STAGES+1];
  logic [11:0]      divide_triple_q [LANES][DIVIDE_STAGES+1];

  assign divide_valid_q[0] = operand_valid_q;
  assign divide_end_q[0] = operand_end_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    assign divide_fields_q[lane][0] = operand_fields_q[lane];
    assign divide_negative_q[lane][0] = operand_negative_q[lane];
    assign divide_remainder_q[lane][0] = {10'd0, operand_remainder_q[lane]};
    assign divide_work_q[lane][0] = operand_work_q[lane];
    assign divide_dy_q[lane][0] = operand_dy_q[lane];
    assign divide_triple_q[lane][0] = operand_triple_q[lane];
  end

  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : g_divide
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        divide_valid_q[stage+1] <= '0;
        divide_end_q[stage+1] <= 1'b0;
      end else begin
        divide_valid_q[stage+1] <= divide_valid_q[stage];
        divide_end_q[stage+1] <= divide_end_q[stage];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      // the remainder after this stage is below 2^(2 stage + 3), so only those bits are registered
      localparam int unsigned KEPT = (2 * stage + 3 < 11) ? 2 * stage + 3 : 11;

      logic [12:0] partial;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [13:0] less_single;
      logic [13:0] less_double;
      logic [13:0] less_triple;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [1:0]  digit;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [10:0] remainder;
      /* verilator lint_on UNUSEDSIGNAL */

      assign partial = {divide_remainder_q[lane][stage], divide_work_q[lane][stage][25:24]};
      assign less_single = {1'b0, partial} - {3'b000, divide_dy_q[lane][stage], 1'b0};
      assign less_double = {1'b0, partial} - {2'b00, divide_dy_q[lane][stage], 2'b00};
      assign less_triple = {1'b0, partial} - {1'b0, divide_triple_q[lane][stage], 1'b0};

      always_comb begin
        if (!less_triple[13]) begin
          digit = 2'd3;
          remainder = less_triple[10:0];
        end else if (!less_double[13]) begin
          digit = 2'd2;
          remainder = less_double[10:0];
        end else if (!less_single[13]) begin
          digit = 2'd1;
          remainder = less_single[10:0];
        end else begin
          digit = 2'd0;
          remainder = partial[10:0];
        end
      end

      always_ff @(posedge clk) begin
        divide_fields_q[lane][stage+1] <= divide_fields_q[lane][stage];
        divide_negative_q[lane][stage+1] <= divide_negative_q[lane][stage];
        divide_remainder_q[lane][stage+1][KEPT-1:0] <= remainder[KEPT-1:0];
        divide_work_q[lane][stage+1] <= {divide_work_q[lane][stage][23:0], digit};
        divide_dy_q[lane][stage+1] <= divide_dy_q[lane][stage];
        divide_triple_q[lane][stage+1] <= divide_triple_q[lane][stage];
      end

      if (KEPT < 11) begin : g_narrow
        assign divide_remainder_q[lane][stage+1][10:KEPT] = '0;
      end
    end
  end

  // stage 17: signed slope and record
  logic [LANES-1:0] record_valid_q;
  logic             record_end_q;
  logic [63:0]      record_q [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= '0;
      record_end_q <= 1'b0;
    end else begin
      record_valid_q <= divide_valid_q[DIVIDE_STAGES];
      record_end_q <= divide_end_q[DIVIDE_STAGES];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_record
    logic [26:0] quotient;
    logic [26:0] slope;
    logic [36:0] fields;

    assign quotient = {1'b0, divide_work_q[lane][DIVIDE_STAGES]};
    assign slope = divide_negative_q[lane][DIVIDE_STAGES] ? -quotient : quotient;
    assign fields = divide_fields_q[lane][DIVIDE_STAGES];

    always_ff @(posedge clk) begin
      record_q[lane] <= {fields[36], slope, fields[35:0]};
    end
  end

  // stage 18: edge count, overflow and table write
  logic [11:0] count_q;
  logic        overflow_q;
  logic        buffer_q;
  logic        accept0;
  logic        accept1;
  logic        overflow_now;
  logic [11:0] count_next;

  assign accept0 = record_valid_q[0] && (count_q != MAX_EDGES);
  assign accept1 = record_valid_q[1] && (count_q != MAX_EDGES) && (count_q != MAX_EDGES - 12'd1);
  assign overflow_now = (record_valid_q[0] && !accept0) || (record_valid_q[1] && !accept1);
  assign count_next = count_q + {11'd0, accept0} + {11'd0, accept1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      overflow_q <= 1'b0;
      buffer_q <= 1'b0;
      tile_loaded <= 1'b0;
    end else begin
      tile_loaded <= record_end_q;
      if (record_end_q) begin
        count_q <= '0;
        overflow_q <= 1'b0;
        buffer_q <= !buffer_q;
      end else begin
        count_q <= count_next;
        overflow_q <= overflow_q || overflow_now;
      end
    end
  end

  // table write of the next cycle, also for the edge table's clock gates
  assign load_write_next = rst_n ? {accept1, accept0} : 2'b00;
  assign load_buffer_next = buffer_q;
  assign load_bank_next = count_q[2:0];

  always_ff @(posedge clk) begin
    load_write <= load_write_next;
    load_buffer <= load_buffer_next;
    load_index0 <= count_q[10:0];
    load_index1 <= count_q[10:0] + 11'd1;
    load_record0 <= record_q[0];
    load_record1 <= record_q[1];
    tile_edges <= count_next;
    tile_overflow <= overflow_q || overflow_now;
  end

  // busy while any slot, edge or tile end is on its way to the table
  logic pipeline_busy;

  always_comb begin
    pipeline_busy = (|edge_valid_q) || edge_end_q;
    pipeline_busy = pipeline_busy || (|orient_valid_q) || orient_end_q;
    for (int stage = 0; stage <= DIVIDE_STAGES; stage++) begin
      pipeline_busy = pipeline_busy || (|divide_valid_q[stage]) || divide_end_q[stage];
    end
    pipeline_busy = pipeline_busy || (|record_valid_q) || record_end_q;
    pipeline_busy = pipeline_busy || (|load_write) || tile_loaded;
  end

  assign build_busy = tile_open_q || pipeline_busy;

endmodule
