// Output registers of the time-domain port.
module sfb_egress (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Time samples, natural order
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [2:0]  in_stream,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  // Time-domain port
  output logic        td_valid,
  output logic        td_start,
  output logic [2:0]  td_stream,
  output logic [15:0] td_i,
  output logic [15:0] td_q
);

  logic sample_valid;
  logic output_clk;

  assign sample_valid = in_valid && !reset;

  // The gate stays open for the cycle after a block and during reset, so the port fields return to zero.
  sfb_clock_gate output_gate (
    .clk       (clk),
    .enable    (sample_valid || td_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      td_valid <= 1'b0;
    end else begin
      td_valid <= in_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    td_start <= sample_valid && in_start;
    td_stream <= sample_valid ? in_stream : 3'd0;
    td_i <= sample_valid ? in_i : 16'd0;
    td_q <= sample_valid ? in_q : 16'd0;
  end

endmodule
