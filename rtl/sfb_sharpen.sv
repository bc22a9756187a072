// Edge sharpening over a three-subband window within one block.
module sfb_sharpen (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_start,
  input  logic [2:0]        in_stream,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic signed [15:0] in_weight_self,
  input  logic signed [15:0] in_weight_nb,
  input  logic [2:0]        in_shift,
  input  logic              in_clear,
  output logic              out_valid,
  output logic              out_start,
  output logic [2:0]        out_stream,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic [2:0]        out_shift,
  output logic              out_clear
);

  localparam int STAGES = 6;
  localparam int TOTAL_WIDTH = 33;

  // MARKER PIPELINE
  // Stage n holds the sample that entered n cycles earlier.
  logic [STAGES:1] valid_pipe;
  logic [STAGES:1] start_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], in_valid};
      start_pipe <= {start_pipe[STAGES-1:1], in_valid & in_start};
    end
  end

  // UNIT CLOCK GATE
  logic pipeline_clk;

  sfb_clock_gate pipeline_gate (
    .clk       (clk),
    .enable    (in_valid | (|valid_pipe[STAGES-1:1])),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // BLOCK SETTINGS
  // The settings matter only beside the start marker, and the next block starts at least 64 cycles
  // later, so one register holds them until the marker leaves.
  always_ff @(posedge pipeline_clk) begin
    if (in_valid & in_start) begin
      out_stream <= in_stream;
      out_shift <= in_shift;
      out_clear <= in_clear;
    end
  end

  // WINDOW
  logic signed [15:0] center_i;
  logic signed [15:0] center_q;
  logic signed [15:0] left_i;
  logic signed [15:0] left_q;
  logic signed [15:0] weight_self;
  logic signed [15:0] weight_nb;

  always_ff @(posedge pipeline_clk) begin
    center_i <= in_i;
    center_q <= in_q;
    left_i <= center_i;
    left_q <= center_q;
    weight_self <= in_weight_self;
    weight_nb <= in_weight_nb;
  end

  // Neighbours outside the block are zero: the left one at subband 0, the right one when the next slot
  // is empty or opens the next block.
  logic               left_inside;
  logic               right_inside;
  logic signed [16:0] neighbours_i;
  logic signed [16:0] neighbours_q;

  assign left_inside = ~start_pipe[1];
  assign right_inside = in_valid & ~in_start;
  assign neighbours_i = (left_inside ? 17'(left_i) : 17'sd0) + (right_inside ? 17'(in_i) : 17'sd0);
  assign neighbours_q = (left_inside ? 17'(left_q) : 17'sd0) + (right_inside ? 17'(in_q) : 17'sd0);

  // PRODUCTS
  logic signed [31:0] self_product_i;
  logic signed [31:0] self_product_q;
  logic signed [32:0] neighbour_product_i;
  logic signed [32:0] neighbour_product_q;

  sfb_mult #(.A_WIDTH(16), .B_WIDTH(16)) self_mult_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_pipe[1]),
    .a       (center_i),
    .b       (weight_self),
    .product (self_product_i)
  );

  sfb_mult #(.A_WIDTH(16), .B_WIDTH(16)) self_mult_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_pipe[1]),
    .a       (center_q),
    .b       (weight_self),
    .product (self_product_q)
  );

  sfb_mult #(.A_WIDTH(17), .B_WIDTH(16)) neighbour_mult_i (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_pipe[1]),
    .a       (neighbours_i),
    .b       (weight_nb),
    .product (neighbour_product_i)
  );

  sfb_mult #(.A_WIDTH(17), .B_WIDTH(16)) neighbour_mult_q (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid_pipe[1]),
    .a       (neighbours_q),
    .b       (weight_nb),
    .product (neighbour_product_q)
  );

  // SUM
  // The three terms are kept in carry-save form above the rounding point, with the carry out of the
  // bits below it, and the last stage finishes the addition.
  localparam logic signed [TOTAL_WIDTH-1:0] HALF = TOTAL_WIDTH'(8192);

  logic signed [TOTAL_WIDTH-1:0] self_wide_i;
  logic signed [TOTAL_WIDTH-1:0] self_wide_q;
  logic [TOTAL_WIDTH-1:0]        save_i;
  logic [TOTAL_WIDTH-1:0]        save_q;
  logic [TOTAL_WIDTH-1:0]        carry_i;
  logic [TOTAL_WIDTH-1:0]        carry_q;
  logic [18:0]                   save_high_i;
  logic [18:0]                   save_high_q;
  logic [18:0]                   carry_high_i;
  logic [18:0]                   carry_high_q;
  logic                          carry_low_i;
  logic                          carry_low_q;

  assign self_wide_i = TOTAL_WIDTH'(self_product_i);
  assign self_wide_q = TOTAL_WIDTH'(self_product_q);
  assign save_i = self_wide_i ^ neighbour_product_i ^ HALF;
  assign save_q = self_wide_q ^ neighbour_product_q ^ HALF;
  assign carry_i = ((self_wide_i & neighbour_product_i) | (self_wide_i & HALF) | (neighbour_product_i & HALF)) << 1;
  assign carry_q = ((self_wide_q & neighbour_product_q) | (self_wide_q & HALF) | (neighbour_product_q & HALF)) << 1;

  always_ff @(posedge pipeline_clk) begin
    save_high_i <= save_i[TOTAL_WIDTH-1:14];
    save_high_q <= save_q[TOTAL_WIDTH-1:14];
    carry_high_i <= carry_i[TOTAL_WIDTH-1:14];
    carry_high_q <= carry_q[TOTAL_WIDTH-1:14];
    carry_low_i <= 1'((15'(save_i[13:0]) + 15'(carry_i[13:0])) >> 14);
    carry_low_q <= 1'((15'(save_q[13:0]) + 15'(carry_q[13:0])) >> 14);
  end

  // ROUND AND SATURATE
  // Only the 19 bits above the rounding point are formed, which hold every possible sum.
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  assign rounded_i = save_high_i + carry_high_i + 19'(carry_low_i);
  assign rounded_q = save_high_q + carry_high_q + 19'(carry_low_q);

  assign saturated_i = (rounded_i[18:15] == {4{rounded_i[18]}}) ? rounded_i[15:0] : {rounded_i[18], {15{~rounded_i[18]}}};
  assign saturated_q = (rounded_q[18:15] == {4{rounded_q[18]}}) ? rounded_q[15:0] : {rounded_q[18], {15{~rounded_q[18]}}};

  always_ff @(posedge pipeline_clk) begin
    out_i <= saturated_i;
    out_q <= saturated_q;
  end

  // OUTPUTS
  assign out_valid = valid_pipe[STAGES];
  assign out_start = start_pipe[STAGES];

endmodule
