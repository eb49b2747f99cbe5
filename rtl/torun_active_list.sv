module torun_active_list #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                read_enable,
  input  logic                read_copy,
  input  logic [$clog2(512/LANES)-1:0] read_word,
  output logic [LANES*64-1:0] read_data,
  input  logic                read_next,
  input  logic                read_copy_next,
  // only the narrow list splits a copy by word parity
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                read_odd_next,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                push,
  input  logic                push_chunk,
  input  logic                push_end,
  input  logic                push_pass,
  input  logic                push_copy,
  input  logic [$clog2(512/LANES)-1:0] push_word,
  input  logic [LANES*64-1:0] push_data,
  input  logic [9:0]          push_records,

  output logic                wrote,
  output logic                wrote_pass,
  output logic                ended,
  output logic                ended_pass,
  output logic [9:0]          ended_records,
  output logic                write_pending,
  output logic                read_blocked
);

  localparam int HALVES = LANES / 4;
  localparam int WORDS = 512 / LANES;

  logic                write_valid_q;
  logic                write_chunk_q;
  logic                write_end_q;
  logic                write_pass_q;
  logic                write_copy_q;
  logic [$clog2(WORDS)-1:0] write_word_q;
  logic [LANES*64-1:0] write_data_q;
  logic [9:0]          write_records_q;
  logic                read_copy_q;
  logic                write_now;

  // write register
  // a pushed chunk is written in the next cycle, and the sweep holds back a read of its copy then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      write_chunk_q <= push_chunk;
      write_end_q <= push_end;
      write_pass_q <= push_pass;
      write_copy_q <= push_copy;
      write_word_q <= push_word;
      write_data_q <= push_data;
      write_records_q <= push_records;
    end
  end

  assign write_now = write_valid_q && write_chunk_q;
  assign wrote = write_now;
  assign wrote_pass = write_pass_q;
  assign ended = write_valid_q && write_end_q;
  assign ended_pass = write_pass_q;
  assign ended_records = write_records_q;
  assign write_pending = write_valid_q;

  // write of the next cycle, for the clock gates
  logic write_next;

  assign write_next = rst_n && push && push_chunk;

  // macros
  logic [255:0] macro_data [4];

  if (HALVES == 2) begin : g_wide
    // a chunk spans both macros of its copy, one half each
    assign read_blocked = write_valid_q && write_copy_q == read_copy;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      torun_sram_active u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .access_next   ((read_next && read_copy_next == 1'(m / 2)) || (write_next && push_copy == 1'(m / 2))),
        .read_enable   (read_enable && read_copy == 1'(m / 2)),
        .read_address  (read_word),
        .read_data     (macro_data[m]),
        .write_enable  (write_now && write_copy_q == 1'(m / 2)),
        .write_address (write_word_q),
        .write_data    (write_data_q[(m % 2) * 256 +: 256])
      );
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_copy_q <= read_copy;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign read_data[h * 256 +: 256] = read_copy_q ? macro_data[2 + h] : macro_data[h];
    end
  end else begin : g_narrow
    // a chunk fills one macro word, and the words of a copy alternate between its two macros,
    // so a 512-record copy fits and a pass reads and writes different macros
    logic read_odd_q;

    assign read_blocked = write_valid_q && write_copy_q == read_copy && write_word_q[0] == read_word[0];

    for (genvar m = 0; m < 4; m++) begin : g_macro
      torun_sram_active u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .access_next   ((read_next && read_copy_next == 1'(m / 2) && read_odd_next == 1'(m % 2))
                        || (write_next && push_copy == 1'(m / 2) && push_word[0] == 1'(m % 2))),
        .read_enable   (read_enable && read_copy == 1'(m / 2) && read_word[0] == 1'(m % 2)),
        .read_address  (read_word[$clog2(WORDS)-1:1]),
        .read_data     (macro_data[m]),
        .write_enable  (write_now && write_copy_q == 1'(m / 2) && write_word_q[0] == 1'(m % 2)),
        .write_address (write_word_q[$clog2(WORDS)-1:1]),
        .write_data    (write_data_q)
      );
    end

    always_ff @(posedge clk) begin
      if (read_enable) begin
        read_copy_q <= read_copy;
        read_odd_q <= read_word[0];
      end
    end

    assign read_data = macro_data[{read_copy_q, read_odd_q}];
  end

  // checks
  // checks start after two cycles of reset, because the state is random before
  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_seen = 2'b00;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // every word read was written since its previous read, so no pass reads a chunk before it is written
  logic [WORDS-1:0] fresh_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q[0] <= '0;
      fresh_q[1] <= '0;
    end else begin
      if (read_enable) begin
        fresh_q[read_copy][read_word] <= 1'b0;
      end
      if (write_now) begin
        fresh_q[write_copy_q][write_word_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1] && read_enable) begin
      written_before_read : assert (fresh_q[read_copy][read_word])
        else $error("word %0d of copy %0d read before it was written", read_word, read_copy);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1] && write_now && read_enable) begin
      write_first : assert (!read_blocked)
        else $error("read of copy %0d word %0d while word %0d waits to be written", read_copy, read_word, write_word_q);
    end
  end

endmodule
