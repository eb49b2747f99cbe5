module torun_sweep_lane #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // read data, registered with no logic in front
  input  logic [63:0]          read_record,
  output logic                 read_sign,

  // step to the scanline of the pass and apply the boundary
  input  logic                 step_valid,
  input  logic [9:0]           step_y,
  input  logic [9:0]           step_y_prev,
  input  logic                 step_apply,
  input  logic                 step_on_boundary,
  output logic                 step_alive,
  output logic                 emit,
  output logic [73:0]          emit_segment,

  // compare with the edge to be merged
  input  logic [53:16]         head_record,
  input  logic [27:0]          head_x,
  output logic                 head_before,
  output logic [63:0]          x_record,
  output logic [27:0]          x_value,

  // realignment into output chunks
  output logic [63:0]          merge_record,
  output logic [27:0]          merge_x,
  input  logic [LANES*64-1:0]  merge_records,
  input  logic [LANES*28-1:0]  merge_xs,
  input  logic [63:0]          insert_record,
  input  logic [27:0]          insert_x,
  input  logic [LANES+1:0]     order_select,
  input  logic [LANES+1:0]     residue_select,
  input  logic                 residue_load,

  // compare and swap with the left neighbour
  output logic [63:0]          order_record,
  output logic [27:0]          order_x,
  input  logic [63:0]          left_record,
  input  logic [27:0]          left_x,
  input  logic [63:0]          right_record,
  input  logic [27:0]          right_x,
  input  logic                 pair_valid,
  input  logic                 swap_allowed,
  output logic                 inverted,
  output logic                 swap_left,
  input  logic                 swap_right,
  input  logic                 pair_load,
  output logic [63:0]          pair_record,
  output logic [27:0]          pair_x,

  output logic [10:0]          bound
);

  // active record: x_end 15:0, y_end 25:16, slope 52:26, sign 53, join 63:54
  // sign, slope and y_end are bits 53:16 of the active record
  function automatic logic [65:0] sort_key(input logic [37:0] rest, input logic [27:0] x);
    sort_key = {~x[27], x[26:0], rest[37], ~rest[36], rest[35:0]};
  endfunction

  logic [63:0] read_q;

  logic [63:0] step_record_q;
  logic [27:0] product_low_q;
  logic [27:0] product_high_q;
  logic        emit_q;
  logic [9:0]  segment_y0_q;
  logic [9:0]  segment_y1_q;

  logic [63:0] x_record_q;
  logic [27:0] x_q;

  logic [63:0] merge_record_q;
  logic [27:0] merge_x_q;

  logic [63:0] order_record_q;
  logic [27:0] order_x_q;
  logic [63:0] residue_record_q;
  logic [27:0] residue_x_q;

  logic [63:0] pair_record_q;
  logic [27:0] pair_x_q;

  // read
  always_ff @(posedge clk) begin
    read_q <= read_record;
  end

  assign read_sign = read_q[53];

  // step
  logic [9:0]  y_end;
  logic [9:0]  join_line;
  logic [9:0]  distance;
  logic [27:0] slope;
  logic        marked;
  logic        leave;
  logic        marked_after;
  logic [9:0]  join_after;
  logic        segment_y_end_ok;

  assign y_end = read_q[25:16];
  assign join_line = read_q[63:54];
  assign slope = 28'(signed'(read_q[52:26]));
  assign distance = y_end - step_y;
  assign step_alive = y_end > step_y;
  assign marked = join_line != y_end;
  assign leave = step_apply && marked && !step_on_boundary;
  assign marked_after = step_apply ? step_on_boundary : marked;
  assign segment_y_end_ok = (marked ? join_line : step_y_prev) < y_end;

  always_comb begin
    if (!step_apply) begin
      join_after = join_line;
    end else if (!step_on_boundary) begin
      join_after = y_end;
    end else if (marked) begin
      join_after = join_line;
    end else begin
      join_after = step_y_prev;
    end
  end

  always_ff @(posedge clk) begin
    step_record_q <= {join_after, read_q[53:0]};
    product_low_q <= slope * 28'(distance[4:0]);
    product_high_q <= slope * 28'(distance[9:5]);
    emit_q <= step_valid && (leave || (!step_alive && marked_after));
    segment_y0_q <= marked ? join_line : step_y_prev;
    segment_y1_q <= leave ? step_y_prev : y_end;
  end

  assign emit = emit_q;

  // checks start after two cycles of reset, because the state is random before
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_seen = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // an edge that ends on the boundary closes its segment at its end scanline, once
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1] && step_valid && !step_alive) begin
      closing_record : assert (!marked_after || (!leave && segment_y_end_ok))
        else $error("edge ending at %0d on the boundary closed no segment", y_end);
    end
  end
  assign emit_segment = {step_record_q[53], segment_y1_q, segment_y0_q, step_record_q[25:16],
                         step_record_q[52:26], step_record_q[15:0]};

  // x at the scanline of the pass
  always_ff @(posedge clk) begin
    x_record_q <= step_record_q;
    x_q <= {2'd0, step_record_q[15:0], 10'd0} - product_low_q - (product_high_q << 5);
  end

  assign x_record = x_record_q;
  assign x_value = x_q;
  assign head_before = sort_key(head_record, head_x) < sort_key(x_record_q[53:16], x_q);

  // merge
  always_ff @(posedge clk) begin
    merge_record_q <= x_record_q;
    merge_x_q <= x_q;
  end

  assign merge_record = merge_record_q;
  assign merge_x = merge_x_q;

  // realign
  logic [63:0] order_record_next;
  logic [27:0] order_x_next;
  logic [63:0] residue_record_next;
  logic [27:0] residue_x_next;

  always_comb begin
    order_record_next = '0;
    order_x_next = '0;
    residue_record_next = '0;
    residue_x_next = '0;
    for (int i = 0; i < LANES; i++) begin
      if (order_select[i]) begin
        order_record_next = order_record_next | merge_records[i * 64 +: 64];
        order_x_next = order_x_next | merge_xs[i * 28 +: 28];
      end
      if (residue_select[i]) begin
        residue_record_next = residue_record_next | merge_records[i * 64 +: 64];
        residue_x_next = residue_x_next | merge_xs[i * 28 +: 28];
      end
    end
    if (order_select[LANES]) begin
      order_record_next = order_record_next | insert_record;
      order_x_next = order_x_next | insert_x;
    end
    if (residue_select[LANES]) begin
      residue_record_next = residue_record_next | insert_record;
      residue_x_next = residue_x_next | insert_x;
    end
    if (order_select[LANES + 1]) begin
      order_record_next = order_record_next | residue_record_q;
      order_x_next = order_x_next | residue_x_q;
    end
    if (residue_select[LANES + 1]) begin
      residue_record_next = residue_record_next | residue_record_q;
      residue_x_next = residue_x_next | residue_x_q;
    end
  end

  always_ff @(posedge clk) begin
    order_record_q <= order_record_next;
    order_x_q <= order_x_next;
    if (residue_load) begin
      residue_record_q <= residue_record_next;
      residue_x_q <= residue_x_next;
    end
  end

  assign order_record = order_record_q;
  assign order_x = order_x_q;

  // compare and swap
  assign inverted = sort_key(left_record[53:16], left_x) > sort_key(order_record_q[53:16], order_x_q);
  assign swap_left = inverted && swap_allowed;

  always_ff @(posedge clk) begin
    if (pair_load) begin
      if (swap_left) begin
        pair_record_q <= left_record;
        pair_x_q <= left_x;
      end else if (swap_right) begin
        pair_record_q <= right_record;
        pair_x_q <= right_x;
      end else begin
        pair_record_q <= order_record_q;
        pair_x_q <= order_x_q;
      end
    end
  end

  assign pair_record = pair_record_q;
  assign pair_x = pair_x_q;

  torun_solver u_solver (
    .clk         (clk),
    .pair_valid  (pair_valid),
    .left_slope  (left_record[52:26]),
    .left_x      (left_x),
    .right_slope (order_record_q[52:26]),
    .right_x     (order_x_q),
    .bound       (bound)
  );

endmodule
