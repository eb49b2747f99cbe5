module torun_vertex_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vertex_valid,
  output logic         vertex_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] vertex_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         ctrl_enable,
  input  logic         enable_hold,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [1:0]   beat_kind0,
  output logic [15:0]  beat_x0,
  output logic [9:0]   beat_y0,
  output logic [1:0]   beat_kind1,
  output logic [15:0]  beat_x1,
  output logic [9:0]   beat_y1,

  output logic         in_busy
);

  localparam int unsigned SLOTS_WIDTH = 56;

  logic                   ready_q;
  logic                   stop_q;
  logic                   head_valid_q;
  logic [SLOTS_WIDTH-1:0] head_q;
  logic                   skid_valid_q;
  logic [SLOTS_WIDTH-1:0] skid_q;

  logic                   accept;
  logic                   pop;
  logic                   head_load;
  logic [SLOTS_WIDTH-1:0] incoming;
  logic                   incoming_end;
  logic                   head_valid_next;
  logic                   skid_valid_next;
  logic                   stop_next;

  // slot decode
  assign incoming[1:0] = vertex_data[63:62];
  assign incoming[17:2] = vertex_data[15:0];
  assign incoming[27:18] = vertex_data[25:16];
  assign incoming[29:28] = vertex_data[127:126];
  assign incoming[45:30] = vertex_data[79:64];
  assign incoming[55:46] = vertex_data[89:80];
  assign incoming_end = (vertex_data[63:62] == 2'd3) || (vertex_data[127:126] == 2'd3);

  assign accept = vertex_valid && ready_q;
  assign pop = head_valid_q && beat_ready;
  assign head_load = !head_valid_q || pop;

  // skid buffer
  always_comb begin
    head_valid_next = head_valid_q;
    skid_valid_next = skid_valid_q;
    if (head_load) begin
      head_valid_next = skid_valid_q || accept;
      skid_valid_next = skid_valid_q && accept;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (skid_valid_q) begin
        head_q <= skid_q;
      end else begin
        head_q <= incoming;
      end
    end
    if (accept) begin
      if (skid_valid_q || !head_load) begin
        skid_q <= incoming;
      end
    end
  end

  // stop at a tile boundary while ENABLE is low
  assign stop_next = !ctrl_enable && (stop_q || enable_hold || (accept && incoming_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      stop_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
      stop_q <= stop_next;
      ready_q <= !skid_valid_next && !stop_next;
    end
  end

  // The reset is synchronous, so ready_q falls only at the first edge of the reset.
  // Gating it with rst_n keeps a beat from being taken in that cycle and lost.
  assign vertex_ready = ready_q && rst_n;

  assign beat_valid = head_valid_q;
  assign beat_kind0 = head_q[1:0];
  assign beat_x0 = head_q[17:2];
  assign beat_y0 = head_q[27:18];
  assign beat_kind1 = head_q[29:28];
  assign beat_x1 = head_q[45:30];
  assign beat_y1 = head_q[55:46];

  assign in_busy = head_valid_q;

endmodule
