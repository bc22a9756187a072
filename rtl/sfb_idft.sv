// Streaming 64-point IDFT in radix-2^2 single-path delay feedback form, output in bit-reversed order.
module sfb_idft (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_start,
  input  logic [2:0]        in_stream,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [2:0]        in_shift,
  input  logic              in_clear,
  output logic              out_valid,
  output logic              out_start,
  output logic [2:0]        out_stream,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic              out_clear
);

  // STAGE LINKS
  // Each stage passes on the start of a block as it leaves, with the block's settings held beside it.
  logic              first_start;
  logic [7:1]        start;
  logic [2:0]        stream [7:1];
  logic [2:0]        shift [7:1];
  logic [7:1]        clear;
  logic signed [16:0] pair1_i;
  logic signed [16:0] pair1_q;
  logic signed [17:0] pair2_i;
  logic signed [17:0] pair2_q;
  logic signed [18:0] twiddle1_i;
  logic signed [18:0] twiddle1_q;
  logic signed [19:0] pair3_i;
  logic signed [19:0] pair3_q;
  logic signed [20:0] pair4_i;
  logic signed [20:0] pair4_q;
  logic signed [20:0] twiddle2_i;
  logic signed [20:0] twiddle2_q;
  logic signed [21:0] pair5_i;
  logic signed [21:0] pair5_q;
  logic signed [22:0] pair6_i;
  logic signed [22:0] pair6_q;

  assign first_start = in_valid & in_start;

  // FIRST PASS
  sfb_idft_bf2i #(.WIDTH(16), .DELAY(32)) butterfly1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (first_start),
    .in_stream  (in_stream),
    .in_shift   (in_shift),
    .in_clear   (in_clear),
    .in_i       (in_i),
    .in_q       (in_q),
    .out_start  (start[1]),
    .out_stream (stream[1]),
    .out_shift  (shift[1]),
    .out_clear  (clear[1]),
    .out_i      (pair1_i),
    .out_q      (pair1_q)
  );

  sfb_idft_bf2ii #(.WIDTH(17), .DELAY(16)) butterfly2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[1]),
    .in_stream  (stream[1]),
    .in_shift   (shift[1]),
    .in_clear   (clear[1]),
    .in_i       (pair1_i),
    .in_q       (pair1_q),
    .out_start  (start[2]),
    .out_stream (stream[2]),
    .out_shift  (shift[2]),
    .out_clear  (clear[2]),
    .out_i      (pair2_i),
    .out_q      (pair2_q)
  );

  sfb_idft_twiddle #(.IN_WIDTH(18), .OUT_WIDTH(19), .LENGTH(64)) twiddle1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[2]),
    .in_stream  (stream[2]),
    .in_shift   (shift[2]),
    .in_clear   (clear[2]),
    .in_i       (pair2_i),
    .in_q       (pair2_q),
    .out_start  (start[3]),
    .out_stream (stream[3]),
    .out_shift  (shift[3]),
    .out_clear  (clear[3]),
    .out_i      (twiddle1_i),
    .out_q      (twiddle1_q)
  );

  // SECOND PASS
  sfb_idft_bf2i #(.WIDTH(19), .DELAY(8)) butterfly3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[3]),
    .in_stream  (stream[3]),
    .in_shift   (shift[3]),
    .in_clear   (clear[3]),
    .in_i       (twiddle1_i),
    .in_q       (twiddle1_q),
    .out_start  (start[4]),
    .out_stream (stream[4]),
    .out_shift  (shift[4]),
    .out_clear  (clear[4]),
    .out_i      (pair3_i),
    .out_q      (pair3_q)
  );

  sfb_idft_bf2ii #(.WIDTH(20), .DELAY(4)) butterfly4 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[4]),
    .in_stream  (stream[4]),
    .in_shift   (shift[4]),
    .in_clear   (clear[4]),
    .in_i       (pair3_i),
    .in_q       (pair3_q),
    .out_start  (start[5]),
    .out_stream (stream[5]),
    .out_shift  (shift[5]),
    .out_clear  (clear[5]),
    .out_i      (pair4_i),
    .out_q      (pair4_q)
  );

  // The second twiddle keeps 21 bits, because a 16-point partial sum cannot exceed them.
  sfb_idft_twiddle #(.IN_WIDTH(21), .OUT_WIDTH(21), .LENGTH(16)) twiddle2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[5]),
    .in_stream  (stream[5]),
    .in_shift   (shift[5]),
    .in_clear   (clear[5]),
    .in_i       (pair4_i),
    .in_q       (pair4_q),
    .out_start  (start[6]),
    .out_stream (stream[6]),
    .out_shift  (shift[6]),
    .out_clear  (clear[6]),
    .out_i      (twiddle2_i),
    .out_q      (twiddle2_q)
  );

  // THIRD PASS
  logic       last_start;
  logic [2:0] last_stream;
  logic [2:0] last_shift;
  logic       last_clear;

  sfb_idft_bf2i #(.WIDTH(21), .DELAY(2)) butterfly5 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[6]),
    .in_stream  (stream[6]),
    .in_shift   (shift[6]),
    .in_clear   (clear[6]),
    .in_i       (twiddle2_i),
    .in_q       (twiddle2_q),
    .out_start  (start[7]),
    .out_stream (stream[7]),
    .out_shift  (shift[7]),
    .out_clear  (clear[7]),
    .out_i      (pair5_i),
    .out_q      (pair5_q)
  );

  sfb_idft_bf2ii #(.WIDTH(22), .DELAY(1)) butterfly6 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_start   (start[7]),
    .in_stream  (stream[7]),
    .in_shift   (shift[7]),
    .in_clear   (clear[7]),
    .in_i       (pair5_i),
    .in_q       (pair5_q),
    .out_start  (last_start),
    .out_stream (last_stream),
    .out_shift  (last_shift),
    .out_clear  (last_clear),
    .out_i      (pair6_i),
    .out_q      (pair6_q)
  );

  // OUTPUT FRAMING
  logic       active;
  logic [5:0] position;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      position <= '0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      if (last_start) begin
        active <= 1'b1;
        position <= 6'd1;
      end else if (active) begin
        active <= (position != 6'd63);
        position <= position + 6'd1;
      end
      out_valid <= last_start | active;
      out_start <= last_start;
    end
  end

  // OUTPUT CLOCK GATE
  logic shift_load;
  logic output_clk;

  sfb_clock_gate output_gate (
    .clk       (clk),
    .enable    (shift_load | last_start | active),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // BLOCK SETTINGS
  // The shift is taken one cycle before the block's first sample arrives here, when the last butterfly
  // already holds it, so the rounding step is a register and changes exactly at the block boundary.
  logic [2:0] block_shift;
  logic [6:0] half_step;                      // 2^(shift-1), zero for no shift

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_load <= 1'b0;
    end else begin
      shift_load <= start[7];
    end
  end

  always_ff @(posedge output_clk) begin
    if (shift_load) begin
      block_shift <= last_shift;
      half_step <= 7'(8'(8'd1 << last_shift) >> 1);
    end
    if (last_start) begin
      out_stream <= last_stream;
      out_clear <= last_clear;
    end
  end

  // SHIFT, ROUND AND SATURATE
  // The value is shifted first, and the rounding bit is added to the low 16 bits only while overflow is
  // judged on the shifted value, which keeps a wide carry chain out of this stage. A shifted value just
  // below -32768 that rounds up gives -32768, the same as its saturated value.
  logic signed [22:0] shifted_i;
  logic signed [22:0] shifted_q;
  logic               round_i;
  logic               round_q;
  logic               above_i;
  logic               above_q;
  logic               below_i;
  logic               below_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  assign shifted_i = pair6_i >>> block_shift;
  assign shifted_q = pair6_q >>> block_shift;
  assign round_i = |(pair6_i[6:0] & half_step);
  assign round_q = |(pair6_q[6:0] & half_step);

  assign above_i = ~shifted_i[22] & ((|shifted_i[21:15]) | ((&shifted_i[14:0]) & round_i));
  assign above_q = ~shifted_q[22] & ((|shifted_q[21:15]) | ((&shifted_q[14:0]) & round_q));
  assign below_i = shifted_i[22] & ~(&shifted_i[21:15]);
  assign below_q = shifted_q[22] & ~(&shifted_q[21:15]);

  assign saturated_i = above_i ? 16'sh7fff : (below_i ? 16'sh8000 : shifted_i[15:0] + 16'(round_i));
  assign saturated_q = above_q ? 16'sh7fff : (below_q ? 16'sh8000 : shifted_q[15:0] + 16'(round_q));

  always_ff @(posedge output_clk) begin
    out_i <= saturated_i;
    out_q <= saturated_q;
  end

endmodule
