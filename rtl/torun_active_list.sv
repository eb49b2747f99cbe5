module torun_active_list #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                read_enable,
  input  logic                read_copy,
  input  logic [5:0]          read_word,
  output logic [LANES*64-1:0] read_data,

  input  logic                push,
  input  logic                push_chunk,
  input  logic                push_end,
  input  logic                push_pass,
  input  logic                push_copy,
  input  logic [5:0]          push_word,
  input  logic [LANES*64-1:0] push_data,
  input  logic [9:0]          push_records,

  output logic                wrote,
  output logic                wrote_pass,
  output logic                ended,
  output logic                ended_pass,
  output logic [9:0]          ended_records,
  output logic                queue_empty,
  output logic                queue_full,
  output logic                queue_copy_head
);

  localparam int HALVES = LANES / 4;
  localparam int DEPTH = 2;

  logic                queue_valid   [DEPTH];
  logic                queue_chunk   [DEPTH];
  logic                queue_end     [DEPTH];
  logic                queue_pass    [DEPTH];
  logic                queue_copy    [DEPTH];
  logic [5:0]          queue_word    [DEPTH];
  logic [LANES*64-1:0] queue_data    [DEPTH];
  logic [9:0]          queue_records [DEPTH];

  logic read_copy_q;
  logic retire;
  logic head_write;

  // write queue
  // the head writes when the read of this cycle uses the other copy
  assign retire = queue_valid[0] && (!queue_chunk[0] || !read_enable || read_copy != queue_copy[0]);
  assign head_write = retire && queue_chunk[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
      end
    end else begin
      if (retire) begin
        queue_valid[0] <= queue_valid[1];
        queue_chunk[0] <= queue_chunk[1];
        queue_end[0] <= queue_end[1];
        queue_pass[0] <= queue_pass[1];
        queue_copy[0] <= queue_copy[1];
        queue_word[0] <= queue_word[1];
        queue_data[0] <= queue_data[1];
        queue_records[0] <= queue_records[1];
        queue_valid[1] <= 1'b0;
      end
      if (push) begin
        if (!queue_valid[0] || (retire && !queue_valid[1])) begin
          queue_valid[0] <= 1'b1;
          queue_chunk[0] <= push_chunk;
          queue_end[0] <= push_end;
          queue_pass[0] <= push_pass;
          queue_copy[0] <= push_copy;
          queue_word[0] <= push_word;
          queue_data[0] <= push_data;
          queue_records[0] <= push_records;
        end else begin
          queue_valid[1] <= 1'b1;
          queue_chunk[1] <= push_chunk;
          queue_end[1] <= push_end;
          queue_pass[1] <= push_pass;
          queue_copy[1] <= push_copy;
          queue_word[1] <= push_word;
          queue_data[1] <= push_data;
          queue_records[1] <= push_records;
        end
      end
    end
  end

  assign wrote = head_write;
  assign wrote_pass = queue_pass[0];
  assign ended = retire && queue_end[0];
  assign ended_pass = queue_pass[0];
  assign ended_records = queue_records[0];
  assign queue_empty = !queue_valid[0];
  assign queue_full = queue_valid[1];
  assign queue_copy_head = queue_copy[0];

  // macros
  logic [255:0] macro_data [4];

  // with four lanes the second half of each copy stays idle
  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic USED = m % 2 < HALVES;

    torun_sram_active u_ram (
      .clk           (clk),
      .read_enable   (USED && read_enable && read_copy == 1'(m / 2)),
      .read_address  (read_word),
      .read_data     (macro_data[m]),
      .write_enable  (USED && head_write && queue_copy[0] == 1'(m / 2)),
      .write_address (queue_word[0]),
      .write_data    (queue_data[0][(m % 2) * 256 % (LANES * 64) +: 256])
    );
  end

  // read data of the copy read in the cycle before
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_copy_q <= read_copy;
    end
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    assign read_data[h * 256 +: 256] = read_copy_q ? macro_data[2 + h] : macro_data[h];
  end

  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      queue_room : assert (!queue_valid[1] || retire)
        else $error("active-list write queue overflow");
    end
  end

endmodule
