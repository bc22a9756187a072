--- a/tb/mykonos_sfb_tb.sv
+++ b/tb/mykonos_sfb_tb.sv
@@ -145,6 +145,12 @@
       registers[i] = '0;
   endfunction
 
+  function automatic void default_settings(output settings_t registers);
+    zero_settings(registers);
+    for (int index = 8; index < 16; index++)
+      registers[index] = WEIGHT_RESET;
+  endfunction
+
   function automatic int coefficient_count(int set);
     return set == 0 ? coefficient_log_0.size() : coefficient_log_1.size();
   endfunction
@@ -160,7 +166,7 @@
   function automatic void model_power_up();
     settings_version settings_first = new;
     select_version select_first = new;
-    zero_settings(shadow);
+    default_settings(shadow);
     settings_log.delete();
     select_log.delete();
     coefficient_log_0.delete();
@@ -197,7 +203,7 @@
   function automatic void model_axi_reset(int label);
     settings_version settings_next = new;
     select_version select_next = new;
-    zero_settings(shadow);
+    default_settings(shadow);
     settings_next.registers = shadow;
     settings_next.low = label;
     settings_next.high = label + AXI_RESET_MARGIN;
@@ -2329,6 +2335,263 @@
     end
   endtask
 
+  // RESET VALUES
+  // Reads are checked against the register map's values here, as well as against the bench's model.
+  localparam logic [31:0] METAL_ID = 32'h5346_4205;
+
+  function automatic string weight_name(int index);
+    return $sformatf("%s%0d", index % 2 == 0 ? "INNER" : "OUTER", (index - 8) / 2);
+  endfunction
+
+  task automatic expect_word(input logic [11:0] address, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data !== value)
+      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, value));
+  endtask
+
+  // ID and the eight weight registers
+  task automatic check_weights(input settings_t weights, input string what);
+    expect_word(ADDR_ID, METAL_ID, what);
+    for (int index = 8; index < 16; index++)
+      expect_word(12'(4 * index), weights[index], $sformatf("%s, %s", what, weight_name(index)));
+  endtask
+
+  // A register access with the slave idle at its offer edge answers 6 cycles later.
+  task automatic access_at(input int offer_label, input logic [11:0] address, input bit write,
+                           input logic [31:0] value, input logic [3:0] strobe, output logic [31:0] data);
+    int response;
+    data = '0;
+    wait_label(offer_label - 2);
+    if (write)
+      write_checked(address, value, strobe, response);
+    else
+      read_checked(address, data, response);
+    if (last_present_label != offer_label)
+      fail($sformatf("access to %h presented at %0d, meant for %0d", address, last_present_label, offer_label));
+    else if (last_response_label != offer_label + 6)
+      fail($sformatf("access to %h offered at %0d answered at %0d, expected %0d", address, offer_label,
+                     last_response_label, offer_label + 6));
+  endtask
+
+  // The groups use every weight, the inner pairs at the edges 4, 12, 14, 16, 40, 44 and 60 and the outer pairs
+  // at the guards 3, 13 and 15 (single guards), 41, 43 and 61.
+  task automatic enable_groups(input int shift);
+    write_register(ADDR_SHIFT, 32'(shift));
+    write_register(group_address(0), group_word(1, 4, 12));
+    write_register(group_address(1), group_word(1, 14, 14));
+    write_register(group_address(2), group_word(1, 16, 40));
+    write_register(group_address(3), group_word(1, 44, 60));
+    commit();
+  endtask
+
+  task automatic send_edges();
+    int subbands [15] = '{8, 4, 12, 14, 16, 40, 44, 60, 3, 13, 15, 41, 43, 61, 30};
+    foreach (subbands[n]) begin
+      send_impulse(n % STREAMS, subbands[n], 20000 - 900 * n, -12000 + 700 * n);
+      idle(random_range(0, 3));
+    end
+    for (int b = 0; b < 8; b++)
+      send_block(b, 14000);
+  endtask
+
+  // self weights alternate bit 14, so that a reset to 1.0 changes some of them
+  function automatic void random_weights(output settings_t weights);
+    default_settings(weights);
+    for (int index = 8; index < 16; index++) begin
+      int self_weight = random_range(8192, 24575) & ~32'h4000;
+      if (index % 4 >= 2)
+        self_weight |= 32'h4000;
+      weights[index] = weight_word(self_weight, random_range(-8192, 8191));
+    end
+  endfunction
+
+  task automatic write_weights(input settings_t weights);
+    for (int index = 8; index < 16; index++)
+      write_register(12'(4 * index), weights[index]);
+  endtask
+
+  task automatic run_reset_values();
+    taps_t proto;
+    settings_t weights;
+    settings_t expected;
+    logic [31:0] data;
+    int response;
+    logic [31:0] lane_data [6] = '{32'hFFFF_BF5A, 32'h0000_3FA5, 32'hFFFF_40FF, 32'h89AB_3C00, 32'h0000_BC33,
+                                   32'h7654_4321};
+    logic [3:0] lane_strobe [6] = '{4'b0001, 4'b0010, 4'b0010, 4'b1100, 4'b0011, 4'b0000};
+    logic [31:0] lane_result [6] = '{32'h0000_405A, 32'h0000_3F5A, 32'h0000_405A, 32'h89AB_405A, 32'h89AB_BC33,
+                                     32'h89AB_BC33};
+    logic [31:0] single_data [8] = '{32'h0000_0080, 32'h0000_3F00, 32'h0000_3E00, 32'h0080_0000, 32'hFF00_0000,
+                                     32'h0020_7F00, 32'hFFFF_BF01, 32'h0100_4000};
+    logic [3:0] single_strobe [8] = '{4'b0001, 4'b0010, 4'b0011, 4'b0100, 4'b1000, 4'b0110, 4'b0001, 4'b1111};
+    logic [31:0] single_result [8] = '{32'h0000_4080, 32'h0000_3F00, 32'h0000_3E00, 32'h0080_4000, 32'hFF00_4000,
+                                       32'h0020_7F00, 32'h0000_4001, 32'h0100_4000};
+
+    // identification and weights after power-up
+    default_settings(weights);
+    check_weights(weights, "after power-up");
+    check_registers();
+
+    // groups enabled, weights never written, against the reference model
+    replay_case("default_weights", 0);
+    check_weights(weights, "after the default_weights case");
+
+    // both sets hold the prototype and set 0 stays selected, so an AXI reset leaves the filter as it was
+    prototype(proto);
+    load_set(0, proto);
+    select_set(0);
+    enable_groups(2);
+    idle(SETTINGS_MARGIN + 4);
+    send_edges();
+    drain();
+
+    // BYTE STROBES ON BIT 14
+    for (int index = 8; index < 16; index++)
+      for (int step = 0; step < 6; step++) begin
+        write_checked(12'(4 * index), lane_data[step], lane_strobe[step], response);
+        expect_word(12'(4 * index), lane_result[step], $sformatf("%s after strobe %b", weight_name(index),
+                                                                 lane_strobe[step]));
+      end
+
+    // an AXI reset alone returns each of them to 1.0
+    axi_reset_assert();
+    repeat (4)
+      aclk_high_point();
+    axi_reset_release();
+    check_weights(weights, "after an AXI reset alone following strobe writes");
+
+    // one write through some lanes to each register, then traffic through the merged weights
+    default_settings(expected);
+    for (int index = 8; index < 16; index++) begin
+      write_checked(12'(4 * index), single_data[index - 8], single_strobe[index - 8], response);
+      expected[index] = single_result[index - 8];
+    end
+    check_weights(expected, "after one partial write to each weight");
+    enable_groups(1);
+    idle(SETTINGS_MARGIN + 4);
+    send_edges();
+    drain();
+
+    // AXI RESET ALONE IN MID-TRAFFIC
+    // The first access after the reset is a read of the ID or of one weight, or a write through lane 0.
+    for (int n = 0; n < 9; n++) begin
+      int axi_low;
+      int axi_high;
+      logic [11:0] first_address = n == 0 ? ADDR_ID : 12'(4 * (7 + n));
+      bit first_write = n % 2 == 0 && n > 0;
+      random_weights(expected);
+      write_weights(expected);
+      enable_groups(1 + n % 4);
+      idle(SETTINGS_MARGIN + 4);
+      fork
+        begin
+          for (int b = 0; b < 10; b++)
+            send_block(b % STREAMS, 14000);
+        end
+        begin
+          repeat (2 * SUBBANDS + 23 * n)
+            @(negedge clk);
+
+          // a weight write in flight when the reset arrives leaves nothing behind
+          fork
+            begin
+              if (n % 3 == 2)
+                write_raw(12'(4 * (8 + n % 8)), 32'h0000_0000, 4'hF, response);
+            end
+            begin
+              aclk_high_point();
+              axi_reset_assert();
+              axi_low = cycle + 2;
+              zero_from_label = axi_low + AXI_RESET_MARGIN;
+              zero_until_label = NEVER;
+              repeat (2 + n % 4)
+                aclk_high_point();
+              axi_reset_release();
+              axi_high = cycle + 2;
+            end
+          join
+
+          access_at(axi_high + 4, first_address, first_write, 32'hFFFF_BFA5, 4'b0001, data);
+          default_settings(expected);
+          if (first_write)
+            expected[first_address[5:2]] = 32'h0000_40A5;
+          else if (data !== (n == 0 ? METAL_ID : WEIGHT_RESET))
+            fail($sformatf("%h reads %h in the first cycle after an AXI reset", first_address, data));
+          check_weights(expected, "after an AXI reset alone in traffic");
+        end
+      join
+      drain();
+
+      // groups enabled again without weight writes
+      zero_until_label = cycle;
+      enable_groups(2);
+      idle(SETTINGS_MARGIN + 4);
+      zero_from_label = NEVER;
+      send_edges();
+      drain();
+      check_weights(expected, "after traffic with weights from the AXI reset");
+    end
+
+    // CORE RESET ALONE
+    // Weights written before the core reset are kept, and so are those still at their reset value.
+    for (int n = 0; n < 3; n++) begin
+      int release_label;
+      logic [11:0] first_address = n == 0 ? ADDR_ID : 12'(4 * (8 + 3 * n));
+      axi_reset_assert();
+      repeat (3)
+        aclk_high_point();
+      axi_reset_release();
+      random_weights(weights);
+      default_settings(expected);
+      for (int index = 8; index < 16; index++)
+        if ((index + n) % 3 != 0) begin
+          expected[index] = weights[index];
+          write_register(12'(4 * index), weights[index]);
+        end
+      enable_groups(1 + n);
+      idle(SETTINGS_MARGIN + 4);
+      fork
+        begin
+          for (int b = 0; b < 6; b++)
+            send_block(b % STREAMS, 14000);
+        end
+        begin
+          repeat (150 + 37 * n)
+            @(negedge clk);
+          rst_n = 1'b0;
+        end
+      join
+      check_weights(expected, "during a core reset");
+
+      // r + 2, the first cycle after the core reset, on an aclk edge for the read and a block start
+      while ((cycle + 1) % 2 != 1)
+        @(negedge clk);
+      rst_n = 1'b1;
+      release_label = cycle + 1;
+      fork
+        begin
+          @(negedge clk);
+          for (int b = 0; b < 10; b++)
+            send_block(b % STREAMS, 14000);
+        end
+        begin
+          access_at(release_label + 2, first_address, 0, '0, 4'h0, data);
+          if (data !== (n == 0 ? METAL_ID : expected[first_address[5:2]]))
+            fail($sformatf("%h reads %h in the first cycle after a core reset", first_address, data));
+          check_weights(expected, "after a core reset alone");
+        end
+      join
+      drain();
+      send_edges();
+      drain();
+    end
+    check_registers();
+    $display("note: %0d blocks after an AXI reset gave zero output", zero_blocks);
+    if (zero_blocks < 9)
+      fail($sformatf("only %0d blocks were checked for zero output after an AXI reset", zero_blocks));
+  endtask
+
   // MAIN
   // Each test runs in a process of its own, which keeps every generated function small enough to compile quickly.
   bit test_started = 0;
@@ -2415,11 +2678,19 @@
   end
 
   initial begin
+    wait (test_started);
+    if (test_name == "reset_values") begin
+      run_reset_values();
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
+              "coef_load", "random", "reset_values"};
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
+  localparam logic [31:0] ID_VALUE = 32'h5346_4205;
+  localparam logic [31:0] WEIGHT_RESET = 32'h0000_4000;   // self weight 1.0, neighbour weight 0
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_SLVERR = 2;
