// Shifts a random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 16384;  // longest chain the history can hold
  localparam int MARGIN = 64;    // bits compared beyond the longest chain

  // PORTS
  logic        clk = 1'b0;
  logic        s_axi_aclk;
  logic        rst_n = 1'b1;
  logic        s_axi_aresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  mykonos_sfb dut (
    .clk(clk),
    .s_axi_aclk(s_axi_aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sb_valid(sb_valid),
    .sb_start(sb_start),
    .sb_stream(sb_stream),
    .sb_i(sb_i),
    .sb_q(sb_q),
    .td_valid(td_valid),
    .td_start(td_start),
    .td_stream(td_stream),
    .td_i(td_i),
    .td_q(td_q),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // SHIFT CLOCK
  // Both domains shift at 100 MHz from one source, as in the shift mode
  always #5 clk = !clk;
  assign s_axi_aclk = clk;

  // CHAIN TABLE
  logic [31:0] table_words [2*CHAINS];
  int length [CHAINS];
  logic invert [CHAINS];
  logic [DEPTH-1:0] history [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  int cycles;
  int seed = 1;
  int failures = 0;
  string table_file;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      table_words[i] = 'x;
    end
    $readmemh(table_file, table_words);
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = table_words[2*i];
      invert[i] = table_words[2*i+1][0];
      if ($isunknown(table_words[2*i]) || length[i] < 1 || length[i] + MARGIN > DEPTH) begin
        $display("SCAN SHIFT FAIL: chain %0d has no usable length in %s", i, table_file);
        $finish;
      end
      if (length[i] + MARGIN > cycles) begin
        cycles = length[i] + MARGIN;
      end
      compared[i] = 0;
      errors[i] = 0;
      first_error[i] = 0;
    end

    // Shift
    // The bit that leaves each chain on the last shift is chosen to give scan_out = 1, so
    // that the test_mode check below sees every output fall.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        history[i][t] = t == cycles - length[i] ? !invert[i] : $random(seed);
        scan_in[i] = history[i][t];
      end
      @(posedge clk);
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        if (t + 1 >= length[i]) begin
          expected = history[i][t + 1 - length[i]] ^ invert[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            if (errors[i] == 0) begin
              first_error[i] = t + 1;
            end
            errors[i]++;
          end
        end
      end
    end

    // Results
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] == 0) begin
        $display("chain %2d length %5d inverting %0d: %0d bits compared, pass", i, length[i], invert[i], compared[i]);
      end else begin
        $display("chain %2d length %5d inverting %0d: %0d of %0d bits wrong, first after shift %0d, FAIL",
                 i, length[i], invert[i], errors[i], compared[i], first_error[i]);
        failures++;
      end
    end

    // Outputs held low outside test mode
    test_mode = 1'b0;
    #1;
    if (scan_out !== 16'h0000) begin
      $display("scan_out is %h with test_mode low after %h, FAIL", scan_out, 16'hffff);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
