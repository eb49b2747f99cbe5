module torun_edge_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_buffer,
  input  logic [1:0]   load_write,
  input  logic [10:0]  load_index0,
  input  logic [63:0]  load_record0,
  input  logic [10:0]  load_index1,
  input  logic [63:0]  load_record1,
  input  logic         load_buffer_next,
  input  logic [1:0]   load_write_next,
  input  logic [2:0]   load_bank_next,

  input  logic         sort_buffer,
  input  logic [7:0]   sort_enable,
  input  logic         sort_write,
  input  logic [7:0]   sort_address,
  input  logic [63:0]  sort_wdata,
  output logic [511:0] sort_rdata,
  input  logic         sort_buffer_next,
  input  logic [7:0]   sort_enable_next,

  input  logic         tile_sorted,
  input  logic [11:0]  sorted_edges,
  input  logic         sorted_overflow,

  output logic         edge_valid,
  input  logic         edge_ready,
  output logic         edge_token,
  output logic [63:0]  edge_data,

  output logic         buffer_free,

  input  logic         in_busy,
  input  logic         build_busy,
  input  logic         sort_busy,
  output logic         fe_busy
);

  localparam int unsigned BANKS = 8;
  localparam int unsigned DEPTH = 4;

  logic [63:0] bank_rdata [2*BANKS];

  // read-out state
  logic        pending_q;
  logic [11:0] pending_edges_q;
  logic        pending_overflow_q;
  logic        active_q;
  logic [11:0] edges_q;
  logic        overflow_q;
  logic [11:0] index_q;
  logic        buffer_q;
  logic [2:0]  reserved_q;
  logic        issue;
  logic        issue_edge;
  logic        issue_token;
  logic        pop;

  assign issue = active_q && (reserved_q != 3'(DEPTH));
  assign issue_edge = issue && (index_q != edges_q);
  assign issue_token = issue && (index_q == edges_q);

  // read-out state of the next cycle
  logic        take_tile;
  logic        active_next;
  logic        buffer_next;
  logic [11:0] edges_next;
  logic [11:0] index_next;
  logic [2:0]  reserved_next;
  logic        issue_edge_next;

  assign take_tile = pending_q && !active_q;

  always_comb begin
    active_next = active_q;
    buffer_next = buffer_q;
    if (take_tile) begin
      active_next = 1'b1;
    end else if (issue_token) begin
      active_next = 1'b0;
      buffer_next = !buffer_q;
    end
    if (!rst_n) begin
      active_next = 1'b0;
      buffer_next = 1'b0;
    end
  end

  assign edges_next = take_tile ? pending_edges_q : edges_q;
  assign index_next = take_tile ? 12'd0 : issue_edge ? index_q + 12'd1 : index_q;
  assign reserved_next = rst_n ? reserved_q + {2'd0, issue} - {2'd0, pop} : 3'd0;
  assign issue_edge_next = active_next && (reserved_next != 3'(DEPTH)) && (index_next != edges_next);

  // memories
  for (genvar b = 0; b < 2 * BANKS; b++) begin : g_bank
    localparam logic BUFFER = 1'(b / BANKS);
    localparam logic [2:0] BANK = 3'(b % BANKS);

    logic       lane0_hit;
    logic       lane1_hit;
    logic       load_enable;
    logic [7:0] load_address;
    logic [63:0] load_wdata;
    logic       sort_hit;
    logic       read_hit;
    logic       load_next;
    logic       sort_next;
    logic       read_next;

    assign lane0_hit = load_write[0] && (load_index0[2:0] == BANK);
    assign lane1_hit = load_write[1] && (load_index1[2:0] == BANK);
    assign load_enable = (load_buffer == BUFFER) && (lane0_hit || lane1_hit);
    assign load_address = lane0_hit ? load_index0[10:3] : load_index1[10:3];
    assign load_wdata = lane0_hit ? load_record0 : load_record1;
    assign sort_hit = (sort_buffer == BUFFER) && sort_enable[BANK];
    assign read_hit = issue_edge && (buffer_q == BUFFER) && (index_q[2:0] == BANK);

    // accesses of the next cycle, for the clock gate
    assign load_next = (load_buffer_next == BUFFER)
                       && ((load_write_next[0] && (load_bank_next == BANK))
                           || (load_write_next[1] && (load_bank_next + 3'd1 == BANK)));
    assign sort_next = (sort_buffer_next == BUFFER) && sort_enable_next[BANK];
    assign read_next = issue_edge_next && (buffer_next == BUFFER) && (index_next[2:0] == BANK);

    torun_sram_edge u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .access_next  (load_next || sort_next || read_next),
      .load_enable  (load_enable),
      .load_address (load_address),
      .load_wdata   (load_wdata),
      .sort_enable  (sort_hit),
      .sort_write   (sort_write),
      .sort_address (sort_address),
      .sort_wdata   (sort_wdata),
      .read_enable  (read_hit),
      .read_address (index_q[10:3]),
      .rdata        (bank_rdata[b])
    );
  end

  // sort buffer data, registered inside the sort
  for (genvar b = 0; b < BANKS; b++) begin : g_sort_rdata
    assign sort_rdata[64*b +: 64] = sort_buffer ? bank_rdata[BANKS + b] : bank_rdata[b];
  end

  // sorted tiles, at most one waiting behind the one being read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (tile_sorted) begin
      pending_q <= 1'b1;
    end else if (take_tile) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    active_q <= active_next;
    buffer_q <= buffer_next;
    edges_q <= edges_next;
    index_q <= index_next;
    reserved_q <= reserved_next;
  end

  always_ff @(posedge clk) begin
    if (tile_sorted) begin
      pending_edges_q <= sorted_edges;
      pending_overflow_q <= sorted_overflow;
    end
    if (take_tile) begin
      overflow_q <= pending_overflow_q;
    end
  end

  assign buffer_free = issue_token;

  // read data one cycle after the access
  logic        flight_valid_q;
  logic        flight_token_q;
  logic        flight_buffer_q;
  logic [2:0]  flight_bank_q;
  logic [12:0] flight_status_q;
  logic [63:0] flight_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= 1'b0;
    end else begin
      flight_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    flight_token_q <= issue_token;
    flight_buffer_q <= buffer_q;
    flight_bank_q <= index_q[2:0];
    flight_status_q <= {overflow_q, edges_q};
  end

  always_comb begin
    if (flight_token_q) begin
      flight_data = {51'd0, flight_status_q};
    end else begin
      flight_data = bank_rdata[{flight_buffer_q, flight_bank_q}];
    end
  end

  // output queue, sized to cover the read latency
  logic [64:0] queue_q [DEPTH];
  logic [1:0]  head_q;
  logic [1:0]  tail_q;
  logic [2:0]  count_q;

  assign pop = edge_valid && edge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (flight_valid_q) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, flight_valid_q} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (flight_valid_q) begin
      queue_q[tail_q] <= {flight_token_q, flight_data};
    end
  end

  assign edge_valid = count_q != 3'd0;
  assign edge_token = queue_q[head_q][64];
  assign edge_data = queue_q[head_q][63:0];

  // front-end busy
  logic read_busy;

  assign read_busy = pending_q || active_q || flight_valid_q || (count_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_busy <= 1'b0;
    end else begin
      fe_busy <= in_busy || build_busy || sort_busy || read_busy;
    end
  end

endmodule
