// Polyphase network with rotating state banks, one multiplier pair per bank and a rounding adder tree.
module sfb_ppn #(
  parameter int OVERLAP = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // IDFT samples, bit-reversed order
  input  logic                      in_valid,
  input  logic                      in_start,
  input  logic [2:0]                in_stream,
  input  logic [15:0]               in_i,
  input  logic [15:0]               in_q,
  input  logic                      in_clear,

  // Coefficient set
  input  logic                      set_select,
  output logic                      set_in_use,

  // Coefficient macro reads
  output logic                      ppn_coef_read,
  output logic [6:0]                ppn_coef_address,
  input  logic [16*OVERLAP-1:0]     ppn_coef_data,

  // Filtered samples, bit-reversed order
  output logic                      out_valid,
  output logic                      out_start,
  output logic [2:0]                out_stream,
  output logic [15:0]               out_i,
  output logic [15:0]               out_q
);

  localparam int POINTER_WIDTH = $clog2(OVERLAP);
  localparam int PRODUCT_WIDTH = 32;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(OVERLAP);
  localparam logic [POINTER_WIDTH-1:0] LAST_BANK = POINTER_WIDTH'(OVERLAP - 1);

  // INPUT REGISTERS
  logic        input_clk;
  logic        input_valid;
  logic        input_start;
  logic [2:0]  input_stream;
  logic        input_clear;
  logic [31:0] input_sample;                   // {q, i}
  logic [5:0]  input_slot;
  logic [5:0]  position;

  sfb_clock_gate input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
      input_slot <= 6'd0;
    end else begin
      input_valid <= in_valid;
      input_start <= in_valid && in_start;
      if (in_valid) begin
        input_slot <= in_start ? 6'd0 : input_slot + 6'd1;
      end
    end
  end

  always_ff @(posedge input_clk) begin
    input_stream <= in_stream;
    input_clear <= in_clear;
    input_sample <= {in_q, in_i};
  end

  for (genvar j = 0; j < 6; j++) begin : g_position
    assign position[j] = input_slot[5-j];
  end

  // STREAM STATE
  logic [POINTER_WIDTH-1:0] write_pointer [8];
  logic [POINTER_WIDTH-1:0] history [8];       // older blocks held, 0 to OVERLAP-1
  logic [POINTER_WIDTH-1:0] start_pointer;
  logic [POINTER_WIDTH-1:0] start_history;

  assign start_pointer = write_pointer[input_stream];
  assign start_history = input_clear ? '0 : history[input_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < 8; s++) begin
        write_pointer[s] <= '0;
        history[s] <= '0;
      end
    end else if (input_start) begin
      write_pointer[input_stream] <= start_pointer == LAST_BANK ? '0 : start_pointer + 1'b1;
      history[input_stream] <= start_history == LAST_BANK ? LAST_BANK : start_history + 1'b1;
    end
  end

  // BANK ROLES
  // Bank b holds the block written l = (pointer - b) mod OVERLAP blocks ago, and it is read only if the
  // stream has kept that many blocks since its last clear.
  logic [OVERLAP-1:0] start_write_bank;
  logic [OVERLAP-1:0] start_read_bank;

  for (genvar b = 0; b < OVERLAP; b++) begin : g_role
    logic [OVERLAP-1:1] holds_age;

    for (genvar l = 1; l < OVERLAP; l++) begin : g_age
      localparam logic [POINTER_WIDTH-1:0] WRITTEN_AT = POINTER_WIDTH'((b + l) % OVERLAP);
      localparam logic [POINTER_WIDTH-1:0] AGE = POINTER_WIDTH'(l);
      assign holds_age[l] = start_pointer == WRITTEN_AT && start_history >= AGE;
    end

    assign start_write_bank[b] = start_pointer == POINTER_WIDTH'(b);
    assign start_read_bank[b] = |holds_age;
  end

  // BLOCK CONTEXT
  logic               block_clk;
  logic [2:0]         block_stream;
  logic [OVERLAP-1:0] block_write_bank;
  logic [OVERLAP-1:0] block_read_bank;
  logic               block_set;

  sfb_clock_gate block_gate (
    .clk       (clk),
    .enable    (input_start),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_stream <= input_stream;
    block_write_bank <= start_write_bank;
    block_read_bank <= start_read_bank;
    block_set <= set_select;
  end

  logic [2:0]         slot_stream;
  logic [OVERLAP-1:0] slot_write_bank;
  logic [OVERLAP-1:0] slot_read_bank;
  logic               slot_set;

  assign slot_stream = input_start ? input_stream : block_stream;
  assign slot_write_bank = input_start ? start_write_bank : block_write_bank;
  assign slot_read_bank = input_start ? start_read_bank : block_read_bank;
  assign slot_set = input_start ? set_select : block_set;

  // MACRO ACCESS REGISTERS
  logic               access_clk;
  logic               access_valid;
  logic               access_start;
  logic [2:0]         access_stream;
  logic [OVERLAP-1:0] enable_low;              // macro of streams 0 to 3
  logic [OVERLAP-1:0] enable_high;             // macro of streams 4 to 7
  logic [OVERLAP-1:0] write_low;
  logic [OVERLAP-1:0] write_high;
  logic [7:0]         bank_address;
  logic [31:0]        access_sample;
  logic               access_set;
  logic [OVERLAP-1:0] slot_bank_used;
  logic [OVERLAP-1:0] slot_low;
  logic [OVERLAP-1:0] slot_high;

  assign slot_bank_used = slot_write_bank | slot_read_bank;
  assign slot_low = {OVERLAP{input_valid && !slot_stream[2]}};
  assign slot_high = {OVERLAP{input_valid && slot_stream[2]}};

  sfb_clock_gate access_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      access_start <= 1'b0;
      enable_low <= '0;
      enable_high <= '0;
      write_low <= '0;
      write_high <= '0;
    end else begin
      access_valid <= input_valid;
      access_start <= input_start;
      enable_low <= slot_bank_used & slot_low;
      enable_high <= slot_bank_used & slot_high;
      write_low <= slot_write_bank & slot_low;
      write_high <= slot_write_bank & slot_high;
    end
  end

  always_ff @(posedge access_clk) begin
    access_stream <= slot_stream;
    bank_address <= {slot_stream[1:0], position};
    access_sample <= input_sample;
    access_set <= slot_set;
  end

  assign ppn_coef_read = access_valid;
  assign ppn_coef_address = {access_set, bank_address[5:0]};

  // A block uses the set that it sampled from its first read to its last
  assign set_in_use = access_valid ? access_set : set_select;

  // OPERAND SELECT REGISTERS
  logic               select_clk;
  logic               select_valid;
  logic               select_start;
  logic [2:0]         select_stream;
  logic [OVERLAP-1:0] select_low;
  logic [OVERLAP-1:0] select_high;
  logic [OVERLAP-1:0] select_current;          // bank written, one-hot
  logic [31:0]        current_sample;

  sfb_clock_gate select_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      select_start <= 1'b0;
    end else begin
      select_valid <= access_valid;
      select_start <= access_start;
    end
  end

  always_ff @(posedge select_clk) begin
    select_stream <= access_stream;
    select_low <= enable_low & ~write_low;
    select_high <= enable_high & ~write_high;
    select_current <= write_low | write_high;
    current_sample <= access_sample;
  end

  // BANKS AND MULTIPLIER PAIRS
  // Only the AND-OR selects sit between the macro outputs and the multiplier input registers, because
  // that path is the tightest in the block. Unread banks give zero, so unknown state never reaches a
  // product. Pair b uses tap l while bank (b + l) mod OVERLAP is written, which rotates the coefficients.
  logic signed [PRODUCT_WIDTH-1:0] product_i [OVERLAP];
  logic signed [PRODUCT_WIDTH-1:0] product_q [OVERLAP];

  for (genvar b = 0; b < OVERLAP; b++) begin : g_pair
    logic [31:0]        data_low;
    logic [31:0]        data_high;
    logic [31:0]        operand;
    logic [OVERLAP-1:0] tap_select;
    logic [15:0]        coefficient;

    sfb_sram_256x32 bank_low (
      .clk          (clk),
      .chip_enable  (enable_low[b]),
      .write_enable (write_low[b]),
      .address      (bank_address),
      .write_data   (access_sample),
      .read_data    (data_low)
    );

    sfb_sram_256x32 bank_high (
      .clk          (clk),
      .chip_enable  (enable_high[b]),
      .write_enable (write_high[b]),
      .address      (bank_address),
      .write_data   (access_sample),
      .read_data    (data_high)
    );

    assign operand = (data_low & {32{select_low[b]}}) | (data_high & {32{select_high[b]}}) | (current_sample & {32{select_current[b]}});

    for (genvar l = 0; l < OVERLAP; l++) begin : g_tap
      assign tap_select[l] = select_current[(b + l) % OVERLAP];
    end

    always_comb begin
      coefficient = '0;
      for (int l = 0; l < OVERLAP; l++) begin
        coefficient = coefficient | (ppn_coef_data[16*l +: 16] & {16{tap_select[l]}});
      end
    end

    sfb_mult multiply_i (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (select_valid),
      .a       (operand[15:0]),
      .b       (coefficient),
      .product (product_i[b])
    );

    sfb_mult multiply_q (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (select_valid),
      .a       (operand[31:16]),
      .b       (coefficient),
      .product (product_q[b])
    );
  end

  // CONTROL DELAY
  // Stages 4 to 9 follow the three multiplier stages and the three adder stages.
  logic [9:4] stage_valid;
  logic [9:4] stage_start;
  logic [2:0] stage_stream [9:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_start <= '0;
    end else begin
      stage_valid <= {stage_valid[8:4], select_valid};
      stage_start <= {stage_start[8:4], select_start};
    end
  end

  always_ff @(posedge clk) begin
    stage_stream[4] <= select_stream;
    for (int s = 5; s <= 9; s++) begin
      stage_stream[s] <= stage_stream[s-1];
    end
  end

  // CARRY-SAVE SUM
  // The products and the rounding bias of 2^14 are reduced to a sum row and a carry row, because a
  // full-width carry chain after the tree does not fit in one cycle.
  localparam logic [SUM_WIDTH-1:0] ROUNDING_BIAS = SUM_WIDTH'(1 << 14);

  logic                 row_clk;
  logic [SUM_WIDTH-1:0] row_sum_i;
  logic [SUM_WIDTH-1:0] row_sum_q;
  logic [SUM_WIDTH-1:0] row_carry_i;
  logic [SUM_WIDTH-1:0] row_carry_q;
  logic [SUM_WIDTH-1:0] next_sum_i;
  logic [SUM_WIDTH-1:0] next_sum_q;
  logic [SUM_WIDTH-1:0] next_carry_i;
  logic [SUM_WIDTH-1:0] next_carry_q;

  always_comb begin
    next_sum_i = ROUNDING_BIAS;
    next_sum_q = ROUNDING_BIAS;
    next_carry_i = '0;
    next_carry_q = '0;
    for (int b = 0; b < OVERLAP; b++) begin
      logic [SUM_WIDTH-1:0] addend_i;
      logic [SUM_WIDTH-1:0] addend_q;
      logic [SUM_WIDTH-1:0] majority_i;
      logic [SUM_WIDTH-1:0] majority_q;
      addend_i = SUM_WIDTH'(product_i[b]);
      addend_q = SUM_WIDTH'(product_q[b]);
      majority_i = (next_sum_i & next_carry_i) | (next_sum_i & addend_i) | (next_carry_i & addend_i);
      majority_q = (next_sum_q & next_carry_q) | (next_sum_q & addend_q) | (next_carry_q & addend_q);
      next_sum_i = next_sum_i ^ next_carry_i ^ addend_i;
      next_sum_q = next_sum_q ^ next_carry_q ^ addend_q;
      next_carry_i = majority_i << 1;
      next_carry_q = majority_q << 1;
    end
  end

  sfb_clock_gate row_gate (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_sum_i <= next_sum_i;
    row_sum_q <= next_sum_q;
    row_carry_i <= next_carry_i;
    row_carry_q <= next_carry_q;
  end

  // LOWER ADD AND UPPER CANDIDATES
  // Bits 15 and up are kept, so the lower part gives its top five bits and its carry. The upper part is
  // added for both values of that carry, and the last stage only selects and saturates.
  localparam int SPLIT = 20;
  localparam int UPPER = SUM_WIDTH - SPLIT;

  logic                   low_clk;
  logic [SPLIT-15:0]      low_i;               // {carry, bits 19 to 15}
  logic [SPLIT-15:0]      low_q;
  logic [UPPER-1:0]       upper_zero_i;        // carry in 0
  logic [UPPER-1:0]       upper_zero_q;
  logic [UPPER-1:0]       upper_one_i;         // carry in 1
  logic [UPPER-1:0]       upper_one_q;

  sfb_clock_gate low_gate (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_i <= (SPLIT - 14)'(({1'b0, row_sum_i[SPLIT-1:0]} + {1'b0, row_carry_i[SPLIT-1:0]}) >> 15);
    low_q <= (SPLIT - 14)'(({1'b0, row_sum_q[SPLIT-1:0]} + {1'b0, row_carry_q[SPLIT-1:0]}) >> 15);
    upper_zero_i <= row_sum_i[SUM_WIDTH-1:SPLIT] + row_carry_i[SUM_WIDTH-1:SPLIT];
    upper_zero_q <= row_sum_q[SUM_WIDTH-1:SPLIT] + row_carry_q[SUM_WIDTH-1:SPLIT];
    upper_one_i <= UPPER'(({row_sum_i[SUM_WIDTH-1:SPLIT], 1'b1} + {row_carry_i[SUM_WIDTH-1:SPLIT], 1'b1}) >> 1);
    upper_one_q <= UPPER'(({row_sum_q[SUM_WIDTH-1:SPLIT], 1'b1} + {row_carry_q[SUM_WIDTH-1:SPLIT], 1'b1}) >> 1);
  end

  // SELECTION AND SATURATION
  // The bias makes bits 15 and up the rounded result. A legal prototype can sum beyond full scale.
  function automatic logic [15:0] saturate(input logic [SUM_WIDTH-16:0] rounded);
    if (rounded[SUM_WIDTH-16:15] == '0 || rounded[SUM_WIDTH-16:15] == '1) begin
      return rounded[15:0];
    end else if (rounded[SUM_WIDTH-16]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  logic             output_clk;
  logic [UPPER-1:0] upper_i;
  logic [UPPER-1:0] upper_q;

  assign upper_i = low_i[SPLIT-15] ? upper_one_i : upper_zero_i;
  assign upper_q = low_q[SPLIT-15] ? upper_one_q : upper_zero_q;

  sfb_clock_gate output_gate (
    .clk       (clk),
    .enable    (stage_valid[8]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_i <= saturate({upper_i, low_i[SPLIT-16:0]});
    out_q <= saturate({upper_q, low_q[SPLIT-16:0]});
  end

  assign out_valid = stage_valid[9];
  assign out_start = stage_start[9];
  assign out_stream = stage_stream[9];

endmodule
