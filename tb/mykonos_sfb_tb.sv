// Self-checking top-level testbench of the synthesis filter bank.
module mykonos_sfb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sfb_tb_pkg::*;

  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int LONG_AGO = -32'h3FFF_FFFF;
  localparam int SETTINGS_MARGIN = 8;       // core cycles from a write response to its use at the ingress
  localparam int AXI_RESET_MARGIN = 16;     // core cycles from an AXI reset edge to its effect in the core
  localparam int CORE_RESET_QUIET = 24;     // core cycles after rst_n rises in which a coefficient access may fail
  localparam int AXI_TIMEOUT = 3000;        // aclk cycles
  localparam int MAX_CANDIDATES = 32;
  localparam int MAX_ERRORS = 25;

  // PORTS
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic sb_valid = 1'b0;
  logic sb_start = 1'b0;
  logic [2:0] sb_stream = '0;
  logic [15:0] sb_i = '0;
  logic [15:0] sb_q = '0;
  logic td_valid;
  logic td_start;
  logic [2:0] td_stream;
  logic [15:0] td_i;
  logic [15:0] td_q;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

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

  // RUN STATE
  string test_name = "";
  real period_ns = 0.8138;
  int cycle = 0;
  int watchdog_limit = 250000;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // CLOCKS
  // Both clocks come from one loop, so that each s_axi_aclk rising edge falls in the time step of a clk rising
  // edge and no ordering between the domains is left to the simulator.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // MODEL STATE
  settings_t shadow;
  settings_version settings_log [$];
  select_version select_log [$];
  coefficient_version coefficient_log_0 [$];
  coefficient_version coefficient_log_1 [$];
  bit word_known [2][SUBBANDS];
  int selected_set = 0;
  logic [31:0] low_buffer = '0;
  bit low_buffer_known = 0;
  stream_history history [STREAMS];
  int settings_chosen = 0;
  int select_chosen = 0;
  block_record expected [$];
  int accepted_blocks = 0;

  function automatic void zero_settings(output settings_t registers);
    foreach (registers[i])
      registers[i] = '0;
  endfunction

  function automatic int coefficient_count(int set);
    return set == 0 ? coefficient_log_0.size() : coefficient_log_1.size();
  endfunction

  function automatic coefficient_version coefficient_at(int set, int index);
    return set == 0 ? coefficient_log_0[index] : coefficient_log_1[index];
  endfunction

  function automatic coefficient_version coefficient_latest(int set);
    return coefficient_at(set, coefficient_count(set) - 1);
  endfunction

  function automatic void model_power_up();
    settings_version settings_first = new;
    select_version select_first = new;
    zero_settings(shadow);
    settings_log.delete();
    select_log.delete();
    coefficient_log_0.delete();
    coefficient_log_1.delete();
    settings_first.registers = shadow;
    settings_first.low = LONG_AGO;
    settings_first.high = LONG_AGO;
    settings_log.push_back(settings_first);
    select_first.set = 0;
    select_first.low = LONG_AGO;
    select_first.high = LONG_AGO;
    select_log.push_back(select_first);
    for (int set = 0; set < 2; set++) begin
      coefficient_version unknown = new;
      foreach (unknown.taps[n])
        unknown.taps[n] = 0;
      unknown.low = LONG_AGO;
      unknown.high = LONG_AGO;
      if (set == 0)
        coefficient_log_0.push_back(unknown);
      else
        coefficient_log_1.push_back(unknown);
      for (int p = 0; p < SUBBANDS; p++)
        word_known[set][p] = 0;
    end
    selected_set = 0;
    low_buffer_known = 0;
    settings_chosen = 0;
    select_chosen = 0;
    for (int st = 0; st < STREAMS; st++)
      history[st] = new;
  endfunction

  function automatic void model_axi_reset(int label);
    settings_version settings_next = new;
    select_version select_next = new;
    zero_settings(shadow);
    settings_next.registers = shadow;
    settings_next.low = label;
    settings_next.high = label + AXI_RESET_MARGIN;
    settings_log.push_back(settings_next);
    select_next.set = 0;
    select_next.low = label - LATENCY_LIMIT;
    select_next.high = label + AXI_RESET_MARGIN;
    select_log.push_back(select_next);
    selected_set = 0;
    low_buffer_known = 0;
  endfunction

  // INPUT MONITOR
  logic [7:0] core_reset_seen = '0;         // rst_n at the last clk edges, bit 0 newest
  logic [7:0] axi_reset_seen = '0;          // s_axi_aresetn at the last aclk edges
  bit block_open = 0;
  block_record open_record;
  int core_reset_assert_label = LONG_AGO;
  int core_reset_release_label = LONG_AGO;
  bit axi_reset_active = 0;
  int axi_reset_assert_label = LONG_AGO;
  int axi_reset_release_label = LONG_AGO;
  int pending_clear [STREAMS];              // 0 none, 1 set, 2 possibly set
  int zero_from_label = NEVER;
  int zero_until_label = NEVER;
  int last_missing_label = LONG_AGO;
  block_record current;

  function automatic void core_reset_event(int label);
    core_reset_assert_label = label;
    if (block_open)
      open_record.doomed = 1;
    block_open = 0;
    foreach (expected[i])
      expected[i].doomed = 1;
    if (current != null)
      current.doomed = 1;
    for (int st = 0; st < STREAMS; st++)
      history[st] = new;
  endfunction

  function automatic void choose_clear(block_record record, int label);
    int st = record.stream;
    int first = axi_reset_assert_label;
    int last = axi_reset_active ? NEVER : axi_reset_release_label;
    record.clear_allowed[0] = 0;
    record.clear_allowed[1] = 0;
    if (label >= first && label <= first + AXI_RESET_MARGIN) begin
      record.clear_allowed[0] = 1;
      record.clear_allowed[1] = 1;
      pending_clear[st] = 1;
    end else if (label > first + AXI_RESET_MARGIN && label < last) begin
      record.clear_allowed[1] = 1;
      pending_clear[st] = 1;
    end else if (label >= last && label <= last + AXI_RESET_MARGIN) begin
      record.clear_allowed[1] = 1;
      if (pending_clear[st] != 1)
        record.clear_allowed[0] = 1;
      pending_clear[st] = 2;
    end else begin
      record.clear_allowed[0] = pending_clear[st] != 1;
      record.clear_allowed[1] = pending_clear[st] != 0;
      pending_clear[st] = 0;
    end
  endfunction

  always @(posedge clk) begin
    int label;
    cycle = cycle + 1;
    label = cycle;
    if (cycle >= watchdog_limit) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
      $finish;
    end

    // resets as the design samples them
    core_reset_seen = {core_reset_seen[6:0], rst_n};
    if (!core_reset_seen[0] && core_reset_seen[1])
      core_reset_event(label);
    if (core_reset_seen[0] && !core_reset_seen[1]) begin
      core_reset_release_label = label;
      while (expected.size() > 0 && expected[0].doomed)
        void'(expected.pop_front());
    end
    if (label % 2 == 1) begin
      axi_reset_seen = {axi_reset_seen[6:0], s_axi_aresetn};
      if (!s_axi_aresetn && !axi_reset_active) begin
        axi_reset_active = 1;
        axi_reset_assert_label = label;
        for (int st = 0; st < STREAMS; st++)
          pending_clear[st] = 1;
        model_axi_reset(label);
      end else if (s_axi_aresetn && axi_reset_active) begin
        axi_reset_active = 0;
        axi_reset_release_label = label;
      end
    end

    // block framing
    if (!core_reset_seen[2]) begin
      block_open = 0;
    end else if (block_open) begin
      int k;
      k = open_record.taken;
      if (sb_valid) begin
        open_record.in_i[k] = int'($signed(sb_i));
        open_record.in_q[k] = int'($signed(sb_q));
      end else begin
        open_record.in_i[k] = 0;
        open_record.in_q[k] = 0;
        last_missing_label = label;
      end
      open_record.taken++;
      if (open_record.taken == SUBBANDS)
        block_open = 0;
    end else if (sb_valid && sb_start && core_reset_seen[1] && core_reset_seen[0]) begin
      block_record record;
      record = new;
      record.number = accepted_blocks++;
      record.stream = int'(sb_stream);
      record.start_label = label;
      record.taken = 1;
      record.doomed = 0;
      record.in_i[0] = int'($signed(sb_i));
      record.in_q[0] = int'($signed(sb_q));
      record.expect_zero = label >= zero_from_label && label < zero_until_label;
      choose_clear(record, label);
      expected.push_back(record);
      open_record = record;
      block_open = 1;
    end
  end

  // CANDIDATE CONFIGURATIONS
  // A block whose start lies near a settings change may use either side of it, so every possible
  // configuration is computed and the output must match one of them entirely.
  int candidate_count = 0;
  int candidate_settings [MAX_CANDIDATES];
  int candidate_select [MAX_CANDIDATES];
  int candidate_clear [MAX_CANDIDATES];
  bit candidate_alive [MAX_CANDIDATES];
  block_t candidate_y_i [MAX_CANDIDATES];
  block_t candidate_y_q [MAX_CANDIDATES];
  block_t candidate_v_i [MAX_CANDIDATES];
  block_t candidate_v_q [MAX_CANDIDATES];
  bit candidate_overflow_noted = 0;
  int settings_race_old = 0;
  int settings_race_new = 0;
  int select_race_old = 0;
  int select_race_new = 0;
  int ambiguous_blocks = 0;

  function automatic void prepare_candidates(block_record record, int out_label);
    int start = record.start_label;
    candidate_count = 0;
    for (int s = settings_chosen; s < settings_log.size(); s++) begin
      block_t v_i;
      block_t v_q;
      if (settings_log[s].low > start)
        continue;
      if (s + 1 < settings_log.size() && settings_log[s + 1].high <= start)
        continue;
      front_end(settings_log[s].registers, record.in_i, record.in_q, v_i, v_q);
      for (int j = select_chosen; j < select_log.size(); j++) begin
        int set = select_log[j].set;
        if (select_log[j].low > start)
          continue;
        if (j + 1 < select_log.size() && select_log[j + 1].high <= start)
          continue;
        for (int k = 0; k < coefficient_count(set); k++) begin
          coefficient_version version = coefficient_at(set, k);
          if (k > 0 && version.low > out_label)
            continue;
          if (k + 1 < coefficient_count(set) && coefficient_at(set, k + 1).high < start)
            continue;
          for (int c = 0; c < 2; c++) begin
            if (!record.clear_allowed[c])
              continue;
            if (candidate_count == MAX_CANDIDATES) begin
              if (!candidate_overflow_noted)
                $display("note: more than %0d candidate configurations for one block", MAX_CANDIDATES);
              candidate_overflow_noted = 1;
              continue;
            end
            history[record.stream].filter(version.taps, v_i, v_q, c[0],
                                          candidate_y_i[candidate_count], candidate_y_q[candidate_count]);
            candidate_v_i[candidate_count] = v_i;
            candidate_v_q[candidate_count] = v_q;
            candidate_settings[candidate_count] = s;
            candidate_select[candidate_count] = j;
            candidate_clear[candidate_count] = c;
            candidate_alive[candidate_count] = 1;
            candidate_count++;
          end
        end
      end
    end
    if (candidate_count == 0)
      fail($sformatf("no configuration fits block %0d of stream %0d started at %0d", record.number, record.stream,
                     start));
  endfunction

  function automatic void resolve(block_record record);
    int chosen = -1;
    int settings_low = NEVER;
    int settings_high = -1;
    int select_low = NEVER;
    int select_high = -1;
    int alive_settings = -1;
    bit several = 0;
    for (int c = 0; c < candidate_count; c++) begin
      if (candidate_settings[c] < settings_low)
        settings_low = candidate_settings[c];
      if (candidate_settings[c] > settings_high)
        settings_high = candidate_settings[c];
      if (candidate_select[c] < select_low)
        select_low = candidate_select[c];
      if (candidate_select[c] > select_high)
        select_high = candidate_select[c];
      if (candidate_alive[c]) begin
        if (chosen < 0)
          chosen = c;
        if (alive_settings >= 0 && alive_settings != candidate_settings[c])
          several = 1;
        alive_settings = candidate_settings[c];
      end
    end
    if (chosen < 0)
      chosen = 0;
    if (candidate_count == 0)
      return;
    if (several)
      ambiguous_blocks++;
    if (settings_high > settings_low) begin
      if (candidate_settings[chosen] == settings_low)
        settings_race_old++;
      else
        settings_race_new++;
    end
    if (select_high > select_low) begin
      if (candidate_select[chosen] == select_low)
        select_race_old++;
      else
        select_race_new++;
    end
    settings_chosen = candidate_settings[chosen];
    select_chosen = candidate_select[chosen];
    history[record.stream].push(candidate_v_i[chosen], candidate_v_q[chosen], candidate_clear[chosen][0]);
  endfunction

  // OUTPUT MONITOR
  bit output_armed = 0;
  bit history_lost = 0;
  int current_count = 0;
  bit current_failed = 0;
  int latency_first = -1;
  int latency_low = NEVER;
  int latency_high = -1;
  int output_blocks = 0;
  int output_samples = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  bit scan_noted = 0;

  // replayed case
  bit case_active = 0;
  int case_output_count = 0;
  int case_output_index = 0;
  logic [35:0] case_output [262144];
  bit case_mismatch_noted = 0;

  // full-rate section
  int full_rate_blocks = 0;
  int full_rate_first = -1;
  int full_rate_last = -1;
  int full_rate_samples = 0;

  // section at 80% load
  real load_start_ns = -1.0;
  real load_end_ns = -1.0;

  function automatic void compare_sample(int label);
    int seen_i = int'($signed(td_i));
    int seen_q = int'($signed(td_q));
    int k = current_count;
    int reference = -1;
    bit any = 0;
    if (td_stream !== 3'(current.stream))
      fail($sformatf("block %0d: td_stream %0d at sample %0d, expected %0d", current.number, td_stream, k,
                     current.stream));
    if (current.expect_zero && (seen_i != 0 || seen_q != 0) && !current_failed) begin
      fail($sformatf("stream %0d block %0d started at %0d after the AXI reset: sample %0d is %0d,%0d, expected 0",
                     current.stream, current.number, current.start_label, k, seen_i, seen_q));
      current_failed = 1;
    end
    if (history_lost)
      return;
    for (int c = 0; c < candidate_count; c++) begin
      if (!candidate_alive[c])
        continue;
      if (reference < 0)
        reference = c;
      if (candidate_y_i[c][k] != seen_i || candidate_y_q[c][k] != seen_q)
        candidate_alive[c] = 0;
      else
        any = 1;
    end
    if (!any && reference >= 0 && !current_failed) begin
      fail($sformatf("stream %0d block %0d (start %0d, output %0d) sample %0d: expected %0d,%0d, seen %0d,%0d",
                     current.stream, current.number, current.start_label, label - k, k,
                     candidate_y_i[reference][k], candidate_y_q[reference][k], seen_i, seen_q));
      current_failed = 1;
    end
  endfunction

  int zero_blocks = 0;

  function automatic void finish_block();
    if (current.expect_zero && !current_failed)
      zero_blocks++;
    if (!current.doomed && !history_lost)
      resolve(current);
    current = null;
    current_count = 0;
  endfunction

  always @(negedge clk) begin
    int label;
    label = cycle + 1;
    if (output_armed) begin
      if (scan_out !== '0 && !scan_noted) begin
        fail($sformatf("scan_out is %h in functional mode", scan_out));
        scan_noted = 1;
      end

      if (td_valid !== 1'b1) begin
        if (td_valid !== 1'b0 || td_start !== 1'b0 || td_stream !== '0 || td_i !== '0 || td_q !== '0)
          fail($sformatf("idle output not zero: valid %b start %b stream %h i %h q %h", td_valid, td_start, td_stream,
                         td_i, td_q));
        if (current != null) begin
          if (!current.doomed)
            fail($sformatf("output block %0d of stream %0d stopped after %0d samples", current.number,
                           current.stream, current_count));
          current = null;
          current_count = 0;
        end
      end else begin
        if (!core_reset_seen[2] && !core_reset_seen[3] && !core_reset_seen[4])
          fail("td_valid high while the core is in reset");

        if (td_start) begin
          if (current != null) begin
            if (!current.doomed)
              fail($sformatf("output block %0d of stream %0d cut short after %0d samples", current.number,
                             current.stream, current_count));
            current = null;
          end
          if (expected.size() == 0) begin
            fail($sformatf("unexpected output block on stream %0d", td_stream));
          end else begin
            int latency;
            current = expected.pop_front();
            current_count = 0;
            current_failed = 0;
            history_lost = current.doomed && label > core_reset_assert_label;
            if (current.taken != SUBBANDS && !current.doomed)
              fail($sformatf("output of block %0d began before its input ended", current.number));
            if (!history_lost)
              prepare_candidates(current, label);
            latency = label - current.start_label;
            if (latency_first < 0)
              latency_first = latency;
            if (latency > latency_high)
              latency_high = latency;
            if (latency < latency_low)
              latency_low = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("block %0d latency %0d cycles, limit %0d", current.number, latency, LATENCY_LIMIT));
            else if (latency != latency_first)
              fail($sformatf("block %0d latency %0d cycles, earlier blocks %0d", current.number, latency,
                             latency_first));
            if (full_rate_blocks > 0 && current.number == full_rate_base)
              full_rate_first = label;
          end
        end else if (current == null) begin
          fail("td_valid without td_start outside a block");
        end

        if (current != null) begin
          compare_sample(label);
          if (td_i == 16'h7FFF || td_q == 16'h7FFF)
            saturated_high++;
          if (td_i == 16'h8000 || td_q == 16'h8000)
            saturated_low++;
          output_samples++;
          if (full_rate_blocks > 0 && full_rate_first >= 0 && full_rate_last < 0)
            full_rate_samples++;
          current_count++;
          if (current_count == SUBBANDS) begin
            output_blocks++;
            if (full_rate_blocks > 0 && current.number == full_rate_base + full_rate_blocks - 1
                && full_rate_first >= 0)
              full_rate_last = label;
            finish_block();
          end
        end

        // replayed case
        if (case_active) begin
          logic [35:0] seen;
          seen = {td_start, td_stream, td_i, td_q};
          if (case_output_index >= case_output_count) begin
            if (!case_mismatch_noted)
              fail("more output samples than the case file holds");
            case_mismatch_noted = 1;
          end else if (seen !== case_output[case_output_index + 1]) begin
            fail($sformatf("case output word %0d: expected %h, seen %h", case_output_index,
                           case_output[case_output_index + 1], seen));
          end
          case_output_index++;
        end
      end
    end
  end

  // AXI MASTER
  bit axi_armed = 0;
  bit axi_abort = 0;
  bit write_busy = 0;
  bit read_busy = 0;

  task automatic aclk_high_point();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b1);
  endtask

  task automatic aclk_low_point();
    do
      @(negedge clk);
    while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_drop();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // AXI reset rule: a slave drives BVALID and RVALID low while ARESETn is low, from the moment it falls.
  // Checked at the clk edge, after the pins that the bench drives at the falling edge have settled.
  always @(posedge clk) begin
    if (axi_armed && s_axi_aresetn === 1'b0 && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      fail($sformatf("bvalid %b rvalid %b while s_axi_aresetn is low", s_axi_bvalid, s_axi_rvalid));
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response, output int present_label, output int response_label);
    bit address_done = 0;
    bit data_done = 0;
    int waited = 0;
    response = RESP_ABANDONED;
    response_label = NEVER;
    aclk_high_point();
    present_label = cycle + 2;
    if (axi_abort)
      return;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random_word());
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    write_busy = 1;
    forever begin
      bit address_handshake;
      bit data_handshake;
      bit response_handshake;
      aclk_low_point();
      if (axi_abort) begin
        write_busy = 0;
        return;
      end
      address_handshake = s_axi_awvalid && s_axi_awready === 1'b1;
      data_handshake = s_axi_wvalid && s_axi_wready === 1'b1;
      response_handshake = s_axi_bvalid === 1'b1;
      if (response_handshake && !(address_done && data_done)) begin
        fail($sformatf("bvalid before the write to %h was accepted", address));
        response_handshake = 0;
      end
      if (response_handshake) begin
        response = int'(s_axi_bresp);
        response_label = cycle + 1;
      end
      aclk_high_point();
      if (axi_abort) begin
        write_busy = 0;
        return;
      end
      if (address_handshake) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_handshake) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (response_handshake) begin
        s_axi_bready = 1'b0;
        write_busy = 0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h got no response", address));
        axi_drop();
        write_busy = 0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output int response,
                          output int present_label, output int response_label);
    bit address_done = 0;
    int waited = 0;
    response = RESP_ABANDONED;
    response_label = NEVER;
    data = '0;
    aclk_high_point();
    present_label = cycle + 2;
    if (axi_abort)
      return;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_word());
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    read_busy = 1;
    forever begin
      bit address_handshake;
      bit data_handshake;
      aclk_low_point();
      if (axi_abort) begin
        read_busy = 0;
        return;
      end
      address_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
      data_handshake = s_axi_rvalid === 1'b1;
      if (data_handshake && !address_done) begin
        fail($sformatf("rvalid before the read of %h was accepted", address));
        data_handshake = 0;
      end
      if (data_handshake) begin
        response = int'(s_axi_rresp);
        data = s_axi_rdata;
        response_label = cycle + 1;
      end
      aclk_high_point();
      if (axi_abort) begin
        read_busy = 0;
        return;
      end
      if (address_handshake) begin
        address_done = 1;
        s_axi_arvalid = 1'b0;
      end
      if (data_handshake) begin
        s_axi_rready = 1'b0;
        read_busy = 0;
        return;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h got no response", address));
        axi_drop();
        read_busy = 0;
        return;
      end
    end
  endtask

  // port rules checked just before each aclk edge
  always @(negedge clk) begin
    if (axi_armed && s_axi_aclk === 1'b0) begin
      if (!axi_reset_seen[2]) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
            || s_axi_rvalid !== 1'b0)
          fail($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end else begin
        if (s_axi_bvalid === 1'b1 && !write_busy)
          fail("bvalid without a write in progress");
        if (s_axi_rvalid === 1'b1 && !read_busy)
          fail("rvalid without a read in progress");
        if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx || s_axi_arready === 1'bx)
          fail("unknown AXI handshake signal");
      end
    end
  end

  // REGISTER MODEL
  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_EITHER = 1;
  localparam int EXPECT_SLVERR = 2;
  bit coefficient_either = 0;               // set by tests that race a coefficient access against a reset

  function automatic bit set_possibly_in_use(int set);
    block_record records [$];
    records = expected;
    if (current != null)
      records.push_back(current);
    foreach (records[r]) begin
      int start = records[r].start_label;
      for (int j = select_chosen; j < select_log.size(); j++) begin
        if (select_log[j].set != set || select_log[j].low > start)
          continue;
        if (j + 1 < select_log.size() && select_log[j + 1].high <= start)
          continue;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit core_reset_near();
    return rst_n !== 1'b1 || !core_reset_seen[0] || cycle < core_reset_release_label + CORE_RESET_QUIET;
  endfunction

  function automatic int predict_write(logic [11:0] address, logic [3:0] strobe);
    int set = int'(address[9]);
    if (!is_coefficient(address))
      return EXPECT_OKAY;
    if (strobe != 4'hF || set == selected_set)
      return EXPECT_SLVERR;
    if (coefficient_either || core_reset_near() || set_possibly_in_use(set))
      return EXPECT_EITHER;
    return EXPECT_OKAY;
  endfunction

  function automatic bit traffic_in_flight();
    if (current != null)
      return 1;
    return expected.size() > 0 || block_open;
  endfunction

  function automatic void store_word(int set, int p, logic [31:0] low, logic [31:0] high, bit known,
                                     int present_label, int response_label);
    coefficient_version version;
    if (traffic_in_flight()) begin
      coefficient_version previous = coefficient_latest(set);
      version = new;
      version.taps = previous.taps;
      version.low = present_label;
      version.high = response_label;
      if (set == 0)
        coefficient_log_0.push_back(version);
      else
        coefficient_log_1.push_back(version);
    end else begin
      version = coefficient_latest(set);
    end
    version.taps[p] = int'($signed(low[15:0]));
    version.taps[p + 64] = int'($signed(low[31:16]));
    version.taps[p + 128] = int'($signed(high[15:0]));
    version.taps[p + 192] = int'($signed(high[31:16]));
    word_known[set][p] = known;
  endfunction

  function automatic logic [31:0] byte_merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8 * b +: 8] = data[8 * b +: 8];
    return result;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int response,
                                      int present_label, int response_label);
    if (response != RESP_OKAY)
      return;
    if (is_setting(address)) begin
      shadow[address[5:2]] = byte_merge(shadow[address[5:2]], data, strobe) & field_mask(address);
    end else if (address == ADDR_CTRL) begin
      if (strobe[1] && int'(data[8]) != selected_set) begin
        select_version version = new;
        version.set = int'(data[8]);
        version.low = present_label - LATENCY_LIMIT;
        version.high = response_label + SETTINGS_MARGIN;
        select_log.push_back(version);
        selected_set = int'(data[8]);
      end
      if (strobe[0] && data[0]) begin
        settings_version version = new;
        version.registers = shadow;
        version.low = present_label;
        version.high = response_label + SETTINGS_MARGIN;
        settings_log.push_back(version);
      end
    end else if (is_coefficient(address)) begin
      int set = int'(address[9]);
      int p = int'(address[8:3]);
      if (!address[2]) begin
        low_buffer = data;
        low_buffer_known = 1;
      end else begin
        store_word(set, p, low_buffer, data, low_buffer_known, present_label, response_label);
      end
    end
  endfunction

  function automatic string response_name(int response);
    case (response)
      RESP_OKAY: return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_ABANDONED: return "none";
      default: return $sformatf("%0d", response);
    endcase
  endfunction

  int last_present_label = 0;
  int last_response_label = 0;

  task automatic agent_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output int response);
    int expectation = predict_write(address, strobe);
    int present_label;
    int response_label;
    axi_write(address, data, strobe, response, present_label, response_label);
    last_present_label = present_label;
    last_response_label = response_label;
    if (response == RESP_ABANDONED)
      return;
    if (expectation == EXPECT_OKAY && predict_write(address, strobe) != EXPECT_OKAY)
      expectation = EXPECT_EITHER;
    if (expectation == EXPECT_OKAY && response != RESP_OKAY)
      fail($sformatf("write %h to %h (strobe %h): response %s, expected OKAY", data, address, strobe,
                     response_name(response)));
    if (expectation == EXPECT_SLVERR && response != RESP_SLVERR)
      fail($sformatf("write %h to %h (strobe %h): response %s, expected SLVERR", data, address, strobe,
                     response_name(response)));
    if (response != RESP_OKAY && response != RESP_SLVERR)
      fail($sformatf("write to %h: response %0d", address, response));
    apply_write(address, data, strobe, response, present_label, response_label);
  endtask

  function automatic bit expected_read(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask = '1;
    if (address == ADDR_ID) begin
      value = ID_VALUE;
    end else if (address == ADDR_CTRL) begin
      value = 32'(selected_set) << 8;
      mask = 32'h0000_0101;
    end else if (address == ADDR_STATUS) begin
      return 0;
    end else if (is_setting(address)) begin
      value = shadow[address[5:2]];
      mask = field_mask(address);
    end else if (is_coefficient(address)) begin
      int set = int'(address[9]);
      int p = int'(address[8:3]);
      coefficient_version version = coefficient_latest(set);
      if (!word_known[set][p])
        return 0;
      if (address[2])
        value = {16'(version.taps[p + 192]), 16'(version.taps[p + 128])};
      else
        value = {16'(version.taps[p + 64]), 16'(version.taps[p])};
    end
    return 1;
  endfunction

  task automatic agent_read(input logic [11:0] address, output logic [31:0] data, output int response);
    logic [31:0] value;
    logic [31:0] mask;
    bit known;
    bit may_fail = is_coefficient(address) && (coefficient_either || core_reset_near());
    int present_label;
    int response_label;
    axi_read(address, data, response, present_label, response_label);
    last_present_label = present_label;
    last_response_label = response_label;
    if (response == RESP_ABANDONED)
      return;
    known = expected_read(address, value, mask);
    if (response != RESP_OKAY && !(may_fail && response == RESP_SLVERR)) begin
      fail($sformatf("read of %h: response %s", address, response_name(response)));
    end else if (response == RESP_OKAY && known && (data & mask) !== (value & mask)) begin
      fail($sformatf("read of %h: %h, expected %h (mask %h)", address, data, value, mask));
    end
  endtask

  // One process carries out every register access, so that the access code is built once.
  bit agent_lock = 0;
  int agent_kind = 0;                       // 1 write, 2 read, 3 raw write
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  logic [3:0] agent_strobe;
  int agent_response;
  bit agent_done = 0;

  initial begin
    forever begin
      wait (agent_kind != 0);
      case (agent_kind)
        1: agent_write(agent_address, agent_data, agent_strobe, agent_response);
        2: agent_read(agent_address, agent_data, agent_response);
        default: begin
          int present_label;
          int response_label;
          axi_write(agent_address, agent_data, agent_strobe, agent_response, present_label, response_label);
          last_present_label = present_label;
          last_response_label = response_label;
        end
      endcase
      agent_kind = 0;
      agent_done = 1;
    end
  end

  task automatic axi_call(input int kind, input logic [11:0] address, inout logic [31:0] data,
                          input logic [3:0] strobe, output int response);
    while (agent_lock)
      @(negedge clk);
    agent_lock = 1;
    agent_address = address;
    agent_data = data;
    agent_strobe = strobe;
    agent_done = 0;
    agent_kind = kind;
    wait (agent_done);
    data = agent_data;
    response = agent_response;
    agent_lock = 0;
  endtask

  task automatic write_checked(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output int response);
    logic [31:0] value = data;
    axi_call(1, address, value, strobe, response);
  endtask

  task automatic write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output int response);
    logic [31:0] value = data;
    axi_call(3, address, value, strobe, response);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int response;
    write_checked(address, data, 4'hF, response);
    if (response != RESP_OKAY)
      fail($sformatf("write %h to %h: response %s", data, address, response_name(response)));
  endtask

  task automatic read_checked(input logic [11:0] address, output logic [31:0] data, output int response);
    logic [31:0] value = '0;
    axi_call(2, address, value, 4'h0, response);
    data = value;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int response;
    read_checked(address, data, response);
  endtask

  // ID, CTRL and the settings, skipping STATUS
  task automatic check_registers();
    logic [31:0] data;
    for (int index = 0; index < 16; index++)
      if (index != 2)
        read_register(12'(4 * index), data);
  endtask

  task automatic check_status(input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, data, value, mask));
  endtask

  // CONFIGURATION
  task automatic load_set(input int set, input taps_t taps);
    for (int n = 0; n < 2 * SUBBANDS; n++) begin
      int p = n / 2;
      int high = n % 2;
      write_register(coefficient_address(set, p, high), {16'(taps[p + 64 + 128 * high]), 16'(taps[p + 128 * high])});
    end
  endtask

  task automatic select_set(input int set);
    write_register(ADDR_CTRL, 32'(set) << 8);
  endtask

  task automatic commit();
    write_register(ADDR_CTRL, (32'(selected_set) << 8) | 32'h1);
  endtask

  task automatic write_settings(input settings_t registers);
    for (int index = 3; index < 16; index++)
      write_register(12'(4 * index), registers[index]);
  endtask

  task automatic configure(input settings_t registers);
    write_settings(registers);
    commit();
  endtask

  function automatic void random_settings(output settings_t registers);
    int groups;
    zero_settings(registers);
    groups = random_range(1, GROUPS);
    registers[3] = 32'(random_range(1, 4));
    for (int g = 0; g < groups; g++) begin
      int first;
      int last;
      first = random_range(0, 62);
      last = first + random_range(0, 40);
      if (last > 63)
        last = 63;
      registers[4 + g] = group_word(random_range(0, 7) != 0, first, last);
      registers[8 + 2 * g] = weight_word(random_range(8192, 24576), random_range(-8192, 8191));
      registers[9 + 2 * g] = weight_word(random_range(-8192, 8191), random_range(-12000, 12000));
    end
  endfunction

  // STIMULUS
  task automatic drive(input bit valid, input bit start, input int stream, input int value_i, input int value_q);
    @(negedge clk);
    sb_valid = valid;
    sb_start = start;
    sb_stream = 3'(stream);
    sb_i = 16'(value_i);
    sb_q = 16'(value_q);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles)
      drive(0, 0, 0, 0, 0);
  endtask

  task automatic wait_label(input int label);
    while (cycle + 1 < label)
      @(negedge clk);
  endtask

  task automatic send_block(input int stream, input int amplitude);
    for (int k = 0; k < SUBBANDS; k++)
      drive(1, k == 0, stream, random_sample(amplitude), random_sample(amplitude));
  endtask

  task automatic send_values(input int stream, input block_t values_i, input block_t values_q);
    for (int k = 0; k < SUBBANDS; k++)
      drive(1, k == 0, stream, values_i[k], values_q[k]);
  endtask

  task automatic send_faulty_block(input int stream, input int amplitude, input logic [63:0] missing,
                                   input logic [63:0] inner_start);
    for (int k = 0; k < SUBBANDS; k++) begin
      if (k > 0 && missing[k])
        drive(0, inner_start[k], random_range(0, 7), random_sample(amplitude), random_sample(amplitude));
      else
        drive(1, k == 0 || inner_start[k], k == 0 ? stream : random_range(0, 7), random_sample(amplitude),
              random_sample(amplitude));
    end
  endtask

  task automatic send_impulse(input int stream, input int subband, input int value_i, input int value_q);
    block_t values_i;
    block_t values_q;
    foreach (values_i[k]) begin
      values_i[k] = 0;
      values_q[k] = 0;
    end
    values_i[subband] = value_i;
    values_q[subband] = value_q;
    send_values(stream, values_i, values_q);
  endtask

  task automatic drain();
    int waited = 0;
    idle(1);
    while (traffic_in_flight() && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (traffic_in_flight())
      fail($sformatf("%0d blocks never appeared at the output", expected.size()));
    idle(4);
  endtask

  // RESETS
  task automatic power_up();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (8)
      @(negedge clk);
    output_armed = 1;
    axi_armed = 1;
    repeat (12)
      @(negedge clk);
    model_power_up();
    aclk_high_point();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8)
      @(negedge clk);
  endtask

  // rst_n is released at the negedge before the one that returns, so a start driven next is the first accepted one
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic axi_reset_assert();
    aclk_high_point();
    axi_abort = 1;
    axi_drop();
    s_axi_aresetn = 1'b0;
  endtask

  task automatic axi_reset_release();
    aclk_high_point();
    s_axi_aresetn = 1'b1;
    axi_abort = 0;
  endtask

  // CASE FILES
  logic [43:0] case_config [4096];
  logic [36:0] case_input [262144];

  function automatic bit file_exists(string name);
    int handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // $finish ends the run at the end of the time step, so callers stop on their own as well
  function automatic bit require_file(input string name);
    if (file_exists(name))
      return 1;
    $display("BENCH FAIL %s: case file %s is missing", test_name, name);
    $finish;
    return 0;
  endfunction

  // CASE REPLAY
  // Both domains are reset first, because a case configures the block from its reset state.
  int full_rate_base = 0;

  task automatic replay_case(input string name, input bit measure);
    string base = {"tests/cases/", name};
    int config_count;
    int input_count;
    int first_start = -1;
    int previous_start = -1;
    bit open = 0;
    int taken = 0;
    bit streams_seen [STREAMS];
    int streams_count = 0;

    if (!require_file({base, ".cfg.hex"}) || !require_file({base, ".in.hex"}) || !require_file({base, ".out.hex"}))
      return;
    $readmemh({base, ".cfg.hex"}, case_config);
    $readmemh({base, ".in.hex"}, case_input);
    $readmemh({base, ".out.hex"}, case_output);
    config_count = int'(case_config[0]);
    input_count = int'(case_input[0]);
    case_output_count = int'(case_output[0]);
    if (config_count > 4095 || input_count > 262143 || case_output_count > 262143 || input_count <= 0
        || case_output_count <= 0) begin
      $display("BENCH FAIL %s: case %s sizes out of range (%0d, %0d, %0d)", test_name, name, config_count,
               input_count, case_output_count);
      $finish;
      return;
    end
    $display("note: case %s, %0d writes, %0d input cycles, %0d output samples", name, config_count, input_count,
             case_output_count);

    // full-rate section: the first run of blocks that follow each other without a gap
    foreach (streams_seen[st])
      streams_seen[st] = 0;
    full_rate_blocks = 0;
    for (int n = 1; n <= input_count; n++) begin
      logic [36:0] word;
      word = case_input[n];
      if (open) begin
        taken++;
        if (taken == SUBBANDS)
          open = 0;
      end else if (word[36] && word[35]) begin
        open = 1;
        taken = 1;
        if (first_start < 0 || (n == previous_start + SUBBANDS
                                && previous_start == first_start + SUBBANDS * (full_rate_blocks - 1))) begin
          if (first_start < 0)
            first_start = n;
          full_rate_blocks++;
          if (!streams_seen[word[34:32]])
            streams_count++;
          streams_seen[word[34:32]] = 1;
        end
        previous_start = n;
      end
    end
    if (measure && (full_rate_blocks < STREAMS || streams_count < STREAMS))
      fail($sformatf("case %s has no full-rate section on all streams (%0d blocks, %0d streams)", name,
                     full_rate_blocks, streams_count));
    if (!measure)
      full_rate_blocks = 0;

    drain();
    power_up();
    for (int n = 1; n <= config_count; n++)
      write_register(case_config[n][43:32], case_config[n][31:0]);
    idle(32);

    full_rate_base = accepted_blocks;
    full_rate_first = -1;
    full_rate_last = -1;
    full_rate_samples = 0;
    case_output_index = 0;
    case_mismatch_noted = 0;
    case_active = 1;
    load_start_ns = -1.0;
    for (int n = 1; n <= input_count; n++) begin
      logic [36:0] word;
      word = case_input[n];
      drive(word[36], word[35], int'(word[34:32]), int'($signed(word[31:16])), int'($signed(word[15:0])));
      if (measure && n > 1 && !word[36] && load_start_ns < 0.0)
        load_start_ns = $realtime + LATENCY_LIMIT * period_ns;
    end
    load_end_ns = $realtime;
    drain();
    case_active = 0;
    if (case_output_index != case_output_count)
      fail($sformatf("case %s: %0d output samples, the case file holds %0d", name, case_output_index,
                     case_output_count));
  endtask

  // WORKLOAD
  task automatic run_workload();
    real samples_per_cycle;
    replay_case("workload", 1);
    if (case_output_count <= 0)
      return;
    if (full_rate_first < 0 || full_rate_last < full_rate_first) begin
      fail("full-rate section never finished at the output");
    end else begin
      samples_per_cycle = real'(full_rate_samples) / real'(full_rate_last - full_rate_first + 1);
      $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
    end

    // The 80% section begins at the first idle input cycle. Its window for power starts once the
    // pipeline holds none of the full-rate blocks and ends with the last input cycle.
    if (load_start_ns < 0.0 || load_end_ns <= load_start_ns) begin
      fail("workload has no section at 80% load");
    end else begin
      $display("FIGURE load80_start_ns %0.1f", load_start_ns);
      $display("FIGURE load80_end_ns %0.1f", load_end_ns);
    end
  endtask

  // EDGE SHARPENING
  int impulses [$];

  // groups of each case, and the subbands that get an impulse
  function automatic string sharpen_groups(input int number, output logic [31:0] groups [GROUPS]);
    foreach (groups[g])
      groups[g] = '0;
    case (number)
      0: begin
        groups[0] = group_word(1, 4, 27);
        groups[1] = group_word(1, 30, 59);
        impulses = '{15, 40, 4, 27, 30, 59, 3, 28, 29, 60, 14, 16};
        return "two groups 4-27 and 30-59";
      end
      1: begin
        groups[0] = group_word(1, 10, 20);
        impulses = '{15, 10, 20, 9, 21, 8, 22};
        return "one group 10-20";
      end
      2: begin
        groups[0] = group_word(1, 10, 20);
        groups[1] = group_word(1, 21, 30);
        groups[2] = group_word(1, 31, 40);
        impulses = '{20, 21, 30, 31, 9, 41, 25};
        return "touching groups";
      end
      3: begin
        groups[0] = group_word(1, 0, 15);
        groups[1] = group_word(1, 48, 63);
        impulses = '{0, 1, 15, 16, 47, 48, 62, 63};
        return "groups at subbands 0 and 63";
      end
      4: begin
        groups[0] = group_word(1, 22, 40);
        groups[1] = group_word(1, 5, 20);
        groups[2] = group_word(1, 42, 50);
        groups[3] = group_word(1, 52, 60);
        impulses = '{21, 20, 22, 41, 51, 40, 42, 50, 52, 4, 61};
        return "single guard subbands";
      end
      5: begin
        groups[0] = group_word(1, 30, 20);
        groups[1] = group_word(1, 10, 30);
        groups[2] = group_word(1, 20, 40);
        groups[3] = group_word(0, 45, 50);
        impulses = '{20, 30, 10, 40, 9, 41, 45, 50, 19, 31};
        return "reversed, overlapping and disabled groups";
      end
      default: begin
        impulses = '{5, 30};
        return "no groups";
      end
    endcase
  endfunction

  task automatic run_sharpen();
    taps_t proto;
    block_t in_i;
    block_t in_q;
    block_t out_i;
    block_t out_q;
    settings_t registers;
    string cases [5] = '{"sharpen_groups", "sharpen_one_group", "sharpen_touching", "sharpen_band_edges",
                         "sharpen_single_guard"};

    // the model itself keeps an interior impulse in place
    zero_settings(registers);
    registers[4] = group_word(1, 4, 27);
    registers[5] = group_word(1, 30, 59);
    registers[8] = weight_word(12000, -3000);
    registers[9] = weight_word(-2500, 5000);
    registers[10] = weight_word(13000, -3500);
    registers[11] = weight_word(-2900, 5900);
    foreach (in_i[k]) begin
      in_i[k] = 0;
      in_q[k] = 0;
    end
    in_i[15] = 20000;
    sharpen(registers, in_i, in_q, out_i, out_q);
    if (out_i[14] != 0 || out_i[16] != 0 || out_i[15] != 20000)
      fail("bench model spreads an interior impulse");

    prototype(proto);
    load_set(1, proto);
    select_set(1);

    // impulses on edges, guards and interiors, then random blocks
    for (int number = 0; number < 7; number++) begin
      logic [31:0] groups [GROUPS];
      string name;
      name = sharpen_groups(number, groups);
      zero_settings(registers);
      registers[3] = 32'd2;
      for (int g = 0; g < GROUPS; g++) begin
        registers[4 + g] = groups[g];
        registers[8 + 2 * g] = weight_word(12000 + 1500 * g, -3000 - 700 * g);
        registers[9 + 2 * g] = weight_word(-2500 - 400 * g, 5000 + 900 * g);
      end
      $display("note: sharpening case %s", name);
      configure(registers);
      idle(SETTINGS_MARGIN + 4);
      foreach (impulses[n]) begin
        send_impulse(n % 2, impulses[n], 20000 - 700 * n, -9000 + 500 * n);
        idle(random_range(0, 3));
      end
      for (int b = 0; b < 4; b++)
        send_block(b % 3, 12000);
      drain();
    end

    // cases written by the reference model
    foreach (cases[n])
      replay_case(cases[n], 0);
  endtask

  // SATURATION
  task automatic send_dc(input int stream, input int value_i, input int value_q);
    send_impulse(stream, 0, value_i, value_q);
  endtask

  task automatic run_saturate();
    taps_t proto;
    taps_t scaled;
    settings_t registers;
    prototype(proto);
    foreach (scaled[n])
      scaled[n] = proto[n] * 3 / 2 > 32767 ? 32767 : proto[n] * 3 / 2;
    load_set(1, scaled);
    select_set(1);
    load_set(0, proto);

    // every subband passes, output shift 0
    zero_settings(registers);
    registers[4] = group_word(1, 0, 63);
    registers[8] = weight_word(16384, 0);
    registers[9] = weight_word(16384, 0);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);

    // sign-matched full-scale blocks, four per stream to fill the history
    for (int b = 0; b < 5; b++) begin
      send_dc(0, 32767, -32768);
      send_dc(1, -32768, 32767);
      send_dc(2, 32767, 32767);
    end
    drain();

    // the unscaled prototype also sums past full scale
    select_set(0);
    idle(SETTINGS_MARGIN + 4);
    for (int b = 0; b < 5; b++) begin
      send_dc(3, 32767, -32768);
      send_dc(4, -32768, -32768);
    end
    drain();

    // saturation in the sharpening and the IDFT
    select_set(1);
    registers[4] = group_word(1, 2, 61);
    registers[8] = weight_word(32767, 32767);
    registers[9] = weight_word(-32768, 32767);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);
    for (int b = 0; b < 8; b++)
      send_block(5 + b % 3, 32768);
    drain();

    if (saturated_high == 0 || saturated_low == 0)
      fail($sformatf("no saturated outputs seen (%0d high, %0d low)", saturated_high, saturated_low));
    else
      $display("note: %0d samples saturated high, %0d low", saturated_high, saturated_low);

    // case written by the reference model
    replay_case("saturate", 0);
  endtask

  // POWER-UP
  task automatic run_powerup();
    taps_t proto;
    settings_t registers;
    check_registers();
    check_status(32'h0, 32'h0303, "after power-up");
    prototype(proto);
    load_set(1, proto);
    select_set(1);
    random_settings(registers);
    registers[4] = group_word(1, 2, 61);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);
    for (int m = 0; m < 4; m++)
      for (int st = 0; st < STREAMS; st++)
        send_block(st, 16000);
    drain();
  endtask

  // CORE RESET
  // offset counts from the aclk edge that is offered the high-half write to the first clk edge that sees rst_n low
  task automatic coefficient_race(input int offset, inout int okay_count, inout int error_count);
    logic [31:0] low_value;
    logic [31:0] high_value;
    int p;
    int set = 1 - selected_set;
    int response;
    int read_response;
    logic [31:0] old_low;
    logic [31:0] old_high;
    logic [31:0] low_data;
    logic [31:0] high_data;
    int base;

    old_low = random_word();
    old_high = random_word();
    low_value = random_word();
    high_value = random_word();
    p = random_range(0, SUBBANDS - 1);
    write_register(coefficient_address(set, p, 0), old_low);
    write_register(coefficient_address(set, p, 1), old_high);
    write_register(coefficient_address(set, p, 0), low_value);
    aclk_high_point();
    base = cycle + 2 + 2 * CORE_RESET_QUIET;
    coefficient_either = 1;
    fork
      begin
        wait_label(base - 2);
        write_checked(coefficient_address(set, p, 1), high_value, 4'hF, response);
      end
      begin
        wait_label(base + offset - 2);
        core_reset(8);
      end
    join
    idle(CORE_RESET_QUIET + 4);
    coefficient_either = 0;

    read_checked(coefficient_address(set, p, 0), low_data, read_response);
    read_checked(coefficient_address(set, p, 1), high_data, read_response);
    if (response == RESP_OKAY) begin
      okay_count++;
      if (low_data != low_value || high_data != high_value)
        fail($sformatf("offset %0d: OKAY, but the word reads %h %h, written %h %h", offset, high_data, low_data,
                       high_value, low_value));
    end else if (response == RESP_SLVERR) begin
      error_count++;
      if (low_data != old_low || high_data != old_high)
        fail($sformatf("offset %0d: SLVERR, but the word changed to %h %h from %h %h", offset, high_data, low_data,
                       old_high, old_low));
    end else begin
      fail($sformatf("offset %0d: high-half write got no response", offset));
    end
  endtask

  task automatic run_core_reset();
    taps_t proto;
    taps_t spare;
    settings_t registers;
    logic [31:0] data;
    int response;
    int okay_count = 0;
    int error_count = 0;

    prototype(proto);
    load_set(1, proto);
    select_set(1);
    random_settings(registers);
    registers[4] = group_word(1, 1, 62);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);

    // traffic, one block with a missing slot
    for (int b = 0; b < 10; b++) begin
      idle(random_range(0, 12));
      send_block(b % STREAMS, 12000);
    end
    send_faulty_block(3, 12000, 64'h0000_0000_0010_0000, '0);
    drain();
    check_status(32'h0000_0101, 32'h0000_0303, "after a missing slot");

    // partial reload of set 0 while traffic runs, then rst_n alone inside a block
    random_taps(20000, spare);
    fork
      begin
        for (int b = 0; b < 12; b++)
          send_block(b % STREAMS, 12000);
      end
      begin
        for (int p = 0; p < 20; p++) begin
          write_register(coefficient_address(0, p, 0), {16'(spare[p + 64]), 16'(spare[p])});
          write_register(coefficient_address(0, p, 1), {16'(spare[p + 192]), 16'(spare[p + 128])});
        end
      end
    join
    fork
      begin
        send_block(6, 12000);
        send_block(7, 12000);
        send_block(0, 12000);
        send_block(1, 12000);
      end
      begin
        repeat (64 + 21)
          @(negedge clk);
        core_reset(40);
      end
      begin
        repeat (64 + 32)
          @(negedge clk);
        check_status(32'h0000_0003, 32'h0000_0303, "during the core reset");
        read_register(ADDR_CTRL, data);
      end
    join
    idle(4);
    check_status(32'h0000_0001, 32'h0000_0303, "after the core reset");

    // first cycle after the core reset ends: a block start and a coefficient read
    fork
      begin
        core_reset(12);
        fork
          send_block(2, 12000);
          read_checked(coefficient_address(1, 7, 1), data, response);
        join
        for (int b = 0; b < 12; b++) begin
          idle(random_range(0, 6));
          send_block(b % STREAMS, 12000);
        end
      end
    join
    drain();
    check_registers();
    check_status(32'h0000_0001, 32'h0000_0303, "after traffic");

    // coefficient write racing rst_n
    for (int offset = -14; offset <= 16; offset++)
      coefficient_race(offset, okay_count, error_count);
    $display("note: coefficient write against rst_n: %0d OKAY, %0d SLVERR", okay_count, error_count);
    if (okay_count == 0 || error_count == 0)
      fail("the rst_n sweep never reached both outcomes");

    // a write waiting for a gap at full load when rst_n arrives
    fork
      begin
        for (int b = 0; b < 10; b++)
          send_block(b % STREAMS, 12000);
      end
      begin
        write_register(coefficient_address(0, 33, 0), 32'h0101_0202);
        write_register(coefficient_address(0, 33, 1), 32'h0303_0404);
        repeat (LATENCY_LIMIT + 20)
          @(negedge clk);
        write_register(coefficient_address(0, 33, 0), 32'h1234_5678);
        fork
          write_checked(coefficient_address(0, 33, 1), 32'h0BAD_F00D, 4'hF, response);
          begin
            repeat (40)
              @(negedge clk);
            core_reset(10);
          end
        join
        if (response != RESP_SLVERR)
          fail($sformatf("write held by full load through a core reset: %s, expected SLVERR",
                         response_name(response)));
      end
    join
    drain();
    read_register(coefficient_address(0, 33, 1), data);
    read_register(coefficient_address(0, 33, 0), data);
  endtask

  // AXI RESET
  // A response that the master holds back when s_axi_aresetn falls
  task automatic axi_reset_held_response(input bit is_write);
    int waited = 0;
    aclk_high_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (is_write) begin
      s_axi_awaddr = ADDR_SHIFT;
      s_axi_wdata = 32'h0000_0005;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      write_busy = 1;
    end else begin
      s_axi_araddr = ADDR_ID;
      s_axi_arvalid = 1'b1;
      read_busy = 1;
    end
    while ((is_write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1 && waited < 100) begin
      aclk_low_point();
      if ((is_write ? s_axi_awready : s_axi_arready) === 1'b1) begin
        aclk_high_point();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      waited++;
    end
    if (waited >= 100)
      fail($sformatf("no %s response to hold back", is_write ? "write" : "read"));
    repeat (3)
      aclk_high_point();
    axi_reset_assert();
    repeat (4)
      aclk_high_point();
    axi_reset_release();
    repeat (4)
      aclk_high_point();
    write_busy = 0;
    read_busy = 0;
  endtask

  // A W1C of STATUS that the slave has sampled, cut by s_axi_aresetn before its handshake edge. The
  // master drives its valids low in reset, so nothing was transferred and ERR_MISSING stays set.
  task automatic axi_reset_before_handshake();
    send_faulty_block(1, 12000, 64'h0000_0000_0000_0100, '0);
    drain();
    check_status(32'h0000_0100, 32'h0000_0100, "before a W1C cut by an AXI reset");
    aclk_high_point();
    s_axi_awaddr = ADDR_STATUS;
    s_axi_wdata = 32'h0000_0100;
    s_axi_wstrb = 4'b0010;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    write_busy = 1;
    axi_reset_assert();
    repeat (4)
      aclk_high_point();
    axi_reset_release();
    repeat (4)
      aclk_high_point();
    write_busy = 0;
    check_status(32'h0000_0100, 32'h0000_0100, "after a W1C whose handshake edge saw the AXI reset");
    write_register(ADDR_STATUS, 32'h0000_0300);
  endtask

  task automatic run_axi_reset();
    taps_t proto;
    taps_t spare;
    settings_t registers;
    logic [31:0] data;
    int response;
    int target_start = -1;
    logic [31:0] old_word;

    prototype(proto);
    random_taps(12000, spare);
    load_set(1, proto);
    select_set(1);
    load_set(0, spare);
    select_set(0);
    random_settings(registers);
    registers[4] = group_word(1, 1, 62);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);
    old_word = {16'(proto[5 + 192]), 16'(proto[5 + 128])};

    // stream 0 on every second block at full load, the AXI reset seen from 10 to 42 cycles after one of its starts
    fork
      begin
        for (int b = 0; b < 24; b++) begin
          if (b == 10)
            target_start = cycle + 2;
          send_block(b % 2 == 0 ? 0 : 1 + (b / 2) % 7, 14000);
        end
      end
      begin
        write_register(coefficient_address(1, 5, 0), 32'h5555_AAAA);
        wait (target_start >= 0);
        zero_from_label = target_start + 10 + AXI_RESET_MARGIN;
        fork
          begin
            write_raw(coefficient_address(1, 5, 1), 32'h7777_1111, 4'hF, response);
            if (response != RESP_ABANDONED)
              fail($sformatf("coefficient write pending at the AXI reset answered %s", response_name(response)));
          end
          begin
            wait_label(target_start + 8);
            axi_reset_assert();
            wait_label(target_start + 41);
            axi_reset_release();
          end
        join

        // an access in the first cycle after the reset ends
        read_register(ADDR_ID, data);
        $display("note: AXI reset seen from %0d to %0d cycles after the stream 0 start", axi_reset_assert_label
                 - target_start, axi_reset_release_label - 2 - target_start);
        check_registers();
        check_status(32'h0, 32'h0303, "after the AXI reset");
      end
    join
    drain();
    read_register(coefficient_address(1, 5, 1), data);
    if (data != old_word)
      fail($sformatf("coefficient word written by an abandoned write: %h, expected %h", data, old_word));

    // second AXI reset alone, then an access and a block start in the first cycle after it ends
    zero_from_label = NEVER;
    axi_reset_assert();
    repeat (6)
      aclk_high_point();
    zero_from_label = axi_reset_assert_label + AXI_RESET_MARGIN;
    axi_reset_release();
    fork
      write_register(group_address(2), group_word(1, 7, 9));
      begin
        // s_axi_aresetn is seen high two cycles on, and axi_rst falls four cycles after that
        repeat (4)
          @(negedge clk);
        for (int b = 0; b < 6; b++)
          send_block(b % 3, 14000);
      end
    join
    drain();
    read_register(ADDR_CTRL, data);

    // reconfigured: data flows again
    zero_until_label = cycle;
    load_set(1, proto);
    select_set(1);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);
    zero_from_label = NEVER;
    for (int b = 0; b < 10; b++)
      send_block(b % STREAMS, 14000);
    drain();
    $display("note: %0d blocks after an AXI reset gave zero output", zero_blocks);
    if (zero_blocks < 12)
      fail($sformatf("only %0d blocks were checked for zero output after an AXI reset", zero_blocks));

    // AXI reset rule with a response held back, and a write cut before its handshake
    axi_reset_held_response(1);
    axi_reset_held_response(0);
    axi_reset_before_handshake();
  endtask

  // FRAMING
  task automatic run_framing();
    taps_t proto;
    settings_t registers;
    int response;
    int pattern [$];
    bit seen_one = 0;

    prototype(proto);
    load_set(1, proto);
    select_set(1);
    random_settings(registers);
    registers[4] = group_word(1, 0, 63);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);
    check_status(32'h1, 32'h0303, "before traffic");

    // missing slots
    send_faulty_block(2, 12000, 64'h8000_0000_0002_0020, '0);
    drain();
    check_status(32'h0101, 32'h0303, "after missing slots");
    write_register(ADDR_STATUS, 32'h0000_0200);
    check_status(32'h0101, 32'h0303, "after clearing ERR_START alone");
    write_checked(ADDR_STATUS, 32'h0000_0100, 4'b0001, response);
    check_status(32'h0101, 32'h0303, "after a clear without its byte strobe");
    write_register(ADDR_STATUS, 32'h0000_0100);
    check_status(32'h0001, 32'h0303, "after clearing ERR_MISSING");

    // starts inside a block
    send_faulty_block(4, 12000, '0, 64'h8000_0002_0000_0002);
    drain();
    check_status(32'h0201, 32'h0303, "after starts inside a block");
    write_register(ADDR_STATUS, 32'h0000_0000);
    check_status(32'h0201, 32'h0303, "after writing zero");
    write_register(ADDR_STATUS, 32'h0000_0200);
    check_status(32'h0001, 32'h0303, "after clearing ERR_START");

    // valid without a block, start without valid
    for (int k = 0; k < 40; k++)
      drive(1, 0, k % 8, random_sample(9000), random_sample(9000));
    drive(0, 1, 3, 100, 100);
    idle(3);
    send_block(1, 12000);
    drive(0, 1, 5, 0, 0);
    for (int k = 0; k < 20; k++)
      drive(1, 0, 5, random_sample(9000), random_sample(9000));
    drain();
    check_status(32'h0001, 32'h0303, "after samples outside blocks");

    // a start without valid inside a block is only a missing slot
    send_faulty_block(5, 12000, 64'h0000_0000_0010_0000, 64'h0000_0000_0010_0000);
    drain();
    check_status(32'h0101, 32'h0303, "after a start without valid inside a block");
    write_register(ADDR_STATUS, 32'h0000_0100);

    // both faults in one block, back to back with clean blocks
    send_block(0, 12000);
    send_faulty_block(7, 12000, 64'h0000_0001_0000_0000, 64'h0000_0000_0000_0400);
    send_block(7, 12000);
    drain();
    check_status(32'h0301, 32'h0303, "after both faults");
    write_register(ADDR_STATUS, 32'h0000_0300);
    check_status(32'h0001, 32'h0303, "after clearing both");

    // a missing slot racing the clear, from a clear well after the slot to one well before it
    for (int lead = -16; lead <= 24; lead++) begin
      logic [31:0] data;
      int start;
      int clear_present = 0;
      int clear_response = 0;
      aclk_high_point();
      start = cycle + 2;
      fork
        send_faulty_block(6, 12000, 64'(1) << 40, '0);
        begin
          wait_label(start + 40 - lead - 2);
          write_register(ADDR_STATUS, 32'h0000_0100);
          clear_present = last_present_label;
          clear_response = last_response_label;
        end
      join
      drain();
      read_register(ADDR_STATUS, data);
      pattern.push_back(int'(data[8]));
      if (last_missing_label < clear_present && data[8])
        fail($sformatf("missing slot at %0d, clear presented at %0d: flag still set", last_missing_label,
                       clear_present));
      if (last_missing_label > clear_response + SETTINGS_MARGIN && !data[8])
        fail($sformatf("missing slot at %0d, clear answered at %0d: flag lost", last_missing_label, clear_response));
      if (data[8] && !seen_one)
        $display("note: flag first kept with the slot %0d cycles after the clear was presented",
                 last_missing_label - clear_present);
      if (data[8])
        seen_one = 1;
      else if (seen_one)
        fail($sformatf("slot %0d cycles after the clear lost the flag, a slot nearer the clear kept it",
                       last_missing_label - clear_present));
      write_register(ADDR_STATUS, 32'h0000_0100);
    end
    if (pattern[0] != 0 || pattern[pattern.size() - 1] != 1)
      fail($sformatf("clear sweep did not cross the event (first %0d, last %0d)", pattern[0],
                     pattern[pattern.size() - 1]));
    check_status(32'h0001, 32'h0303, "after the clear sweep");

    // the error flags belong to the core, so an AXI reset alone keeps them
    send_faulty_block(3, 12000, 64'h0000_0000_0000_0100, 64'h0000_0000_0000_1000);
    drain();
    check_status(32'h0301, 32'h0303, "before an AXI reset alone");
    axi_reset_assert();
    repeat (6)
      aclk_high_point();
    axi_reset_release();
    check_status(32'h0300, 32'h0302, "after an AXI reset alone");
  endtask

  // COMMIT RACE
  // Only the shift and one group change between configurations, to keep each step short.
  task automatic new_shadow();
    settings_t registers;
    random_settings(registers);
    write_register(ADDR_SHIFT, registers[3]);
    write_register(group_address(0), group_word(1, random_range(0, 20), random_range(30, 63)));
  endtask

  task automatic race_step(input int kind, input int blocks, input int offset);
    int second_start;
    aclk_high_point();
    second_start = cycle + 2 + SUBBANDS;
    fork
      begin
        for (int b = 0; b < blocks; b++)
          send_block(random_range(0, 7), 12000);
      end
      begin
        wait_label(second_start + offset - 2);
        case (kind)
          0: commit();
          1: select_set(1 - selected_set);
          default: write_register(ADDR_CTRL, (32'(1 - selected_set) << 8) | 32'h1);
        endcase
      end
    join
  endtask

  task automatic run_commit_race();
    taps_t proto;
    taps_t spare;
    settings_t registers;
    int response;
    int refused = 0;
    int accepted = 0;
    logic [31:0] data;

    prototype(proto);
    random_taps(14000, spare);
    load_set(1, proto);
    select_set(1);
    load_set(0, spare);
    random_settings(registers);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);

    // commit at every cycle offset around a block start at the input
    for (int n = 0; n < 50; n++) begin
      new_shadow();
      idle(n % 2);
      race_step(0, 3, n / 2 - 12);
    end

    // set change at every cycle offset of a block, so that some block boundary at the PPN is crossed at each
    for (int n = 0; n < 64; n++) begin
      idle(n % 2);
      race_step(1, 5, n - n % 2);
    end

    // both in one write
    for (int n = 0; n < 40; n++) begin
      new_shadow();
      idle(n % 2);
      race_step(2, 5, 2 * (n / 2) - 12);
    end
    drain();
    $display("note: settings race %0d old, %0d new; set race %0d old, %0d new; %0d blocks fit both", settings_race_old,
             settings_race_new, select_race_old, select_race_new, ambiguous_blocks);
    if (settings_race_old == 0 || settings_race_new == 0 || select_race_old == 0 || select_race_new == 0)
      fail("the commit sweep never reached both outcomes");

    // writes to the selected set
    for (int half = 0; half < 2; half++) begin
      write_checked(coefficient_address(selected_set, 9, half), 32'hDEAD_BEEF, 4'hF, response);
      if (response != RESP_SLVERR)
        fail($sformatf("write to the selected set answered %s", response_name(response)));
    end
    read_register(coefficient_address(selected_set, 9, 0), data);
    read_register(coefficient_address(selected_set, 9, 1), data);

    // writes to the set still in use just after the selection changes
    for (int n = 0; n < 32; n++) begin
      int old_set = selected_set;
      int p = n + 16;
      fork
        begin
          for (int b = 0; b < 3; b++)
            send_block(random_range(0, 7), 12000);
        end
        begin
          repeat (SUBBANDS + 2 * n)
            @(negedge clk);
          select_set(1 - old_set);
          write_checked(coefficient_address(old_set, p, 0), random_word(), 4'hF, response);
          if (response == RESP_SLVERR)
            refused++;
          else
            accepted++;
          write_checked(coefficient_address(old_set, p, 1), random_word(), 4'hF, response);
        end
      join
      drain();
      read_register(coefficient_address(old_set, p, 0), data);
      read_register(coefficient_address(old_set, p, 1), data);
    end
    $display("note: low-half writes to the set leaving use: %0d SLVERR, %0d OKAY", refused, accepted);
    if (refused == 0)
      fail("no write to the set still in use was refused");
  endtask

  // COEFFICIENT ACCESS
  task automatic run_coef_load();
    taps_t first_set;
    taps_t second_set;
    settings_t registers;
    logic [31:0] data;
    int response;

    random_taps(32768, first_set);
    random_taps(32768, second_set);
    load_set(1, first_set);
    select_set(1);
    load_set(0, second_set);
    for (int set = 0; set < 2; set++)
      for (int p = 0; p < SUBBANDS; p++) begin
        read_register(coefficient_address(set, p, 0), data);
        read_register(coefficient_address(set, p, 1), data);
      end
    random_settings(registers);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);

    // at full load a read, then a write, waits for the gap
    for (int phase = 0; phase < 2; phase++) begin
      int gap_label = NEVER;
      int done_label = NEVER;
      fork
        begin
          for (int b = 0; b < 10; b++)
            send_block(b % STREAMS, 12000);
          gap_label = cycle + 2;
          idle(1);
        end
        begin
          repeat (LATENCY_LIMIT + 16)
            @(negedge clk);
          if (phase == 0) begin
            read_register(coefficient_address(0, 44, 1), data);
          end else begin
            write_register(coefficient_address(0, 44, 0), 32'hCAFE_0001);
            write_register(coefficient_address(0, 44, 1), 32'hCAFE_0002);
          end
          done_label = last_response_label;
        end
      join
      drain();
      if (done_label < gap_label)
        fail($sformatf("coefficient access answered at %0d, inside the full-load run that ended at %0d", done_label,
                       gap_label));
      else if (done_label > gap_label + 2 * LATENCY_LIMIT)
        fail($sformatf("coefficient access answered at %0d, long after the gap at %0d", done_label, gap_label));
      else
        $display("note: coefficient %s at full load answered %0d cycles after the input gap began",
                 phase == 0 ? string'("read") : string'("write"), done_label - gap_label);
    end
    read_register(coefficient_address(0, 44, 0), data);
    read_register(coefficient_address(0, 44, 1), data);

    // a write and a read arriving together
    begin
      logic [31:0] words [2];
      logic [11:0] addresses [2];
      words[0] = 32'h1357_9BDF;
      words[1] = 32'h0246_8ACE;
      addresses[0] = group_address(1);
      addresses[1] = coefficient_address(0, 50, 1);
      write_register(coefficient_address(0, 50, 0), 32'h1111_2222);
      for (int n = 0; n < 2; n++) begin
        int write_response;
        int read_response;
        int write_done = NEVER;
        int read_accepted = NEVER;
        int read_done = NEVER;
        int waited = 0;
        logic [31:0] read_data = '0;
        aclk_high_point();
        s_axi_awaddr = addresses[n];
        s_axi_wdata = words[n];
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_araddr = addresses[n];
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        write_busy = 1;
        read_busy = 1;
        while ((write_done == NEVER || read_done == NEVER) && waited < AXI_TIMEOUT) begin
          bit address_handshake;
          bit data_handshake;
          bit read_handshake;
          bit response_handshake;
          bit read_response_handshake;
          aclk_low_point();
          address_handshake = s_axi_awvalid && s_axi_awready;
          data_handshake = s_axi_wvalid && s_axi_wready;
          read_handshake = s_axi_arvalid && s_axi_arready;
          response_handshake = s_axi_bvalid && write_done == NEVER && !s_axi_awvalid && !s_axi_wvalid;
          read_response_handshake = s_axi_rvalid && read_done == NEVER && !s_axi_arvalid;
          if (read_handshake)
            read_accepted = cycle + 1;
          if (response_handshake) begin
            write_done = cycle + 1;
            write_response = int'(s_axi_bresp);
          end
          if (read_response_handshake) begin
            read_done = cycle + 1;
            read_response = int'(s_axi_rresp);
            read_data = s_axi_rdata;
          end
          aclk_high_point();
          if (address_handshake)
            s_axi_awvalid = 1'b0;
          if (data_handshake)
            s_axi_wvalid = 1'b0;
          if (read_handshake)
            s_axi_arvalid = 1'b0;
          if (response_handshake) begin
            s_axi_bready = 1'b0;
            write_busy = 0;
          end
          if (read_response_handshake) begin
            s_axi_rready = 1'b0;
            read_busy = 0;
          end
          waited++;
        end
        axi_drop();
        write_busy = 0;
        read_busy = 0;
        if (write_done == NEVER || read_done == NEVER) begin
          fail($sformatf("write and read of %h together did not both finish", addresses[n]));
        end else begin
          apply_write(addresses[n], words[n], 4'hF, write_response, write_done, write_done);
          if (write_response != RESP_OKAY || read_response != RESP_OKAY)
            fail($sformatf("write and read of %h together: %s and %s", addresses[n], response_name(write_response),
                           response_name(read_response)));
          if (read_accepted <= write_done)
            fail($sformatf("read of %h accepted at %0d, before the write response at %0d", addresses[n],
                           read_accepted, write_done));
          if ((read_data & field_mask(addresses[n])) != (words[n] & field_mask(addresses[n])))
            fail($sformatf("read together with a write of %h: %h, expected the new value %h", addresses[n],
                           read_data, words[n]));
        end
      end
    end

    // unmapped addresses
    begin
      logic [11:0] unmapped [6] = '{12'h040, 12'h3FC, 12'h7FC, 12'hC00, 12'hE08, 12'hFFC};
      foreach (unmapped[n]) begin
        write_register(unmapped[n], 32'hFFFF_FFFF);
        read_register(unmapped[n], data);
      end
      check_registers();
      for (int set = 0; set < 2; set++) begin
        read_register(coefficient_address(set, 0, 0), data);
        read_register(coefficient_address(set, 1, 0), data);
        read_register(coefficient_address(set, 63, 1), data);
      end
    end

    // byte strobes
    for (int b = 0; b < 16; b++) begin
      write_checked(inner_address(b % GROUPS), random_word(), 4'(b), response);
      write_checked(group_address(b % GROUPS), random_word(), 4'(b), response);
      write_checked(ADDR_SHIFT, random_word(), 4'(b), response);
      write_checked(ADDR_CTRL, 32'(selected_set) << 8 | (b % 2 == 0 ? 32'h0 : 32'hFFFF_FEFE), 4'(b), response);
    end
    check_registers();
    for (int b = 0; b < 15; b++) begin
      write_checked(coefficient_address(0, 3, b % 2), random_word(), 4'(b), response);
      if (response != RESP_SLVERR)
        fail($sformatf("coefficient write with strobe %h answered %s", b, response_name(response)));
    end
    read_register(coefficient_address(0, 3, 0), data);
    read_register(coefficient_address(0, 3, 1), data);
    write_register(coefficient_address(0, 3, 1), 32'h4444_3333);
    read_register(coefficient_address(0, 3, 0), data);
    read_register(coefficient_address(0, 3, 1), data);

    // the ID register ignores writes
    write_checked(ADDR_ID, 32'h0, 4'hF, response);
    read_register(ADDR_ID, data);

    // the loaded sets still filter correctly
    commit();
    idle(SETTINGS_MARGIN + 4);
    for (int b = 0; b < 8; b++)
      send_block(b, 12000);
    drain();
  endtask

  // RANDOM
  task automatic run_random();
    taps_t first_set;
    taps_t second_set;
    settings_t registers;
    int gaps [$];
    bit traffic_done = 0;
    int response;
    logic [31:0] data;

    random_taps(20000, first_set);
    prototype(second_set);
    load_set(1, first_set);
    select_set(1);
    load_set(0, second_set);
    random_settings(registers);
    configure(registers);
    idle(SETTINGS_MARGIN + 4);

    // every gap from 0 to 70 once, then random ones
    for (int g = 0; g <= 70; g++)
      gaps.insert(random_range(0, gaps.size()), g);
    for (int g = 0; g < 80; g++)
      gaps.push_back(random_range(0, 9) < 6 ? random_range(0, 8) : random_range(0, 250));

    fork
      begin
        foreach (gaps[n]) begin
          int stream;
          stream = random_range(0, 7);
          idle(gaps[n]);
          if (random_range(0, 15) == 0)
            send_faulty_block(stream, 16000, random_range(0, 1) != 0 ? 64'(1) << random_range(1, 63) : '0,
                              random_range(0, 1) != 0 ? 64'(1) << random_range(1, 63) : '0);
          else
            send_block(stream, random_range(0, 3) == 0 ? 32768 : random_range(100, 16000));
        end
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          int wait_cycles;
          wait_cycles = random_range(100, 700);
          repeat (wait_cycles) begin
            if (!traffic_done)
              @(negedge clk);
          end
          if (traffic_done)
            break;
          case (random_range(0, 5))
            0, 1: begin
              random_settings(registers);
              configure(registers);
            end
            2: select_set(1 - selected_set);
            3: begin
              int set = 1 - selected_set;
              for (int n = 0; n < 6; n++) begin
                int p;
                p = random_range(0, SUBBANDS - 1);
                write_checked(coefficient_address(set, p, 0), random_word(), 4'hF, response);
                write_checked(coefficient_address(set, p, 1), random_word(), 4'hF, response);
              end
            end
            4: begin
              random_settings(registers);
              write_settings(registers);
              write_register(ADDR_CTRL, (32'(1 - selected_set) << 8) | 32'h1);
            end
            default: check_registers();
          endcase
        end
      end
    join
    drain();
    for (int p = 0; p < SUBBANDS; p += 7) begin
      read_register(coefficient_address(0, p, 0), data);
      read_register(coefficient_address(1, p, 1), data);
    end
  endtask

  // MAIN
  // Each test runs in a process of its own, which keeps every generated function small enough to compile quickly.
  bit test_started = 0;
  bit test_done = 0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "sharpen") begin
      run_sharpen();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturate") begin
      run_saturate();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "powerup") begin
      run_powerup();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "axi_reset") begin
      run_axi_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      run_framing();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "commit_race") begin
      run_commit_race();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "coef_load") begin
      run_coef_load();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      run_random();
      test_done = 1;
    end
  end

  initial begin
    int seed;
    string known [10];
    bit found;
    known = '{"workload", "sharpen", "saturate", "powerup", "core_reset", "axi_reset", "framing", "commit_race",
              "coef_load", "random"};
    found = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_seed(seed);
    else
      random_seed(32'(test_name.len()) * 977);
    foreach (known[n])
      if (known[n] == test_name)
        found = 1;
    if (!found) begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $finish;
    end
    model_power_up();
    for (int st = 0; st < STREAMS; st++)
      pending_clear[st] = 0;
    power_up();

    test_started = 1;
    wait (test_done);

    drain();
    if (output_blocks == 0)
      fail("no output block was checked");
    $display("note: %0d blocks checked, latency %0d to %0d cycles, %0d cycles", output_blocks, latency_low,
             latency_high, cycle);

    // every run reports its latency, so the limits hold over all runs
    if (output_blocks > 0) begin
      $display("FIGURE latency_cycles %0d", latency_high);
      $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
