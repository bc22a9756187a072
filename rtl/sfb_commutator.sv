// Reorders each block from bit-reversed to natural time order through the register file.
module sfb_commutator (
  input  logic        clk,
  input  logic        reset,

  // Filtered samples, bit-reversed order
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [2:0]  in_stream,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  // Time samples, natural order
  output logic        out_valid,
  output logic        out_start,
  output logic [2:0]  out_stream,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // WRITE SIDE
  // Word {parity, p[4:0]} holds sample p in its low half and p + 32 in its high half. Blocks alternate
  // between the two parities, so a block is written while the one before it is still being read.
  logic       block_start;
  logic [5:0] write_count;                     // slot of the next sample
  logic       write_parity;                    // parity of the last block started
  logic [2:0] write_stream;
  logic [5:0] write_slot;
  logic       slot_parity;
  logic [5:0] position;

  assign block_start = in_valid && in_start;
  assign write_slot = block_start ? 6'd0 : write_count;
  assign slot_parity = block_start ? !write_parity : write_parity;

  for (genvar j = 0; j < 6; j++) begin : g_position
    assign position[j] = write_slot[5-j];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= 6'd0;
      write_parity <= 1'b0;
    end else if (in_valid) begin
      write_count <= write_slot + 6'd1;
      write_parity <= slot_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      write_stream <= in_stream;
    end
  end

  // READ SIDE
  // Sample p arrives in slot bitrev6(p), and the word of p < 32 is complete after slot bitrev6(p) + 1.
  // The latest word is p = 7 (slots 56 and 57, output 7), so reads start 57 + 1 - 7 = 51 cycles after
  // the first write. No read then meets a write of the same word, and the next block of the same parity
  // writes from cycle 128 on, after the last read in cycle 51 + 63 = 114.
  localparam logic [5:0] READ_TRIGGER_SLOT = 6'd50;   // reads start one cycle after this slot

  logic       read_begin;
  logic       read_active;
  logic [5:0] read_count;
  logic       read_parity;
  logic [2:0] read_stream;

  assign read_begin = in_valid && write_slot == READ_TRIGGER_SLOT;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_count <= 6'd0;
    end else if (read_begin) begin
      read_active <= 1'b1;
      read_count <= 6'd0;
    end else if (read_active) begin
      read_active <= read_count != 6'd63;
      read_count <= read_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_begin) begin
      read_parity <= slot_parity;
      read_stream <= write_stream;
    end
  end

  // REORDER BUFFER
  logic [63:0] read_data;

  sfb_rf_64x64 buffer (
    .clk           (clk),
    .write_enable  (in_valid),
    .write_address ({slot_parity, position[4:0]}),
    .write_data    ({in_q, in_i, in_q, in_i}),
    .write_mask    ({{32{position[5]}}, {32{!position[5]}}}),
    .read_enable   (read_active),
    .read_address  ({read_parity, read_count[4:0]}),
    .read_data     (read_data)
  );

  // OUTPUT
  logic read_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= read_active;
      out_start <= read_active && read_count == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    out_stream <= read_stream;
    read_high <= read_count[5];
  end

  assign {out_q, out_i} = read_high ? read_data[63:32] : read_data[31:0];

endmodule
