module torun_union_out #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    chunk_emit,
  input  logic [LANES*74-1:0] chunk_segment,
  input  logic [15:0]         chunk_stamp,
  input  logic [15:0]         cycle_stamp,
  input  logic [3:0]          step_records,
  input  logic [3:0]          read_records,
  input  logic [3:0]          step_bound,
  input  logic [3:0]          read_bound,
  input  logic [3:0]          issue_bound,
  output logic                read_ok,

  input  logic                end_valid,
  input  logic [63:0]         end_record,
  output logic                end_accept,

  output logic                union_valid,
  input  logic                union_ready,
  output logic [127:0]        union_data,

  output logic                tile_done,
  output logic [63:0]         tile_record
);

  // the port follows the synchronized reset at once, a cycle ahead of its register
  logic valid_q;

  assign union_valid = valid_q && rst_n;

  // three records a lane, in a bank for each lane
  localparam int DEPTH = 3 * LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int POINTER_BITS = $clog2(DEPTH);

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] mask);
    logic [3:0] sum [LANES];
    for (int i = 0; i < LANES; i++) begin
      sum[i] = 4'(mask[i]);
    end
    for (int width = 1; width < LANES; width = width * 2) begin
      for (int i = 0; i + width < LANES; i = i + 2 * width) begin
        sum[i] = sum[i] + sum[i + width];
      end
    end
    count_ones = sum[0];
  endfunction

  // segment fields: x_end 15:0, slope 42:16, y_end 52:43, y0 62:53, y1 72:63, sign 73
  // takes x + 256, so the rounding is a shift, and limits it to 0 and 131071 half units
  function automatic logic [16:0] half_unit(input logic [27:9] x_rounding);
    if (x_rounding[27]) begin
      half_unit = 17'd0;
    end else if (x_rounding[26]) begin
      half_unit = 17'd131071;
    end else begin
      half_unit = x_rounding[25:9];
    end
  endfunction

  // pending records: x_end 15:0, slope 42:16, y_end 52:43, and the distances of y0 62:53 and y1 72:63 from it,
  // sign 73
  logic [73:0] lane_record [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [73:0] segment;
      segment = chunk_segment[i * 74 +: 74];
      lane_record[i] = {segment[73], segment[52:43] - segment[72:63], segment[52:43] - segment[62:53],
                        segment[52:0]};
    end
  end

  // segment queue, older than the records emitted in this cycle; position p is row p / LANES of bank p % LANES
  logic [73:0]             queue_q [LANES][3];
  logic [15:0]             queue_stamp_q [2**POINTER_BITS];
  logic [POINTER_BITS-1:0] queue_read_q;
  logic [POINTER_BITS-1:0] queue_write_q;
  logic [5:0]              queue_count_q;

  // a position past the last row, which no pointer reaches from reset, reads and writes the last row
  function automatic logic [1:0] queue_row(input logic [POINTER_BITS-1:0] position);
    logic [POINTER_BITS-LANE_BITS-1:0] row;
    row = position[POINTER_BITS-1:LANE_BITS];
    queue_row = row > 2 ? 2'd2 : 2'(row);
  endfunction

  function automatic logic [POINTER_BITS-1:0] queue_step(input logic [POINTER_BITS-1:0] position,
                                                       input logic [3:0] count);
    logic [POINTER_BITS:0] sum;
    sum = (POINTER_BITS + 1)'(position) + (POINTER_BITS + 1)'(count);
    if (sum >= (POINTER_BITS + 1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(DEPTH);
    end
    queue_step = sum[POINTER_BITS-1:0];
  endfunction

  // products of slope and distance from the end scanline, in two halves
  logic        product_valid_q [2];
  logic        product_end_q;
  logic [15:0] product_x_end_q [2];
  logic [9:0]  product_y0_q    [2];
  logic [9:0]  product_y1_q    [2];
  logic        product_sign_q  [2];
  logic [27:0] product0_low_q  [2];
  logic [27:0] product0_high_q [2];
  logic [27:0] product1_low_q  [2];
  logic [27:0] product1_high_q [2];
  logic [15:0] product_stamp_q [2];

  // port register and a skid of two beats
  logic [1:0]   skid_count_q;
  logic [127:0] skid_data_q  [2];
  logic         skid_end_q   [2];
  logic         port_end_q;
  logic [15:0]  skid_stamp_q [2][2];

  // rank of each emitted record in lane order
  logic [3:0] emit_count;
  logic [3:0] emit_rank [LANES];

  always_comb begin
    logic [3:0] seen;
    seen = '0;
    for (int i = 0; i < LANES; i++) begin
      emit_rank[i] = seen;
      seen = seen + 4'(chunk_emit[i]);
    end
  end

  assign emit_count = count_ones(chunk_emit);

  // A beat can leave the products only into the port or the skid, so two are taken while the skid will still
  // have room for them when union_ready falls.
  logic       select_ok;
  logic [1:0] from_queue;
  logic [1:0] from_lanes;
  logic       inject;

  assign select_ok = skid_count_q == 2'd0 || (skid_count_q == 2'd1 && !product_valid_q[0]);
  assign from_queue = !select_ok ? 2'd0 : queue_count_q > 6'd1 ? 2'd2 : 2'(queue_count_q);
  assign from_lanes = !select_ok ? 2'd0 : 4'(2'd2 - from_queue) < emit_count ? 2'd2 - from_queue : 2'(emit_count);
  assign inject = end_valid && select_ok && queue_count_q == '0 && chunk_emit == '0;
  assign end_accept = inject;

  // the first two emitted records
  logic [73:0] lane_first;
  logic [73:0] lane_second;

  always_comb begin
    lane_first = '0;
    lane_second = '0;
    for (int i = 0; i < LANES; i++) begin
      if (chunk_emit[i] && emit_rank[i] == 4'd0) begin
        lane_first = lane_record[i];
      end
      if (chunk_emit[i] && emit_rank[i] == 4'd1) begin
        lane_second = lane_record[i];
      end
    end
  end

  // the two oldest queued records, each bank read at its row
  logic [POINTER_BITS-1:0] queue_next_read;
  logic [73:0]             bank_head [LANES];
  logic [73:0]             queue_first;
  logic [73:0]             queue_second;

  assign queue_next_read = queue_step(queue_read_q, 4'd1);

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      logic [POINTER_BITS-1:0] position;
      position = LANE_BITS'(b) == queue_read_q[LANE_BITS-1:0] ? queue_read_q : queue_next_read;
      bank_head[b] = queue_q[b][queue_row(position)];
    end
    queue_first = bank_head[queue_read_q[LANE_BITS-1:0]];
    queue_second = bank_head[queue_next_read[LANE_BITS-1:0]];
  end

  // the queue in order, then the lanes in order
  logic [73:0] chosen       [2];
  logic [15:0] chosen_stamp [2];

  always_comb begin
    chosen[0] = queue_first;
    chosen_stamp[0] = queue_stamp_q[queue_read_q];
    chosen[1] = queue_second;
    chosen_stamp[1] = queue_stamp_q[queue_next_read];
    if (queue_count_q == '0) begin
      chosen[0] = lane_first;
      chosen_stamp[0] = chunk_stamp;
      chosen[1] = lane_second;
      chosen_stamp[1] = chunk_stamp;
    end else if (queue_count_q == 6'd1) begin
      chosen[1] = lane_first;
      chosen_stamp[1] = chunk_stamp;
    end
  end

  // Emitted records that were not taken join the queue in lane order. Bank b takes the one at its offset from
  // the write position, so each bank is written from one lane at most.
  logic [5:0] queue_count_next;

  assign queue_count_next = queue_count_q + 6'(emit_count) - 6'(from_queue) - 6'(from_lanes);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      queue_read_q <= '0;
      queue_write_q <= '0;
    end else begin
      queue_count_q <= queue_count_next;
      queue_read_q <= queue_step(queue_read_q, 4'(from_queue));
      queue_write_q <= queue_step(queue_write_q, emit_count - 4'(from_lanes));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      logic [LANE_BITS-1:0]    offset;
      logic [POINTER_BITS-1:0] position;
      offset = LANE_BITS'(b) - queue_write_q[LANE_BITS-1:0];
      position = queue_step(queue_write_q, 4'(offset));
      for (int i = 0; i < LANES; i++) begin
        if (chunk_emit[i] && emit_rank[i] == 4'(from_lanes) + 4'(offset)) begin
          queue_q[b][queue_row(position)] <= lane_record[i];
          queue_stamp_q[position] <= chunk_stamp;
        end
      end
    end
  end

  // segments of the tile, for its end-of-tile record
  logic [15:0] segment_count_q;
  logic [16:0] segment_sum;
  logic [63:0] end_record_q;

  assign segment_sum = 17'(segment_count_q) + 17'(emit_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_count_q <= '0;
    end else begin
      segment_count_q <= segment_sum[16] ? 16'hFFFF : segment_sum[15:0];
      if (inject) begin
        segment_count_q <= '0;
        end_record_q <= end_record;
        if (end_record[13:12] == 2'b00) begin
          end_record_q[31:16] <= segment_count_q;
        end
      end
    end
  end

  // products, whose data need no reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q[0] <= 1'b0;
      product_valid_q[1] <= 1'b0;
    end else begin
      product_valid_q[0] <= from_queue != '0 || from_lanes != '0 || inject;
      product_valid_q[1] <= 3'(from_queue) + 3'(from_lanes) == 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    product_end_q <= inject;
    for (int s = 0; s < 2; s++) begin
      logic [27:0] slope;
      logic [9:0]  gap0;
      logic [9:0]  gap1;
      slope = 28'(signed'(chosen[s][42:16]));
      gap0 = chosen[s][62:53];
      gap1 = chosen[s][72:63];
      product_x_end_q[s] <= chosen[s][15:0];
      product_y0_q[s] <= chosen[s][52:43] - gap0;
      product_y1_q[s] <= chosen[s][52:43] - gap1;
      product_sign_q[s] <= chosen[s][73];
      product0_low_q[s] <= slope * 28'(gap0[4:0]);
      product0_high_q[s] <= slope * 28'(gap0[9:5]);
      product1_low_q[s] <= slope * 28'(gap1[4:0]);
      product1_high_q[s] <= slope * 28'(gap1[9:5]);
      product_stamp_q[s] <= chosen_stamp[s];
    end
  end

  // finished records, one beat; an end-of-tile record travels alone, so a beat never holds two tiles
  logic [63:0]  record [2];
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_end;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [27:9] x0;
      logic [27:9] x1;
      x0 = 19'(({2'd0, product_x_end_q[s], 10'd256} - product0_low_q[s] - (product0_high_q[s] << 5)) >> 9);
      x1 = 19'(({2'd0, product_x_end_q[s], 10'd256} - product1_low_q[s] - (product1_high_q[s] << 5)) >> 9);
      record[s] = {2'd1, 7'd0, product_sign_q[s], product_y1_q[s], product_y0_q[s], half_unit(x1), half_unit(x0)};
    end
    if (product_end_q) begin
      record[0] = end_record_q;
    end
  end

  assign beat_valid = product_valid_q[0];
  assign beat_data = {product_valid_q[1] ? record[1] : 64'd0, record[0]};
  assign beat_end = product_end_q;

  // skid behind the port registers, so union_ready reaches only their enables
  logic port_load;

  assign port_load = !valid_q || union_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      skid_count_q <= '0;
      port_end_q <= '0;
      union_data <= '0;
    end else if (port_load && skid_count_q != '0) begin
      valid_q <= 1'b1;
      union_data <= skid_data_q[0];
      port_end_q <= skid_end_q[0];
      if (!beat_valid) begin
        skid_count_q <= skid_count_q - 2'd1;
      end
    end else if (port_load) begin
      valid_q <= beat_valid;
      union_data <= beat_data;
      port_end_q <= beat_valid && beat_end;
    end else if (beat_valid) begin
      skid_count_q <= skid_count_q + 2'd1;
    end
  end

  // skid entries in order, with no reset
  always_ff @(posedge clk) begin
    if (port_load && skid_count_q != '0) begin
      skid_data_q[0] <= skid_data_q[1];
      skid_end_q[0] <= skid_end_q[1];
      skid_stamp_q[0] <= skid_stamp_q[1];
      if (beat_valid) begin
        skid_data_q[skid_count_q[1]] <= beat_data;
        skid_end_q[skid_count_q[1]] <= beat_end;
        skid_stamp_q[skid_count_q[1]] <= product_stamp_q;
      end
    end else if (!port_load && beat_valid) begin
      skid_data_q[skid_count_q[0]] <= beat_data;
      skid_end_q[skid_count_q[0]] <= beat_end;
      skid_stamp_q[skid_count_q[0]] <= product_stamp_q;
    end
  end

  assign tile_done = valid_q && union_ready && port_end_q;
  assign tile_record = union_data[63:0];

  // A chunk is read only when its records, and every record ahead of them, can reach the port within 8 cycles of
  // the read with union_ready high from now on. Positions count records in port order, two a cycle from the next
  // cycle. Queued and emitted records can leave from position 2, the chunks in the step and read stages from 4 and
  // 6 with at most their lane count, and the chunk read now from 8 with all its lanes, which must end by position
  // 16. The queue must also hold all of them that are not taken in this cycle, should union_ready fall.
  logic [2:0] beats_ahead;
  logic [5:0] position_emitted;
  logic [5:0] position_step;
  logic [5:0] position_read;
  logic [6:0] queue_need;

  assign beats_ahead = 3'(skid_count_q) + 3'(product_valid_q[0]);

  always_comb begin
    position_emitted = 6'(beats_ahead) * 6'd2;
    if (position_emitted < 6'd2) begin
      position_emitted = 6'd2;
    end
    position_emitted = position_emitted + queue_count_q + 6'(emit_count);
    position_step = (position_emitted < 6'd4 ? 6'd4 : position_emitted) + 6'(step_records);
    position_read = (position_step < 6'd6 ? 6'd6 : position_step) + 6'(read_records);
  end

  if (LANES == 8) begin : g_bound_check
    // with eight lanes the chunks count at the records that the emission bound allows them
    logic [5:0] bound_step;
    logic [5:0] bound_read;

    always_comb begin
      bound_step = (position_emitted < 6'd4 ? 6'd4 : position_emitted) + 6'(step_bound);
      bound_read = (bound_step < 6'd6 ? 6'd6 : bound_step) + 6'(read_bound);
    end

    assign queue_need = 7'(queue_count_next) + 7'(step_bound) + 7'(read_bound) + 7'(issue_bound);
    assign read_ok = bound_read + 6'(issue_bound) <= 6'd16 && queue_need <= 7'(DEPTH);
  end else begin : g_lane_check
    assign queue_need = 7'(queue_count_next) + 7'(step_records) + 7'(read_records) + 7'(LANES);
    assign read_ok = position_read <= 6'(16 - LANES) && queue_need <= 7'(DEPTH);
  end

  // checks
  logic        late;
  logic [15:0] late_cycles;
  logic [15:0] ready_run_q;

  // checks start after two cycles of reset, because the state is random before
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_seen = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // cycles in a row with union_ready high, before this one
  always_ff @(posedge clk) begin
    if (!rst_n || !union_ready) begin
      ready_run_q <= '0;
    end else if (ready_run_q != 16'hFFFF) begin
      ready_run_q <= ready_run_q + 16'd1;
    end
  end

  // a segment record reaches the port within 8 cycles of its chunk's read when union_ready was high throughout
  always_comb begin
    logic [15:0] source_stamp [2];
    logic [1:0]  source_records;
    source_stamp = product_stamp_q;
    source_records = product_end_q ? 2'd0 : 2'(product_valid_q[0]) + 2'(product_valid_q[1]);
    if (skid_count_q != '0) begin
      source_stamp = skid_stamp_q[0];
      source_records = skid_end_q[0] ? 2'd0 : skid_data_q[0][127:64] != '0 ? 2'd2 : 2'd1;
    end
    late = 1'b0;
    late_cycles = '0;
    for (int b = 0; b < 2; b++) begin
      if (port_load && 2'(b) < source_records && union_ready && 16'(cycle_stamp - source_stamp[b]) <= ready_run_q
          && 16'(cycle_stamp + 16'd1 - source_stamp[b]) > 16'd8) begin
        late = 1'b1;
        late_cycles = 16'(cycle_stamp + 16'd1 - source_stamp[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      queue_room : assert (queue_count_next <= 6'(DEPTH))
        else $error("union output queue overflow");
      skid_room : assert (skid_count_q != 2'd2 || !beat_valid || port_load)
        else $error("union output skid overflow");
      read_to_port : assert (!late)
        else $error("segment reached union_data %0d cycles after its read", late_cycles);
    end
  end

endmodule
