module torun_union_out #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    chunk_emit,
  input  logic [LANES*74-1:0] chunk_segment,
  input  logic [15:0]         chunk_stamp,
  input  logic [15:0]         cycle_stamp,
  output logic                advance,
  output logic                stall_next,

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

  localparam int DEPTH = 8;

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

  // emission slots
  logic [LANES-1:0] pending_q;
  logic [73:0]      segment_q [LANES];
  logic [15:0]      stamp_q;
  logic             stall_q;
  logic             room_q;

  logic [LANES-1:0] take_first;
  logic [LANES-1:0] take_second;
  logic [LANES-1:0] remaining;
  logic [LANES-1:0] pending_next;
  logic             room_next;

  always_comb begin
    take_first = '0;
    take_second = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (pending_q[i]) begin
        take_second = take_first;
        take_first = '0;
        take_first[i] = 1'b1;
      end
    end
    if (!room_q) begin
      take_first = '0;
      take_second = '0;
    end
  end

  assign remaining = pending_q & ~take_first & ~take_second;
  assign advance = !stall_q;
  assign pending_next = advance ? chunk_emit : remaining;

  // counted on registers only, so the stall is known early in the cycle
  logic [3:0] emit_count;
  logic [3:0] pending_total;

  assign emit_count = count_ones(chunk_emit);
  assign pending_total = count_ones(pending_q);
  assign stall_next = !room_next || (advance ? emit_count > 4'd2
                                             : pending_total > (room_q ? 4'd4 : 4'd2));

  // selected records
  logic        select_valid_q [2];
  logic        select_end_q   [2];
  logic [73:0] select_q       [2];
  logic [9:0]  select_gap0_q  [2];
  logic [9:0]  select_gap1_q  [2];
  logic [15:0] select_stamp_q [2];
  logic [73:0] chosen [2];

  always_comb begin
    chosen[0] = '0;
    chosen[1] = '0;
    for (int i = 0; i < LANES; i++) begin
      if (take_first[i]) begin
        chosen[0] = segment_q[i];
      end
      if (take_second[i]) begin
        chosen[1] = segment_q[i];
      end
    end
  end

  // products of slope and distance from the end scanline, in two halves
  logic        product_valid_q [2];
  logic        product_end_q   [2];
  logic [15:0] product_x_end_q [2];
  logic [9:0]  product_y0_q    [2];
  logic [9:0]  product_y1_q    [2];
  logic        product_sign_q  [2];
  logic [27:0] product0_low_q  [2];
  logic [27:0] product0_high_q [2];
  logic [27:0] product1_low_q  [2];
  logic [27:0] product1_high_q [2];
  logic [15:0] product_stamp_q [2];

  // finished records
  logic        record_valid_q [2];
  logic        record_end_q   [2];
  logic [63:0] record_q       [2];
  logic [15:0] record_stamp_q [2];

  // output queue, skid and port registers
  logic [63:0] queue_q     [DEPTH];
  logic        queue_end_q [DEPTH];
  logic [15:0] queue_stamp_q [DEPTH];
  logic [3:0]  queue_count_q;
  logic        skid_valid_q;
  logic [127:0] skid_data_q;
  logic [1:0]  skid_end_q;
  logic [1:0]  port_end_q;

  logic [3:0]  inflight_next;
  logic [3:0]  queue_count_next;
  logic        inject;
  logic [15:0] segment_count_q;
  logic [16:0] segment_sum;
  logic [63:0] end_record_q;

  assign inject = end_valid && pending_q == '0 && room_q && !select_valid_q[0];
  assign end_accept = inject;
  assign segment_sum = 17'(segment_count_q) + 17'(emit_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      stall_q <= 1'b0;
      segment_count_q <= '0;
    end else begin
      pending_q <= pending_next;
      stall_q <= stall_next;
      if (advance) begin
        for (int i = 0; i < LANES; i++) begin
          segment_q[i] <= chunk_segment[i * 74 +: 74];
        end
        stamp_q <= chunk_stamp;
      end
      if (advance) begin
        segment_count_q <= segment_sum[16] ? 16'hFFFF : segment_sum[15:0];
      end
      if (inject) begin
        segment_count_q <= '0;
        end_record_q <= end_record;
        if (end_record[13:12] == 2'b00) begin
          end_record_q[31:16] <= segment_count_q;
        end
      end
    end
  end

  // selection stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q[0] <= 1'b0;
      select_valid_q[1] <= 1'b0;
    end else begin
      select_valid_q[0] <= take_first != '0 || inject;
      select_valid_q[1] <= take_second != '0;
      select_end_q[0] <= inject;
      select_end_q[1] <= 1'b0;
      select_q[0] <= chosen[0];
      select_q[1] <= chosen[1];
      for (int s = 0; s < 2; s++) begin
        select_gap0_q[s] <= chosen[s][52:43] - chosen[s][62:53];
        select_gap1_q[s] <= chosen[s][52:43] - chosen[s][72:63];
      end
      select_stamp_q[0] <= stamp_q;
      select_stamp_q[1] <= stamp_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q[0] <= 1'b0;
      product_valid_q[1] <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [27:0] slope;
        slope = 28'(signed'(select_q[s][42:16]));
        product_valid_q[s] <= select_valid_q[s];
        product_end_q[s] <= select_end_q[s];
        product_x_end_q[s] <= select_q[s][15:0];
        product_y0_q[s] <= select_q[s][62:53];
        product_y1_q[s] <= select_q[s][72:63];
        product_sign_q[s] <= select_q[s][73];
        product0_low_q[s] <= slope * 28'(select_gap0_q[s][4:0]);
        product0_high_q[s] <= slope * 28'(select_gap0_q[s][9:5]);
        product1_low_q[s] <= slope * 28'(select_gap1_q[s][4:0]);
        product1_high_q[s] <= slope * 28'(select_gap1_q[s][9:5]);
        product_stamp_q[s] <= select_stamp_q[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q[0] <= 1'b0;
      record_valid_q[1] <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic [27:9] x0;
        logic [27:9] x1;
        x0 = 19'(({2'd0, product_x_end_q[s], 10'd256} - product0_low_q[s] - (product0_high_q[s] << 5)) >> 9);
        x1 = 19'(({2'd0, product_x_end_q[s], 10'd256} - product1_low_q[s] - (product1_high_q[s] << 5)) >> 9);
        record_valid_q[s] <= product_valid_q[s];
        record_end_q[s] <= product_end_q[s];
        if (product_end_q[s]) begin
          record_q[s] <= end_record_q;
        end else begin
          record_q[s] <= {2'd1, 7'd0, product_sign_q[s], product_y1_q[s], product_y0_q[s],
                          half_unit(x1), half_unit(x0)};
        end
        record_stamp_q[s] <= product_stamp_q[s];
      end
    end
  end

  // beat forming: the queue in order, then the records of this cycle
  // an end-of-tile record closes its beat, so a beat never holds two tiles
  logic [63:0] source [2];
  logic        source_end [2];
  logic [15:0] source_stamp [2];
  logic [2:0]  source_count;
  logic [1:0]  record_count;
  logic [1:0]  beat_count;
  logic [1:0]  from_queue;
  logic [1:0]  from_records;
  logic        beat_offer;
  logic [127:0] beat_data;
  logic [1:0]  beat_end;
  logic [2:0]  queue_read_q;
  logic [2:0]  queue_write_q;

  always_comb begin
    logic [2:0] next_read;
    next_read = queue_read_q + 3'd1;
    record_count = 2'(record_valid_q[0]) + 2'(record_valid_q[1]);
    source[0] = queue_q[queue_read_q];
    source_end[0] = queue_end_q[queue_read_q];
    source[1] = queue_q[next_read];
    source_end[1] = queue_end_q[next_read];
    source_stamp[0] = queue_stamp_q[queue_read_q];
    source_stamp[1] = queue_stamp_q[next_read];
    if (queue_count_q == '0) begin
      source[0] = record_q[0];
      source_end[0] = record_end_q[0];
      source[1] = record_q[1];
      source_end[1] = record_end_q[1];
      source_stamp[0] = record_stamp_q[0];
      source_stamp[1] = record_stamp_q[1];
    end else if (queue_count_q == 4'd1) begin
      source[1] = record_q[0];
      source_end[1] = record_end_q[0];
      source_stamp[1] = record_stamp_q[0];
    end
    source_count = queue_count_q > 4'd1 ? 3'd2 : 3'(queue_count_q) + 3'(record_count);
  end

  always_comb begin
    beat_offer = !skid_valid_q && source_count != '0;
    if (!beat_offer) begin
      beat_count = 2'd0;
    end else if (source_count == 3'd1 || source_end[0]) begin
      beat_count = 2'd1;
    end else begin
      beat_count = 2'd2;
    end
    beat_data = {beat_count == 2'd2 ? source[1] : 64'd0, source[0]};
    beat_end = {beat_count == 2'd2 && source_end[1], source_end[0]};
    from_queue = queue_count_q < 4'(beat_count) ? 2'(queue_count_q) : beat_count;
    from_records = beat_count - from_queue;
  end

  assign queue_count_next = queue_count_q + 4'(record_count) - 4'(beat_count);

  // the records of this cycle that the beat did not take are queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      queue_read_q <= '0;
      queue_write_q <= '0;
    end else begin
      queue_count_q <= queue_count_next;
      queue_read_q <= queue_read_q + 3'(from_queue);
      queue_write_q <= queue_write_q + 3'(record_count - from_records);
      if (record_count > from_records) begin
        queue_q[queue_write_q] <= from_records == 2'd0 ? record_q[0] : record_q[1];
        queue_end_q[queue_write_q] <= from_records == 2'd0 ? record_end_q[0] : record_end_q[1];
        queue_stamp_q[queue_write_q] <= from_records == 2'd0 ? record_stamp_q[0] : record_stamp_q[1];
      end
      if (record_count == 2'd2 && from_records == 2'd0) begin
        queue_q[queue_write_q + 3'd1] <= record_q[1];
        queue_end_q[queue_write_q + 3'd1] <= record_end_q[1];
        queue_stamp_q[queue_write_q + 3'd1] <= record_stamp_q[1];
      end
    end
  end

  // skid buffer in front of the port registers, so union_ready reaches only their enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      port_end_q <= '0;
      union_data <= '0;
    end else if (!valid_q || union_ready) begin
      if (skid_valid_q) begin
        valid_q <= 1'b1;
        union_data <= skid_data_q;
        port_end_q <= skid_end_q;
        skid_valid_q <= 1'b0;
      end else begin
        valid_q <= beat_offer;
        union_data <= beat_data;
        port_end_q <= beat_offer ? beat_end : 2'b00;
      end
    end else if (beat_offer) begin
      skid_valid_q <= 1'b1;
      skid_data_q <= beat_data;
      skid_end_q <= beat_end;
    end
  end

  assign tile_done = valid_q && union_ready && port_end_q != 2'b00;
  assign tile_record = port_end_q[1] ? union_data[127:64] : union_data[63:0];

  // room for two more records, counting every record in flight and none leaving
  assign inflight_next = 4'(take_first != '0 || inject) + 4'(take_second != '0)
                         + 4'(select_valid_q[0]) + 4'(select_valid_q[1])
                         + 4'(product_valid_q[0]) + 4'(product_valid_q[1]);
  assign room_next = 5'(queue_count_next) + 5'(inflight_next) + 5'd2 <= 5'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= room_next;
    end
  end

  // checks
  logic late;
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

  // a segment record reaches the port within 8 cycles of its chunk's read, when union_ready was high throughout
  always_comb begin
    late = 1'b0;
    late_cycles = '0;
    for (int b = 0; b < 2; b++) begin
      if (32'(b) < 32'(beat_count) && !source_end[b] && union_ready
          && 16'(cycle_stamp - source_stamp[b]) <= ready_run_q
          && 16'(cycle_stamp + 16'd1 - source_stamp[b]) > 16'd8) begin
        late = 1'b1;
        late_cycles = 16'(cycle_stamp + 16'd1 - source_stamp[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      drained_on_advance : assert (!advance || remaining == '0)
        else $error("emission slots overwritten before they were taken");
      queue_room : assert (5'(queue_count_next) <= 5'(DEPTH))
        else $error("union output queue overflow");
      if ((!valid_q || union_ready) && !skid_valid_q && beat_offer) begin
        read_to_port : assert (!late)
          else $error("segment reached union_data %0d cycles after its read", late_cycles);
      end
    end
  end

endmodule
