// Twiddle multiplier between IDFT passes, rounding each product sum to the working width.
module sfb_idft_twiddle #(
  parameter int IN_WIDTH = 18,
  parameter int OUT_WIDTH = 19,
  parameter int LENGTH = 64
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        in_start,
  input  logic [2:0]                  in_stream,
  input  logic [2:0]                  in_shift,
  input  logic                        in_clear,
  input  logic signed [IN_WIDTH-1:0]  in_i,
  input  logic signed [IN_WIDTH-1:0]  in_q,
  output logic                        out_start,
  output logic [2:0]                  out_stream,
  output logic [2:0]                  out_shift,
  output logic                        out_clear,
  output logic signed [OUT_WIDTH-1:0] out_i,
  output logic signed [OUT_WIDTH-1:0] out_q
);

  localparam int LATENCY = 4;
  localparam int LAST = 62 + LATENCY;         // position that loads the last output of a block
  localparam int QUARTER = LENGTH / 4;
  localparam int STEP = 64 / LENGTH;          // table entries per twiddle step
  localparam int PRODUCT_WIDTH = IN_WIDTH + 16;
  localparam int TOTAL_WIDTH = IN_WIDTH + 17;

  // Quarter-wave table, 16384 * cos(2*pi*k/64) rounded half up
  function automatic logic [14:0] quarter_cosine(input logic [3:0] index);
    case (index)
      4'd0: quarter_cosine = 15'd16384;
      4'd1: quarter_cosine = 15'd16305;
      4'd2: quarter_cosine = 15'd16069;
      4'd3: quarter_cosine = 15'd15679;
      4'd4: quarter_cosine = 15'd15137;
      4'd5: quarter_cosine = 15'd14449;
      4'd6: quarter_cosine = 15'd13623;
      4'd7: quarter_cosine = 15'd12665;
      4'd8: quarter_cosine = 15'd11585;
      4'd9: quarter_cosine = 15'd10394;
      4'd10: quarter_cosine = 15'd9102;
      4'd11: quarter_cosine = 15'd7723;
      4'd12: quarter_cosine = 15'd6270;
      4'd13: quarter_cosine = 15'd4756;
      4'd14: quarter_cosine = 15'd3196;
      4'd15: quarter_cosine = 15'd1606;
    endcase
  endfunction

  // Cosine of 2*pi*angle/64 folded onto the first quadrant
  function automatic logic signed [15:0] cosine_of(input logic [5:0] angle);
    logic [4:0]  folded;
    logic [14:0] magnitude;
    folded = angle[4] ? 5'd16 - 5'(angle[3:0]) : 5'(angle[3:0]);
    magnitude = folded[4] ? 15'd0 : quarter_cosine(folded[3:0]);
    cosine_of = (angle[5] ^ angle[4]) ? -16'(magnitude) : 16'(magnitude);
  endfunction

  // BLOCK POSITION
  logic       active;
  logic [6:0] position;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      position <= '0;
      out_start <= 1'b0;
    end else begin
      if (in_start) begin
        active <= 1'b1;
        position <= 7'd1;
      end else if (active) begin
        active <= (position != 7'(LAST));
        position <= position + 7'd1;
      end
      out_start <= active & (position == 7'(LATENCY - 1));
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

  // TWIDDLE INDEX
  // Output m of the group with offset n takes W(n * e), e = 0, 2, 1, 3 for m = 0..3, so e is m with
  // its two bits swapped. At a block start the counter still holds 0 or 64 to 67, all of which give
  // the twiddle 1 like position 0, so the index needs no start term.
  logic [5:0] offset;
  logic [1:0] output_index;
  logic [1:0] exponent;
  logic [5:0] step_count;
  logic [5:0] angle;

  assign offset = position[5:0] % 6'(QUARTER);
  assign output_index = 2'(position[5:0] / 6'(QUARTER));
  assign exponent = {output_index[0], output_index[1]};
  assign step_count = (exponent[0] ? offset : 6'd0) + (exponent[1] ? 6'(offset << 1) : 6'd0);
  assign angle = 6'(step_count * 6'(STEP));

  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign cosine = cosine_of(angle);
  assign sine = cosine_of(angle - 6'd16);

  // PRODUCTS
  logic                            sample_valid;
  logic signed [PRODUCT_WIDTH-1:0] i_cosine;
  logic signed [PRODUCT_WIDTH-1:0] q_sine;
  logic signed [PRODUCT_WIDTH-1:0] i_sine;
  logic signed [PRODUCT_WIDTH-1:0] q_cosine;

  assign sample_valid = in_start | (active & ~position[6]);

  sfb_mult #(.A_WIDTH(IN_WIDTH), .B_WIDTH(16)) i_cosine_mult (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sample_valid),
    .a       (in_i),
    .b       (cosine),
    .product (i_cosine)
  );

  sfb_mult #(.A_WIDTH(IN_WIDTH), .B_WIDTH(16)) q_sine_mult (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sample_valid),
    .a       (in_q),
    .b       (sine),
    .product (q_sine)
  );

  sfb_mult #(.A_WIDTH(IN_WIDTH), .B_WIDTH(16)) i_sine_mult (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sample_valid),
    .a       (in_i),
    .b       (sine),
    .product (i_sine)
  );

  sfb_mult #(.A_WIDTH(IN_WIDTH), .B_WIDTH(16)) q_cosine_mult (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (sample_valid),
    .a       (in_q),
    .b       (cosine),
    .product (q_cosine)
  );

  // SUM AND ROUND
  // The difference takes the inverted product and one more in the rounding constant.
  localparam logic [TOTAL_WIDTH-1:0] HALF = TOTAL_WIDTH'(8192);
  localparam logic [TOTAL_WIDTH-1:0] HALF_AND_ONE = TOTAL_WIDTH'(8193);

  // Three-operand sum as one carry-save level and a Sklansky prefix adder, written out because the
  // generic adder came out deeper here in a flat synthesis.
  function automatic logic [TOTAL_WIDTH-1:0] add_three(
    input logic [TOTAL_WIDTH-1:0] x,
    input logic [TOTAL_WIDTH-1:0] y,
    input logic [TOTAL_WIDTH-1:0] z
  );
    logic [TOTAL_WIDTH-1:0] save;
    logic [TOTAL_WIDTH-1:0] carry;
    logic [TOTAL_WIDTH-1:0] propagate;
    logic [TOTAL_WIDTH-1:0] group_generate;
    logic [TOTAL_WIDTH-1:0] group_propagate;
    save = x ^ y ^ z;
    carry = {((x[TOTAL_WIDTH-2:0] & y[TOTAL_WIDTH-2:0]) | (x[TOTAL_WIDTH-2:0] & z[TOTAL_WIDTH-2:0]) | (y[TOTAL_WIDTH-2:0] & z[TOTAL_WIDTH-2:0])), 1'b0};
    propagate = save ^ carry;
    group_generate = save & carry;
    group_propagate = propagate;
    for (int level = 0; (1 << level) < TOTAL_WIDTH; level++) begin
      for (int column = 0; column < TOTAL_WIDTH; column++) begin
        if (((column >> level) & 1) == 1) begin
          group_generate[column] = group_generate[column] | (group_propagate[column] & group_generate[((column >> level) << level) - 1]);
          group_propagate[column] = group_propagate[column] & group_propagate[((column >> level) << level) - 1];
        end
      end
    end
    add_three = propagate ^ {group_generate[TOTAL_WIDTH-2:0], 1'b0};
  endfunction
  logic signed [TOTAL_WIDTH-1:0] total_i;
  logic signed [TOTAL_WIDTH-1:0] total_q;

  assign total_i = add_three(TOTAL_WIDTH'(i_cosine), ~TOTAL_WIDTH'(q_sine), HALF_AND_ONE);
  assign total_q = add_three(TOTAL_WIDTH'(i_sine), TOTAL_WIDTH'(q_cosine), HALF);

  always_ff @(posedge stage_clk) begin
    out_i <= OUT_WIDTH'(total_i >>> 14);
    out_q <= OUT_WIDTH'(total_q >>> 14);
  end

endmodule
