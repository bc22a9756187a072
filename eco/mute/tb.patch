--- a/tb/mykonos_sfb_tb.sv
+++ b/tb/mykonos_sfb_tb.sv
@@ -140,6 +140,115 @@
   block_record expected [$];
   int accepted_blocks = 0;
 
+  // STREAM MUTING MODEL
+  // The log holds each value of STREAM_MUTE with the edge at which it was written. A block that samples
+  // the register at that same edge still sees the value before it.
+  localparam int MUTE_EDGE = 146;           // edge of a block at which the egress takes its stream's bit
+  localparam int MUTE_SPAN_TAIL = 151;      // sticky muting ends this many edges after an AXI reset
+  int mute_labels [$];
+  logic [7:0] mute_values [$];
+  int span_first [$];                       // sticky spans, by the sampling edge of a block
+  int span_last [$];
+  int span_memory [$];                      // first edge whose bit counts inside the span
+  bit span_memory_pending = 0;
+  int bvalid_label = LONG_AGO;              // edge at which s_axi_bvalid last rose
+  block_record started_at [int];
+
+  function automatic void mute_power_up();
+    mute_labels.delete();
+    mute_values.delete();
+    mute_labels.push_back(LONG_AGO);
+    mute_values.push_back('0);
+    span_first.delete();
+    span_last.delete();
+    span_memory.delete();
+    span_memory_pending = 0;
+  endfunction
+
+  function automatic logic [7:0] mute_sampled(int label);
+    logic [7:0] value = '0;
+    foreach (mute_labels[n])
+      if (mute_labels[n] < label)
+        value = mute_values[n];
+    return value;
+  endfunction
+
+  function automatic logic [7:0] mute_latest();
+    return mute_values[mute_values.size() - 1];
+  endfunction
+
+  function automatic void mute_change(int label, logic [7:0] value);
+    int n = mute_labels.size();
+    while (n > 0 && mute_labels[n - 1] > label)
+      n--;
+    mute_labels.insert(n, label);
+    mute_values.insert(n, value);
+  endfunction
+
+  // bit of one stream as sampled at any edge from first to last
+  function automatic bit mute_ever(int stream, int first, int last);
+    logic [7:0] value = mute_sampled(first);
+    if (value[stream])
+      return 1;
+    foreach (mute_labels[n])
+      if (mute_labels[n] >= first && mute_labels[n] < last && mute_values[n][stream])
+        return 1;
+    return 0;
+  endfunction
+
+  function automatic void mute_decide(block_record record);
+    int sample = record.start_label + MUTE_EDGE;
+    logic [7:0] value = mute_sampled(sample);
+    record.muted = value[record.stream];
+    record.muted_by_span = 0;
+    if (record.muted)
+      return;
+    foreach (span_first[n])
+      if (sample >= span_first[n] && sample <= span_last[n] && span_memory[n] != NEVER
+          && mute_ever(record.stream, span_memory[n], sample)) begin
+        record.muted = 1;
+        record.muted_by_span = 1;
+      end
+  endfunction
+
+  // An AXI reset clears MUTE at A + 4, and a reset that comes while a span is open extends it.
+  function automatic void mute_axi_reset(int label);
+    int last = span_first.size() - 1;
+    mute_change(label + 4, '0);
+    if (last >= 0 && span_last[last] >= label + 4) begin
+      span_last[last] = NEVER;
+    end else begin
+      span_first.push_back(label + 4);
+      span_last.push_back(NEVER);
+      span_memory.push_back(label + 3);
+    end
+  endfunction
+
+  function automatic void mute_axi_release(int label);
+    int last = span_first.size() - 1;
+    if (last >= 0 && span_last[last] == NEVER)
+      span_last[last] = label + MUTE_SPAN_TAIL;
+  endfunction
+
+  // A core reset ends the span at a + 2, or restarts its memory at r + 1 while the AXI domain is in reset.
+  function automatic void mute_core_reset(int label, bit axi_in_reset);
+    int last = span_first.size() - 1;
+    if (last < 0 || label + 2 < span_first[last] || label + 2 > span_last[last])
+      return;
+    if (axi_in_reset) begin
+      span_memory[last] = NEVER;
+      span_memory_pending = 1;
+    end else begin
+      span_last[last] = label + 1;
+    end
+  endfunction
+
+  function automatic void mute_core_release(int label);
+    if (span_memory_pending)
+      span_memory[span_memory.size() - 1] = label + 1;
+    span_memory_pending = 0;
+  endfunction
+
   function automatic void zero_settings(output settings_t registers);
     foreach (registers[i])
       registers[i] = '0;
@@ -192,6 +301,7 @@
     select_chosen = 0;
     for (int st = 0; st < STREAMS; st++)
       history[st] = new;
+    mute_power_up();
   endfunction
 
   function automatic void model_axi_reset(int label);
@@ -208,6 +318,7 @@
     select_log.push_back(select_next);
     selected_set = 0;
     low_buffer_known = 0;
+    mute_axi_reset(label);
   endfunction
 
   // INPUT MONITOR
@@ -228,6 +339,8 @@
 
   function automatic void core_reset_event(int label);
     core_reset_assert_label = label;
+    mute_core_reset(label, label + 2 >= axi_reset_assert_label + 4
+                           && (axi_reset_active || label + 2 <= axi_reset_release_label + 3));
     if (block_open)
       open_record.doomed = 1;
     block_open = 0;
@@ -279,6 +392,7 @@
       core_reset_event(label);
     if (core_reset_seen[0] && !core_reset_seen[1]) begin
       core_reset_release_label = label;
+      mute_core_release(label);
       while (expected.size() > 0 && expected[0].doomed)
         void'(expected.pop_front());
     end
@@ -293,6 +407,7 @@
       end else if (s_axi_aresetn && axi_reset_active) begin
         axi_reset_active = 0;
         axi_reset_release_label = label;
+        mute_axi_release(label);
       end
     end
 
@@ -326,6 +441,7 @@
       record.expect_zero = label >= zero_from_label && label < zero_until_label;
       choose_clear(record, label);
       expected.push_back(record);
+      started_at[label] = record;
       open_record = record;
       block_open = 1;
     end
@@ -485,6 +601,8 @@
     int k = current_count;
     int reference = -1;
     bit any = 0;
+    if (seen_i != 0 || seen_q != 0)
+      current.silent = 0;
     if (td_stream !== 3'(current.stream))
       fail($sformatf("block %0d: td_stream %0d at sample %0d, expected %0d", current.number, td_stream, k,
                      current.stream));
@@ -495,6 +613,14 @@
     end
     if (history_lost)
       return;
+    if (current.muted) begin
+      if (!current.silent && !current_failed) begin
+        fail($sformatf("stream %0d block %0d (start %0d) is muted, but sample %0d is %0d,%0d", current.stream,
+                       current.number, current.start_label, k, seen_i, seen_q));
+        current_failed = 1;
+      end
+      return;
+    end
     for (int c = 0; c < candidate_count; c++) begin
       if (!candidate_alive[c])
         continue;
@@ -514,10 +640,13 @@
   endfunction
 
   int zero_blocks = 0;
+  int muted_blocks = 0;
 
   function automatic void finish_block();
     if (current.expect_zero && !current_failed)
       zero_blocks++;
+    if (current.muted)
+      muted_blocks++;
     if (!current.doomed && !history_lost)
       resolve(current);
     current = null;
@@ -565,8 +694,11 @@
             history_lost = current.doomed && label > core_reset_assert_label;
             if (current.taken != SUBBANDS && !current.doomed)
               fail($sformatf("output of block %0d began before its input ended", current.number));
-            if (!history_lost)
+            current.silent = 1;
+            if (!history_lost) begin
               prepare_candidates(current, label);
+              mute_decide(current);
+            end
             latency = label - current.start_label;
             if (latency_first < 0)
               latency_first = latency;
@@ -794,6 +926,18 @@
     end
   end
 
+  // STREAM_MUTE takes a write at the edge at which its bvalid rises
+  logic bvalid_before = 1'b0;
+
+  always @(negedge clk) begin
+    if (s_axi_bvalid === 1'b1 && bvalid_before !== 1'b1) begin
+      bvalid_label = cycle;
+      if (s_axi_awaddr[11:2] == ADDR_MUTE[11:2] && s_axi_bresp === 2'(RESP_OKAY))
+        mute_change(cycle, s_axi_wstrb[0] ? s_axi_wdata[7:0] : mute_sampled(cycle + 1));
+    end
+    bvalid_before = s_axi_bvalid;
+  end
+
   // REGISTER MODEL
   localparam int EXPECT_OKAY = 0;
   localparam int EXPECT_EITHER = 1;
@@ -949,6 +1093,8 @@
       mask = 32'h0000_0101;
     end else if (address == ADDR_STATUS) begin
       return 0;
+    end else if (address[11:2] == ADDR_MUTE[11:2]) begin
+      value = {24'd0, mute_latest()};
     end else if (is_setting(address)) begin
       value = shadow[address[5:2]];
       mask = field_mask(address);
@@ -1060,10 +1206,10 @@
     read_checked(address, data, response);
   endtask
 
-  // ID, CTRL and the settings, skipping STATUS
+  // ID, CTRL, the settings and STREAM_MUTE, skipping STATUS
   task automatic check_registers();
     logic [31:0] data;
-    for (int index = 0; index < 16; index++)
+    for (int index = 0; index <= 16; index++)
       if (index != 2)
         read_register(12'(4 * index), data);
   endtask
@@ -2204,7 +2350,7 @@
 
     // unmapped addresses
     begin
-      logic [11:0] unmapped [6] = '{12'h040, 12'h3FC, 12'h7FC, 12'hC00, 12'hE08, 12'hFFC};
+      logic [11:0] unmapped [6] = '{12'h044, 12'h3FC, 12'h7FC, 12'hC00, 12'hE08, 12'hFFC};
       foreach (unmapped[n]) begin
         write_register(unmapped[n], 32'hFFFF_FFFF);
         read_register(unmapped[n], data);
@@ -2329,6 +2475,352 @@
     end
   endtask
 
+  // STREAM MUTING
+  task automatic write_mute(input logic [7:0] value);
+    logic [31:0] word = random_word();
+    write_register(ADDR_MUTE, {word[31:8], value});
+  endtask
+
+  task automatic check_mute(input logic [7:0] value, input string what);
+    logic [31:0] data;
+    read_register(ADDR_MUTE, data);
+    if (data !== {24'd0, value})
+      fail($sformatf("%s: STREAM_MUTE reads %h, expected %h", what, data, value));
+  endtask
+
+  // A register access with the slave idle at its offer edge answers 6 cycles later, and a write's bvalid
+  // rises 4 cycles after the offer.
+  task automatic mute_access_at(input int offer_label, input bit write, input logic [7:0] value,
+                                output logic [31:0] data);
+    int response;
+    logic [31:0] word = random_word();
+    data = '0;
+    wait_label(offer_label - 2);
+    if (write)
+      write_checked(ADDR_MUTE, {word[31:8], value}, 4'hF, response);
+    else
+      read_checked(ADDR_MUTE, data, response);
+    if (last_present_label != offer_label)
+      fail($sformatf("STREAM_MUTE access presented at %0d, meant for %0d", last_present_label, offer_label));
+    else if (last_response_label != offer_label + 6)
+      fail($sformatf("STREAM_MUTE %s offered at %0d answered at %0d, expected %0d",
+                     write ? string'("write") : string'("read"), offer_label, last_response_label, offer_label + 6));
+    else if (write && bvalid_label != offer_label + 4)
+      fail($sformatf("STREAM_MUTE write offered at %0d: bvalid rose at %0d, expected %0d", offer_label,
+                     bvalid_label, offer_label + 4));
+  endtask
+
+  // blocks of one stream started from first to last, and those among them that sent data
+  function automatic void count_sent(int stream, int first, int last, output int blocks, output int sent);
+    int label;
+    blocks = 0;
+    sent = 0;
+    if (!started_at.first(label))
+      return;
+    do begin
+      block_record record = started_at[label];
+      if (label >= first && label <= last && record.stream == stream && !record.doomed) begin
+        blocks++;
+        if (!record.silent)
+          sent++;
+      end
+    end while (started_at.next(label));
+  endfunction
+
+  // blocks that started by A + 4 and took their bit after it
+  function automatic void count_across_reset(int axi_low, int muted_stream, output int muted, output int sent,
+                                             output int span_only);
+    int label;
+    muted = 0;
+    sent = 0;
+    span_only = 0;
+    if (!started_at.first(label))
+      return;
+    do begin
+      block_record record = started_at[label];
+      if (label <= axi_low + 4 && label + MUTE_EDGE > axi_low + 4 && !record.doomed) begin
+        if (record.muted)
+          muted++;
+        else if (!record.silent)
+          sent++;
+        if (record.muted_by_span && record.stream != muted_stream)
+          span_only++;
+      end
+    end while (started_at.next(label));
+  endfunction
+
+  function automatic string outcome_name(bit muted);
+    return muted ? "muted" : "sent";
+  endfunction
+
+  task automatic run_mute();
+    taps_t proto;
+    settings_t registers;
+    logic [31:0] data;
+    int response;
+    int sweep_starts [$];
+    int sweep_offsets [$];
+    bit sweep_expect [$];
+    int sweep_misses = 0;
+    int across_muted = 0;
+    int across_sent = 0;
+    int across_span_only = 0;
+    int reset_offsets [16] = '{-4, -5, -2, -3, 0, 1, 40, 73, 100, 139, 140, 141, 142, 143, 144, 147};
+    int reset_modes [16] = '{0, 1, 0, 1, 0, 1, 2, 2, 1, 0, 1, 0, 1, 0, 1, 0};
+
+    // both sets hold the prototype and set 0 stays selected, so an AXI reset leaves the filter as it was
+    prototype(proto);
+    load_set(1, proto);
+    select_set(1);
+    load_set(0, proto);
+    select_set(0);
+    random_settings(registers);
+    registers[4] = group_word(1, 1, 62);
+    configure(registers);
+    idle(SETTINGS_MARGIN + 4);
+
+    // identification, reset value, byte lanes and unused bits
+    read_register(ADDR_ID, data);
+    if (data !== 32'h5346_4202)
+      fail($sformatf("ID reads %h", data));
+    check_mute(8'h00, "after power-up");
+    write_register(ADDR_MUTE, 32'hFFFF_FF5A);
+    check_mute(8'h5A, "after a write with every strobe");
+    write_checked(ADDR_MUTE, 32'h0000_00C3, 4'b1110, response);
+    check_mute(8'h5A, "after a write without strobe 0");
+    write_checked(ADDR_MUTE | 12'h002, 32'h0000_0081, 4'b0001, response);
+    check_mute(8'h81, "after a write to address 0x042");
+    for (int b = 0; b < 16; b++) begin
+      write_checked(ADDR_MUTE, random_word(), 4'(b), response);
+      read_register(ADDR_MUTE, data);
+    end
+    write_mute(8'h00);
+
+    // streams 2 and 5 back to back at full load, one muted, then the other
+    write_mute(8'h20);
+    fork
+      begin
+        for (int b = 0; b < 16; b++)
+          send_block(b % 2 == 0 ? 2 : 5, 14000);
+      end
+      begin
+        repeat (8 * SUBBANDS)
+          @(negedge clk);
+        write_mute(8'h04);
+      end
+    join
+
+    // every other stream muted in stream order, then the other half
+    write_mute(8'hAA);
+    fork
+      begin
+        for (int b = 0; b < 24; b++)
+          send_block(b % STREAMS, 14000);
+      end
+      begin
+        repeat (12 * SUBBANDS)
+          @(negedge clk);
+        write_mute(8'h55);
+      end
+    join
+
+    // mute and unmute at random points of back-to-back blocks on all streams
+    fork
+      begin
+        for (int b = 0; b < 48; b++)
+          send_block(b % STREAMS, 14000);
+      end
+      begin
+        for (int n = 0; n < 14; n++) begin
+          repeat (random_range(30, 200))
+            @(negedge clk);
+          write_mute(8'(random_word()));
+        end
+      end
+    join
+    drain();
+
+    // bvalid of a write from edge 138 to 156 of a block of stream 3, setting and clearing its bit
+    for (int n = 0; n < 38; n++) begin
+      int offset = 138 + n / 2;
+      int start = -1;
+      logic [7:0] old_value = mute_latest();
+      logic [7:0] new_value = old_value ^ 8'h08;
+      aclk_high_point();
+      fork
+        begin
+          // bvalid rises on an aclk edge, so the block start takes the parity that reaches this offset
+          idle(offset % 2);
+          send_block(2, 14000);
+          start = cycle + 2;
+          send_block(3, 14000);
+          send_block(4, 14000);
+        end
+        begin
+          wait (start >= 0);
+          mute_access_at(start + offset - 4, 1, new_value, data);
+        end
+      join
+      sweep_starts.push_back(start);
+      sweep_offsets.push_back(offset);
+      sweep_expect.push_back(offset <= MUTE_EDGE - 1 ? new_value[3] : old_value[3]);
+    end
+    drain();
+    foreach (sweep_starts[n]) begin
+      block_record record;
+      if (!started_at.exists(sweep_starts[n])) begin
+        fail($sformatf("sweep block at %0d was never seen", sweep_starts[n]));
+        continue;
+      end
+      record = started_at[sweep_starts[n]];
+      if (record.silent != sweep_expect[n] || record.muted != sweep_expect[n]) begin
+        sweep_misses++;
+        fail($sformatf("bvalid at edge %0d of a block of stream 3: output %s, model %s, expected %s",
+                       sweep_offsets[n], outcome_name(record.silent), outcome_name(record.muted),
+                       outcome_name(sweep_expect[n])));
+      end
+    end
+    $display("note: STREAM_MUTE bvalid at edges 138 to 156 of a block, %0d writes, %0d outcomes wrong",
+             sweep_starts.size(), sweep_misses);
+
+    // rst_n alone with streams 2 and 5 muted, then an access in the first cycle after the core reset
+    for (int n = 0; n < 2; n++) begin
+      int release_label;
+      int offer;
+      write_mute(8'h24);
+      fork
+        begin
+          for (int b = 0; b < 6; b++)
+            send_block(b % STREAMS, 14000);
+        end
+        begin
+          repeat (300 + 17 * n)
+            @(negedge clk);
+          rst_n = 1'b0;
+        end
+      join
+
+      // a write while the core is in reset
+      if (n == 1)
+        write_mute(8'h81);
+      repeat (16)
+        @(negedge clk);
+
+      // r + 2 on an aclk edge for the write, on a clk-only edge for the read
+      while ((cycle + 1) % 2 != n)
+        @(negedge clk);
+      rst_n = 1'b1;
+      release_label = cycle + 1;
+      offer = (release_label + 2) % 2 == 1 ? release_label + 2 : release_label + 3;
+      fork
+        begin
+          @(negedge clk);
+          for (int b = 0; b < 16; b++)
+            send_block(b % STREAMS, 14000);
+        end
+        mute_access_at(offer, n == 1, 8'h18, data);
+      join
+      if (n == 0 && data !== 32'h0000_0024)
+        fail($sformatf("STREAM_MUTE reads %h in the first cycle after a core reset, expected 00000024", data));
+      drain();
+    end
+
+    // s_axi_aresetn alone with stream 5 muted, at offsets across one of its blocks
+    // The stream 5 start and the reset edge A alternate in parity, so an offset of index n has the parity of n.
+    for (int n = 0; n < 17; n++) begin
+      int target;
+      int first_label;
+      int reconfigure_label;
+      int axi_low = NEVER;
+      int axi_high = NEVER;
+      int mode = n < 16 ? reset_modes[n] : 3;
+      int muted;
+      int sent;
+      int span_only;
+      int blocks;
+      write_mute(8'h20);
+      first_label = cycle + 2;
+      target = first_label + n % 2 + 6 * SUBBANDS;
+      fork
+        begin
+          idle(n % 2);
+          for (int b = 0; b < 10; b++) begin
+            if (b == 6 && cycle + 2 != target)
+              fail($sformatf("stream 5 block started at %0d, meant for %0d", cycle + 2, target));
+            send_block(b % 2 == 0 ? 5 : b % 4 == 1 ? 3 : (b / 4) % 2 == 0 ? 0 : 6, 14000);
+          end
+        end
+        begin
+          wait_label(target + (n < 16 ? reset_offsets[n] : 60) - 2);
+          axi_reset_assert();
+          axi_low = cycle + 2;
+          zero_from_label = axi_low + AXI_RESET_MARGIN;
+          zero_until_label = NEVER;
+          repeat (2 + n % 4)
+            aclk_high_point();
+          axi_reset_release();
+          axi_high = cycle + 2;
+
+          // the first access after the reset, offered at R + 4
+          case (mode)
+            0: mute_access_at(axi_high + 4, 1, 8'h20, data);
+            1: begin
+              mute_access_at(axi_high + 4, 0, 8'h00, data);
+              if (data !== 32'h0)
+                fail($sformatf("STREAM_MUTE reads %h in the first cycle after an AXI reset", data));
+              write_mute(8'h20);
+            end
+            2: begin
+              mute_access_at(axi_high + 4, 1, 8'h28, data);
+              write_mute(8'h20);
+            end
+            default: begin
+              mute_access_at(axi_high + 4, 0, 8'h00, data);
+              if (data !== 32'h0)
+                fail($sformatf("STREAM_MUTE reads %h in the first cycle after an AXI reset", data));
+            end
+          endcase
+        end
+      join
+      drain();
+      count_across_reset(axi_low, 5, muted, sent, span_only);
+      across_muted += muted;
+      across_sent += sent;
+      across_span_only += span_only;
+      $display("note: AXI reset %0d cycles after a stream 5 start, R - A = %0d: %0d %s, %0d sent, %0d %s",
+               axi_low - target, axi_high - axi_low, muted, "blocks muted across it", sent, span_only,
+               "muted by the span alone");
+
+      // configured again, stream 5 stays silent unless the reset was not followed by a write
+      reconfigure_label = cycle;
+      zero_until_label = reconfigure_label;
+      configure(registers);
+      idle(SETTINGS_MARGIN + 4);
+      zero_from_label = NEVER;
+      for (int b = 0; b < 8; b++)
+        send_block(b, 14000);
+      drain();
+      count_sent(5, first_label, reconfigure_label, blocks, sent);
+      if (blocks < 4 || sent > 0)
+        fail($sformatf("AXI reset %0d cycles after a stream 5 start: %0d of %0d blocks of stream 5 sent data",
+                       axi_low - target, sent, blocks));
+      count_sent(5, reconfigure_label, cycle, blocks, sent);
+      if (mode != 3 && sent > 0)
+        fail("stream 5 sent data after it was muted again following an AXI reset");
+      if (mode == 3 && sent == 0)
+        fail("stream 5 stayed silent after an AXI reset cleared STREAM_MUTE and the block was configured again");
+    end
+    $display("note: blocks taking their bit after an AXI reset began: %0d muted, %0d sent, %0d %s", across_muted,
+             across_sent, across_span_only, "muted by the span alone");
+    if (across_muted == 0 || across_sent == 0 || across_span_only == 0)
+      fail("the AXI reset offsets missed a case of the sticky rule");
+    check_registers();
+
+    // case written by the reference model
+    replay_case("stream_mute", 0);
+    $display("note: %0d muted blocks checked", muted_blocks);
+  endtask
+
   // MAIN
   // Each test runs in a process of its own, which keeps every generated function small enough to compile quickly.
   bit test_started = 0;
@@ -2415,11 +2907,19 @@
   end
 
   initial begin
+    wait (test_started);
+    if (test_name == "mute") begin
+      run_mute();
+      test_done = 1;
+    end
+  end
+
+  initial begin
     int seed;
-    string known [10];
+    string known [11];
     bit found;
     known = '{"workload", "sharpen", "saturate", "powerup", "core_reset", "axi_reset", "framing", "commit_race",
-              "coef_load", "random"};
+              "coef_load", "random", "mute"};
     found = 0;
     seed = 1;
     if (!$value$plusargs("test=%s", test_name))
--- a/tb/sfb_tb_pkg.sv
+++ b/tb/sfb_tb_pkg.sv
@@ -24,7 +24,8 @@
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_SHIFT = 12'h00C;
-  localparam logic [31:0] ID_VALUE = 32'h5346_4201;
+  localparam logic [11:0] ADDR_MUTE = 12'h040;
+  localparam logic [31:0] ID_VALUE = 32'h5346_4202;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_SLVERR = 2;
@@ -312,6 +313,9 @@
     bit doomed;                                 // caught by a core reset
     bit clear_allowed [2];
     bit expect_zero;
+    bit muted;
+    bit muted_by_span;                          // muted only because an AXI reset made the bit sticky
+    bit silent;                                 // every output sample was zero
     block_t in_i;
     block_t in_q;
   endclass
