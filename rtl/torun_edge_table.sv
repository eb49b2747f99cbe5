module torun_edge_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_buffer,
  input  logic [1:0]   load_write,
  input  logic [10:0]  load_index0,
  input  logic [63:0]  load_record0,
  input  logic [10:0]  load_index1,
  input  logic [63:0]  load_record1,

  input  logic         sort_buffer,
  input  logic [7:0]   sort_enable,
  input  logic         sort_write,
  input  logic [7:0]   sort_address,
  input  logic [63:0]  sort_wdata,
  output logic [511:0] sort_rdata,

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

  assign issue = active_q && (reserved_q != 3'(DEPTH));
  assign issue_edge = issue && (index_q != edges_q);
  assign issue_token = issue && (index_q == edges_q);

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

    assign lane0_hit = load_write[0] && (load_index0[2:0] == BANK);
    assign lane1_hit = load_write[1] && (load_index1[2:0] == BANK);
    assign load_enable = (load_buffer == BUFFER) && (lane0_hit || lane1_hit);
    assign load_address = lane0_hit ? load_index0[10:3] : load_index1[10:3];
    assign load_wdata = lane0_hit ? load_record0 : load_record1;
    assign sort_hit = (sort_buffer == BUFFER) && sort_enable[BANK];
    assign read_hit = issue_edge && (buffer_q == BUFFER) && (index_q[2:0] == BANK);

    torun_sram_edge u_ram (
      .clk          (clk),
      .rst_n        (rst_n),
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
      active_q <= 1'b0;
      buffer_q <= 1'b0;
    end else begin
      if (tile_sorted) begin
        pending_q <= 1'b1;
      end else if (pending_q && !active_q) begin
        pending_q <= 1'b0;
      end
      if (pending_q && !active_q) begin
        active_q <= 1'b1;
      end else if (issue_token) begin
        active_q <= 1'b0;
        buffer_q <= !buffer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_sorted) begin
      pending_edges_q <= sorted_edges;
      pending_overflow_q <= sorted_overflow;
    end
    if (pending_q && !active_q) begin
      edges_q <= pending_edges_q;
      overflow_q <= pending_overflow_q;
      index_q <= '0;
    end else if (issue_edge) begin
      index_q <= index_q + 12'd1;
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
  logic        pop;

  assign pop = edge_valid && edge_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      reserved_q <= '0;
    end else begin
      if (flight_valid_q) begin
        tail_q <= tail_q + 2'd1;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + {2'd0, flight_valid_q} - {2'd0, pop};
      reserved_q <= reserved_q + {2'd0, issue} - {2'd0, pop};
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
