module torun_insert_sorter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        edge_valid,
  output logic        edge_ready,
  input  logic        edge_token,
  input  logic [63:0] edge_data,

  output logic        head_valid,
  output logic [63:0] head_record,
  output logic [27:0] head_x,
  input  logic        head_pop,

  output logic        next_valid,
  output logic [9:0]  next_y,

  output logic        tile_end,
  output logic [11:0] tile_edges,
  output logic        tile_edge_overflow,
  input  logic        token_take
);

  localparam int unsigned DEPTH = 32;

  // the key orders signed x, then the winding sign, then signed slope, then
  // y_end; the sign bits are inverted so that one unsigned compare does it
  function automatic logic [65:0] sort_key(input logic [27:0] x, input logic [27:0] sign_slope, input logic [9:0] y_end);
    return {~x[27], x[26:0], sign_slope[27], ~sign_slope[26], sign_slope[25:0], y_end};
  endfunction

  function automatic logic [27:0] carry_save_sum(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [27:0] carry_save_carry(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // array
  // every entry of a batch starts on the batch scanline, so y_start is not kept
  logic [63:10]     record_q [DEPTH];
  logic [27:0]      x_q [DEPTH];
  logic [DEPTH-1:0] valid_q;

  // batch state
  logic [5:0]       load_count_q;
  logic [9:0]       batch_y_q;
  logic             closed_q;

  // load pipeline
  logic             a_valid_q;
  logic [63:10]     a_record_q;
  logic [9:0]       a_height_q;
  logic             b_valid_q;
  logic [63:10]     b_record_q;
  logic [27:0]      b_product_sum_q;
  logic [27:0]      b_product_carry_q;
  logic             c_valid_q;
  logic [63:10]     c_record_q;
  logic [27:0]      c_x_q;
  logic             d_valid_q;
  logic [63:10]     d_record_q;
  logic [27:0]      d_x_q;
  logic [DEPTH-1:0] d_greater_q;
  logic             d_behind_previous_q;
  logic [DEPTH-1:0] previous_greater_q;

  logic             same_batch;
  logic             accept_edge;
  logic             close_batch;
  logic             pipeline_busy;
  logic             batch_complete;
  logic             pop;
  logic             last_pop;
  logic             insert_done_q;
  logic             shift_q;

  logic [63:10]     head_record_q;
  logic [27:0]      head_x_q;
  logic             head_present_q;
  logic [63:10]     current_record;
  logic [27:0]      current_x;
  logic             current_present;
  logic [63:10]     following_record;
  logic [27:0]      following_x;
  logic             following_present;

  logic signed [27:0] a_slope;
  logic [27:0]      row [10];
  logic [27:0]      level1_sum [3];
  logic [27:0]      level1_carry [3];
  logic [27:0]      level2_sum [2];
  logic [27:0]      level2_carry [2];
  logic [27:0]      level3_sum;
  logic [27:0]      level3_carry;
  logic [27:0]      level4_sum;
  logic [27:0]      level4_carry;
  logic [27:0]      level5_sum;
  logic [27:0]      level5_carry;
  logic [27:0]      b_x;
  logic [65:0]      c_key;
  logic [65:0]      d_key;
  logic [DEPTH-1:0] c_greater;
  logic [DEPTH-1:0] d_greater;
  logic [DEPTH-1:0] insert_here;

  // input acceptance
  assign same_batch = load_count_q == 6'd0 || edge_data[9:0] == batch_y_q;
  assign accept_edge = edge_valid && !edge_token && !closed_q && load_count_q != 6'(DEPTH) && same_batch;
  assign close_batch = !closed_q && load_count_q != 6'd0 && (load_count_q == 6'(DEPTH) || (edge_valid && (edge_token || !same_batch)));
  assign tile_end = edge_valid && edge_token && !closed_q && load_count_q == 6'd0;
  assign edge_ready = accept_edge || (tile_end && token_take);

  assign pipeline_busy = a_valid_q || b_valid_q || c_valid_q || d_valid_q || insert_done_q;
  assign batch_complete = closed_q && !pipeline_busy;
  assign pop = head_pop && head_valid;
  assign last_pop = pop && !following_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_count_q <= '0;
      batch_y_q <= '0;
      closed_q <= 1'b0;
    end else if (last_pop) begin
      load_count_q <= '0;
      closed_q <= 1'b0;
    end else begin
      if (accept_edge) begin
        load_count_q <= load_count_q + 6'd1;
      end
      if (accept_edge && load_count_q == 6'd0) begin
        batch_y_q <= edge_data[9:0];
      end
      if (close_batch) begin
        closed_q <= 1'b1;
      end
    end
  end

  // stage a: input register and height
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_record_q <= '0;
      a_height_q <= '0;
    end else begin
      a_valid_q <= accept_edge;
      a_record_q <= edge_data[63:10];
      a_height_q <= edge_data[19:10] - edge_data[9:0];
    end
  end

  // stage b: slope times height, kept in carry-save form
  // only the low 28 bits of the product are kept, because x at the start
  // scanline always fits 28 bits; the tree is written out so that the stage
  // has five adder levels whatever synthesis does with a multiply
  assign a_slope = 28'(signed'(a_record_q[62:36]));

  for (genvar k = 0; k < 10; k++) begin : g_row
    assign row[k] = a_height_q[k] ? a_slope << k : '0;
  end

  assign level1_sum[0] = carry_save_sum(row[0], row[1], row[2]);
  assign level1_carry[0] = carry_save_carry(row[0], row[1], row[2]);
  assign level1_sum[1] = carry_save_sum(row[3], row[4], row[5]);
  assign level1_carry[1] = carry_save_carry(row[3], row[4], row[5]);
  assign level1_sum[2] = carry_save_sum(row[6], row[7], row[8]);
  assign level1_carry[2] = carry_save_carry(row[6], row[7], row[8]);

  assign level2_sum[0] = carry_save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = carry_save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = carry_save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = carry_save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum = carry_save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = carry_save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign level4_sum = carry_save_sum(level3_sum, level3_carry, level2_carry[1]);
  assign level4_carry = carry_save_carry(level3_sum, level3_carry, level2_carry[1]);

  assign level5_sum = carry_save_sum(level4_sum, level4_carry, row[9]);
  assign level5_carry = carry_save_carry(level4_sum, level4_carry, row[9]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_record_q <= '0;
      b_product_sum_q <= '0;
      b_product_carry_q <= '0;
    end else begin
      b_valid_q <= a_valid_q;
      b_record_q <= a_record_q;
      b_product_sum_q <= level5_sum;
      b_product_carry_q <= level5_carry;
    end
  end

  // stage c: x at the start scanline
  assign b_x = {2'b00, b_record_q[35:20], 10'd0} - b_product_sum_q - b_product_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_record_q <= '0;
      c_x_q <= '0;
    end else begin
      c_valid_q <= b_valid_q;
      c_record_q <= b_record_q;
      c_x_q <= b_x;
    end
  end

  // stage d: broadcast compare
  // the compare sees the array before the insertion of the edge one stage
  // ahead; the compare against that edge is registered too, so the insert
  // stage can correct the result without a second pass over the array
  assign c_key = sort_key(c_x_q, c_record_q[63:36], c_record_q[19:10]);
  assign d_key = sort_key(d_x_q, d_record_q[63:36], d_record_q[19:10]);

  for (genvar i = 0; i < DEPTH; i++) begin : g_compare
    assign c_greater[i] = !valid_q[i] || sort_key(x_q[i], record_q[i][63:36], record_q[i][19:10]) > c_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_record_q <= '0;
      d_x_q <= '0;
      d_greater_q <= '0;
      d_behind_previous_q <= 1'b0;
      previous_greater_q <= '0;
    end else begin
      d_valid_q <= c_valid_q;
      d_record_q <= c_record_q;
      d_x_q <= c_x_q;
      d_greater_q <= c_greater;
      d_behind_previous_q <= d_key > c_key;
      previous_greater_q <= d_valid_q ? d_greater : '0;
    end
  end

  // stage e: insertion
  // previous_greater_q marks the entries behind the edge inserted in the
  // cycle before, which moved one place back after this edge was compared
  for (genvar i = 0; i < DEPTH; i++) begin : g_correct
    if (i == 0) begin : g_first
      assign d_greater[i] = previous_greater_q[i] ? d_behind_previous_q : d_greater_q[i];
      assign insert_here[i] = d_valid_q && d_greater[i];
    end else begin : g_rest
      assign d_greater[i] = previous_greater_q[i - 1] ? d_greater_q[i - 1] : previous_greater_q[i] ? d_behind_previous_q : d_greater_q[i];
      assign insert_here[i] = d_valid_q && d_greater[i] && !d_greater[i - 1];
    end
  end

  // the array shifts for a pop one cycle later, so that head_pop only
  // reaches the head registers and not every entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_done_q <= 1'b0;
      shift_q <= 1'b0;
    end else begin
      insert_done_q <= d_valid_q;
      shift_q <= pop;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          record_q[i] <= '0;
          x_q[i] <= '0;
          valid_q[i] <= 1'b0;
        end else if (shift_q) begin
          valid_q[i] <= 1'b0;
        end else if (insert_here[i]) begin
          record_q[i] <= d_record_q;
          x_q[i] <= d_x_q;
          valid_q[i] <= 1'b1;
        end else if (d_valid_q && d_greater[i - 1]) begin
          record_q[i] <= record_q[i - 1];
          x_q[i] <= x_q[i - 1];
          valid_q[i] <= valid_q[i - 1];
        end
      end
    end else begin : g_other
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          record_q[i] <= '0;
          x_q[i] <= '0;
          valid_q[i] <= 1'b0;
        end else if (shift_q) begin
          record_q[i] <= record_q[i + 1];
          x_q[i] <= x_q[i + 1];
          valid_q[i] <= valid_q[i + 1];
        end else if (insert_here[i]) begin
          record_q[i] <= d_record_q;
          x_q[i] <= d_x_q;
          valid_q[i] <= 1'b1;
        end else if (i != 0 && d_valid_q && d_greater[(i + DEPTH - 1) % DEPTH]) begin
          record_q[i] <= record_q[(i + DEPTH - 1) % DEPTH];
          x_q[i] <= x_q[(i + DEPTH - 1) % DEPTH];
          valid_q[i] <= valid_q[(i + DEPTH - 1) % DEPTH];
        end
      end
    end
  end

  // head registers
  assign current_record = shift_q ? record_q[1] : record_q[0];
  assign current_x = shift_q ? x_q[1] : x_q[0];
  assign current_present = shift_q ? valid_q[1] : valid_q[0];
  assign following_record = shift_q ? record_q[2] : record_q[1];
  assign following_x = shift_q ? x_q[2] : x_q[1];
  assign following_present = shift_q ? valid_q[2] : valid_q[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_record_q <= '0;
      head_x_q <= '0;
      head_present_q <= 1'b0;
    end else if (pop) begin
      head_record_q <= following_record;
      head_x_q <= following_x;
      head_present_q <= following_present;
    end else begin
      head_record_q <= current_record;
      head_x_q <= current_x;
      head_present_q <= current_present;
    end
  end

  // outputs
  assign head_valid = batch_complete && head_present_q;
  assign head_record = {head_record_q, batch_y_q};
  assign head_x = head_x_q;
  assign next_valid = batch_complete && head_present_q;
  assign next_y = batch_y_q;
  assign tile_edges = edge_data[11:0];
  assign tile_edge_overflow = edge_data[12];

  // checks
  logic       tile_started_q;
  logic [9:0] last_y_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_started_q <= 1'b0;
      last_y_q <= '0;
    end else if (edge_valid && edge_ready && edge_token) begin
      tile_started_q <= 1'b0;
    end else if (accept_edge) begin
      tile_started_q <= 1'b1;
      last_y_q <= edge_data[9:0];
    end
  end

  // checks start after two cycles of reset, because the state is random before
  logic [1:0] reset_seen = 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      start_order : assert (!(accept_edge && tile_started_q) || edge_data[9:0] >= last_y_q);
      pop_when_ready : assert (!head_pop || head_valid);
      no_overfill : assert (!d_valid_q || !valid_q[DEPTH - 1]);
      no_shift_in_load : assert (!shift_q || !(d_valid_q || insert_done_q));
    end
  end

endmodule
