diff --git a/rtl/grodno_tc.sv b/rtl/grodno_tc.sv
index 7125d74..b63f01a 100644
--- a/rtl/grodno_tc.sv
+++ b/rtl/grodno_tc.sv
@@ -55,6 +55,7 @@ module grodno_tc
   logic [31:0]            acc_rdata;
   logic                   acc_err;
   logic                   corr_en;
+  logic [3:0]             event_en;
   logic [31:0]            latency_ns;
   logic                   drop_event;
   logic                   mp_req;
@@ -209,6 +210,7 @@ module grodno_tc
     .acc_rdata   (acc_rdata),
     .acc_err     (acc_err),
     .corr_en     (corr_en),
+    .event_en    (event_en),
     .latency_ns  (latency_ns),
     .drop_event  (drop_event),
     .mp_req      (mp_req),
@@ -353,6 +355,7 @@ module grodno_tc
     .s4_index         (s4_index),
     .s4_second        (s4_second),
     .s4_window_front  (s4_window_front),
+    .event_en         (event_en),
     .s5_frame_enable  (s5_frame_enable),
     .s4_valid         (s4_valid),
     .s4_channel       (s4_channel),
diff --git a/rtl/gtc_parser.sv b/rtl/gtc_parser.sv
index 4288391..7595ac2 100644
--- a/rtl/gtc_parser.sv
+++ b/rtl/gtc_parser.sv
@@ -17,6 +17,7 @@ module gtc_parser
   input  logic [INDEX_BITS-1:0]  s4_index,
   input  logic                   s4_second,
   input  logic [255:0]           s4_window_front,
+  input  logic [3:0]             event_en,
   input  logic                   s5_frame_enable,
   output logic                   s4_valid,
   output logic [6:0]             s4_channel,
@@ -43,6 +44,7 @@ module gtc_parser
   logic [255:0]           s4_data;
   logic [511:0]           window;
   logic [KINDS-1:0]       kind;
+  logic [KINDS-1:0]       kind_enable;
   logic [NS_BITS-1:0]     correction [KINDS];
   logic [15:0]            length_field [KINDS];
   logic [NS_BITS-1:0]     selected_correction;
@@ -73,6 +75,12 @@ module gtc_parser
     return (pair(bytes, offset) == 16'h8100) || (pair(bytes, offset) == 16'h88A8);
   endfunction
 
+  function automatic logic [1:0] message_type(input logic [511:0] bytes, input int offset);
+    logic [7:0] value;
+    value = octet(bytes, offset);
+    return value[1:0];
+  endfunction
+
   function automatic logic is_event(input logic [511:0] bytes, input int offset);
     return (octet(bytes, offset) & 8'h0C) == 8'h00 && (octet(bytes, offset + 1) & 8'h0F) == 8'h02;
   endfunction
@@ -131,6 +139,10 @@ module gtc_parser
                                  && (pair(window, 36 + 4 * t) == 16'd319 || pair(window, 36 + 4 * t) == 16'd320)
                                  && is_event(window, IP_PTP);
 
+    // EVENT_EN is read here, with the rewrite word, rather than at the SOP
+    assign kind_enable[KIND_L2_0 + t]   = event_en[message_type(window, L2_PTP)];
+    assign kind_enable[KIND_IPV4_0 + t] = event_en[message_type(window, IP_PTP)];
+
     assign correction[KIND_L2_0 + t]   = {pair(window, L2_PTP + 8), pair(window, L2_PTP + 10), pair(window, L2_PTP + 12)};
     assign correction[KIND_IPV4_0 + t] = {pair(window, IP_PTP + 8), pair(window, IP_PTP + 10), pair(window, IP_PTP + 12)};
     assign length_field[KIND_L2_0 + t]   = pair(window, L2_PTP + 2);
@@ -157,7 +169,7 @@ module gtc_parser
     s5_error        <= s4_error;
     s5_data         <= s4_data;
     s5_index        <= s4_index;
-    s5_kind         <= kind;
+    s5_kind         <= kind & kind_enable;
     s5_correction   <= selected_correction;
     s5_length_field <= selected_length;
   end
diff --git a/rtl/gtc_regs.sv b/rtl/gtc_regs.sv
index 419430f..6dca582 100644
--- a/rtl/gtc_regs.sv
+++ b/rtl/gtc_regs.sv
@@ -14,6 +14,7 @@ module gtc_regs (
   output logic [31:0] acc_rdata,
   output logic        acc_err,
   output logic        corr_en,
+  output logic [3:0]  event_en,
   output logic [31:0] latency_ns,
   input  logic        drop_event,
   output logic        mp_req,
@@ -29,7 +30,7 @@ module gtc_regs (
   input  logic [31:0] cnt_rdata
 );
 
-  localparam logic [31:0] ID_VALUE   = 32'h4754_0100;
+  localparam logic [31:0] ID_VALUE   = 32'h4754_0101;
   localparam logic [7:0]  WAIT_LIMIT = 8'd255;
 
   logic        gclk;
@@ -39,6 +40,7 @@ module gtc_regs (
   logic        hit_control;
   logic        hit_latency;
   logic        hit_dropped;
+  logic        hit_event;
   logic        hit_mapper;
   logic        hit_counter;
   logic        access_error;
@@ -73,10 +75,11 @@ module gtc_regs (
   assign hit_control = acc_addr == 12'h004;
   assign hit_latency = acc_addr == 12'h008;
   assign hit_dropped = acc_addr == 12'h00C;
+  assign hit_event   = acc_addr == 12'h010;
   assign hit_mapper  = acc_addr[11:9] == 3'b010 && acc_addr[1:0] == 2'b00;
   assign hit_counter = acc_addr[11] && acc_addr[1:0] == 2'b00;
 
-  assign access_error = !(hit_id || hit_control || hit_latency || hit_dropped || hit_mapper || hit_counter)
+  assign access_error = !(hit_id || hit_control || hit_latency || hit_dropped || hit_event || hit_mapper || hit_counter)
                         || (acc_write && (hit_id || hit_dropped || hit_counter));
 
   assign start_wait = hit_mapper || (hit_counter && !acc_write);
@@ -96,6 +99,9 @@ module gtc_regs (
       if (hit_dropped) begin
         local_rdata = dropped;
       end
+      if (hit_event) begin
+        local_rdata = {28'd0, event_en};
+      end
     end
   end
 
@@ -133,6 +139,7 @@ module gtc_regs (
   always_ff @(posedge gclk) begin
     if (!rst_n) begin
       corr_en    <= 1'b0;
+      event_en   <= 4'hF;
       latency_ns <= '0;
       dropped    <= '0;
       waiting    <= 1'b0;
@@ -161,6 +168,9 @@ module gtc_regs (
         if (acc_write && hit_latency) begin
           latency_ns <= acc_wdata;
         end
+        if (acc_write && hit_event) begin
+          event_en <= acc_wdata[3:0];
+        end
       end
 
       // Memory accesses
diff --git a/tb/grodno_tc_tb.sv b/tb/grodno_tc_tb.sv
index bb97c2e..08a8876 100644
--- a/tb/grodno_tc_tb.sv
+++ b/tb/grodno_tc_tb.sv
@@ -71,6 +71,7 @@ module grodno_tc_tb;
 
   typedef ingress_t words_t[$];
   typedef int       channels_t[$];
+  typedef string    string_list_t[$];
 
   typedef struct {
     bit          done;
@@ -895,6 +896,10 @@ module grodno_tc_tb;
       request = apb_requests[0];
       result  = '{default: '0};
 
+      // Bits of EVENT_EN that this write changes are open until it is judged
+      if (request.write && request.address == 12'h010)
+        model.event_en_open = model.event_en ^ request.value[3:0];
+
       apb_psel       = 1'b1;
       apb_penable    = 1'b0;
       apb_pwrite     = request.write;
@@ -933,6 +938,8 @@ module grodno_tc_tb;
       @(posedge pclk);
       #1;
       judge_transfer(request, result);
+      if (request.write && request.address == 12'h010 && result.done && result.error)
+        model.event_en_open = '0;
       void'(apb_requests.pop_front());
       apb_results[apb_completed] = result;
       apb_completed++;
@@ -1401,6 +1408,18 @@ module grodno_tc_tb;
     apb_reset_release();
   endtask
 
+  // Core reset between the tests of one run, with EVENT_EN read in the first
+  // cycle after it
+  task automatic restart_core();
+    wait_quiet();
+    apb_drain();
+    events_on = 0;
+    for (int channel = 0; channel < CHANNELS; channel++)
+      event_channel[channel] = 0;
+    core_reset(SHORT_RESET);
+    access_after_core_reset(0, 12'h010, 0);
+  endtask
+
   task automatic print_throughput();
     real span_ns;
     if (last_out_cycle <= first_out_cycle) begin
@@ -1520,6 +1539,8 @@ module grodno_tc_tb;
     clk_cycles(20);
     register_write(mapper_address(spare[3]), gen.random32());
     register_read(mapper_address(spare[3]));
+    register_write(12'h010, gen.random32());
+    register_read(12'h010);
     starved_access(0, counter_address(spare[2], COUNT_FRAMES), 0);
     register_write(mapper_address(spare[4]), gen.random32());
     starved_access(0, 12'h80C + 12'(16 * spare[1]), 0);
@@ -1545,6 +1566,8 @@ module grodno_tc_tb;
     clk_cycles(20);
     starved_access(1, mapper_address(spare[3]), gen.random32());
     register_read(counter_address(spare[4], COUNT_FRAMES));
+    register_write(12'h010, gen.random32());
+    register_read(12'h010);
     source = SOURCE_NONE;
     wait_quiet();
     register_read(mapper_address(spare[3]));
@@ -1712,6 +1735,7 @@ module grodno_tc_tb;
     pclk_cycles(4);
     access_in_core_reset(0, 12'h000, 0);
     access_in_core_reset(1, 12'h008, gen.random32());
+    access_in_core_reset(1, 12'h010, gen.random32());
     access_after_core_reset(0, counter_address(mapped[1], COUNT_FRAMES), 0);
     register_read(12'h004);
     register_read(12'h008);
@@ -1747,8 +1771,36 @@ module grodno_tc_tb;
     for (int delay = 0; delay < 4; delay++) begin
       short_reset_write(12'h008, delay);
       short_reset_write(mapper_address(mapped[delay]), delay);
+      short_reset_write(12'h010, delay);
     end
 
+    // rst_n in mid-traffic with EVENT_EN changed, which then reads 0xF
+    configure(mapped, gen.random32() & 32'h000F_FFFF);
+    register_write(12'h010, {gen.random32() & 32'hFFFF_FFF0, 4'(gen.random_range(0, 14))});
+    for (int index = 0; index < 24; index++)
+      add_frame(mapped[index % 4], typed_spec(index % 6, index / 6, gen.random_range(60, 200)));
+    schedule(5);
+    clk_cycles(120);
+    core_reset(60);
+    access_after_core_reset(0, 12'h010, 0);
+    register_read(12'h004);
+    read_counters(mapped[1]);
+    wait_quiet();
+
+    // After the reset CONTROL alone enables every type
+    configure(mapped, gen.random32() & 32'h000F_FFFF);
+    for (int index = 0; index < 24; index++)
+      add_frame(mapped[index % 4], typed_spec(index % 6, index / 6, gen.random_range(60, 200)));
+    schedule(10);
+    wait_quiet();
+    foreach (mapped[index])
+      register_read(counter_address(mapped[index], COUNT_CORRECTED));
+
+    // EVENT_EN written in the first cycle after rst_n
+    core_reset(40);
+    access_after_core_reset(1, 12'h010, 32'hFFFF_FFFA);
+    register_read(12'h010);
+
     // Traffic again after the reset
     configure(mapped, gen.random32());
     for (int index = 0; index < 24; index++)
@@ -1770,6 +1822,7 @@ module grodno_tc_tb;
     mapped = spare[0:3];
     configure(mapped, gen.random32() & 32'h00FF_FFFF);
     register_write(mapper_address(spare[4]), gen.random32());
+    register_write(12'h010, {gen.random32() & 32'hFFFF_FFF0, 4'(gen.random_range(1, 14))});
 
     // presetn in mid-traffic on an idle bus, then an access in its first cycle after
     for (int index = 0; index < 60; index++)
@@ -1780,6 +1833,7 @@ module grodno_tc_tb;
     pclk_cycles(4);
     apb_reset_release();
     register_read(12'h000);
+    register_read(12'h010);
     register_write(mapper_address(spare[5]), gen.random32());
     register_read(mapper_address(spare[5]));
 
@@ -1834,6 +1888,57 @@ module grodno_tc_tb;
       register_read(mapper_address(mapped[index]));
     wait_quiet();
     read_counters(mapped[1]);
+
+    // EVENT_EN across presetn: kept, written and read in the first cycle after
+    // it, and written while presetn falls
+    apb_reset_assert();
+    pclk_cycles(4);
+    apb_reset_release();
+    register_read(12'h010);
+    apb_reset_assert();
+    pclk_cycles(4);
+    apb_reset_release();
+    register_write(12'h010, {28'h0, 4'(gen.random_range(1, 14))});
+    register_read(12'h010);
+    event_en_across_apb_reset();
+    for (int index = 0; index < 24; index++)
+      add_frame(mapped[index % 4], typed_spec(index % 6, index / 6, gen.random_range(60, 200)));
+    schedule(10);
+    wait_quiet();
+    foreach (mapped[index])
+      register_read(counter_address(mapped[index], COUNT_CORRECTED));
+  endtask
+
+  // An EVENT_EN write cut by presetn takes effect or not, and the value read
+  // afterwards is the one that frames are processed with
+  task automatic event_en_across_apb_reset();
+    apb_result_t result;
+    logic [3:0]  old_value;
+    logic [3:0]  new_value;
+
+    old_value = model.event_en;
+    new_value = ~old_value;
+    fork
+      apb_call(1, 12'h010, {28'h0, new_value}, JUDGE_NONE, result);
+      begin
+        wait (apb_psel);
+        pclk_cycles(1);
+        apb_reset_assert();
+      end
+    join
+    $display("NOTE EVENT_EN write across presetn: done %b pslverr %b aborted %b", result.done,
+             result.error, result.aborted);
+    if (result.done && !result.error)
+      model.register_write(12'h010, {28'h0, new_value});
+    pclk_cycles(2);
+    apb_reset_release();
+    apb_call(0, 12'h010, 0, JUDGE_NONE, result);
+    if (!result.done || result.error ||
+        (result.data != {28'h0, old_value} && result.data != {28'h0, new_value}) ||
+        (model.event_en_open == '0 && result.data != {28'h0, model.event_en}))
+      fail($sformatf("APB read 010 after a write cut by presetn: pslverr %b data %h, expected %h or %h",
+                     result.error, result.data, old_value, new_value));
+    model.register_write(12'h010, result.data);
   endtask
 
   task automatic test_registers();
@@ -1847,11 +1952,19 @@ module grodno_tc_tb;
 
     // Read-write registers and the ID
     register_read(12'h000);
+    register_read(12'h010);
     register_write(12'h004, 32'hFFFF_FFFE);
     register_read(12'h004);
     register_write(12'h004, 32'hFFFF_FFFF);
     register_read(12'h004);
     register_write(12'h004, 32'h0);
+    register_write(12'h010, 32'hFFFF_FFF0);
+    register_read(12'h010);
+    register_write(12'h010, 32'hFFFF_FFFF);
+    register_read(12'h010);
+    register_write(12'h010, 32'h0000_0005);
+    register_read(12'h010);
+    register_read(12'h004);
     register_write(12'h008, gen.random32());
     register_read(12'h008);
     register_write(mapper_address(0), gen.random32());
@@ -1863,12 +1976,16 @@ module grodno_tc_tb;
     register_read(mapper_address(channels[0]));
 
     // Errors: unmapped and unaligned addresses, writes to read-only registers
-    unmapped = '{12'h010, 12'h0FC, 12'h3FC, 12'h600, 12'h7FC, 12'h001, 12'h402, 12'h80B};
+    unmapped = '{12'h014, 12'h018, 12'h030, 12'h110, 12'h210, 12'h0FC, 12'h3FC, 12'h600,
+                 12'h7FC, 12'h001, 12'h011, 12'h402, 12'h80B};
     foreach (unmapped[index]) begin
       register_read(unmapped[index]);
-      register_write(unmapped[index], gen.random32());
+      register_write(unmapped[index], gen.random32() | 32'hB);
     end
     register_read(mapper_address(0));
+    register_read(12'h010);
+    register_read(12'h004);
+    register_read(12'h008);
     read_only = '{12'h000, 12'h00C, counter_address(channels[1], COUNT_FRAMES),
                   counter_address(channels[1], COUNT_CORRECTED),
                   counter_address(channels[1], COUNT_STOMPED), 12'h80C + 12'(16 * channels[1]),
@@ -1899,12 +2016,14 @@ module grodno_tc_tb;
     read_counters(drop_channels[0]);
 
     // Events with CORR_EN set
+    register_write(12'h010, 32'hF);
     configure(channels, gen.random32());
     for (int index = 0; index < 12; index++)
       add_event(channels[index % 4], index, 60, 120);
     schedule(10);
     wait_quiet();
     read_counters(channels[0]);
+    register_write(12'h010, 32'h6);
 
     // Both resets with a scan pulse inside: registers reset, mapper constants kept
     fork
@@ -1927,21 +2046,334 @@ module grodno_tc_tb;
     pclk_cycles(APB_RESET_GRACE);
     apb_reset_release();
     register_read(12'h004);
+    register_read(12'h010);
     register_read(12'h008);
     register_read(12'h00C);
     register_read(mapper_address(channels[0]));
     register_read(mapper_address(CHANNELS - 1));
     read_counters(channels[0]);
+
+    // Both resets again, EVENT_EN first after them
+    register_write(12'h010, 32'h9);
+    fork
+      core_reset(40);
+      apb_reset_assert();
+    join
+    wait (rst_n);
+    pclk_cycles(APB_RESET_GRACE);
+    apb_reset_release();
+    register_read(12'h010);
+    register_read(12'h004);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Event-type enable
+  // ---------------------------------------------------------------------------
+  function automatic frame_spec_t typed_spec(int kind, int message_type, int data_length);
+    frame_spec_t spec;
+    spec = gen.event_spec(kind_for(kind), kind % 3, data_length);
+    spec.message_byte[3:0] = 4'(message_type);
+    return spec;
+  endfunction
+
+  function automatic bit rewrites_word_one(int kind);
+    return kind >= 2;
+  endfunction
+
+  // Every messageType on every kind, and per type a bad FCS, a straddling
+  // predicted FCS and a two-tag carry
+  function automatic void type_frames(int channels [$]);
+    for (int message_type = 0; message_type < 4; message_type++) begin
+      frame_spec_t spec;
+      int          kind;
+      int          predicted;
+
+      for (kind = 0; kind < 6; kind++)
+        add_frame(channels[(message_type + kind) % 4],
+                  typed_spec(kind, message_type, gen.random_range(60, 140)));
+
+      spec = typed_spec(gen.random_range(0, 5), message_type, gen.random_range(60, 140));
+      spec.fcs_mode = gen.chance(50) ? FCS_BAD : FCS_INVERTED;
+      add_frame(channels[message_type], spec);
+
+      kind      = gen.random_range(0, 5);
+      predicted = gen.random_range(93, 95);
+      spec      = sized_spec(kind_for(kind), kind % 3, predicted, predicted);
+      spec.message_byte[3:0] = 4'(message_type);
+      add_frame(channels[(message_type + 1) % 4], spec);
+
+      spec = typed_spec(2, message_type, 80);
+      spec.correction = {48'hFFFF_FFFF_FF9C, 16'h8000};
+      add_frame(channels[(message_type + 2) % 4], spec);
+    end
+  endfunction
+
+  // One EVENT_EN value over a full set of typed frames, then the counters.
+  // Every type must come out changed when its bit is set and unchanged when
+  // it is clear, or the set did not test the value.
+  task automatic type_pass(int channels [$], logic [3:0] value);
+    int changed_before  [4];
+    int disabled_before [4];
+
+    changed_before  = model.changed_types;
+    disabled_before = model.disabled_types;
+    type_frames(channels);
+    schedule(10);
+    wait_quiet();
+    register_read(12'h010);
+    foreach (channels[index]) begin
+      apb_post(0, counter_address(channels[index], COUNT_CORRECTED), 0);
+      apb_post(0, counter_address(channels[index], COUNT_STOMPED), 0);
+    end
+    apb_post(0, counter_address(channels[0], COUNT_FRAMES), 0);
+    apb_drain();
+
+    for (int message_type = 0; message_type < 4; message_type++) begin
+      int changed;
+      int disabled;
+      changed  = model.changed_types[message_type] - changed_before[message_type];
+      disabled = model.disabled_types[message_type] - disabled_before[message_type];
+      if (value[message_type] ? (changed == 0 || disabled != 0) : (changed != 0 || disabled == 0))
+        fail($sformatf("bench: EVENT_EN %h messageType %0d gave %0d changed and %0d disabled frames",
+                       value, message_type, changed, disabled));
+    end
+  endtask
+
+  task automatic test_event_types();
+    int          mapped [$];
+    logic [31:0] values [$];
+    mapped = pick_channels(4);
+
+    // Release 1.1 software: CONTROL written with 0x1, EVENT_EN never written
+    configure(mapped, gen.random32());
+    register_read(12'h010);
+    type_pass(mapped, 4'hF);
+
+    // Each bit alone, each bit clear, and values with bits 31:4 set
+    values = '{32'h0, 32'h1, 32'h2, 32'h4, 32'h8, 32'hE, 32'hD, 32'hB, 32'h7,
+               32'hFFFF_FFF5, 32'h0000_00FA, 32'hF};
+    foreach (values[index]) begin
+      register_write(12'h010, values[index]);
+      type_pass(mapped, values[index][3:0]);
+    end
+  endtask
+
+  // EVENT_EN changed between the SOP word and the rewrite word. Frames whose
+  // rewrite word is word 0, and frames sent up to word 1, take the old value.
+  // Frames sent up to word 0 whose rewrite word is word 1 take the new one.
+  task automatic event_en_mid_frame(int channels [$], logic [3:0] old_value,
+                                    logic [3:0] new_value);
+    words_t rest [$];
+    int     used [$];
+    int     next;
+
+    register_write(12'h010, {28'h0, old_value});
+    next = 0;
+    for (int message_type = 0; message_type < 4; message_type++) begin
+      for (int kind = 0; kind < 6; kind++) begin
+        words_t words;
+        words = gen.frame_words(channels[next],
+                                gen.build_frame(typed_spec(kind, message_type,
+                                                           gen.random_range(70, 150))),
+                                gen.stamp_for(cyc + 10));
+        ingress_queue.push_back(words.pop_front());
+        rest.push_back(words);
+        used.push_back(channels[next]);
+        next++;
+      end
+      for (int kind = 2; kind < 6; kind++) begin
+        words_t words;
+        words = gen.frame_words(channels[next],
+                                gen.build_frame(typed_spec(kind, message_type,
+                                                           gen.random_range(70, 150))),
+                                gen.stamp_for(cyc + 10));
+        ingress_queue.push_back(words.pop_front());
+        ingress_queue.push_back(words.pop_front());
+        rest.push_back(words);
+        used.push_back(channels[next]);
+        next++;
+      end
+    end
+    wait_drained();
+
+    register_write(12'h010, {28'h0, new_value});
+    foreach (used[index])
+      pending[used[index]] = rest[index];
+    schedule(10);
+    wait_quiet();
+    register_read(12'h010);
+    for (int index = 0; index < used.size(); index += 5)
+      register_read(counter_address(used[index], COUNT_CORRECTED));
+  endtask
+
+  // EVENT_EN changed between two frames of one channel while other channels
+  // carry frames. Rewrite words of types whose bit changes are kept out of the
+  // write, whose order against them is free. Frames whose rewrite word came
+  // before it end during it, and SOP words sent during it are followed by
+  // their rewrite word (word 1) after it.
+  task automatic event_en_in_traffic(int channels [$], logic [3:0] old_value,
+                                     logic [3:0] new_value);
+    int     single;
+    int     others [$];
+    int     flipped [$];
+    int     steady [$];
+    int     flip_type;
+    int     before_words;
+    int     during_words;
+    int     after_words;
+    words_t rest [$];
+    words_t heads;
+
+    single = channels[0];
+    others = channels[1:$];
+    for (int message_type = 0; message_type < 4; message_type++)
+      if (old_value[message_type] != new_value[message_type])
+        flipped.push_back(message_type);
+      else
+        steady.push_back(message_type);
+    flip_type = flipped[gen.random_range(0, flipped.size() - 1)];
+    register_write(12'h010, {28'h0, old_value});
+
+    // Before the write, up to the rewrite word of the frames that end during it
+    for (int index = 0; index < 30; index++)
+      add_frame(others[gen.random_range(8, others.size() - 1)],
+                typed_spec(gen.random_range(0, 5), gen.random_range(0, 3),
+                           gen.random_range(60, 160)));
+    add_frame(single, typed_spec(gen.random_range(0, 5), gen.random_range(0, 3), 90));
+    add_frame(single, typed_spec(gen.random_range(0, 5), flip_type, gen.random_range(60, 160)));
+    for (int index = 0; index < 4; index++) begin
+      words_t words;
+      int     kind;
+      kind  = gen.random_range(0, 5);
+      words = gen.frame_words(others[index], gen.build_frame(
+                typed_spec(kind, flipped[gen.random_range(0, flipped.size() - 1)],
+                           gen.random_range(130, 220))),
+                gen.stamp_for(cyc + ingress_queue.size() + 40));
+      for (int word_index = 0; word_index <= (rewrites_word_one(kind) ? 1 : 0); word_index++)
+        pending[others[index]].push_back(words.pop_front());
+      rest.push_back(words);
+    end
+    schedule(10);
+    before_words = ingress_queue.size();
+
+    // During the write: steady types and frames that are not events
+    for (int index = 0; index < 4; index++)
+      pending[others[index]] = rest[index];
+    for (int index = 0; index < 40; index++) begin
+      frame_spec_t spec;
+      if (steady.size() > 0 && gen.chance(60))
+        spec = typed_spec(gen.random_range(0, 5), steady[gen.random_range(0, steady.size() - 1)],
+                          gen.random_range(60, 160));
+      else
+        spec = gen.non_event_spec(gen.random_range(0, 15), gen.random_range(56, 160));
+      add_frame(others[gen.random_range(8, others.size() - 1)], spec);
+    end
+    schedule(10);
+    during_words = ingress_queue.size() - before_words;
+
+    // After the write: the rest of the frames started during it, then every
+    // type again, the single channel first with the flipped one
+    for (int index = 4; index < 8; index++) begin
+      words_t words;
+      words = gen.frame_words(others[index], gen.build_frame(
+                typed_spec(index - 2, flipped[gen.random_range(0, flipped.size() - 1)],
+                           gen.random_range(70, 160))),
+                gen.stamp_for(cyc + before_words + 40));
+      heads.push_back(words.pop_front());
+      pending[others[index]] = words;
+    end
+    add_frame(single, typed_spec(gen.random_range(0, 5), flip_type, gen.random_range(60, 160)));
+    add_frame(single, typed_spec(gen.random_range(0, 5), gen.random_range(0, 3), 120));
+    for (int index = 0; index < 30; index++)
+      add_frame(others[gen.random_range(8, others.size() - 1)],
+                typed_spec(gen.random_range(0, 5), gen.random_range(0, 3),
+                           gen.random_range(60, 160)));
+    schedule(10);
+    after_words = ingress_queue.size() - before_words - during_words;
+
+    // The write once the frames before it have left, with the SOP words of
+    // the late frames put in front of the queue 20 cycles into it
+    wait (ingress_queue.size() <= after_words + during_words);
+    fork
+      register_write(12'h010, {28'h0, new_value});
+      begin
+        wait (apb_psel);
+        clk_cycles(20);
+        foreach (heads[index])
+          ingress_queue.push_front(heads[index]);
+      end
+    join
+    $display("NOTE EVENT_EN %h to %h in traffic: %0d of %0d words left of the frames during the write",
+             old_value, new_value, ingress_queue.size() - after_words, during_words + heads.size());
+    if (ingress_queue.size() < after_words)
+      fail($sformatf("bench: EVENT_EN write of %h ended after %0d words of the following frames had left",
+                     new_value, after_words - ingress_queue.size()));
+    wait_quiet();
+    register_read(12'h010);
+    register_read(counter_address(single, COUNT_CORRECTED));
+    register_read(counter_address(others[0], COUNT_CORRECTED));
+    register_read(counter_address(others[4], COUNT_CORRECTED));
+  endtask
+
+  task automatic test_event_writes();
+    int channels [$];
+    channels = pick_channels(40);
+    configure(channels, gen.random32());
+
+    // Rewrite word on either side of the write
+    event_en_mid_frame(channels, 4'hF, 4'h0);
+    event_en_mid_frame(channels, 4'h0, 4'hF);
+    event_en_mid_frame(channels, 4'h5, 4'hA);
+    event_en_mid_frame(channels, 4'hA, 4'h5);
+
+    // Between frames of one channel, with frames in flight on others
+    event_en_in_traffic(channels, 4'h5, 4'h3);
+    event_en_in_traffic(channels, 4'h3, 4'h6);
+    event_en_in_traffic(channels, 4'h6, 4'hC);
+    event_en_in_traffic(channels, 4'hC, 4'hF);
   endtask
 
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
+  // Tests of one run, separated by commas
+  function automatic string_list_t split_tests(string text);
+    string_list_t names;
+    int           start;
+    start = 0;
+    for (int index = 0; index <= text.len(); index++)
+      if (index == text.len() || text[index] == ",") begin
+        names.push_back(text.substr(start, index - 1));
+        start = index + 1;
+      end
+    return names;
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":     test_workload();
+      "frames":       test_frames();
+      "special":      test_special();
+      "back2back":    test_back2back();
+      "flood":        test_flood();
+      "waits":        test_waits();
+      "core_reset":   test_core_reset();
+      "apb_reset":    test_apb_reset();
+      "registers":    test_registers();
+      "counters":     test_counters();
+      "event_types":  test_event_types();
+      "event_writes": test_event_writes();
+      default:        fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     octets_t check_text;
+    string   tests [$];
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    gen   = new(test_name, seed);
+    tests = split_tests(test_name);
+    gen   = new(tests[0], seed);
     model = new();
     for (int row = 0; row < 8; row++)
       row_checked[row] = 0;
@@ -1954,19 +2386,11 @@ module grodno_tc_tb;
       fail("bench: the CRC-32 check value is wrong");
 
     run_start();
-    case (test_name)
-      "workload":   test_workload();
-      "frames":     test_frames();
-      "special":    test_special();
-      "back2back":  test_back2back();
-      "flood":      test_flood();
-      "waits":      test_waits();
-      "core_reset": test_core_reset();
-      "apb_reset":  test_apb_reset();
-      "registers":  test_registers();
-      "counters":   test_counters();
-      default:      fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[index]) begin
+      if (index > 0)
+        restart_core();
+      run_test(tests[index]);
+    end
     wait_quiet();
     clk_cycles(LATENCY_CYCLES + 4);
     finish_run();
diff --git a/tb/gtc_model_pkg.sv b/tb/gtc_model_pkg.sv
index d1adaad..b210c76 100644
--- a/tb/gtc_model_pkg.sv
+++ b/tb/gtc_model_pkg.sv
@@ -11,7 +11,7 @@ package gtc_model_pkg;
   localparam int          WORD_BYTES     = 32;
   localparam int          LATENCY_CYCLES = 11;
   localparam int          MINIMUM_DATA   = 60;
-  localparam logic [31:0] ID_VALUE       = 32'h4754_0100;
+  localparam logic [31:0] ID_VALUE       = 32'h4754_0101;
   localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
 
   typedef logic [7:0] octet_t;
@@ -34,6 +34,7 @@ package gtc_model_pkg;
     REG_CONTROL,
     REG_LATENCY,
     REG_DROPPED,
+    REG_EVENT_EN,
     REG_MAPPER,
     REG_FRAMES,
     REG_CORRECTED,
@@ -222,6 +223,8 @@ package gtc_model_pkg;
       return REG_LATENCY;
     if (address == 12'h00C)
       return REG_DROPPED;
+    if (address == 12'h010)
+      return REG_EVENT_EN;
     if (address >= 12'h400 && address < 12'h600)
       return REG_MAPPER;
     if (address >= 12'h800) begin
@@ -242,7 +245,8 @@ package gtc_model_pkg;
   endfunction
 
   function automatic bit is_writable(register_t kind);
-    return kind == REG_CONTROL || kind == REG_LATENCY || kind == REG_MAPPER;
+    return kind == REG_CONTROL || kind == REG_LATENCY || kind == REG_EVENT_EN ||
+           kind == REG_MAPPER;
   endfunction
 
   // ---------------------------------------------------------------------------
@@ -322,6 +326,8 @@ package gtc_model_pkg;
   // ---------------------------------------------------------------------------
   class tc_model;
     bit           corr_en;
+    logic [3:0]   event_en;
+    logic [3:0]   event_en_open;
     logic [31:0]  latency_ns;
     logic [31:0]  dropped;
     logic [31:0]  mapper       [CHANNELS];
@@ -332,6 +338,8 @@ package gtc_model_pkg;
     int           rows_seen    [8];
     int           changed_seen;
     int           early_seen;
+    int           changed_types  [4];
+    int           disabled_types [4];
     string        faults       [$];
 
     function new();
@@ -344,16 +352,22 @@ package gtc_model_pkg;
         rows_seen[row] = 0;
       changed_seen = 0;
       early_seen   = 0;
+      for (int message_type = 0; message_type < 4; message_type++) begin
+        changed_types[message_type]  = 0;
+        disabled_types[message_type] = 0;
+      end
       core_reset();
     endfunction
 
     // Registers and counters return to reset, mapper constants are kept
     function void core_reset();
       count_point_t origin;
-      corr_en    = 0;
-      latency_ns = '0;
-      dropped    = '0;
-      origin     = '{ingress_cycle: -1, frames: '0, corrected: '0, stomped: '0};
+      corr_en       = 0;
+      event_en      = 4'hF;
+      event_en_open = '0;
+      latency_ns    = '0;
+      dropped       = '0;
+      origin        = '{ingress_cycle: -1, frames: '0, corrected: '0, stomped: '0};
       for (int channel = 0; channel < CHANNELS; channel++) begin
         state[channel].clear();
         history_at_reset[channel] = history[channel];
@@ -367,6 +381,10 @@ package gtc_model_pkg;
       case (register_of(address))
         REG_CONTROL: corr_en = value[0];
         REG_LATENCY: latency_ns = value;
+        REG_EVENT_EN: begin
+          event_en      = value[3:0];
+          event_en_open = '0;
+        end
         REG_MAPPER: begin
           mapper[channel_of_address(address)]       = value;
           mapper_known[channel_of_address(address)] = 1;
@@ -382,6 +400,10 @@ package gtc_model_pkg;
         REG_ID:      return ID_VALUE;
         REG_CONTROL: return {31'h0, corr_en};
         REG_LATENCY: return latency_ns;
+        REG_EVENT_EN: begin
+          exact = event_en_open == '0;
+          return {28'h0, event_en};
+        end
         REG_DROPPED: return dropped;
         REG_MAPPER: begin
           exact = mapper_known[channel_of_address(address)];
@@ -457,17 +479,34 @@ package gtc_model_pkg;
       if (frame.kind != KIND_OTHER && frame.word_index == frame.rewrite_word && !word.eop) begin
         octets_t head;
         int      ptp;
+        int      message_type;
+        bit      eligible;
         head = frame.in_bytes;
         foreach (in_lanes[lane])
           head.push_back(in_lanes[lane]);
         ptp = ptp_offset_of(frame.kind, frame.tags);
         frame.predicted = predicted_length_of(head, frame.kind, frame.tags);
-        if (is_candidate(head, frame.kind, frame.tags) && frame.enable &&
-            frame.predicted >= WORD_BYTES * (frame.rewrite_word + 1)) begin
+        eligible = is_candidate(head, frame.kind, frame.tags) && frame.enable &&
+                   frame.predicted >= WORD_BYTES * (frame.rewrite_word + 1);
+
+        // Event-type enable, as held when the rewrite word is presented
+        if (eligible) begin
+          message_type = int'(head[ptp][3:0]);
+          if (event_en_open[message_type])
+            faults.push_back($sformatf("channel %0d rewrite word of messageType %0d presented while a write of its EVENT_EN bit was in progress",
+                                       word.channel, message_type));
+          if (!event_en[message_type]) begin
+            disabled_types[message_type]++;
+            eligible = 0;
+          end
+        end
+
+        if (eligible) begin
           int base;
           base          = WORD_BYTES * frame.word_index;
           frame.changed = 1;
           changed_seen++;
+          changed_types[message_type]++;
           if (!frame.residence_known)
             faults.push_back($sformatf("channel %0d changed a frame before its mapper constant was written",
                                        word.channel));
