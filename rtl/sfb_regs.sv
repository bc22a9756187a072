// AXI4-Lite register block holding the settings and the coefficient window.
module sfb_regs (
  input  logic              s_axi_aclk,
  input  logic              s_axi_aresetn,   // pin, ahead of the synchroniser
  input  logic              axi_rst,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,

  // Core status
  input  logic              core_in_reset,
  input  logic              set_in_use,
  input  logic              err_missing,
  input  logic              err_start,
  output logic [1:0]        err_clear,       // bit 0 missing, bit 1 start

  // Active settings
  output logic              set_select,
  output logic [2:0]        idft_shift,
  output logic [3:0]        group_en,
  output logic [3:0][5:0]   group_first,
  output logic [3:0][5:0]   group_last,
  output logic [3:0][15:0]  inner_self,
  output logic [3:0][15:0]  inner_nb,
  output logic [3:0][15:0]  outer_self,
  output logic [3:0][15:0]  outer_nb,

  // Coefficient port
  output logic              coef_request,
  output logic              coef_write,
  output logic [6:0]        coef_address,
  output logic [63:0]       coef_write_data,
  input  logic              coef_done,
  input  logic              coef_error,
  input  logic [63:0]       coef_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5346_4201;

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    COEF_START,
    COEF_WAIT,
    RESPONSE
  } state_t;

  state_t      state;
  logic        is_write;
  logic        awready_reg;
  logic        arready_reg;
  logic        bvalid_reg;
  logic        rvalid_reg;
  logic        response_error;

  // ACCEPT ARBITRATION
  logic write_offered;
  logic read_offered;

  assign write_offered = s_axi_awvalid && s_axi_wvalid;
  assign read_offered = s_axi_arvalid && !write_offered;

  // The synchronised reset arrives two edges after the pin falls. The pin therefore forces the
  // handshake outputs low at once and resets the control state at the first edge that samples it,
  // so that no response is held and no request is performed once the master is in reset. The
  // control state stays in reset until the synchronised reset ends.
  logic control_reset;

  assign control_reset = axi_rst || !s_axi_aresetn;

  assign s_axi_awready = awready_reg && s_axi_aresetn;
  assign s_axi_wready = awready_reg && s_axi_aresetn;
  assign s_axi_arready = arready_reg && s_axi_aresetn;
  assign s_axi_bvalid = bvalid_reg && s_axi_aresetn;
  assign s_axi_rvalid = rvalid_reg && s_axi_aresetn;
  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

  // TRANSACTION CAPTURE
  logic        capture_clk;
  logic [11:2] address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  sfb_clock_gate capture_gate (
    .clk       (s_axi_aclk),
    .enable    (state == ACCEPT),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    address <= is_write ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
  end

  // ADDRESS DECODE
  logic       settings_space;
  logic       coef_space;
  logic [3:0] word;
  logic       full_strobe;
  logic       coef_set;
  logic       coef_high;
  logic       set_blocked;

  assign settings_space = address[11:6] == 6'd0;
  assign coef_space = address[11:10] == 2'b10;
  assign word = address[5:2];
  assign full_strobe = write_strobe == 4'hF;
  assign coef_set = address[9];
  assign coef_high = address[2];
  assign set_blocked = coef_set == set_select || coef_set == set_in_use;

  logic settings_write;
  logic low_write;
  logic low_refused;
  logic coef_access;

  assign settings_write = state == EXECUTE && is_write && settings_space;
  assign low_write = state == EXECUTE && is_write && coef_space && !coef_high;
  assign low_refused = !full_strobe || set_blocked;
  assign coef_access = coef_space && (!is_write || (coef_high && full_strobe));

  // CONTROL
  always_ff @(posedge s_axi_aclk) begin
    if (control_reset) begin
      state <= IDLE;
      is_write <= 1'b0;
      awready_reg <= 1'b0;
      arready_reg <= 1'b0;
      bvalid_reg <= 1'b0;
      rvalid_reg <= 1'b0;
      response_error <= 1'b0;
      coef_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_offered || read_offered) begin
            state <= ACCEPT;
            is_write <= write_offered;
            awready_reg <= write_offered;
            arready_reg <= read_offered;
          end
        end

        ACCEPT: begin
          state <= EXECUTE;
          awready_reg <= 1'b0;
          arready_reg <= 1'b0;
        end

        EXECUTE: begin
          if (coef_access) begin
            state <= COEF_START;
          end else begin
            state <= RESPONSE;
            bvalid_reg <= is_write;
            rvalid_reg <= !is_write;
            response_error <= coef_space && is_write && (coef_high || low_refused);
          end
        end

        // Wait for the acknowledge of the previous access to fall before a new request.
        COEF_START: begin
          if (core_in_reset) begin
            state <= RESPONSE;
            bvalid_reg <= is_write;
            rvalid_reg <= !is_write;
            response_error <= 1'b1;
          end else if (!coef_done && !coef_error) begin
            state <= COEF_WAIT;
            coef_request <= 1'b1;
          end
        end

        // A done flag survives a core reset, so it wins over the reset seen in the same cycle.
        COEF_WAIT: begin
          if (coef_done || coef_error || core_in_reset) begin
            state <= RESPONSE;
            coef_request <= 1'b0;
            bvalid_reg <= is_write;
            rvalid_reg <= !is_write;
            response_error <= !coef_done;
          end
        end

        RESPONSE: begin
          if ((bvalid_reg && s_axi_bready) || (rvalid_reg && s_axi_rready)) begin
            state <= IDLE;
            bvalid_reg <= 1'b0;
            rvalid_reg <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COEFFICIENT REQUEST
  logic        low_clk;
  logic [31:0] low_buffer;

  sfb_clock_gate low_gate (
    .clk       (s_axi_aclk),
    .enable    ((low_write && !low_refused) || axi_rst),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (axi_rst) begin
      low_buffer <= '0;
    end else begin
      low_buffer <= write_data;
    end
  end

  assign coef_write = is_write;
  assign coef_address = address[9:3];
  assign coef_write_data = {write_data, low_buffer};

  // ERROR CLEAR
  // One aclk cycle gives the core the two-cycle level that it samples.
  always_ff @(posedge s_axi_aclk) begin
    if (axi_rst) begin
      err_clear <= 2'b00;
    end else if (settings_write && word == 4'd2 && write_strobe[1]) begin
      err_clear <= write_data[9:8];
    end else begin
      err_clear <= 2'b00;
    end
  end

  // SHADOW SETTINGS
  logic [2:0]        shift_shadow;
  logic              set_select_shadow;
  logic [3:0]        group_en_shadow;
  logic [3:0][5:0]   group_first_shadow;
  logic [3:0][5:0]   group_last_shadow;
  logic [3:0][15:0]  inner_self_shadow;
  logic [3:0][15:0]  inner_nb_shadow;
  logic [3:0][15:0]  outer_self_shadow;
  logic [3:0][15:0]  outer_nb_shadow;

  logic commit;
  logic select_write;
  logic shift_write;

  assign commit = settings_write && word == 4'd1 && write_strobe[0] && write_data[0];
  assign select_write = settings_write && word == 4'd1 && write_strobe[1];
  assign shift_write = settings_write && word == 4'd3 && write_strobe[0];

  logic select_clk;
  logic shift_clk;

  sfb_clock_gate select_gate (
    .clk       (s_axi_aclk),
    .enable    (select_write || axi_rst),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (axi_rst) begin
      set_select_shadow <= 1'b0;
    end else begin
      set_select_shadow <= write_data[8];
    end
  end

  assign set_select = set_select_shadow;

  sfb_clock_gate shift_gate (
    .clk       (s_axi_aclk),
    .enable    (shift_write || axi_rst),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (axi_rst) begin
      shift_shadow <= '0;
    end else begin
      shift_shadow <= write_data[2:0];
    end
  end

  // Groups at words 4 to 7, weights at words 8 to 15 (inner even, outer odd)
  for (genvar g = 0; g < 4; g++) begin : groups
    logic       group_write;
    logic       inner_write;
    logic       outer_write;
    logic       enable_clk;
    logic       first_clk;
    logic       last_clk;
    logic       enable_bit;
    logic [5:0] first;
    logic [5:0] last;

    assign group_write = settings_write && word == 4'(4 + g);
    assign inner_write = settings_write && word == 4'(8 + 2 * g);
    assign outer_write = settings_write && word == 4'(9 + 2 * g);

    sfb_clock_gate enable_gate (
      .clk       (s_axi_aclk),
      .enable    ((group_write && write_strobe[0]) || axi_rst),
      .scan_en   (scan_en),
      .gated_clk (enable_clk)
    );

    sfb_clock_gate first_gate (
      .clk       (s_axi_aclk),
      .enable    ((group_write && write_strobe[1]) || axi_rst),
      .scan_en   (scan_en),
      .gated_clk (first_clk)
    );

    sfb_clock_gate last_gate (
      .clk       (s_axi_aclk),
      .enable    ((group_write && write_strobe[2]) || axi_rst),
      .scan_en   (scan_en),
      .gated_clk (last_clk)
    );

    always_ff @(posedge enable_clk) begin
      if (axi_rst) begin
        enable_bit <= 1'b0;
      end else begin
        enable_bit <= write_data[0];
      end
    end

    always_ff @(posedge first_clk) begin
      if (axi_rst) begin
        first <= '0;
      end else begin
        first <= write_data[13:8];
      end
    end

    always_ff @(posedge last_clk) begin
      if (axi_rst) begin
        last <= '0;
      end else begin
        last <= write_data[21:16];
      end
    end

    assign group_en_shadow[g] = enable_bit;
    assign group_first_shadow[g] = first;
    assign group_last_shadow[g] = last;

    // Byte lanes 0 and 1 hold the self weight, 2 and 3 the neighbour weight
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
      logic       inner_clk;
      logic       outer_clk;
      logic [7:0] inner_byte;
      logic [7:0] outer_byte;

      sfb_clock_gate inner_gate (
        .clk       (s_axi_aclk),
        .enable    ((inner_write && write_strobe[lane]) || axi_rst),
        .scan_en   (scan_en),
        .gated_clk (inner_clk)
      );

      sfb_clock_gate outer_gate (
        .clk       (s_axi_aclk),
        .enable    ((outer_write && write_strobe[lane]) || axi_rst),
        .scan_en   (scan_en),
        .gated_clk (outer_clk)
      );

      always_ff @(posedge inner_clk) begin
        if (axi_rst) begin
          inner_byte <= '0;
        end else begin
          inner_byte <= write_data[8 * lane +: 8];
        end
      end

      always_ff @(posedge outer_clk) begin
        if (axi_rst) begin
          outer_byte <= '0;
        end else begin
          outer_byte <= write_data[8 * lane +: 8];
        end
      end
    end

    assign inner_self_shadow[g] = {lanes[1].inner_byte, lanes[0].inner_byte};
    assign inner_nb_shadow[g] = {lanes[3].inner_byte, lanes[2].inner_byte};
    assign outer_self_shadow[g] = {lanes[1].outer_byte, lanes[0].outer_byte};
    assign outer_nb_shadow[g] = {lanes[3].outer_byte, lanes[2].outer_byte};
  end

  // ACTIVE SETTINGS
  logic active_clk;

  sfb_clock_gate active_gate (
    .clk       (s_axi_aclk),
    .enable    (commit || axi_rst),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (axi_rst) begin
      idft_shift <= '0;
      group_en <= '0;
      group_first <= '0;
      group_last <= '0;
      inner_self <= '0;
      inner_nb <= '0;
      outer_self <= '0;
      outer_nb <= '0;
    end else begin
      idft_shift <= shift_shadow;
      group_en <= group_en_shadow;
      group_first <= group_first_shadow;
      group_last <= group_last_shadow;
      inner_self <= inner_self_shadow;
      inner_nb <= inner_nb_shadow;
      outer_self <= outer_self_shadow;
      outer_nb <= outer_nb_shadow;
    end
  end

  // READ DATA
  logic [31:0] settings_value;
  logic [1:0]  weight_group;

  assign weight_group = word[2:1];

  always_comb begin
    settings_value = '0;
    case (word)
      4'd0: settings_value = ID_VALUE;
      4'd1: settings_value[8] = set_select_shadow;
      4'd2: settings_value = {22'd0, err_start, err_missing, 6'd0, core_in_reset, set_in_use};
      4'd3: settings_value[2:0] = shift_shadow;
      4'd4,
      4'd5,
      4'd6,
      4'd7: settings_value = {10'd0, group_last_shadow[word[1:0]], 2'd0, group_first_shadow[word[1:0]], 7'd0, group_en_shadow[word[1:0]]};
      default: begin
        if (word[0]) begin
          settings_value = {outer_nb_shadow[weight_group], outer_self_shadow[weight_group]};
        end else begin
          settings_value = {inner_nb_shadow[weight_group], inner_self_shadow[weight_group]};
        end
      end
    endcase
  end

  logic read_load;
  logic read_clk;

  assign read_load = !is_write && ((state == EXECUTE && !coef_access) || (state == COEF_WAIT && (coef_done || coef_error || core_in_reset)) || (state == COEF_START && core_in_reset));

  sfb_clock_gate read_gate (
    .clk       (s_axi_aclk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // A refused or abandoned coefficient read returns zero
  always_ff @(posedge read_clk) begin
    if (state == EXECUTE) begin
      s_axi_rdata <= settings_space ? settings_value : '0;
    end else if (state == COEF_WAIT && coef_done) begin
      s_axi_rdata <= coef_high ? coef_read_data[63:32] : coef_read_data[31:0];
    end else begin
      s_axi_rdata <= '0;
    end
  end

endmodule
