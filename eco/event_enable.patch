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
