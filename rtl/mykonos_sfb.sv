// Polyphase synthesis filter bank for eight antenna streams of 64 subbands.
module mykonos_sfb #(
  parameter int OVERLAP = 4
) (
  input  logic        clk,
  input  logic        s_axi_aclk,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        sb_valid,
  input  logic        sb_start,
  input  logic [2:0]  sb_stream,
  input  logic [15:0] sb_i,
  input  logic [15:0] sb_q,

  output logic        td_valid,
  output logic        td_start,
  output logic [2:0]  td_stream,
  output logic [15:0] td_i,
  output logic [15:0] td_q,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // The flow stitches the chains and drives these pins
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic axi_rst;

  sfb_reset_sync core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_rst)
  );

  sfb_reset_sync axi_reset_sync (
    .clk       (s_axi_aclk),
    .reset_n   (s_axi_aresetn),
    .test_mode (test_mode),
    .reset     (axi_rst)
  );

  // Each domain reads the other's reset from a core flop. The core side is stretched by one cycle so
  // that every core reset spans a whole aclk cycle and its end reaches the AXI side two cycles late.
  logic core_rst_delayed;
  logic core_in_reset;
  logic axi_in_reset;

  always_ff @(posedge clk) begin
    core_rst_delayed <= core_rst;
    core_in_reset <= core_rst || core_rst_delayed;
    axi_in_reset <= axi_rst;
  end

  // REGISTER BLOCK
  logic             set_in_use;
  logic             err_missing;
  logic             err_start;
  logic [1:0]       err_clear;
  logic             set_select;
  logic [2:0]       idft_shift;
  logic [3:0]       group_en;
  logic [3:0][5:0]  group_first;
  logic [3:0][5:0]  group_last;
  logic [3:0][15:0] inner_self;
  logic [3:0][15:0] inner_nb;
  logic [3:0][15:0] outer_self;
  logic [3:0][15:0] outer_nb;
  logic             coef_request;
  logic             coef_write;
  logic [6:0]       coef_address;
  logic [63:0]      coef_write_data;
  logic             coef_done;
  logic             coef_error;
  logic [63:0]      coef_read_data;

  sfb_regs regs (
    .s_axi_aclk      (s_axi_aclk),
    .s_axi_aresetn   (s_axi_aresetn),
    .axi_rst         (axi_rst),
    .scan_en         (scan_en),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .core_in_reset   (core_in_reset),
    .set_in_use      (set_in_use),
    .err_missing     (err_missing),
    .err_start       (err_start),
    .err_clear       (err_clear),
    .set_select      (set_select),
    .idft_shift      (idft_shift),
    .group_en        (group_en),
    .group_first     (group_first),
    .group_last      (group_last),
    .inner_self      (inner_self),
    .inner_nb        (inner_nb),
    .outer_self      (outer_self),
    .outer_nb        (outer_nb),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_error      (coef_error),
    .coef_read_data  (coef_read_data)
  );

  // INGRESS
  logic        mapped_valid;
  logic        mapped_start;
  logic [2:0]  mapped_stream;
  logic [15:0] mapped_i;
  logic [15:0] mapped_q;
  logic [15:0] mapped_weight_self;
  logic [15:0] mapped_weight_nb;
  logic [2:0]  mapped_shift;
  logic        mapped_clear;

  sfb_ingress ingress (
    .clk             (clk),
    .reset           (core_rst),
    .scan_en         (scan_en),
    .sb_valid        (sb_valid),
    .sb_start        (sb_start),
    .sb_stream       (sb_stream),
    .sb_i            (sb_i),
    .sb_q            (sb_q),
    .group_en        (group_en),
    .group_first     (group_first),
    .group_last      (group_last),
    .inner_self      (inner_self),
    .inner_nb        (inner_nb),
    .outer_self      (outer_self),
    .outer_nb        (outer_nb),
    .idft_shift      (idft_shift),
    .axi_in_reset    (axi_in_reset),
    .err_clear       (err_clear),
    .err_missing     (err_missing),
    .err_start       (err_start),
    .out_valid       (mapped_valid),
    .out_start       (mapped_start),
    .out_stream      (mapped_stream),
    .out_i           (mapped_i),
    .out_q           (mapped_q),
    .out_weight_self (mapped_weight_self),
    .out_weight_nb   (mapped_weight_nb),
    .out_shift       (mapped_shift),
    .out_clear       (mapped_clear)
  );

  // EDGE SHARPENING
  logic        sharp_valid;
  logic        sharp_start;
  logic [2:0]  sharp_stream;
  logic [15:0] sharp_i;
  logic [15:0] sharp_q;
  logic [2:0]  sharp_shift;
  logic        sharp_clear;

  sfb_sharpen sharpen (
    .clk            (clk),
    .reset          (core_rst),
    .scan_en        (scan_en),
    .in_valid       (mapped_valid),
    .in_start       (mapped_start),
    .in_stream      (mapped_stream),
    .in_i           (mapped_i),
    .in_q           (mapped_q),
    .in_weight_self (mapped_weight_self),
    .in_weight_nb   (mapped_weight_nb),
    .in_shift       (mapped_shift),
    .in_clear       (mapped_clear),
    .out_valid      (sharp_valid),
    .out_start      (sharp_start),
    .out_stream     (sharp_stream),
    .out_i          (sharp_i),
    .out_q          (sharp_q),
    .out_shift      (sharp_shift),
    .out_clear      (sharp_clear)
  );

  // IDFT
  logic        spectrum_valid;
  logic        spectrum_start;
  logic [2:0]  spectrum_stream;
  logic [15:0] spectrum_i;
  logic [15:0] spectrum_q;
  logic        spectrum_clear;

  sfb_idft idft (
    .clk        (clk),
    .reset      (core_rst),
    .scan_en    (scan_en),
    .in_valid   (sharp_valid),
    .in_start   (sharp_start),
    .in_stream  (sharp_stream),
    .in_i       (sharp_i),
    .in_q       (sharp_q),
    .in_shift   (sharp_shift),
    .in_clear   (sharp_clear),
    .out_valid  (spectrum_valid),
    .out_start  (spectrum_start),
    .out_stream (spectrum_stream),
    .out_i      (spectrum_i),
    .out_q      (spectrum_q),
    .out_clear  (spectrum_clear)
  );

  // POLYPHASE NETWORK
  logic                  ppn_coef_read;
  logic [6:0]            ppn_coef_address;
  logic [16*OVERLAP-1:0] ppn_coef_data;
  logic                  filtered_valid;
  logic                  filtered_start;
  logic [2:0]            filtered_stream;
  logic [15:0]           filtered_i;
  logic [15:0]           filtered_q;

  sfb_ppn #(
    .OVERLAP (OVERLAP)
  ) ppn (
    .clk              (clk),
    .reset            (core_rst),
    .scan_en          (scan_en),
    .in_valid         (spectrum_valid),
    .in_start         (spectrum_start),
    .in_stream        (spectrum_stream),
    .in_i             (spectrum_i),
    .in_q             (spectrum_q),
    .in_clear         (spectrum_clear),
    .set_select       (set_select),
    .set_in_use       (set_in_use),
    .ppn_coef_read    (ppn_coef_read),
    .ppn_coef_address (ppn_coef_address),
    .ppn_coef_data    (ppn_coef_data),
    .out_valid        (filtered_valid),
    .out_start        (filtered_start),
    .out_stream       (filtered_stream),
    .out_i            (filtered_i),
    .out_q            (filtered_q)
  );

  sfb_coef_port #(
    .OVERLAP (OVERLAP)
  ) coef_port (
    .coef_request     (coef_request),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_write_data  (coef_write_data),
    .coef_done        (coef_done),
    .coef_error       (coef_error),
    .coef_read_data   (coef_read_data),
    .set_select       (set_select),
    .set_in_use       (set_in_use),
    .clk              (clk),
    .reset            (core_rst),
    .scan_en          (scan_en),
    .ppn_coef_read    (ppn_coef_read),
    .ppn_coef_address (ppn_coef_address),
    .ppn_coef_data    (ppn_coef_data)
  );

  // COMMUTATOR
  logic        ordered_valid;
  logic        ordered_start;
  logic [2:0]  ordered_stream;
  logic [15:0] ordered_i;
  logic [15:0] ordered_q;

  sfb_commutator commutator (
    .clk        (clk),
    .reset      (core_rst),
    .in_valid   (filtered_valid),
    .in_start   (filtered_start),
    .in_stream  (filtered_stream),
    .in_i       (filtered_i),
    .in_q       (filtered_q),
    .out_valid  (ordered_valid),
    .out_start  (ordered_start),
    .out_stream (ordered_stream),
    .out_i      (ordered_i),
    .out_q      (ordered_q)
  );

  // EGRESS
  sfb_egress egress (
    .clk       (clk),
    .reset     (core_rst),
    .scan_en   (scan_en),
    .in_valid  (ordered_valid),
    .in_start  (ordered_start),
    .in_stream (ordered_stream),
    .in_i      (ordered_i),
    .in_q      (ordered_q),
    .td_valid  (td_valid),
    .td_start  (td_start),
    .td_stream (td_stream),
    .td_i      (td_i),
    .td_q      (td_q)
  );

endmodule
