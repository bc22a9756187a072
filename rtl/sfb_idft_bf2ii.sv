// Single-path delay feedback butterfly of the second kind, with the rotation by j, for the IDFT.
module sfb_idft_bf2ii #(
  parameter int WIDTH = 17,
  parameter int DELAY = 16
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    in_start,
  input  logic [2:0]              in_stream,
  input  logic [2:0]              in_shift,
  input  logic                    in_clear,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_start,
  output logic [2:0]              out_stream,
  output logic [2:0]              out_shift,
  output logic                    out_clear,
  output logic signed [WIDTH:0]   out_i,
  output logic signed [WIDTH:0]   out_q
);

  localparam int LATENCY = DELAY + 1;
  localparam int LAST = 62 + LATENCY;         // position that loads the last output of a block

  // BLOCK POSITION
  // The counter restarts at every block start and runs on until the delay line has drained, so a
  // block that follows after any gap finds the stage storing. The mode is registered from the next
  // position, which keeps the counter out of the butterfly path.
  logic       active;
  logic [6:0] position;
  logic       next_active;
  logic [6:0] next_position;
  logic       butterfly;
  logic       rotate;

  always_comb begin
    next_active = active;
    next_position = position;
    if (in_start) begin
      next_active = 1'b1;
      next_position = 7'd1;
    end else if (active) begin
      next_active = (position != 7'(LAST));
      next_position = position + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      position <= '0;
      butterfly <= 1'b0;
      rotate <= 1'b0;
      out_start <= 1'b0;
    end else begin
      active <= next_active;
      position <= next_position;
      butterfly <= next_active & ~next_position[6] & (|(next_position[5:0] & 6'(DELAY)));
      rotate <= next_active & ~next_position[6] & (|(next_position[5:0] & 6'(DELAY))) & (|(next_position[5:0] & 6'(2 * DELAY)));
      out_start <= active & (position == 7'(DELAY));
    end
  end

  // STAGE CLOCK GATE
  logic stage_clk;

  sfb_clock_gate stage_gate (
    .clk       (clk),
    .enable    (in_start | active),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // BLOCK SETTINGS
  always_ff @(posedge stage_clk) begin
    if (in_start) begin
      out_stream <= in_stream;
      out_shift <= in_shift;
      out_clear <= in_clear;
    end
  end

  // BUTTERFLY
  // In the last quarter the new sample is turned by j first, so the output takes the older sample plus
  // j times the new one and the line keeps the older sample minus j times the new one.
  logic signed [WIDTH:0] line_i [DELAY];
  logic signed [WIDTH:0] line_q [DELAY];
  logic signed [WIDTH:0] wide_i;
  logic signed [WIDTH:0] wide_q;
  logic signed [WIDTH:0] operand_i;
  logic signed [WIDTH:0] operand_q;
  logic signed [WIDTH:0] oldest_i;
  logic signed [WIDTH:0] oldest_q;
  logic signed [WIDTH:0] sum_i;
  logic signed [WIDTH:0] sum_q;
  logic signed [WIDTH:0] difference_i;
  logic signed [WIDTH:0] difference_q;
  logic signed [WIDTH:0] feed_i;
  logic signed [WIDTH:0] feed_q;
  logic signed [WIDTH:0] result_i;
  logic signed [WIDTH:0] result_q;

  assign wide_i = (WIDTH + 1)'(in_i);
  assign wide_q = (WIDTH + 1)'(in_q);
  assign operand_i = rotate ? wide_q : wide_i;
  assign operand_q = rotate ? wide_i : wide_q;
  assign oldest_i = line_i[DELAY-1];
  assign oldest_q = line_q[DELAY-1];

  assign sum_i = oldest_i + operand_i;
  assign sum_q = oldest_q + operand_q;
  assign difference_i = oldest_i - operand_i;
  assign difference_q = oldest_q - operand_q;

  always_comb begin
    if (rotate) begin
      result_i = difference_i;
      result_q = sum_q;
      feed_i = sum_i;
      feed_q = difference_q;
    end else if (butterfly) begin
      result_i = sum_i;
      result_q = sum_q;
      feed_i = difference_i;
      feed_q = difference_q;
    end else begin
      result_i = oldest_i;
      result_q = oldest_q;
      feed_i = wide_i;
      feed_q = wide_q;
    end
  end

  // DELAY LINE
  always_ff @(posedge stage_clk) begin
    line_i[0] <= feed_i;
    line_q[0] <= feed_q;
    for (int tap = 1; tap < DELAY; tap++) begin
      line_i[tap] <= line_i[tap-1];
      line_q[tap] <= line_q[tap-1];
    end
    out_i <= result_i;
    out_q <= result_q;
  end

endmodule
