// Three-stage signed multiplier built from radix-4 Booth rows and a carry-save tree.
module sfb_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              enable,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int TERMS = DIGITS + 1;          // Booth rows plus the row of negate bits

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  // Levels needed to reach two rows
  function automatic int tree_depth(input int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = count / 3 * 2 + count % 3;
      depth = depth + 1;
    end
    return depth;
  endfunction

  // Levels of a prefix tree over a width
  function automatic int prefix_levels(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int DEPTH = tree_depth(TERMS);

  // INPUT REGISTERS
  logic                      input_clk;
  logic signed [A_WIDTH-1:0] a_reg;
  logic signed [B_WIDTH-1:0] b_reg;

  sfb_clock_gate input_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    a_reg <= a;
    b_reg <= b;
  end

  // BOOTH DIGITS
  // Digit d uses multiplier bits 2d+1, 2d and 2d-1, with b[-1] = 0 and b sign-extended to an even width.
  logic [2*DIGITS:0] b_window;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negate;

  if (2 * DIGITS > B_WIDTH) begin : g_odd_width
    assign b_window = {b_reg[B_WIDTH-1], b_reg, 1'b0};
  end else begin : g_even_width
    assign b_window = {b_reg, 1'b0};
  end

  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    logic [2:0] window;
    assign window = b_window[2*d+2:2*d];
    assign digit_one[d] = window[1] ^ window[0];
    assign digit_two[d] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digit_negate[d] = window[2];
  end

  // PARTIAL PRODUCT ROWS
  // Each row selects a or 2a and inverts it for a negative digit. The sign extension is replaced by an
  // inverted sign bit plus constant ones, and the +1 of each inversion sits in the next row's free low bits.
  logic [A_WIDTH:0] a_extended;
  logic [WIDTH-1:0] terms [TERMS];

  assign a_extended = {a_reg[A_WIDTH-1], a_reg};

  for (genvar d = 0; d < DIGITS; d++) begin : g_row
    logic [A_WIDTH:0] selected;
    logic [A_WIDTH:0] magnitude;
    logic             sign;

    assign selected[0] = digit_one[d] & a_extended[0];
    for (genvar j = 1; j <= A_WIDTH; j++) begin : g_select
      assign selected[j] = (digit_one[d] & a_extended[j]) | (digit_two[d] & a_extended[j-1]);
    end
    assign magnitude = selected ^ {(A_WIDTH + 1){digit_negate[d]}};
    assign sign = magnitude[A_WIDTH];

    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (position >= 2 * d && position < 2 * d + A_WIDTH) begin : g_body
        assign terms[d][position] = magnitude[position-2*d];
      end else if (d == 0 && (position == A_WIDTH || position == A_WIDTH + 1)) begin : g_first_sign
        assign terms[d][position] = sign;
      end else if (d == 0 && position == A_WIDTH + 2) begin : g_first_top
        assign terms[d][position] = ~sign;
      end else if (d > 0 && position == 2 * d + A_WIDTH) begin : g_sign
        assign terms[d][position] = ~sign;
      end else if (d > 0 && position == 2 * d + A_WIDTH + 1) begin : g_one
        assign terms[d][position] = 1'b1;
      end else if (d > 0 && position == 2 * d - 2) begin : g_carry_in
        assign terms[d][position] = digit_negate[d-1];
      end else begin : g_zero
        assign terms[d][position] = 1'b0;
      end
    end
  end

  for (genvar position = 0; position < WIDTH; position++) begin : g_last_negate
    if (position == 2 * DIGITS - 2) begin : g_carry_in
      assign terms[DIGITS][position] = digit_negate[DIGITS-1];
    end else begin : g_zero
      assign terms[DIGITS][position] = 1'b0;
    end
  end

  // CARRY-SAVE TREE
  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int INPUTS = rows_after(TERMS, level);
    localparam int GROUPS = INPUTS / 3;
    logic [WIDTH-1:0] rows_in [INPUTS];
    logic [WIDTH-1:0] rows_out [INPUTS-GROUPS];

    if (level == 0) begin : g_first
      assign rows_in = terms;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;
      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end
  end

  // CARRY-SAVE REGISTERS
  logic [WIDTH-1:0] sum_reg;
  logic [WIDTH-1:0] carry_reg;

  always_ff @(posedge clk) begin
    sum_reg <= g_level[DEPTH-1].rows_out[0];
    carry_reg <= g_level[DEPTH-1].rows_out[1];
  end

  // FINAL ADDER
  // Sklansky prefix carries keep the depth logarithmic in the width. A group propagate is kept
  // only above bit 2^level, because the groups that start at bit 0 need none.
  localparam int CARRIES = WIDTH - 1;
  localparam int ADDER_LEVELS = prefix_levels(CARRIES);

  logic [WIDTH-1:0]   bit_propagate;
  logic [CARRIES-1:0] bit_generate;

  assign bit_propagate = sum_reg ^ carry_reg;
  assign bit_generate = sum_reg[CARRIES-1:0] & carry_reg[CARRIES-1:0];

  for (genvar level = 0; level < ADDER_LEVELS; level++) begin : g_prefix
    localparam int LOW = 1 << level;
    logic [CARRIES-1:0]   generate_in;
    logic [CARRIES-1:LOW] propagate_in;
    logic [CARRIES-1:0]   generate_out;

    if (level == 0) begin : g_first
      assign generate_in = bit_generate;
      assign propagate_in = bit_propagate[CARRIES-1:1];
    end else begin : g_next
      assign generate_in = g_prefix[level-1].generate_out;
      assign propagate_in = g_prefix[level-1].g_group.propagate_out;
    end

    for (genvar position = 0; position < CARRIES; position++) begin : g_node
      localparam int SOURCE = ((position >> level) << level) - 1;
      if (((position >> level) & 1) == 1) begin : g_combine
        assign generate_out[position] = generate_in[position] | (propagate_in[position] & generate_in[SOURCE]);
      end else begin : g_pass
        assign generate_out[position] = generate_in[position];
      end
    end

    if (level + 1 < ADDER_LEVELS) begin : g_group
      logic [CARRIES-1:2*LOW] propagate_out;
      for (genvar position = 2 * LOW; position < CARRIES; position++) begin : g_node
        localparam int SOURCE = ((position >> level) << level) - 1;
        if (((position >> level) & 1) == 1) begin : g_combine
          assign propagate_out[position] = propagate_in[position] & propagate_in[SOURCE];
        end else begin : g_pass
          assign propagate_out[position] = propagate_in[position];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= bit_propagate ^ {g_prefix[ADDER_LEVELS-1].generate_out, 1'b0};
  end

endmodule
