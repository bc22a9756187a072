// Single-path delay feedback butterfly of the first kind for the IDFT.
module sfb_idft_bf2i #(
  parameter int WIDTH = 16,
  parameter int DELAY = 32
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
      out_start <= 1'b0;
    end else begin
      active <= next_active;
      position <= next_position;
      butterfly <= next_active & ~next_position[6] & (|(next_position[5:0] & 6'(DELAY)));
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
  logic signed [WIDTH:0] line_i [DELAY];
  logic signed [WIDTH:0] line_q [DELAY];
  logic signed [WIDTH:0] wide_i;
  logic signed [WIDTH:0] wide_q;
  logic signed [WIDTH:0] oldest_i;
  logic signed [WIDTH:0] oldest_q;
  logic signed [WIDTH:0] feed_i;
  logic signed [WIDTH:0] feed_q;
  logic signed [WIDTH:0] result_i;
  logic signed [WIDTH:0] result_q;

  assign wide_i = (WIDTH + 1)'(in_i);
  assign wide_q = (WIDTH + 1)'(in_q);
  assign oldest_i = line_i[DELAY-1];
  assign oldest_q = line_q[DELAY-1];

  assign feed_i = butterfly ? oldest_i - wide_i : wide_i;
  assign feed_q = butterfly ? oldest_q - wide_q : wide_q;
  assign result_i = butterfly ? oldest_i + wide_i : oldest_i;
  assign result_q = butterfly ? oldest_q + wide_q : oldest_q;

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
