module torun_registers #(
  parameter int unsigned LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_level,
  input  logic        req_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  output logic        ack_level,
  output logic [31:0] ack_rdata,
  output logic        core_in_reset,

  output logic        ctrl_enable,

  input  logic        tile_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] tile_record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  peak_active,
  input  logic [3:0]  moved,
  input  logic        sweep_cycle,
  input  logic        sweep_busy,
  input  logic        fe_busy,

  input  logic        union_valid,
  input  logic        union_ready
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_TILES = 10'h003;
  localparam logic [9:0] ADDR_LAST_EDGES = 10'h004;
  localparam logic [9:0] ADDR_LAST_RECORDS = 10'h005;
  localparam logic [9:0] ADDR_PEAK_ACTIVE = 10'h006;
  localparam logic [9:0] ADDR_EDGES_MOVED = 10'h007;
  localparam logic [9:0] ADDR_SWEEP_CYCLES = 10'h008;
  localparam logic [9:0] ADDR_SCRATCH = 10'h009;
  localparam logic [9:0] ADDR_STALL_CYCLES = 10'h00A;

  localparam logic [7:0] LANE_COUNT = 8'(LANES);
  localparam logic [31:0] ID_VALUE = {24'h504200, LANE_COUNT};

  logic        req_synced;
  logic        seen_low_q;
  logic        ack_q;
  logic [31:0] rdata_hold_q;
  logic        in_reset_q;

  logic        enable_q;
  logic        edge_overflow_q;
  logic        active_overflow_q;
  logic        output_stall_q;
  logic [31:0] tiles_q;
  logic [11:0] last_edges_q;
  logic [15:0] last_records_q;
  logic [9:0]  peak_active_q;
  logic [31:0] edges_moved_q;
  logic [31:0] sweep_cycles_q;
  logic [31:0] scratch_q;

  logic [9:0]  word_addr;
  logic        access;
  logic        write_access;
  logic        counter_clear;
  logic        status_clear_edge;
  logic        status_clear_active;
  logic        status_clear_stall;
  logic        stall_read;
  logic [31:0] read_data;
  logic [31:0] stall_read_data;

  // request crossing
  // this synchronizer has no reset, so that the read data stay held while the
  // port still holds a request that it took before the core reset
  torun_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_level),
    .q     (req_synced)
  );

  // access decode
  assign word_addr = req_addr[11:2];
  assign access = req_synced && seen_low_q && !ack_q;
  assign write_access = access && req_write;
  assign counter_clear = write_access && word_addr == ADDR_CONTROL && req_wdata[1];
  assign status_clear_edge = write_access && word_addr == ADDR_STATUS && req_wdata[0];
  assign status_clear_active = write_access && word_addr == ADDR_STATUS && req_wdata[1];
  assign status_clear_stall = write_access && word_addr == ADDR_STATUS && req_wdata[3];
  assign stall_read = rst_n && access && !req_write && word_addr == ADDR_STALL_CYCLES;

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_low_q <= 1'b0;
      ack_q <= 1'b0;
    end else if (!req_synced) begin
      seen_low_q <= 1'b1;
      ack_q <= 1'b0;
    end else if (access) begin
      seen_low_q <= 1'b0;
      ack_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reset_q <= 1'b1;
    end else begin
      in_reset_q <= 1'b0;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (word_addr)
      ADDR_ID:           read_data = ID_VALUE;
      ADDR_CONTROL:      read_data = {31'd0, enable_q};
      ADDR_STATUS:       read_data = {28'd0, output_stall_q, fe_busy | sweep_busy, active_overflow_q, edge_overflow_q};
      ADDR_TILES:        read_data = tiles_q;
      ADDR_LAST_EDGES:   read_data = {20'd0, last_edges_q};
      ADDR_LAST_RECORDS: read_data = {16'd0, last_records_q};
      ADDR_PEAK_ACTIVE:  read_data = {22'd0, peak_active_q};
      ADDR_EDGES_MOVED:  read_data = edges_moved_q;
      ADDR_SWEEP_CYCLES: read_data = sweep_cycles_q;
      ADDR_SCRATCH:      read_data = scratch_q;
      ADDR_STALL_CYCLES: read_data = stall_read_data;
      default:           read_data = '0;
    endcase
  end

  // output stall counter
  // Its read data are 0 except in a read of its own address, because the
  // layout ORs them into the holding register's input, where every other
  // address gives 0 in such a read.
  torun_stall_counter u_stall_counter (
    .clk         (clk),
    .rst_n       (rst_n),
    .union_valid (union_valid),
    .union_ready (union_ready),
    .clear       (counter_clear),
    .read        (stall_read),
    .read_data   (stall_read_data)
  );

  // the holding register is cleared in reset only once the request has gone,
  // because the port may be sampling it across the start of the core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!req_synced) begin
        rdata_hold_q <= '0;
      end
    end else if (access) begin
      rdata_hold_q <= req_write ? '0 : read_data;
    end
  end

  // control and scratch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      scratch_q <= '0;
    end else if (write_access) begin
      if (word_addr == ADDR_CONTROL) begin
        enable_q <= req_wdata[0];
      end
      if (word_addr == ADDR_SCRATCH) begin
        scratch_q <= req_wdata;
      end
    end
  end

  // sticky status, a set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_overflow_q <= 1'b0;
      active_overflow_q <= 1'b0;
      output_stall_q <= 1'b0;
    end else begin
      if (tile_done && tile_record[12]) begin
        edge_overflow_q <= 1'b1;
      end else if (status_clear_edge) begin
        edge_overflow_q <= 1'b0;
      end
      if (tile_done && tile_record[13]) begin
        active_overflow_q <= 1'b1;
      end else if (status_clear_active) begin
        active_overflow_q <= 1'b0;
      end
      if (union_valid && !union_ready) begin
        output_stall_q <= 1'b1;
      end else if (status_clear_stall) begin
        output_stall_q <= 1'b0;
      end
    end
  end

  // last tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_q <= '0;
      last_edges_q <= '0;
      last_records_q <= '0;
      peak_active_q <= '0;
    end else if (tile_done) begin
      tiles_q <= tiles_q + 32'd1;
      last_edges_q <= tile_record[11:0];
      last_records_q <= tile_record[31:16];
      peak_active_q <= peak_active;
    end
  end

  // rate counters, a clear wins over a count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_moved_q <= '0;
      sweep_cycles_q <= '0;
    end else if (counter_clear) begin
      edges_moved_q <= '0;
      sweep_cycles_q <= '0;
    end else begin
      edges_moved_q <= edges_moved_q + 32'(moved);
      sweep_cycles_q <= sweep_cycles_q + 32'(sweep_cycle);
    end
  end

  assign ack_level = ack_q;
  assign ack_rdata = rdata_hold_q;
  assign core_in_reset = in_reset_q;
  assign ctrl_enable = enable_q;

endmodule
