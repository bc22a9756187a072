// Subband input registers, block framing, group mask and edge weight selection.
module sfb_ingress (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // Subband port
  input  logic             sb_valid,
  input  logic             sb_start,
  input  logic [2:0]       sb_stream,
  input  logic [15:0]      sb_i,
  input  logic [15:0]      sb_q,

  // Active settings
  input  logic [3:0]       group_en,
  input  logic [3:0][5:0]  group_first,
  input  logic [3:0][5:0]  group_last,
  input  logic [3:0][15:0] inner_self,
  input  logic [3:0][15:0] inner_nb,
  input  logic [3:0][15:0] outer_self,
  input  logic [3:0][15:0] outer_nb,
  input  logic [2:0]       idft_shift,

  // Register block
  input  logic             axi_in_reset,
  input  logic [1:0]       err_clear,         // bit 0 missing, bit 1 start
  output logic             err_missing,
  output logic             err_start,

  // Mapped samples
  output logic             out_valid,
  output logic             out_start,
  output logic [2:0]       out_stream,
  output logic [15:0]      out_i,
  output logic [15:0]      out_q,
  output logic [15:0]      out_weight_self,
  output logic [15:0]      out_weight_nb,
  output logic [2:0]       out_shift,
  output logic             out_clear
);

  localparam logic [15:0] UNITY_WEIGHT = 16'h4000;   // 1.0 in Q2.14

  // INPUT REGISTERS
  logic        input_clk;
  logic        input_valid;
  logic        input_start;
  logic [2:0]  input_stream;
  logic [15:0] input_i;
  logic [15:0] input_q;

  sfb_clock_gate input_gate (
    .clk       (clk),
    .enable    (sb_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      input_start <= 1'b0;
    end else begin
      input_valid <= sb_valid;
      input_start <= sb_start;
    end
  end

  always_ff @(posedge input_clk) begin
    input_stream <= sb_stream;
    input_i <= sb_i;
    input_q <= sb_q;
  end

  // BLOCK FRAMING
  logic       block_open;                      // subbands 1 to 63 of a block follow
  logic [5:0] next_subband;
  logic       block_begin;
  logic       in_block;
  logic [5:0] subband;

  assign block_begin = input_valid && input_start && !block_open;
  assign in_block = block_begin || block_open;
  assign subband = block_open ? next_subband : 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
      next_subband <= 6'd0;
    end else if (in_block) begin
      block_open <= subband != 6'd63;
      next_subband <= subband + 6'd1;
    end
  end

  // SETTINGS SNAPSHOT
  // The snapshot trails the active settings by one cycle and freezes from a block's first subband to its
  // last, so every block keeps the settings that were visible while its start was on the pins.
  logic             snapshot_clk;
  logic             snapshot_hold;
  logic [3:0]       held_en;
  logic [3:0][5:0]  held_first;
  logic [3:0][5:0]  held_last;
  logic [3:0][15:0] held_inner_self;
  logic [3:0][15:0] held_inner_nb;
  logic [3:0][15:0] held_outer_self;
  logic [3:0][15:0] held_outer_nb;
  logic [2:0]       held_shift;

  assign snapshot_hold = in_block && subband != 6'd63;

  sfb_clock_gate snapshot_gate (
    .clk       (clk),
    .enable    (!snapshot_hold),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    held_en <= group_en;
    held_first <= group_first;
    held_last <= group_last;
    held_inner_self <= inner_self;
    held_inner_nb <= inner_nb;
    held_outer_self <= outer_self;
    held_outer_nb <= outer_nb;
    held_shift <= idft_shift;
  end

  // GROUP MATCHING
  logic [3:0] group_on;
  logic [3:0] group_inside;
  logic [3:0] group_edge;
  logic [3:0] group_outside;
  logic       mapped;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [6:0] subband_plus_one;
    logic [6:0] last_plus_one;

    assign subband_plus_one = {1'b0, subband} + 7'd1;
    assign last_plus_one = {1'b0, held_last[g]} + 7'd1;
    assign group_on[g] = held_en[g] && held_first[g] <= held_last[g];
    assign group_inside[g] = group_on[g] && held_first[g] <= subband && subband <= held_last[g];
    assign group_edge[g] = group_on[g] && (subband == held_first[g] || subband == held_last[g]);
    assign group_outside[g] = group_on[g] && (subband_plus_one == {1'b0, held_first[g]} || {1'b0, subband} == last_plus_one);
  end

  assign mapped = |group_inside;

  // WEIGHT SELECTION
  // Edges take inner weights, group interiors pass, and the subbands just outside take outer weights.
  // The loops run downwards so that the lowest-numbered group wins.
  logic [15:0] weight_self;
  logic [15:0] weight_nb;

  always_comb begin
    weight_self = UNITY_WEIGHT;
    weight_nb = 16'd0;
    if (|group_edge) begin
      for (int g = 3; g >= 0; g--) begin
        if (group_edge[g]) begin
          weight_self = held_inner_self[g];
          weight_nb = held_inner_nb[g];
        end
      end
    end else if (!mapped) begin
      for (int g = 3; g >= 0; g--) begin
        if (group_outside[g]) begin
          weight_self = held_outer_self[g];
          weight_nb = held_outer_nb[g];
        end
      end
    end
  end

  // HISTORY CLEAR FLAGS
  // A stream's flag is set while the register block is in reset and is handed to that stream's next block.
  logic [7:0] stream_clear;

  always_ff @(posedge clk) begin
    if (axi_in_reset) begin
      stream_clear <= 8'hFF;
    end else if (reset) begin
      stream_clear <= 8'h00;
    end else if (block_begin) begin
      stream_clear[input_stream] <= 1'b0;
    end
  end

  // ERROR FLAGS
  // A clear acts only in the first cycle of its level, so an error seen during the level is kept.
  logic       missing_event;
  logic       start_event;
  logic [1:0] clear_level;
  logic [1:0] clear_edge;

  assign missing_event = block_open && !input_valid;
  assign start_event = block_open && input_valid && input_start;
  assign clear_edge = err_clear & ~clear_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_level <= 2'b00;
      err_missing <= 1'b0;
      err_start <= 1'b0;
    end else begin
      clear_level <= err_clear;
      if (missing_event) begin
        err_missing <= 1'b1;
      end else if (clear_edge[0]) begin
        err_missing <= 1'b0;
      end
      if (start_event) begin
        err_start <= 1'b1;
      end else if (clear_edge[1]) begin
        err_start <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  logic output_clk;
  logic sample_kept;

  assign sample_kept = input_valid && mapped;

  sfb_clock_gate output_gate (
    .clk       (clk),
    .enable    (in_block),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_block;
      out_start <= block_begin;
    end
  end

  always_ff @(posedge output_clk) begin
    if (block_begin) begin
      out_stream <= input_stream;
    end
    out_i <= sample_kept ? input_i : 16'd0;
    out_q <= sample_kept ? input_q : 16'd0;
    out_weight_self <= weight_self;
    out_weight_nb <= weight_nb;
    out_shift <= held_shift;
    out_clear <= block_begin && (stream_clear[input_stream] || axi_in_reset);
  end

endmodule
