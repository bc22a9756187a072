// Checks that no control output is unknown once the resets have taken effect.
`timescale 1ns/100fs

module four_state_reset_tb;

  localparam realtime HALF_PERIOD = 0.4069;    // clk 813.8 ps
  localparam int MARGIN = 2;                   // edges after the interface's reset edge
  localparam int RESET_EDGES = 16;
  localparam int RUN_EDGES = 300;
  localparam int ALONE_EDGES = 8;
  logic [31:0] id_value = 32'h5346_4201;   // +id=HEX for a revision with another ID

  // PORTS
  logic        clk = 1'b0;
  logic        s_axi_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        sb_valid = 1'b0;
  logic        sb_start = 1'b0;
  logic [2:0]  sb_stream = '0;
  logic [15:0] sb_i = '0;
  logic [15:0] sb_q = '0;
  logic        td_valid;
  logic        td_start;
  logic [2:0]  td_stream;
  logic [15:0] td_i;
  logic [15:0] td_q;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  mykonos_sfb dut (
    .clk           (clk),
    .s_axi_aclk    (s_axi_aclk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sb_valid      (sb_valid),
    .sb_start      (sb_start),
    .sb_stream     (sb_stream),
    .sb_i          (sb_i),
    .sb_q          (sb_q),
    .td_valid      (td_valid),
    .td_start      (td_start),
    .td_stream     (td_stream),
    .td_i          (td_i),
    .td_q          (td_q),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CLOCKS
  // Both clocks change in one process, so their rising edges share a time step. Edge n is the
  // n-th rising clk edge, and the odd ones are also s_axi_aclk edges.
  int edge_count = 0;

  always #(HALF_PERIOD) begin
    clk = !clk;
    if (clk) begin
      edge_count++;
      s_axi_aclk = !s_axi_aclk;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // OUTPUT CHECKS
  // Outputs are looked at between edges, from a few edges after the interface's reset edges
  // (a + 2 for td_*, A + 2 for s_axi_*). Data of a block on td_i and td_q are not checked,
  // because the coefficient macro is never written and holds unknown contents.
  int    core_check_from = 1 << 30;
  int    axi_check_from = 1 << 30;
  int    failures = 0;
  string first_failure = "";
  bit    reported [16];

  task automatic expect_true(input int index, input string name, input bit good);
    if (!good) begin
      failures++;
      if (first_failure == "") begin
        first_failure = $sformatf("%s after edge %0d", name, edge_count);
      end
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("four_state_reset: %s after edge %0d (%0.1f ns)", name, edge_count, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (edge_count >= core_check_from) begin
      expect_true(0, $sformatf("td_valid is %b", td_valid), !$isunknown(td_valid));
      expect_true(1, $sformatf("td_start is %b", td_start), !$isunknown(td_start));
      expect_true(2, $sformatf("td_stream is %b", td_stream), !$isunknown(td_stream));
      expect_true(3, $sformatf("scan_out is %h", scan_out), !$isunknown(scan_out));
      if (td_valid === 1'b0) begin
        expect_true(4, $sformatf("td_i is %h with td_valid 0", td_i), td_i === 16'd0);
        expect_true(5, $sformatf("td_q is %h with td_valid 0", td_q), td_q === 16'd0);
        expect_true(6, $sformatf("td_start, td_stream are %b, %b with td_valid 0", td_start, td_stream),
                    td_start === 1'b0 && td_stream === 3'd0);
      end
    end
    if (edge_count >= axi_check_from) begin
      expect_true(7, $sformatf("s_axi_awready is %b", s_axi_awready), !$isunknown(s_axi_awready));
      expect_true(8, $sformatf("s_axi_wready is %b", s_axi_wready), !$isunknown(s_axi_wready));
      expect_true(9, $sformatf("s_axi_bvalid is %b", s_axi_bvalid), !$isunknown(s_axi_bvalid));
      expect_true(10, $sformatf("s_axi_arready is %b", s_axi_arready), !$isunknown(s_axi_arready));
      expect_true(11, $sformatf("s_axi_rvalid is %b", s_axi_rvalid), !$isunknown(s_axi_rvalid));
      if (s_axi_bvalid === 1'b1) begin
        expect_true(12, $sformatf("s_axi_bresp is %b with bvalid", s_axi_bresp), !$isunknown(s_axi_bresp));
      end
      if (s_axi_rvalid === 1'b1) begin
        expect_true(13, $sformatf("s_axi_rdata is %h with rvalid", s_axi_rdata), !$isunknown(s_axi_rdata));
        expect_true(14, $sformatf("s_axi_rresp is %b with rvalid", s_axi_rresp), !$isunknown(s_axi_rresp));
      end
    end
  end

  // STIMULUS
  // One block of known samples, started at the next edge
  task automatic send_block(input logic [2:0] stream);
    for (int k = 0; k < 64; k++) begin
      sb_valid = 1'b1;
      sb_start = k == 0;
      sb_stream = stream;
      sb_i = 16'(k * 97);
      sb_q = 16'(-k * 61);
      cycles(1);
    end
    sb_valid = 1'b0;
    sb_start = 1'b0;
    sb_stream = '0;
    sb_i = '0;
    sb_q = '0;
  endtask

  // A reset alone, asserted inside a block and followed by a block of its own
  task automatic reset_alone(input bit core);
    fork
      send_block(3'd2);
    join_none
    cycles(100);
    if (core) begin
      rst_n = 1'b0;
      cycles(ALONE_EDGES);
      rst_n = 1'b1;
    end else begin
      s_axi_aresetn = 1'b0;
      cycles(ALONE_EDGES);
      s_axi_aresetn = 1'b1;
    end
    cycles(10);
    send_block(3'd6);
    cycles(RUN_EDGES - 64);
  endtask

  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          waited;

  initial begin
    void'($value$plusargs("id=%h", id_value));

    // Both resets from time zero, so edge 1 is a and A
    core_check_from = 1 + 2 + MARGIN;
    axi_check_from = 1 + 2 + MARGIN;
    cycles(RESET_EDGES);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    // Traffic after both resets
    cycles(20);
    send_block(3'd5);
    cycles(RUN_EDGES - 84);

    // Each reset alone
    reset_alone(1'b1);
    reset_alone(1'b0);

    // ID read, offered at an s_axi_aclk edge
    if (edge_count % 2 == 1) begin
      cycles(1);
    end
    s_axi_araddr = 12'h000;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge s_axi_aclk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < 20);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < 40) begin
      @(negedge clk);
      waited++;
    end
    read_data = s_axi_rdata;
    read_response = s_axi_rresp;
    cycles(10);

    if (waited >= 40) begin
      expect_true(15, "ID read got no response", 1'b0);
    end else begin
      expect_true(15, $sformatf("ID read returned %h, response %b", read_data, read_response),
                  read_data === id_value && read_response === 2'b00);
    end

    if (failures == 0) begin
      $display("four_state_reset: outputs known from edge %0d to %0d", core_check_from, edge_count);
      $display("four_state_reset: PASS");
      $finish;
    end
    $display("four_state_reset: FAIL %s (%0d failed checks)", first_failure, failures);
    $fatal(1);
  end

  initial begin
    #(3000.0);
    $display("four_state_reset: FAIL time-out at edge %0d", edge_count);
    $fatal(1);
  end

endmodule

// Four-state stand-in for the kit's clock gate cell in simulation
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule
