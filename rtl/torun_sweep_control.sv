module torun_sweep_control #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   read_ok,

  // insertion sorter
  input  logic                   head_valid,
  input  logic [63:0]            head_record,
  input  logic [27:0]            head_x,
  output logic                   head_pop,
  input  logic                   next_valid,
  input  logic [9:0]             next_y,
  input  logic                   tile_end,
  input  logic [11:0]            tile_edges,
  input  logic                   tile_edge_overflow,
  output logic                   token_take,

  // active list
  output logic                   read_enable,
  output logic                   read_copy,
  output logic [$clog2(512/LANES)-1:0] read_word,
  output logic                   read_next,
  output logic                   read_copy_next,
  output logic                   read_odd_next,
  output logic                   push,
  output logic                   push_chunk,
  output logic                   push_end,
  output logic                   push_pass,
  output logic                   push_copy,
  output logic [$clog2(512/LANES)-1:0] push_word,
  output logic [9:0]             push_records,
  input  logic                   wrote,
  input  logic                   wrote_pass,
  input  logic                   ended,
  input  logic                   ended_pass,
  input  logic [9:0]             ended_records,
  input  logic                   write_pending,
  input  logic                   read_blocked,

  // lanes, read and step stages
  output logic                   lane_enable,
  output logic                   chunk_valid,
  output logic                   chunk_first,
  output logic [LANES-1:0]       step_valid,
  output logic [9:0]             step_y,
  output logic [9:0]             step_y_prev,
  output logic                   step_apply,
  input  logic [LANES-1:0]       step_alive,
  output logic                   emit_enable,
  output logic [15:0]            cycle_stamp,
  output logic [15:0]            chunk_stamp,
  output logic [3:0]             step_records,
  output logic [3:0]             read_records,

  // lanes, merge and realignment
  output logic [53:16]           head_active,
  output logic [27:0]            head_active_x,
  input  logic [LANES-1:0]       head_before,
  input  logic [LANES*64-1:0]    x_records,
  input  logic [LANES*28-1:0]    x_values,
  output logic [63:0]            insert_record,
  output logic [27:0]            insert_x,
  output logic [LANES*(LANES+2)-1:0] order_select,
  output logic [LANES*(LANES+2)-1:0] residue_select,
  output logic                   residue_load,

  // lanes, compare and swap
  output logic [LANES-1:0]       pair_valid,
  output logic [LANES-1:0]       swap_allowed,
  input  logic [LANES-1:0]       inverted,
  output logic                   pair_load,
  input  logic [LANES*11-1:0]    bounds,

  // union output
  output logic                   end_valid,
  output logic [63:0]            end_record,
  input  logic                   end_accept,
  input  logic                   tile_done,
  input  logic                   output_stalled,

  // counters
  output logic [9:0]             peak_active,
  output logic [3:0]             moved,
  output logic                   sweep_cycle,
  output logic                   sweep_busy,

  // issue state for the emission bound of the next cycle's read
  output logic [$clog2(512/LANES)-1:0] prefetch_chunk,
  output logic [9:0]             prefetch_y,
  output logic                   prefetch_apply,
  output logic [9:0]             prefetch_start_y,
  output logic                   prefetch_start_apply,
  output logic                   prefetch_issuing,
  output logic                   prefetch_start,
  output logic                   prefetch_start_read,
  output logic                   prefetch_advance
);

  localparam int STAGES = 8;

  // chunks in a full list, and a chunk index that also counts one past it
  localparam int CHUNKS = 512 / LANES;
  localparam int WORD_BITS = $clog2(CHUNKS);
  localparam int INDEX_BITS = WORD_BITS + 1;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    DRAIN,
    FINISH
  } state_t;

  // sign, slope and y_end are bits 53:16 of the active record
  function automatic logic [65:0] sort_key(input logic [37:0] rest, input logic [27:0] x);
    sort_key = {~x[27], x[26:0], rest[37], ~rest[36], rest[35:0]};
  endfunction

  function automatic logic [3:0] count_ones(input logic [LANES-1:0] mask);
    logic [3:0] pair [LANES];
    for (int i = 0; i < LANES; i++) begin
      pair[i] = 4'(mask[i]);
    end
    for (int width = 1; width < LANES; width = width * 2) begin
      for (int i = 0; i + width < LANES; i = i + 2 * width) begin
        pair[i] = pair[i] + pair[i + width];
      end
    end
    count_ones = pair[0];
  endfunction

  function automatic logic [63:0] edge_to_active(input logic [63:10] edge_record);
    edge_to_active = {edge_record[19:10], edge_record[63], edge_record[62:36], edge_record[19:10],
                      edge_record[35:20]};
  endfunction

  state_t state_q;

  // pass being issued
  logic [1:0]  pass_seq_q;
  logic [9:0]  pass_y_q;
  logic [9:0]  pass_y_prev_q;
  logic        pass_apply_q;
  logic        pass_merge_ok_q;
  logic [INDEX_BITS-1:0] issue_chunk_q;
  logic [15:0] cycle_q;

  // output of each pass, counted as it is written
  logic [INDEX_BITS-1:0] written_q [2];
  logic        written_done_q [2];
  logic [9:0]  written_records_q [2];

  // pipeline slots, input side
  logic             slot_valid_q [STAGES];
  logic             slot_tail_q  [STAGES];
  logic             slot_end_q   [STAGES];
  logic [LANES-1:0] slot_mask_q  [STAGES];
  logic             slot_last_q  [STAGES];
  logic             slot_first_q [STAGES];
  logic [1:0]       slot_seq_q   [STAGES];
  logic             slot_apply_q [STAGES];
  logic             slot_merge_q [STAGES];
  logic [9:0]       slot_y_q     [STAGES];
  logic [9:0]       slot_y_prev_q [STAGES];
  logic [15:0]      slot_stamp_q [STAGES];
  logic [3:0]       slot_rank_q [LANES];
  logic [3:0]       slot_count_q;

  // realignment and output side
  logic             realign_out_q;
  logic [3:0]       realign_count_q;
  logic             realign_last_q;
  logic [2:0]       residue_q;
  logic [INDEX_BITS-1:0] out_index_q;
  logic             order_out_q;
  logic [3:0]       order_count_q;
  logic [INDEX_BITS-1:0] order_index_q;
  logic             order_last_q;

  logic             pair_valid_q;
  logic             pair_last_q;
  logic [1:0]       pair_seq_q;
  logic [INDEX_BITS-1:0] pair_index_q;

  // merge buffer
  logic             buffer_valid_q [2];
  logic [63:0]      buffer_record_q [2];
  logic [27:0]      buffer_x_q [2];
  logic             prev_valid_q;
  logic [53:16]     prev_record_q;
  logic [27:0]      prev_x_q;

  // pass results
  logic             dirty_q;
  logic [9:0]       end_min_q;
  logic [9:0]       records_q;
  logic             result_ended_q;
  logic [1:0]       result_seq_q;
  logic [1:0]       summary_seq_q;
  logic             result_dirty_q;
  logic [9:0]       result_end_min_q;
  logic [9:0]       result_records_q;
  logic             summary_valid_q;
  logic [10:0]      summary_bound_q;
  logic             overflow_q;
  logic [9:0]       peak_q;
  logic [9:0]       peak_done_q;
  logic [15:0]      tile_count_q;
  logic             end_pending_q;

  logic             pipe_busy;
  logic             capture;
  logic             pass_dirty_now;
  logic [9:0]       pass_end_min_now;
  logic [9:0]       pass_records_now;

  always_comb begin
    pipe_busy = pair_valid_q;
    for (int s = 0; s < STAGES; s++) begin
      pipe_busy = pipe_busy || slot_valid_q[s];
    end
  end

  assign lane_enable = pipe_busy;
  assign cycle_stamp = cycle_q;

  // the pass that issues in this cycle, a new one when a decision launches it at once
  logic             launch;
  logic             pass_dirty;
  logic [1:0]       issue_seq;
  logic [INDEX_BITS-1:0] issue_chunk;
  logic [9:0]       issue_y;
  logic [9:0]       issue_y_prev;
  logic             issue_apply;
  logic             issue_merge_ok;
  logic [9:0]       new_y;
  logic [9:0]       new_y_prev;
  logic             new_apply;
  logic             new_merge_ok;

  assign issue_seq = launch ? pass_seq_q + 2'd1 : pass_seq_q;
  assign issue_chunk = launch ? '0 : issue_chunk_q;
  assign issue_y = launch ? new_y : pass_y_q;
  assign issue_y_prev = launch ? new_y_prev : pass_y_prev_q;
  assign issue_apply = launch ? new_apply : pass_apply_q;
  assign issue_merge_ok = launch ? new_merge_ok : pass_merge_ok_q;

  // source list of that pass
  logic       source;
  logic [INDEX_BITS-1:0] source_chunks;
  logic [3:0] source_last_count;
  logic       source_ready;
  logic       source_complete;
  logic       chunk_is_last;

  assign source = !issue_seq[0];
  assign source_chunks = INDEX_BITS'((11'(written_records_q[source]) + 11'(LANES - 1)) >> $clog2(LANES));
  assign source_last_count = 4'(((written_records_q[source] - 10'd1) & 10'(LANES - 1)) + 10'd1);
  // a chunk waiting to be written takes the cycle from a read of its macro
  assign source_ready = issue_chunk < written_q[source] && !read_blocked;
  assign source_complete = written_done_q[source];
  assign chunk_is_last = source_complete && issue_chunk + INDEX_BITS'(1) == source_chunks;

  // issue
  logic             issue;
  logic             issue_read;
  logic             issue_tail;
  logic             issue_end;
  logic [LANES-1:0] issue_mask;
  logic             issue_last;
  logic             issuing;
  logic             pass_start;

  assign issuing = state_q == ISSUE || launch;

  always_comb begin
    issue_read = 1'b0;
    issue_tail = 1'b0;
    issue_mask = '1;
    issue_last = 1'b0;
    if (issuing) begin
      if (source_ready) begin
        issue_read = read_ok;
        issue_last = chunk_is_last;
        if (chunk_is_last) begin
          for (int i = 0; i < LANES; i++) begin
            issue_mask[i] = 4'(i) < source_last_count;
          end
        end
      end else if (source_complete && source_chunks == '0 && issue_chunk == '0) begin
        issue_mask = '0;
        issue_last = 1'b1;
      end else if (source_complete && issue_chunk >= source_chunks) begin
        issue_tail = 1'b1;
        issue_mask = '0;
      end
    end
  end

  // a pass that neither removes nor merges records keeps its chunks aligned, so its last chunk
  // ends it without a tail cycle
  assign issue_end = issue_tail || (issue_read && issue_last && (launch ? pass_dirty : !pass_apply_q && !pass_merge_ok_q));

  assign issue = issuing
                 && ((source_ready && read_ok) || (source_complete && (source_chunks == '0 || issue_chunk >= source_chunks)));
  assign read_enable = issue_read;
  assign read_copy = issue_chunk[0] ^ issue_seq[0];
  assign read_word = issue_chunk[WORD_BITS-1:0];

  // rank of every record that stays in the list, for the merge stage
  localparam int LEVELS = $clog2(LANES);

  logic [3:0] rank_partial [LEVELS+1][LANES];
  logic [3:0] alive_rank [LANES];
  logic [3:0] alive_total;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rank_partial[0][i] = 4'(slot_mask_q[2][i]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i >= (1 << level)) begin
          rank_partial[level + 1][i] = rank_partial[level][i] + rank_partial[level][i - (1 << level)];
        end else begin
          rank_partial[level + 1][i] = rank_partial[level][i];
        end
      end
    end
    alive_rank[0] = '0;
    for (int i = 1; i < LANES; i++) begin
      alive_rank[i] = rank_partial[LEVELS][i - 1];
    end
    alive_total = rank_partial[LEVELS][LANES - 1];
  end

  // pipeline slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        slot_valid_q[s] <= 1'b0;
        slot_tail_q[s] <= 1'b0;
        slot_end_q[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s < STAGES; s++) begin
        slot_valid_q[s] <= slot_valid_q[s - 1];
        slot_tail_q[s] <= slot_tail_q[s - 1];
        slot_end_q[s] <= slot_end_q[s - 1];
        slot_mask_q[s] <= slot_mask_q[s - 1];
        slot_last_q[s] <= slot_last_q[s - 1];
        slot_first_q[s] <= slot_first_q[s - 1];
        slot_seq_q[s] <= slot_seq_q[s - 1];
        slot_apply_q[s] <= slot_apply_q[s - 1];
        slot_merge_q[s] <= slot_merge_q[s - 1];
        slot_y_q[s] <= slot_y_q[s - 1];
        slot_y_prev_q[s] <= slot_y_prev_q[s - 1];
        slot_stamp_q[s] <= slot_stamp_q[s - 1];
      end
      slot_mask_q[2] <= slot_mask_q[1] & step_alive;
      slot_rank_q <= alive_rank;
      slot_count_q <= alive_total;
      slot_valid_q[0] <= 1'b0;
      if (issue) begin
        slot_valid_q[0] <= 1'b1;
        slot_tail_q[0] <= issue_tail;
        slot_end_q[0] <= issue_end;
        slot_mask_q[0] <= issue_mask;
        slot_last_q[0] <= issue_last;
        slot_first_q[0] <= issue_chunk == '0;
        slot_seq_q[0] <= issue_seq;
        slot_apply_q[0] <= issue_apply;
        slot_merge_q[0] <= issue_merge_ok;
        slot_y_q[0] <= issue_y;
        slot_y_prev_q[0] <= issue_y_prev;
        slot_stamp_q[0] <= cycle_q;
      end
    end
  end

  // step stage
  assign chunk_valid = slot_valid_q[1] && !slot_tail_q[1];
  assign chunk_first = slot_first_q[1];
  assign step_valid = chunk_valid ? slot_mask_q[1] : '0;
  assign step_y = slot_y_q[1];
  assign step_y_prev = slot_y_prev_q[1];
  assign step_apply = slot_apply_q[1];
  assign emit_enable = slot_valid_q[2] && !slot_tail_q[2] && !overflow_q;
  assign chunk_stamp = slot_stamp_q[2];

  // records that the chunks of the step and read stages can emit at most
  assign step_records = chunk_valid ? count_ones(slot_mask_q[1]) : 4'd0;
  assign read_records = slot_valid_q[0] && !slot_tail_q[0] ? count_ones(slot_mask_q[0]) : 4'd0;

  // merge decision, on the x registers
  logic [63:0]      head_entry;
  logic             merge_slot;
  logic             candidate;
  logic [LANES-1:0] alive;
  logic [LANES-1:0] after;
  logic [LANES-1:0] first_after;
  logic             found;
  logic             before_ok;
  logic             room;
  logic             merge;
  logic [4:0]       base [LANES];
  logic [4:0]       base_end;
  logic             realign_out;

  assign merge_slot = slot_valid_q[3] && !slot_tail_q[3];
  assign alive = slot_mask_q[3];
  assign head_entry = edge_to_active(buffer_record_q[0][63:10]);
  assign head_active = head_entry[53:16];
  assign head_active_x = buffer_x_q[0];
  assign candidate = merge_slot && slot_merge_q[3] && !overflow_q && buffer_valid_q[0]
                     && buffer_record_q[0][9:0] == slot_y_q[3];

  // the new edge goes before the first record with a greater key
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      first_after[i] = alive[i] && head_before[i] && !seen;
      seen = seen || (alive[i] && head_before[i]);
      after[i] = seen;
    end
    found = seen;
  end

  assign before_ok = !prev_valid_q
                     || sort_key(prev_record_q, prev_x_q) <= sort_key(head_active, head_active_x);
  assign room = !(residue_q == 3'(LANES - 1) && slot_count_q == 4'(LANES));
  assign merge = candidate && before_ok && (found || slot_last_q[3]) && room;

  // window positions before the merge is known: residue first, then the records in order
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      base[i] = 5'(residue_q) + 5'(slot_rank_q[i]);
    end
    base_end = 5'(residue_q) + 5'(slot_count_q);
  end

  assign realign_out = base_end >= 5'(LANES) || (base_end == 5'(LANES - 1) && merge);

  // one-hot source of every output and residue position
  logic [LANES+1:0] order_source [LANES];
  logic [LANES+1:0] residue_source [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [4:0] kept;
      logic       insert_here;
      logic       insert_kept;
      kept = realign_out ? 5'(j + LANES) : 5'(j);
      order_source[j] = '0;
      residue_source[j] = '0;
      order_source[j][LANES + 1] = 3'(j) < residue_q;
      insert_here = 1'b0;
      insert_kept = 1'b0;
      if (!slot_tail_q[3]) begin
        for (int i = 0; i < LANES; i++) begin
          if (merge && after[i]) begin
            order_source[j][i] = alive[i] && base[i] + 5'd1 == 5'(j);
            residue_source[j][i] = alive[i] && base[i] + 5'd1 == kept;
          end else begin
            order_source[j][i] = alive[i] && base[i] == 5'(j);
            residue_source[j][i] = alive[i] && base[i] == kept;
          end
          insert_here = insert_here || (first_after[i] && base[i] == 5'(j));
          insert_kept = insert_kept || (first_after[i] && base[i] == kept);
        end
        order_source[j][LANES] = merge && (found ? insert_here : base_end == 5'(j));
        residue_source[j][LANES] = merge && (found ? insert_kept : base_end == kept);
        residue_source[j][LANES + 1] = !realign_out && 3'(j) < residue_q;
      end
    end
  end

  // merge buffer, filled from the sorter while the tile sweeps
  logic [1:0] buffer_count;

  assign buffer_count = 2'(buffer_valid_q[0]) + 2'(buffer_valid_q[1]);
  assign head_pop = (state_q == DRAIN && head_valid && !tile_end)
                    || ((state_q == ISSUE || state_q == WAIT) && !overflow_q && head_valid && next_valid
                        && !tile_end && buffer_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q[0] <= 1'b0;
      buffer_valid_q[1] <= 1'b0;
    end else if (state_q == DRAIN || state_q == IDLE) begin
      buffer_valid_q[0] <= 1'b0;
      buffer_valid_q[1] <= 1'b0;
    end else begin
      if (merge) begin
        buffer_valid_q[0] <= buffer_valid_q[1];
        buffer_record_q[0] <= buffer_record_q[1];
        buffer_x_q[0] <= buffer_x_q[1];
        buffer_valid_q[1] <= 1'b0;
      end
      if (head_pop) begin
        if (!buffer_valid_q[0] || (merge && !buffer_valid_q[1])) begin
          buffer_valid_q[0] <= 1'b1;
          buffer_record_q[0] <= head_record;
          buffer_x_q[0] <= head_x;
        end else begin
          buffer_valid_q[1] <= 1'b1;
          buffer_record_q[1] <= head_record;
          buffer_x_q[1] <= head_x;
        end
      end
    end
  end

  // smallest end scanline of the list, taken from the records that stay and the merged edge
  logic [9:0] end_tree [LEVELS+1][LANES];
  logic [9:0] chunk_end_min_q;
  logic [9:0] merged_end_q;
  logic [9:0] end_min_next;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      end_tree[0][i] = merge_slot && alive[i] ? x_records[i * 64 + 16 +: 10] : 10'h3FF;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LANES; i++) begin
        end_tree[level + 1][i] = end_tree[level][i];
      end
      for (int i = 0; i < (LANES >> (level + 1)); i++) begin
        end_tree[level + 1][i] = end_tree[level][2 * i] < end_tree[level][2 * i + 1]
                                 ? end_tree[level][2 * i] : end_tree[level][2 * i + 1];
      end
    end
  end

  always_comb begin
    end_min_next = capture ? 10'h3FF : end_min_q;
    if (chunk_end_min_q < end_min_next) begin
      end_min_next = chunk_end_min_q;
    end
    if (merged_end_q < end_min_next) begin
      end_min_next = merged_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_end_min_q <= 10'h3FF;
      merged_end_q <= 10'h3FF;
      end_min_q <= 10'h3FF;
    end else begin
      chunk_end_min_q <= end_tree[LEVELS][0];
      merged_end_q <= merge ? head_entry[25:16] : 10'h3FF;
      end_min_q <= end_min_next;
    end
  end

  // realignment control, registered with the merge registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue_q <= '0;
      realign_out_q <= 1'b0;
      prev_valid_q <= 1'b0;
    end else begin
      realign_out_q <= 1'b0;
      realign_last_q <= 1'b0;
      if (slot_valid_q[3] && slot_tail_q[3]) begin
        realign_out_q <= residue_q != '0;
        realign_count_q <= 4'(residue_q);
        realign_last_q <= 1'b1;
        residue_q <= '0;
        prev_valid_q <= 1'b0;
      end else if (merge_slot && slot_end_q[3]) begin
        realign_out_q <= base_end != '0;
        realign_count_q <= 4'(base_end);
        realign_last_q <= 1'b1;
        residue_q <= '0;
        prev_valid_q <= 1'b0;
      end else if (merge_slot) begin
        realign_out_q <= realign_out;
        realign_count_q <= 4'(LANES);
        residue_q <= 3'((base_end + 5'(merge)) & 5'(LANES - 1));
        if (alive != '0) begin
          prev_valid_q <= 1'b1;
          for (int i = 0; i < LANES; i++) begin
            if (slot_count_q == slot_rank_q[i] + 4'd1 && alive[i]) begin
              prev_record_q <= x_records[i * 64 + 16 +: 38];
              prev_x_q <= x_values[i * 28 +: 28];
            end
          end
        end
      end
      for (int j = 0; j < LANES; j++) begin
        order_select[j * (LANES + 2) +: LANES + 2] <= order_source[j];
        residue_select[j * (LANES + 2) +: LANES + 2] <= residue_source[j];
      end
      residue_load <= merge_slot;
      if (merge) begin
        insert_record <= head_entry;
        insert_x <= head_active_x;
      end
    end
  end

  // output chunk numbering and the compare stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index_q <= '0;
      order_out_q <= 1'b0;
    end else begin
      order_out_q <= realign_out_q;
      order_count_q <= realign_count_q;
      order_index_q <= out_index_q;
      order_last_q <= realign_last_q;
      if (realign_out_q) begin
        out_index_q <= out_index_q + INDEX_BITS'(1);
      end
      if (slot_valid_q[4] && slot_end_q[4]) begin
        out_index_q <= '0;
      end
    end
  end

  // pairs: lane i compares with lane i-1, lane 0 with the last record of the previous chunk
  logic order_tail;
  logic arrival;
  logic cross_pair;
  logic [LANES-1:0] order_mask;
  logic any_inverted;

  assign order_tail = slot_valid_q[5] && slot_tail_q[5];
  assign arrival = order_out_q;
  assign cross_pair = arrival && pair_valid_q && !pair_last_q && pair_seq_q == slot_seq_q[5];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      order_mask[i] = arrival && 4'(i) < order_count_q;
    end
    pair_valid = '0;
    swap_allowed = '0;
    for (int i = 0; i < LANES; i++) begin
      if (i == 0) begin
        pair_valid[i] = order_mask[0] && cross_pair;
      end else begin
        pair_valid[i] = order_mask[i];
      end
      // even passes swap pairs (2m, 2m+1), odd passes (2m+1, 2m+2), counted in the list
      swap_allowed[i] = pair_valid[i] && ((i % 2 == 0) == slot_seq_q[5][0]);
    end
    any_inverted = (pair_valid & inverted) != '0;
  end

  assign pair_load = arrival;

  // write of the held chunk
  logic pair_push;
  logic end_only;

  assign pair_push = pair_valid_q && (arrival || order_tail || pair_last_q);
  assign end_only = order_tail && !arrival && !pair_valid_q;
  assign push = pair_push || end_only;
  assign push_chunk = pair_push && pair_index_q < INDEX_BITS'(CHUNKS);
  assign push_end = end_only || (pair_push && (pair_last_q || (order_tail && !arrival)));
  assign push_pass = pair_push ? pair_seq_q[0] : slot_seq_q[5][0];
  assign push_copy = pair_index_q[0] ^ pair_seq_q[0] ^ 1'b1;
  assign push_word = pair_index_q[WORD_BITS-1:0];
  assign push_records = pair_push && pair_last_q ? result_records_q : pass_records_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      if (arrival) begin
        pair_valid_q <= 1'b1;
        pair_last_q <= order_last_q;
        pair_seq_q <= slot_seq_q[5];
        pair_index_q <= order_index_q;
      end else if (pair_push) begin
        pair_valid_q <= 1'b0;
      end
    end
  end

  // results of the pass, collected at the compare stage

  logic [10:0] lane_bound_min;

  logic [10:0] bound_tree [LEVELS+1][LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      bound_tree[0][i] = bounds[i * 11 +: 11];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LANES; i++) begin
        bound_tree[level + 1][i] = bound_tree[level][i];
      end
      for (int i = 0; i < (LANES >> (level + 1)); i++) begin
        bound_tree[level + 1][i] = bound_tree[level][2 * i] < bound_tree[level][2 * i + 1]
                                   ? bound_tree[level][2 * i] : bound_tree[level][2 * i + 1];
      end
    end
    lane_bound_min = bound_tree[LEVELS][0];
  end

  // smallest crossing bound of the pass, complete when its tail is in the last slot
  logic        tail_done;
  logic [10:0] chunk_bound_q;
  logic [10:0] running_bound_q;
  logic [10:0] final_bound;

  assign tail_done = slot_valid_q[7] && slot_end_q[7];
  assign final_bound = chunk_bound_q < running_bound_q ? chunk_bound_q : running_bound_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_bound_q <= 11'd1024;
      running_bound_q <= 11'd1024;
    end else begin
      chunk_bound_q <= lane_bound_min;
      running_bound_q <= tail_done ? 11'd1024 : final_bound;
    end
  end


  // results of the pass, complete in the compare cycle of its last slot
  assign capture = slot_valid_q[5] && slot_end_q[5];
  assign pass_dirty_now = dirty_q || (arrival && any_inverted);
  assign pass_end_min_now = end_min_q;
  assign pass_records_now = records_q + (arrival ? 10'(order_count_q) : 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= 1'b0;
      records_q <= '0;
      result_ended_q <= 1'b0;
      summary_valid_q <= 1'b0;
    end else begin
      if (capture) begin
        result_ended_q <= 1'b1;
        result_seq_q <= slot_seq_q[5];
        result_dirty_q <= pass_dirty_now;
        result_end_min_q <= pass_end_min_now;
        result_records_q <= pass_records_now;
        dirty_q <= 1'b0;
        records_q <= '0;
      end else begin
        dirty_q <= pass_dirty_now;
        records_q <= pass_records_now;
      end
      if (tail_done) begin
        summary_valid_q <= 1'b1;
        summary_bound_q <= final_bound;
        summary_seq_q <= slot_seq_q[7];
      end
      if (pass_start) begin
        summary_valid_q <= 1'b0;
        result_ended_q <= 1'b0;
      end
    end
  end

  // next pass
  logic        heads_at_y;
  logic        next_unknown;
  logic        no_more_edges;
  logic [10:0] next_start;
  logic [10:0] end_gap;
  logic [10:0] start_gap;
  logic [10:0] limit;
  logic        heads_at_y_q;
  logic        next_unknown_q;
  logic        no_more_edges_q;
  logic [10:0] limit_q;
  logic [9:0]  limit_y_q;
  logic        limit_current_q;
  logic        decide;
  logic        step_pass;
  logic        same_pass;
  logic        finish_tile;
  logic        sorter_batch;
  logic        result_current;
  logic        summary_current;
  logic        summary_held;
  logic        limit_first;
  logic [9:0]  bound_y;
  logic        tile_start;
  logic        tile_empty;
  logic        pipe_empty;

  assign sorter_batch = next_valid && head_valid && !tile_end;
  assign heads_at_y = buffer_valid_q[0] ? buffer_record_q[0][9:0] == pass_y_q
                                         : sorter_batch && next_y == pass_y_q;
  assign next_unknown = !buffer_valid_q[0] && !tile_end && !sorter_batch;
  assign no_more_edges = !buffer_valid_q[0] && tile_end;
  assign next_start = buffer_valid_q[0] ? 11'(buffer_record_q[0][9:0])
                                         : sorter_batch ? 11'(next_y) : 11'd2047;
  assign end_gap = result_records_q == '0 ? 11'd2047 : 11'(result_end_min_q) - 11'(pass_y_q);
  assign start_gap = next_start - 11'(pass_y_q);
  assign limit = end_gap < start_gap ? end_gap : start_gap;

  // the sorter and the merge buffer are seen a cycle late, which is safe: a batch at the current
  // scanline appears only after a cycle in which the next start was unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heads_at_y_q <= 1'b0;
      next_unknown_q <= 1'b1;
      no_more_edges_q <= 1'b0;
      limit_current_q <= 1'b0;
    end else begin
      heads_at_y_q <= heads_at_y;
      next_unknown_q <= next_unknown;
      no_more_edges_q <= no_more_edges;
      limit_current_q <= result_current && !pass_start;
    end
    limit_q <= limit;
    limit_y_q <= pass_y_q + limit[9:0];
  end

  // the step is the smaller of the pass's crossing bound and the next start or end
  assign result_current = result_ended_q && result_seq_q == pass_seq_q;
  assign summary_held = summary_valid_q && summary_seq_q == pass_seq_q;
  assign summary_current = result_current && limit_current_q
                           && (summary_held || tail_done && slot_seq_q[7] == pass_seq_q);
  assign bound_y = summary_held ? pass_y_q + summary_bound_q[9:0]
                   : chunk_bound_q < running_bound_q ? pass_y_q + chunk_bound_q[9:0]
                   : pass_y_q + running_bound_q[9:0];
  assign limit_first = summary_held ? limit_q < summary_bound_q
                       : chunk_bound_q < running_bound_q ? limit_q < chunk_bound_q
                       : limit_q < running_bound_q;
  assign pass_dirty = dirty_q || (result_current && result_dirty_q);

  // a pass known to have an inverted pair is followed at once, even in the cycle of its tail
  assign decide = state_q == WAIT && !overflow_q;
  assign same_pass = (decide || (state_q == ISSUE && issue && issue_end && !overflow_q)) && pass_dirty
                     || decide && summary_current && heads_at_y_q;
  assign finish_tile = decide && !pass_dirty && !heads_at_y_q && summary_current && result_records_q == '0
                       && no_more_edges_q;
  assign step_pass = decide && !pass_dirty && !heads_at_y_q && !finish_tile && summary_current
                     && !next_unknown_q;
  assign launch = decide && (pass_dirty || summary_current && (heads_at_y_q || !next_unknown_q && !finish_tile));

  always_comb begin
    new_y = pass_y_q;
    new_y_prev = pass_y_prev_q;
    new_apply = 1'b0;
    new_merge_ok = !pass_dirty;
    if (tile_start) begin
      new_y = next_y;
      new_y_prev = next_y;
      new_merge_ok = 1'b1;
    end else if (step_pass) begin
      new_y = limit_first ? limit_y_q : bound_y;
      new_y_prev = pass_y_q;
      new_apply = 1'b1;
      new_merge_ok = limit_first;
    end
  end

  // tile start
  assign pipe_empty = !pipe_busy && !write_pending;
  assign tile_start = state_q == IDLE && pipe_empty && !end_pending_q && sorter_batch;
  assign tile_empty = state_q == IDLE && pipe_empty && !end_pending_q && tile_end;
  assign pass_start = tile_start || same_pass || step_pass;

  // issue state of the next cycle
  state_t                state_next;
  logic [1:0]            pass_seq_next;
  logic [INDEX_BITS-1:0] issue_chunk_next;
  logic                  overflow_next;

  always_comb begin
    state_next = state_q;
    pass_seq_next = pass_seq_q;
    issue_chunk_next = issue_chunk_q;
    overflow_next = overflow_q;
    if (issue) begin
      issue_chunk_next = issue_chunk_q + INDEX_BITS'(1);
      if (issue_end) begin
        state_next = WAIT;
      end
    end
    if (tile_start) begin
      overflow_next = 1'b0;
    end
    if (pass_start) begin
      state_next = ISSUE;
      pass_seq_next = pass_seq_q + 2'd1;
      issue_chunk_next = launch && issue ? INDEX_BITS'(1) : '0;
    end

    // a pass whose output holds more than the list's 512 records
    if (realign_out_q && out_index_q == INDEX_BITS'(CHUNKS)) begin
      overflow_next = 1'b1;
    end
    if (state_q == WAIT && overflow_q) begin
      state_next = DRAIN;
    end
    if (state_q == DRAIN && pipe_empty && tile_end) begin
      state_next = FINISH;
    end
    if (finish_tile || tile_empty) begin
      state_next = FINISH;
    end
    if (tile_empty) begin
      overflow_next = 1'b0;
    end
    if (state_q == FINISH && end_accept) begin
      state_next = IDLE;
    end

    if (!rst_n) begin
      state_next = IDLE;
      pass_seq_next = '0;
      issue_chunk_next = '0;
      overflow_next = 1'b0;
    end
  end

  assign prefetch_chunk = issue_chunk_q[WORD_BITS-1:0];
  assign prefetch_y = pass_y_q;
  assign prefetch_apply = pass_apply_q;
  assign prefetch_start_y = new_y;
  assign prefetch_start_apply = new_apply;
  assign prefetch_issuing = state_next == ISSUE;
  assign prefetch_start = pass_start;
  assign prefetch_start_read = launch && issue;
  assign prefetch_advance = issue;

  always_ff @(posedge clk) begin
    state_q <= state_next;
    pass_seq_q <= pass_seq_next;
    issue_chunk_q <= issue_chunk_next;
    overflow_q <= overflow_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_q <= '0;
      for (int b = 0; b < 2; b++) begin
        written_q[b] <= '0;
        written_done_q[b] <= 1'b0;
        written_records_q[b] <= '0;
      end
    end else begin
      // pass output, counted as the write queue retires it
      if (wrote) begin
        written_q[wrote_pass] <= written_q[wrote_pass] + INDEX_BITS'(1);
      end
      if (ended) begin
        written_done_q[ended_pass] <= 1'b1;
        written_records_q[ended_pass] <= ended_records;
      end

      if (tile_start) begin
        written_done_q[pass_seq_q[0]] <= 1'b1;
        written_records_q[pass_seq_q[0]] <= '0;
        written_q[pass_seq_q[0]] <= '0;
        peak_q <= '0;
      end
      if (pass_start) begin
        pass_y_q <= new_y;
        pass_y_prev_q <= new_y_prev;
        pass_apply_q <= new_apply;
        pass_merge_ok_q <= new_merge_ok;
        written_q[!pass_seq_q[0]] <= '0;
        written_done_q[!pass_seq_q[0]] <= 1'b0;
      end

      if (capture && pass_records_now > peak_q) begin
        peak_q <= pass_records_now > 10'd512 ? 10'd512 : pass_records_now;
      end
      if (tile_empty) begin
        peak_q <= '0;
      end
    end
  end

  // read of the next cycle, for the active-list clock gates
  // A launch waits on the pass summary and a read on the write-back and the output queue, none of them known a
  // cycle ahead. So every cycle in ISSUE counts as a read of its chunk, and every cycle in WAIT that may launch
  // as a read of chunk 0 of the next pass.
  assign read_next = state_next == ISSUE || (state_next == WAIT && !overflow_next);
  assign read_copy_next = state_next == ISSUE ? issue_chunk_next[0] ^ pass_seq_next[0] : !pass_seq_next[0];
  assign read_odd_next = state_next == ISSUE && issue_chunk_next[0];

  // end of tile
  assign end_valid = state_q == FINISH;
  assign end_record = {2'd2, 14'd0, tile_count_q, 16'd0, 2'd0, overflow_q, tile_edge_overflow, tile_edges};
  assign token_take = state_q == FINISH && end_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_count_q <= '0;
      end_pending_q <= 1'b0;
      peak_done_q <= '0;
    end else begin
      if (end_accept) begin
        tile_count_q <= tile_count_q + 16'd1;
        end_pending_q <= 1'b1;
        if (tile_edge_overflow) begin
          peak_done_q <= '0;
        end else if (overflow_q) begin
          peak_done_q <= 10'd512;
        end else begin
          peak_done_q <= peak_q;
        end
      end else if (tile_done) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  assign peak_active = peak_done_q;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= '0;
      sweep_cycle <= 1'b0;
    end else begin
      moved <= step_records;
      sweep_cycle <= state_q != IDLE && !output_stalled;
    end
  end
  assign sweep_busy = state_q != IDLE || end_pending_q || pipe_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 16'd1;
    end
  end

  // checks
  logic [9:0] last_next_y_q;
  logic       next_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n || state_q == IDLE) begin
      next_seen_q <= 1'b0;
    end else if (sorter_batch) begin
      next_seen_q <= 1'b1;
      last_next_y_q <= next_y;
    end
  end

  // checks start after two cycles of reset, because the state is random before
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_seen = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      if (sorter_batch && next_seen_q) begin
        start_order : assert (next_y >= last_next_y_q)
          else $error("insertion sorter start scanline went back from %0d to %0d", last_next_y_q, next_y);
      end
      if (merge_slot && slot_end_q[3]) begin
        aligned_end : assert (residue_q == '0 && !merge)
          else $error("a pass without tail ended with %0d records left to realign", residue_q);
      end
      if (head_pop && state_q != DRAIN) begin
        merge_in_order : assert (head_record[9:0] >= pass_y_q)
          else $error("edge starting at %0d taken at scanline %0d", head_record[9:0], pass_y_q);
      end
    end
  end

endmodule
