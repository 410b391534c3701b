--- a/rtl/partition/wred_config_endpoint.sv
+++ b/rtl/partition/wred_config_endpoint.sv
@@ -1,8 +1,9 @@
 // The configuration endpoint decodes operations and keeps the registers and the holding register.
 // An operation arrives with the empty slot that the top made and is held here while its
 // slot runs down the pipeline, because the top sends the next one only after the response.
-// It acts at the stage that uses its target (curves at P3, draws at P5, weights at P7,
-// state and counters at P8) and answers in the cycle that the slot's decision would leave.
+// It acts at the stage that uses its target (the decay interval at P1, curves at P3, draws at
+// P5, weights at P7, state and counters at P8) and answers in the cycle that the slot's
+// decision would leave.
 module wred_config_endpoint #(
     parameter int SUBSCRIBERS = 1024,
     parameter int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS)
@@ -39,13 +40,15 @@
     input  logic [15:0] port_draw,
 
     output logic [11:0] weights,
+    output logic [3:0]  interval_setting,
+    input  logic [9:0]  p6_now,
 
     output logic [3:1]  occupancy_write,
     output logic [3:1]  average_write,
     output logic [3:1]  profile_write,
-    input  logic [53:0] subscriber_word,
-    input  logic [53:0] vlan_word,
-    input  logic [51:0] port_word,
+    input  logic [63:0] subscriber_word,
+    input  logic [63:0] vlan_word,
+    input  logic [61:0] port_word,
 
     output logic [11:0] counter_clear,
     output logic [3:0]  counter_select,
@@ -87,6 +90,8 @@
     logic        curve_error;
     logic        weights_hit;
     logic [3:1]  draw_hit;
+    logic        interval_hit;
+    logic        now_hit;
     logic [7:0]  counter_offset;
     logic        counter_hit;
     logic        counter_high;
@@ -118,10 +123,13 @@
     assign draw_hit[1] = index == 8'h02;
     assign draw_hit[2] = index == 8'h03;
     assign draw_hit[3] = index == 8'h04;
+    assign interval_hit = index == 8'h05;
+    assign now_hit = index == 8'h06;
     assign counter_offset = index - 8'h10;
     assign counter_hit = counter_offset < 8'd24;
     assign counter_high = index[0];
-    assign register_error = ~(weights_hit | (|draw_hit) | counter_hit) | (write & counter_hit & counter_high);
+    assign register_error = ~(weights_hit | (|draw_hit) | interval_hit | now_hit | counter_hit)
+                          | (write & ((counter_hit & counter_high) | now_hit));
 
     always_comb begin
         case (target)
@@ -140,7 +148,8 @@
     assign config_entry = entry[SUBSCRIBER_BITS-1:0];
     logic [3:1] state_access;
 
-    assign state_access = {3{request_present & state_target & (field_hit[0] | field_hit[2] | field_hit[4])}} & level_hit;
+    assign state_access = {3{request_present & state_target
+                             & (field_hit[0] | field_hit[2] | field_hit[4] | field_hit[5])}} & level_hit;
     assign config_access = state_access[2:1];
     assign config_write = state_access & {3{write}};
 
@@ -151,11 +160,13 @@
     logic        op_state;
     logic        op_curve;
     logic [3:1]  op_level;
-    logic [4:0]  op_field;
+    logic [5:0]  op_field;
     logic        op_half;
     logic [7:0]  op_index;
     logic        op_weights;
     logic [3:1]  op_draw;
+    logic        op_interval;
+    logic        op_now;
     logic        op_counter_low;
     logic        op_counter_high;
     logic [3:0]  op_counter;
@@ -174,11 +185,13 @@
         op_state <= state_target;
         op_curve <= (target == 2'd2) & ~error;
         op_level <= level_hit;
-        op_field <= field_hit[4:0];
+        op_field <= field_hit[5:0];
         op_half <= request_word[40];
         op_index <= index;
         op_weights <= (target == 2'd0) & ~error & weights_hit;
         op_draw <= {3{(target == 2'd0) & ~error}} & draw_hit;
+        op_interval <= (target == 2'd0) & ~error & interval_hit;
+        op_now <= (target == 2'd0) & ~error & now_hit;
         op_counter_low <= (target == 2'd0) & ~error & counter_hit & ~counter_high;
         op_counter_high <= (target == 2'd0) & ~error & counter_hit & counter_high;
         op_counter <= counter_offset[4:1];
@@ -188,6 +201,27 @@
     assign config_data = op_data;
     assign curve_index = op_index;
 
+    // Decay interval at P1
+    // The timer takes k only at an interval end. A write goes straight to the timer as well, so
+    // that an interval ending in the write's own slot already takes the new k.
+    logic       interval_clk;
+    logic       interval_write;
+    logic [3:0] interval_register;
+
+    assign interval_write = request_present & write & (target == 2'd0) & ~error & interval_hit;
+    assign interval_setting = interval_write ? request_word[3:0] : interval_register;
+
+    clock_gate u_interval_gate (
+        .clk         (clk),
+        .enable      (reset | interval_write),
+        .scan_enable (scan_enable),
+        .gated_clk   (interval_clk)
+    );
+
+    always_ff @(posedge interval_clk) begin
+        interval_register <= reset ? 4'd0 : request_word[3:0];
+    end
+
     // Curves at P3
     assign curve_access = {3{p2_config & op_curve & (op_write | ~op_half)}} & op_level;
     assign curve_write = curve_access & {3{op_write}};
@@ -221,21 +255,26 @@
     logic        register_clk;
     logic        draw_read;
     logic        weights_read;
+    logic        interval_read;
     logic [15:0] register_value;
 
     assign draw_read = p4_config & ~op_write & (|op_draw);
     assign weights_read = p6_config & ~op_write & op_weights;
+    assign interval_read = p6_config & ~op_write & (op_interval | op_now);
 
     clock_gate u_register_gate (
         .clk         (clk),
-        .enable      (draw_read | weights_read),
+        .enable      (draw_read | weights_read | interval_read),
         .scan_enable (scan_enable),
         .gated_clk   (register_clk)
     );
 
+    // Register 6 returns the interval number of the operation's own slot
     always_ff @(posedge register_clk) begin
         if (weights_read) begin
             register_value <= {4'd0, weights};
+        end else if (interval_read) begin
+            register_value <= op_now ? {6'd0, p6_now} : {12'd0, interval_register};
         end else if (op_draw[1]) begin
             register_value <= subscriber_draw;
         end else if (op_draw[2]) begin
@@ -256,17 +295,21 @@
     // State word of the operation's level at P8
     logic [47:0] state_value;
     logic [5:0]  state_profile;
+    logic [9:0]  state_stamp;
 
     always_comb begin
         if (op_level[1]) begin
             state_value = subscriber_word[47:0];
             state_profile = subscriber_word[53:48];
+            state_stamp = subscriber_word[63:54];
         end else if (op_level[2]) begin
             state_value = vlan_word[47:0];
             state_profile = vlan_word[53:48];
+            state_stamp = vlan_word[63:54];
         end else begin
             state_value = port_word[47:0];
             state_profile = {2'd0, port_word[51:48]};
+            state_stamp = port_word[61:52];
         end
     end
 
@@ -330,12 +373,14 @@
                     read_data = {4'd0, hold_upper};
                 end else if (op_field[4]) begin
                     read_data = {10'd0, state_profile};
+                end else if (op_field[5]) begin
+                    read_data = {6'd0, state_stamp};
                 end
             end
             if (op_curve) begin
                 read_data = op_half ? hold[31:16] : hold[15:0];
             end
-            if (op_weights || (|op_draw)) begin
+            if (op_weights || (|op_draw) || op_interval || op_now) begin
                 read_data = register_value;
             end
             if (op_counter_low) begin
--- a/rtl/partition/wred_intake.sv
+++ b/rtl/partition/wred_intake.sv
@@ -1,7 +1,9 @@
-// Event intake with its input register, decode and hazard tags.
+// Event intake with its input register, decode, hazard tags, interval timer and scrubs.
 // Each slot's subscriber, VLAN group and port are compared with the nine slots ahead of it,
 // and the distance to the youngest one that commits the same entry is tagged per level
-// (0 for none). The same nine-slot window gives the write-back keys when a slot is at P8.
+// (0 for none). Scrubs commit but are never matched, and a younger commit on the entry within
+// eight slots cancels a scrub's write. The same nine-slot window gives the write-back keys when a
+// slot is at P8.
 module wred_intake #(
     parameter int SUBSCRIBERS = 1024,
     parameter int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS)
@@ -17,6 +19,7 @@
     input  logic [SUBSCRIBER_BITS-1:0] config_entry,
     input  logic [2:1]                 config_access,
     input  logic [3:1]                 config_write,
+    input  logic [3:0]                 interval_setting,
 
     output logic [2:1]                 bank_read,
     output logic [SUBSCRIBER_BITS-1:0] subscriber_key,
@@ -33,8 +36,13 @@
     output logic [3:0]                 p1_subscriber_distance,
     output logic [3:0]                 p1_vlan_distance,
     output logic [3:0]                 p1_port_distance,
+    output logic                       p1_ended,
+    output logic [9:0]                 now,
+    output logic                       interval_tick,
 
     output logic [3:1]                 p6_write,
+    output logic                       p7_scrub,
+    input  logic [3:1]                 p8_corner,
     output logic [3:1]                 p8_write,
     output logic [SUBSCRIBER_BITS-1:0] p8_subscriber_key,
     output logic [6:0]                 p8_vlan_key,
@@ -57,6 +65,41 @@
         event_word <= event_data;
     end
 
+    // Interval timer
+    // Slots are counted from the first one after the sweep, so the sweep runs in interval 0. At
+    // an interval end the timer takes k from the register, or from a write in the same slot.
+    logic        intake_open;
+    logic [22:0] slot_count;
+    logic [3:0]  interval;
+    logic [22:0] interval_last;
+    logic        interval_end;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            intake_open <= 1'b0;
+        end else begin
+            intake_open <= ~intake_hold;
+        end
+    end
+
+    assign interval_last = 23'h7FFFFF >> (4'd15 - interval);
+    assign interval_end = &(slot_count | ~interval_last);
+    assign interval_tick = ~reset & intake_open & interval_end;
+
+    always_ff @(posedge clk) begin
+        if (reset || !intake_open) begin
+            slot_count <= 23'd0;
+            interval <= 4'd0;
+            now <= 10'd0;
+        end else if (interval_end) begin
+            slot_count <= 23'd0;
+            interval <= interval_setting;
+            now <= now + 10'd1;
+        end else begin
+            slot_count <= slot_count + 23'd1;
+        end
+    end
+
     // Decode
     logic [1:0]  kind;
     logic [10:0] subscriber;
@@ -81,11 +124,49 @@
     assign dequeue = event_good & ~kind[0];
     assign units = {1'b0, length[13:6]} + {8'd0, |length[5:0]};
 
-    assign subscriber_key = config_slot ? config_entry : subscriber[SUBSCRIBER_BITS-1:0];
-    assign vlan_key = config_slot ? config_entry[6:0] : event_word[40:34];
-    assign port_key = config_slot ? config_entry[3:0] : event_word[33:30];
+    // Scrub
+    // A slot without an event or an operation refreshes subscriber j, VLAN group j mod 128 and
+    // port j mod 16. j counts through a round of 2**SCRUB_BITS slots: 1,024, or the power of two
+    // at or above SUBSCRIBERS where that is more, so that every round reaches every subscriber.
+    // The subscriber is j mod SUBSCRIBERS, which is one subtraction since j is below twice
+    // SUBSCRIBERS (512 at least).
+    localparam int SCRUB_BITS = (SUBSCRIBER_BITS > 10) ? SUBSCRIBER_BITS : 10;
+
+    logic                       scrub;
+    logic [SCRUB_BITS-1:0]      scrub_index;
+    logic [SUBSCRIBER_BITS-1:0] scrub_subscriber;
+
+    assign scrub = intake_open & ~event_present & ~config_slot;
+    assign scrub_subscriber = SUBSCRIBER_BITS'((12'(scrub_index) >= 12'(SUBSCRIBERS))
+                                               ? 12'(scrub_index) - 12'(SUBSCRIBERS)
+                                               : 12'(scrub_index));
 
-    assign bank_read = {2{event_good}} | config_access;
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            scrub_index <= '0;
+        end else if (scrub) begin
+            scrub_index <= scrub_index + SCRUB_BITS'(1);
+        end
+    end
+
+    // Keys
+    always_comb begin
+        if (config_slot) begin
+            subscriber_key = config_entry;
+            vlan_key = config_entry[6:0];
+            port_key = config_entry[3:0];
+        end else if (scrub) begin
+            subscriber_key = scrub_subscriber;
+            vlan_key = scrub_index[6:0];
+            port_key = scrub_index[3:0];
+        end else begin
+            subscriber_key = subscriber[SUBSCRIBER_BITS-1:0];
+            vlan_key = event_word[40:34];
+            port_key = event_word[33:30];
+        end
+    end
+
+    assign bank_read = {2{event_good | scrub}} | config_access;
     assign level_write = {3{event_good}} | config_write;
 
     // Slot window
@@ -93,6 +174,24 @@
     logic [6:0]                 window_vlan [1:9];
     logic [3:0]                 window_port [1:9];
     logic [3:1]                 window_write [1:9];
+    logic                       window_idle [1:7];
+    logic [3:1]                 window_scrub [1:8];
+
+    // Scrub cancellation
+    // A committing slot within eight slots after a scrub of its entry cancels that scrub, which
+    // then writes nothing. The slot starts from the state before the scrub and writes the whole
+    // word, so the bank never holds a stamp that the slot's own commit would take back. The one
+    // exception is a scrub of a stamp 1,023 intervals old, which the engine flags at P8.
+    logic [3:1] scrub_cancel [1:8];
+
+    for (genvar distance = 1; distance <= 8; distance++) begin : g_cancel
+        assign scrub_cancel[distance][1] = window_scrub[distance][1] & level_write[1]
+                                         & (window_subscriber[distance] == subscriber_key);
+        assign scrub_cancel[distance][2] = window_scrub[distance][2] & level_write[2]
+                                         & (window_vlan[distance] == vlan_key);
+        assign scrub_cancel[distance][3] = window_scrub[distance][3] & level_write[3]
+                                         & (window_port[distance] == port_key);
+    end
 
     always_ff @(posedge clk) begin
         window_subscriber[1] <= subscriber_key;
@@ -110,16 +209,31 @@
             for (int distance = 1; distance <= 9; distance++) begin
                 window_write[distance] <= 3'b000;
             end
+            for (int distance = 1; distance <= 7; distance++) begin
+                window_idle[distance] <= 1'b0;
+            end
+            for (int distance = 1; distance <= 8; distance++) begin
+                window_scrub[distance] <= 3'b000;
+            end
         end else begin
             window_write[1] <= level_write;
+            window_idle[1] <= scrub;
+            window_scrub[1] <= {3{scrub}};
             for (int distance = 2; distance <= 9; distance++) begin
                 window_write[distance] <= window_write[distance - 1];
             end
+            for (int distance = 2; distance <= 7; distance++) begin
+                window_idle[distance] <= window_idle[distance - 1];
+            end
+            for (int distance = 2; distance <= 8; distance++) begin
+                window_scrub[distance] <= window_scrub[distance - 1] & ~scrub_cancel[distance - 1];
+            end
         end
     end
 
     assign p6_write = window_write[6];
-    assign p8_write = window_write[8];
+    assign p7_scrub = window_idle[7];
+    assign p8_write = window_write[8] | (window_scrub[8] & ~scrub_cancel[8]) | p8_corner;
     assign p8_subscriber_key = window_subscriber[8];
     assign p8_vlan_key = window_vlan[8];
     assign p8_port_key = window_port[8];
@@ -170,4 +284,9 @@
         p1_port_distance <= youngest(port_match);
     end
 
+    // A slot that sees an interval end at its own edge belongs to the interval before it
+    always_ff @(posedge clk) begin
+        p1_ended <= interval_tick;
+    end
+
 endmodule
--- a/rtl/partition/wred_level_engine.sv
+++ b/rtl/partition/wred_level_engine.sv
@@ -3,6 +3,9 @@
 // hands its verdict to the merge at P6. The commit path picks the freshest copy of the
 // entry at P7 (read word, or one of the last nine commits as the hazard distance says) and
 // commits in the one-cycle loop at P8, where distance 1 takes the previous cycle's result.
+// An enqueue that finds the entry empty halves its average once per idle interval. The read
+// path does the whole shift for the word as read, and a forwarded word needs at most one place
+// more, since the history keeps only how its stamp relates to the present interval.
 module wred_level_engine #(
     parameter int PROFILE_BITS = 6,
     parameter int SCALE_BITS = 12,
@@ -10,7 +13,7 @@
     parameter int CURVE_ADDRESS_BITS = PROFILE_BITS + 2,
     parameter int CURVE_WORDS = 1 << CURVE_ADDRESS_BITS,
     parameter int CURVE_BITS = 2 * SCALE_BITS + 8,
-    parameter int STATE_BITS = 48 + PROFILE_BITS,
+    parameter int STATE_BITS = 58 + PROFILE_BITS,
     parameter int DATA_BITS = (CURVE_BITS > 28) ? CURVE_BITS : 28
 ) (
     input  logic                          clk,
@@ -23,12 +26,23 @@
 
     input  logic                          p2_enqueue,
     input  logic [1:0]                    p2_color,
+    input  logic [9:0]                    p2_now,
     input  logic                          p4_enqueue,
     input  logic                          p6_write,
     input  logic                          p6_enqueue,
     input  logic                          p6_dequeue,
     input  logic [8:0]                    p6_units,
     input  logic [3:0]                    p6_distance,
+    input  logic                          p6_ended,
+    input  logic                          p7_ended,
+    input  logic                          p7_scrub,
+
+    input  logic [9:0]                    now,
+    input  logic [9:0]                    previous_now,
+    input  logic [9:0]                    next_now,
+    input  logic                          interval_tick,
+    input  logic [9:0]                    p7_now,
+    input  logic [9:0]                    p7_scrub_stamp,
 
     input  logic                          commit_add,
     input  logic [3:0]                    weight,
@@ -48,11 +62,34 @@
     output logic [15:0]                   draw,
     output logic [STATE_BITS-1:0]         current_word,
     output logic [STATE_BITS-1:0]         commit_word,
+    output logic                          commit_corner,
     output logic                          commit_clamp
 );
 
     localparam int COMPARE_BITS = SCALE_BITS + 9;
     localparam logic [CURVE_BITS-1:0] NEVER_DROP = {{(2 * SCALE_BITS){1'b1}}, 8'h00};
+    localparam int WORD_BITS = 48 + PROFILE_BITS;
+    localparam int STAMP = WORD_BITS;
+
+    // Halvings since a stamp, at most 15
+    // Only the low four bits of the age are subtracted. Two compares of the high six bits, with
+    // and without the borrow, tell whether fewer than 16 intervals have passed.
+    function automatic logic [3:0] halvings(input logic [9:0] present, input logic [9:0] stamp);
+        logic [4:0] low;
+        logic       recent;
+        low = {1'b0, present[3:0]} - {1'b0, stamp[3:0]};
+        recent = low[4] ? (present[9:4] - 6'd1 == stamp[9:4]) : (present[9:4] == stamp[9:4]);
+        return recent ? low[3:0] : 4'd15;
+    endfunction
+
+    // Stamp of a forwarded word
+    // A commit keeps how its stamp relates to the present interval instead of the number: 01 for
+    // the next interval, 10 for the present one, 11 for the one before, 00 for the stamp that the
+    // bank holds. The relation ages at every interval end. By the time it returns to 00 the commit
+    // is long in the bank, so the stamp is the one that the younger slot read.
+    function automatic logic [1:0] aged(input logic [1:0] relation);
+        return {relation[1] ^ relation[0], relation[1] & ~relation[0]};
+    endfunction
 
     // Read word
     logic [STATE_BITS-1:0] state_p2;
@@ -78,7 +115,7 @@
             curve_address = curve_index;
             curve_write_data = config_data[CURVE_BITS-1:0];
         end else begin
-            curve_address = {state_p2[STATE_BITS-1:48], p2_color};
+            curve_address = {state_p2[48 +: PROFILE_BITS], p2_color};
             curve_write_data = config_data[CURVE_BITS-1:0];
         end
     end
@@ -96,14 +133,29 @@
         .read_data  (curve_word)
     );
 
-    logic [SCALE_BITS-1:0] scaled_p3;
+    // Read-path decay
+    // The count is found at P2 and the whole average shifted at P3, beside the curve read. The
+    // shifted word serves the decision, and the commit too wherever it starts from the word as read.
+    logic                  read_empty;
+    logic [3:0]            read_halvings;
+    logic [3:0]            decay_p3;
+    logic                  idle_p3;
     logic [STATE_BITS-1:0] state_p3;
+    logic [27:0]           decayed_p3;
+    logic [SCALE_BITS-1:0] scaled_p3;
+
+    assign read_empty = state_p2[19:0] == 20'd0;
+    assign read_halvings = halvings(p2_now, state_p2[STAMP +: 10]);
 
     always_ff @(posedge clk) begin
-        scaled_p3 <= state_p2[47 -: SCALE_BITS];
+        decay_p3 <= (p2_enqueue & read_empty) ? read_halvings : 4'd0;
+        idle_p3 <= read_empty & (read_halvings == 4'd15);
         state_p3 <= state_p2;
     end
 
+    assign decayed_p3 = state_p3[47:20] >> decay_p3;
+    assign scaled_p3 = decayed_p3[27 -: SCALE_BITS];
+
     // Curve compare
     logic [SCALE_BITS-1:0] maximum;
     logic [SCALE_BITS-1:0] minimum;
@@ -112,6 +164,7 @@
     logic [SCALE_BITS-1:0] excess_p4;
     logic [7:0]            slope_p4;
     logic [STATE_BITS-1:0] state_p4;
+    logic                  idle_p4;
 
     assign maximum = curve_word[CURVE_BITS-1 -: SCALE_BITS];
     assign minimum = curve_word[8 +: SCALE_BITS];
@@ -121,7 +174,8 @@
         above_p4 <= scaled_p3 > maximum;
         excess_p4 <= scaled_p3 - minimum;
         slope_p4 <= curve_word[7:0];
-        state_p4 <= state_p3;
+        state_p4 <= {state_p3[STATE_BITS-1:48], decayed_p3, state_p3[19:0]};
+        idle_p4 <= idle_p3;
     end
 
     // Random draw
@@ -155,6 +209,7 @@
     logic                  below_p5;
     logic                  above_p5;
     logic [STATE_BITS-1:0] state_p5;
+    logic                  idle_p5;
 
     always_ff @(posedge clk) begin
         low_product_p5 <= excess_p4 * slope_p4[3:0];
@@ -163,6 +218,7 @@
         below_p5 <= below_p4;
         above_p5 <= above_p4;
         state_p5 <= state_p4;
+        idle_p5 <= idle_p4;
     end
 
     // Product against draw
@@ -175,6 +231,7 @@
     logic [COMPARE_BITS-1:0] product_carry;
     logic [COMPARE_BITS:0]   product_total;
     logic [STATE_BITS-1:0]   state_p6;
+    logic                    idle_p6;
 
     assign low_term = COMPARE_BITS'(low_product_p5);
     assign high_term = COMPARE_BITS'(high_product_p5) << 4;
@@ -187,24 +244,38 @@
         p6_forced <= ~below_p5 & above_p5;
         p6_random <= ~below_p5 & ~above_p5 & product_total[COMPARE_BITS];
         state_p6 <= state_p5;
+        idle_p6 <= idle_p5;
     end
 
     // Commit history
-    logic [STATE_BITS-1:0] history [1:7];
+    // The stamp itself stays out of the history. Each entry keeps the relation of its stamp to the
+    // present interval: 1x when the stamp is the present interval (x = 0) or the one before
+    // (x = 1), and 0x when it is the stamp that the bank holds.
+    logic [WORD_BITS-1:0] history [1:7];
+    logic [1:0]           history_stamp [1:7];
+    logic [1:0]           commit_stamp;
 
     always_ff @(posedge clk) begin
-        history[1] <= commit_word;
+        history[1] <= commit_word[WORD_BITS-1:0];
         for (int depth = 2; depth <= 7; depth++) begin
             history[depth] <= history[depth - 1];
         end
     end
 
+    always_ff @(posedge clk) begin
+        history_stamp[1] <= interval_tick ? aged(commit_stamp) : commit_stamp;
+        for (int depth = 2; depth <= 7; depth++) begin
+            history_stamp[depth] <= interval_tick ? aged(history_stamp[depth - 1]) : history_stamp[depth - 1];
+        end
+    end
+
     // Forward select, a cycle ahead of the loop
-    logic [STATE_BITS-1:0] forward;
+    logic [WORD_BITS-1:0] forward;
+    logic [1:0]           forward_stamp;
 
     always_comb begin
         case (p6_distance)
-            4'd2: forward = commit_word;
+            4'd2: forward = commit_word[WORD_BITS-1:0];
             4'd3: forward = history[1];
             4'd4: forward = history[2];
             4'd5: forward = history[3];
@@ -212,10 +283,47 @@
             4'd7: forward = history[5];
             4'd8: forward = history[6];
             4'd9: forward = history[7];
-            default: forward = state_p6;
+            default: forward = state_p6[WORD_BITS-1:0];
+        endcase
+    end
+
+    always_comb begin
+        case (p6_distance)
+            4'd2: forward_stamp = commit_stamp;
+            4'd3: forward_stamp = history_stamp[1];
+            4'd4: forward_stamp = history_stamp[2];
+            4'd5: forward_stamp = history_stamp[3];
+            4'd6: forward_stamp = history_stamp[4];
+            4'd7: forward_stamp = history_stamp[5];
+            4'd8: forward_stamp = history_stamp[6];
+            4'd9: forward_stamp = history_stamp[7];
+            default: forward_stamp = 2'b00;
         endcase
     end
 
+    // Decay of a forwarded word
+    // An empty source whose stamp is the bank's, or 1,022 or more intervals old, has not changed
+    // occupancy, average or stamp for at least an interval, so the enqueue's own read word,
+    // already shifted, has the same average. A source that stamped in the interval before the
+    // enqueue's is halved once more.
+    logic        forward_empty;
+    logic        forward_read;
+    logic [27:0] forward_average;
+
+    assign forward_empty = forward[19:0] == 20'd0;
+    assign forward_read = ~forward_stamp[1] | (~forward_stamp[0] & p6_ended);
+
+    always_comb begin
+        forward_average = forward[47:20];
+        if (p6_enqueue & forward_empty) begin
+            if (forward_read) begin
+                forward_average = state_p6[47:20];
+            end else if (forward_stamp[0] & ~p6_ended) begin
+                forward_average = {1'b0, forward[47:21]};
+            end
+        end
+    end
+
     // Commit controls
     // We qualify every control with this level's write flag. That gives each engine its own
     // copy of the merged verdict, which synthesis would otherwise merge into one register.
@@ -223,18 +331,27 @@
     logic                  add_here;
     logic                  subtract_here;
     logic [STATE_BITS-1:0] forward_p7;
-    // The loop select, one copy for each field of the state word: a single register drove the
+    logic [1:0]            forward_stamp_p7;
+    logic                  forward_empty_p7;
+    logic                  forward_drained_p7;
+    logic                  idle_p7;
+    // The loop selects, one copy for each field of the state word: a single register drove the
     // whole word's select through four levels of buffers on the commit loop. The keep attribute
     // stops synthesis merging the copies.
     (* keep *) logic       loop_occupancy_p7;
-    (* keep *) logic       loop_average_low_p7;
-    (* keep *) logic       loop_average_high_p7;
     (* keep *) logic       loop_profile_p7;
+    (* keep *) logic       forward_low_p7;
+    (* keep *) logic       forward_high_p7;
+    (* keep *) logic       commit_low_p7;
+    (* keep *) logic       commit_high_p7;
+    (* keep *) logic       half_low_p7;
+    (* keep *) logic       half_high_p7;
     logic [3:0]            shift_p7;
     logic                  average_p7;
     logic [19:0]           operand_p7;
     logic                  subtract_p7;
     logic                  add_p7;
+    logic                  units_zero_p7;
     logic                  occupancy_write_p7;
     logic                  average_write_p7;
     logic                  profile_write_p7;
@@ -243,14 +360,42 @@
     assign add_here = p6_write & commit_add;
     assign subtract_here = p6_write & p6_dequeue;
 
-    always_ff @(posedge clk) begin
-        forward_p7 <= forward;
-        loop_occupancy_p7 <= p6_distance == 4'd1;
-        loop_average_low_p7 <= p6_distance == 4'd1;
-        loop_average_high_p7 <= p6_distance == 4'd1;
-        loop_profile_p7 <= p6_distance == 4'd1;
+    // Loop selects at distance 1
+    // The loop takes the previous commit's average, halved once when that commit left the entry
+    // empty with a stamp of the interval before the enqueue's. When it left the entry empty with
+    // the bank's stamp, or one 1,022 or more intervals old, it changed nothing but the profile,
+    // and the enqueue's own shifted read word has the average. Only the zero-result flag of the
+    // previous commit arrives late.
+    logic       distance_one;
+    logic       result_empty;
+    logic       kept_read;
+    logic       previous_behind;
+    logic       average_forward;
+    logic       average_half;
+    logic       average_commit;
+
+    assign distance_one = p6_distance == 4'd1;
+    assign average_forward = ~distance_one | (enqueue_here & result_empty & kept_read);
+    assign average_half = distance_one & enqueue_here & result_empty & previous_behind & ~p6_ended;
+    assign average_commit = distance_one & ~average_forward & ~average_half;
+
+    always_ff @(posedge clk) begin
+        forward_p7 <= {state_p6[STAMP +: 10], forward[WORD_BITS-1:48], forward_average, forward[19:0]};
+        forward_stamp_p7 <= interval_tick ? aged(forward_stamp) : forward_stamp;
+        forward_empty_p7 <= forward_empty;
+        forward_drained_p7 <= forward[19:0] <= {11'd0, p6_units};
+        idle_p7 <= idle_p6;
+        loop_occupancy_p7 <= distance_one;
+        loop_profile_p7 <= distance_one;
+        forward_low_p7 <= average_forward;
+        forward_high_p7 <= average_forward;
+        commit_low_p7 <= average_commit;
+        commit_high_p7 <= average_commit;
+        half_low_p7 <= average_half;
+        half_high_p7 <= average_half;
         shift_p7 <= weight;
         average_p7 <= enqueue_here;
+        units_zero_p7 <= p6_units == 9'd0;
         occupancy_write_p7 <= occupancy_write;
         average_write_p7 <= average_write;
         profile_write_p7 <= profile_write;
@@ -275,9 +420,11 @@
     end
 
     // Commit loop
+    logic [27:0]             halved;
     logic [19:0]             occupancy;
     logic [27:0]             average;
     logic [PROFILE_BITS-1:0] profile;
+    logic [1:0]              input_stamp;
     logic [27:0]             occupancy_term;
     logic [27:0]             average_term;
     logic [27:0]             subtrahend;
@@ -289,14 +436,50 @@
     logic                    underflow;
     logic [19:0]             occupancy_next;
 
+    assign halved = {1'b0, commit_word[47:21]};
+
     assign current_word[19:0] = loop_occupancy_p7 ? commit_word[19:0] : forward_p7[19:0];
-    assign current_word[33:20] = loop_average_low_p7 ? commit_word[33:20] : forward_p7[33:20];
-    assign current_word[47:34] = loop_average_high_p7 ? commit_word[47:34] : forward_p7[47:34];
-    assign current_word[STATE_BITS-1:48] = loop_profile_p7 ? commit_word[STATE_BITS-1:48]
-                                                           : forward_p7[STATE_BITS-1:48];
+    assign current_word[33:20] = ({14{forward_low_p7}} & forward_p7[33:20])
+                               | ({14{commit_low_p7}} & commit_word[33:20])
+                               | ({14{half_low_p7}} & halved[13:0]);
+    assign current_word[47:34] = ({14{forward_high_p7}} & forward_p7[47:34])
+                               | ({14{commit_high_p7}} & commit_word[47:34])
+                               | ({14{half_high_p7}} & halved[27:14]);
+    assign current_word[WORD_BITS-1:48] = loop_profile_p7 ? commit_word[WORD_BITS-1:48]
+                                                          : forward_p7[WORD_BITS-1:48];
     assign occupancy = current_word[19:0];
     assign average = current_word[47:20];
-    assign profile = current_word[STATE_BITS-1:48];
+    assign profile = current_word[WORD_BITS-1:48];
+
+    // The stamp that the slot starts from, for a state read and for a commit that keeps it
+    // A stamp of the present or the next interval is passed on as such, even when it is the
+    // bank's. A scrub cancelled in the window can still write the bank, and a younger slot that
+    // reads its stamp must take the value from the commit that cancelled it.
+    logic [1:0] read_relation;
+    logic [1:0] relation;
+
+    assign input_stamp = loop_occupancy_p7 ? commit_stamp : forward_stamp_p7;
+
+    always_comb begin
+        if (forward_p7[STAMP +: 10] == next_now) begin
+            read_relation = 2'b01;
+        end else if (forward_p7[STAMP +: 10] == now) begin
+            read_relation = 2'b10;
+        end else begin
+            read_relation = 2'b00;
+        end
+    end
+
+    assign relation = (input_stamp == 2'b00) ? read_relation : input_stamp;
+
+    always_comb begin
+        case (input_stamp)
+            2'b01: current_word[STAMP +: 10] = next_now;
+            2'b10: current_word[STAMP +: 10] = now;
+            2'b11: current_word[STAMP +: 10] = previous_now;
+            default: current_word[STAMP +: 10] = forward_p7[STAMP +: 10];
+        endcase
+    end
 
     assign occupancy_term = average_p7 ? ({occupancy, 8'd0} >> shift_p7) : 28'd0;
     assign average_term = average_p7 ? (average >> shift_p7) : 28'd0;
@@ -321,10 +504,73 @@
         end
     end
 
+    // Zero result
+    // The flag is formed beside the add rather than after its clamp, since the stamp and the next
+    // slot's loop selects wait for it. A dequeue empties the entry when it takes at least the
+    // occupancy, and any other commit when the entry was empty and it adds nothing.
+    logic commit_empty;
+    logic input_empty;
+    logic commit_drained;
+    logic drained;
+
+    assign input_empty = loop_occupancy_p7 ? commit_empty : forward_empty_p7;
+    assign commit_drained = commit_word[19:0] <= {11'd0, ~operand_p7[8:0]};
+    assign drained = loop_occupancy_p7 ? commit_drained : forward_drained_p7;
+
+    always_comb begin
+        if (occupancy_write_p7) begin
+            result_empty = config_data[19:0] == 20'd0;
+        end else if (subtract_p7) begin
+            result_empty = drained;
+        end else begin
+            result_empty = input_empty & (~add_p7 | units_zero_p7);
+        end
+    end
+
+    // Stamp
+    // The slot's interval number is written when an enqueue finds the entry empty, when a commit
+    // empties it, and by occupancy and average writes. A scrub moves a stamp that is 15 or more
+    // intervals old to exactly 15, which gives the same halvings and keeps the count from wrapping.
+    // Every other commit keeps the stamp.
+    logic       stamp_now;
+    logic       stamp_wrapping;
+    logic       refresh;
+    logic [9:0] stamp_next;
+    logic [1:0] relation_next;
+
+    assign stamp_now = (average_p7 & input_empty) | (~input_empty & result_empty)
+                     | occupancy_write_p7 | average_write_p7;
+    assign stamp_wrapping = (relation == 2'b01 & ~p7_ended) | (relation == 2'b10 & p7_ended);
+    assign refresh = p7_scrub & input_empty
+                   & ((relation == 2'b00) ? idle_p7 : (relation == 2'b01) | stamp_wrapping);
+
+    always_comb begin
+        if (stamp_now) begin
+            stamp_next = p7_now;
+            relation_next = {1'b1, p7_ended};
+        end else if (refresh) begin
+            stamp_next = p7_scrub_stamp;
+            relation_next = relation;
+        end else begin
+            stamp_next = current_word[STAMP +: 10];
+            relation_next = relation;
+        end
+    end
+
+    // The next slot's selects, should it be an enqueue at distance 1 that finds the result empty
+    logic empty_stamped;
+
+    assign empty_stamped = ~input_empty | average_p7 | occupancy_write_p7 | average_write_p7;
+    assign kept_read = ~empty_stamped & (~relation[1] | (~relation[0] & p6_ended));
+    assign previous_behind = empty_stamped ? p7_ended : (relation == 2'b11);
+
     always_ff @(posedge clk) begin
         commit_word[19:0] <= occupancy_write_p7 ? config_data[19:0] : occupancy_next;
         commit_word[47:20] <= average_write_p7 ? config_data[27:0] : average_next;
-        commit_word[STATE_BITS-1:48] <= profile_write_p7 ? config_data[PROFILE_BITS-1:0] : profile;
+        commit_word[WORD_BITS-1:48] <= profile_write_p7 ? config_data[PROFILE_BITS-1:0] : profile;
+        commit_word[STAMP +: 10] <= stamp_next;
+        commit_stamp <= interval_tick ? aged(relation_next) : relation_next;
+        commit_empty <= result_empty;
     end
 
     always_ff @(posedge clk) begin
@@ -335,4 +581,15 @@
         end
     end
 
+    // A scrub that finds a stamp exactly 1,023 intervals old writes even when a younger commit
+    // cancels it, or a decision nine slots later would see the count wrap to 0. The cancelling
+    // commit passes the old stamp on as the present or the next interval, not as the bank's.
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            commit_corner <= 1'b0;
+        end else begin
+            commit_corner <= refresh & stamp_wrapping;
+        end
+    end
+
 endmodule
--- a/rtl/partition/wred_partition.sv
+++ b/rtl/partition/wred_partition.sv
@@ -1,7 +1,8 @@
 // One pipe's admission pipeline, from the input register at P0 to the decision at P8.
 // Every slot is read at P1 and written back at P10 at all three levels, and the engines
 // forward the commits of the nine slots in between. Configuration operations take an empty
-// slot of their own, and their responses leave in that slot's place.
+// slot of their own, and their responses leave in that slot's place. A slot with neither
+// carries a scrub, which refreshes the decay stamps of one entry at each level.
 module wred_partition #(
     parameter int SUBSCRIBERS = 1024
 ) (
@@ -55,6 +56,7 @@
     logic [7:0]  curve_index;
     logic [3:1]  seed_write;
     logic [11:0] weights;
+    logic [3:0]  interval_setting;
     logic [3:1]  occupancy_write;
     logic [3:1]  average_write;
     logic [3:1]  profile_write;
@@ -70,15 +72,34 @@
     logic [15:0] subscriber_draw;
     logic [15:0] vlan_draw;
     logic [15:0] port_draw;
-    logic [53:0] subscriber_current;
-    logic [53:0] vlan_current;
-    logic [51:0] port_current;
+    logic [63:0] subscriber_current;
+    logic [63:0] vlan_current;
+    logic [61:0] port_current;
 
     logic p2_config;
     logic p3_config;
     logic p4_config;
     logic p6_config;
     logic p7_config;
+    logic [9:0] now;
+    logic [9:0] previous_now;
+    logic [9:0] next_now;
+    logic       interval_tick;
+    logic       p2_ended;
+    logic       p6_ended;
+    logic       p7_ended;
+    logic [9:0] p2_now;
+    logic [9:0] p6_now;
+    logic [9:0] p7_now;
+    logic [9:0] p7_scrub_stamp;
+
+    // Interval number of a slot in flight
+    assign previous_now = now - 10'd1;
+    assign next_now = now + 10'd1;
+    assign p2_now = p2_ended ? previous_now : now;
+    assign p6_now = p6_ended ? previous_now : now;
+    assign p7_now = p7_ended ? previous_now : now;
+    assign p7_scrub_stamp = p7_now - 10'd15;
 
     wred_config_endpoint #(
         .SUBSCRIBERS     (SUBSCRIBERS),
@@ -110,6 +131,8 @@
         .vlan_draw             (vlan_draw),
         .port_draw             (port_draw),
         .weights               (weights),
+        .interval_setting      (interval_setting),
+        .p6_now                (p6_now),
         .occupancy_write       (occupancy_write),
         .average_write         (average_write),
         .profile_write         (profile_write),
@@ -141,8 +164,11 @@
     logic [3:0]  p1_subscriber_distance;
     logic [3:0]  p1_vlan_distance;
     logic [3:0]  p1_port_distance;
+    logic        p1_ended;
 
     logic [3:1]                 p6_write;
+    logic                       p7_scrub;
+    logic [3:1]                 p8_corner;
     logic [3:1]                 p8_write;
     logic [SUBSCRIBER_BITS-1:0] p8_subscriber_key;
     logic [6:0]                 p8_vlan_key;
@@ -161,6 +187,7 @@
         .config_entry           (config_entry),
         .config_access          (config_access),
         .config_write           (config_write),
+        .interval_setting       (interval_setting),
         .bank_read              (bank_read),
         .subscriber_key         (subscriber_key),
         .vlan_key               (vlan_key),
@@ -175,7 +202,12 @@
         .p1_subscriber_distance (p1_subscriber_distance),
         .p1_vlan_distance       (p1_vlan_distance),
         .p1_port_distance       (p1_port_distance),
+        .p1_ended               (p1_ended),
+        .now                    (now),
+        .interval_tick          (interval_tick),
         .p6_write               (p6_write),
+        .p7_scrub               (p7_scrub),
+        .p8_corner              (p8_corner),
         .p8_write               (p8_write),
         .p8_subscriber_key      (p8_subscriber_key),
         .p8_vlan_key            (p8_vlan_key),
@@ -205,8 +237,11 @@
         .p1_units    (p1_units),
         .p1_tag      (p1_tag),
         .p1_distance ({p1_port_distance, p1_vlan_distance, p1_subscriber_distance}),
+        .p1_ended      (p1_ended),
+        .interval_tick (interval_tick),
         .p2_enqueue  (p2_enqueue),
         .p2_color    (p2_color),
+        .p2_ended    (p2_ended),
         .p2_config   (p2_config),
         .p3_config   (p3_config),
         .p4_enqueue  (p4_enqueue),
@@ -219,21 +254,23 @@
         .p6_units    (p6_units),
         .p6_tag      (p6_tag),
         .p6_distance (p6_distance),
-        .p7_config   (p7_config)
+        .p6_ended    (p6_ended),
+        .p7_config   (p7_config),
+        .p7_ended    (p7_ended)
     );
 
     // State storage
-    logic [53:0] subscriber_read;
-    logic [53:0] vlan_read;
-    logic [51:0] port_read;
-    logic [53:0] subscriber_commit;
-    logic [53:0] vlan_commit;
-    logic [51:0] port_commit;
+    logic [63:0] subscriber_read;
+    logic [63:0] vlan_read;
+    logic [61:0] port_read;
+    logic [63:0] subscriber_commit;
+    logic [63:0] vlan_commit;
+    logic [61:0] port_commit;
 
     wred_state_store #(
         .BANKS      (BANKS),
         .KEY_BITS   (SUBSCRIBER_BITS),
-        .STATE_BITS (54)
+        .STATE_BITS (64)
     ) u_subscriber_store (
         .clk          (clk),
         .scan_enable  (scan_enable),
@@ -250,7 +287,7 @@
     wred_state_store #(
         .BANKS      (1),
         .KEY_BITS   (7),
-        .STATE_BITS (54)
+        .STATE_BITS (64)
     ) u_vlan_store (
         .clk          (clk),
         .scan_enable  (scan_enable),
@@ -265,7 +302,7 @@
     );
 
     wred_port_store #(
-        .STATE_BITS (52)
+        .STATE_BITS (62)
     ) u_port_store (
         .clk          (clk),
         .scan_enable  (scan_enable),
@@ -295,12 +332,22 @@
         .read_word       (subscriber_read),
         .p2_enqueue      (p2_enqueue),
         .p2_color        (p2_color),
+        .p2_now          (p2_now),
         .p4_enqueue      (p4_enqueue),
         .p6_write        (p6_write[1]),
         .p6_enqueue      (p6_enqueue),
         .p6_dequeue      (p6_dequeue),
         .p6_units        (p6_units),
         .p6_distance     (p6_distance[3:0]),
+        .p7_scrub        (p7_scrub),
+        .p6_ended        (p6_ended),
+        .p7_ended        (p7_ended),
+        .now             (now),
+        .previous_now    (previous_now),
+        .next_now        (next_now),
+        .interval_tick   (interval_tick),
+        .p7_now          (p7_now),
+        .p7_scrub_stamp  (p7_scrub_stamp),
         .commit_add      (commit_add),
         .weight          (weights[3:0]),
         .curve_access    (curve_access[1]),
@@ -317,6 +364,7 @@
         .draw            (subscriber_draw),
         .current_word    (subscriber_current),
         .commit_word     (subscriber_commit),
+        .commit_corner   (p8_corner[1]),
         .commit_clamp    (commit_clamp[1])
     );
 
@@ -332,12 +380,22 @@
         .read_word       (vlan_read),
         .p2_enqueue      (p2_enqueue),
         .p2_color        (p2_color),
+        .p2_now          (p2_now),
         .p4_enqueue      (p4_enqueue),
         .p6_write        (p6_write[2]),
         .p6_enqueue      (p6_enqueue),
         .p6_dequeue      (p6_dequeue),
         .p6_units        (p6_units),
         .p6_distance     (p6_distance[7:4]),
+        .p7_scrub        (p7_scrub),
+        .p6_ended        (p6_ended),
+        .p7_ended        (p7_ended),
+        .now             (now),
+        .previous_now    (previous_now),
+        .next_now        (next_now),
+        .interval_tick   (interval_tick),
+        .p7_now          (p7_now),
+        .p7_scrub_stamp  (p7_scrub_stamp),
         .commit_add      (commit_add),
         .weight          (weights[7:4]),
         .curve_access    (curve_access[2]),
@@ -354,6 +412,7 @@
         .draw            (vlan_draw),
         .current_word    (vlan_current),
         .commit_word     (vlan_commit),
+        .commit_corner   (p8_corner[2]),
         .commit_clamp    (commit_clamp[2])
     );
 
@@ -369,12 +428,22 @@
         .read_word       (port_read),
         .p2_enqueue      (p2_enqueue),
         .p2_color        (p2_color),
+        .p2_now          (p2_now),
         .p4_enqueue      (p4_enqueue),
         .p6_write        (p6_write[3]),
         .p6_enqueue      (p6_enqueue),
         .p6_dequeue      (p6_dequeue),
         .p6_units        (p6_units),
         .p6_distance     (p6_distance[11:8]),
+        .p7_scrub        (p7_scrub),
+        .p6_ended        (p6_ended),
+        .p7_ended        (p7_ended),
+        .now             (now),
+        .previous_now    (previous_now),
+        .next_now        (next_now),
+        .interval_tick   (interval_tick),
+        .p7_now          (p7_now),
+        .p7_scrub_stamp  (p7_scrub_stamp),
         .commit_add      (commit_add),
         .weight          (weights[11:8]),
         .curve_access    (curve_access[3]),
@@ -391,6 +460,7 @@
         .draw            (port_draw),
         .current_word    (port_current),
         .commit_word     (port_commit),
+        .commit_corner   (p8_corner[3]),
         .commit_clamp    (commit_clamp[3])
     );
 
--- a/rtl/partition/wred_slot_pipeline.sv
+++ b/rtl/partition/wred_slot_pipeline.sv
@@ -1,4 +1,4 @@
-// Slot flags and fields carried from intake to the merge
+// Slot flags and fields carried from intake to the merge and the commit
 module wred_slot_pipeline (
     input  logic        clk,
     input  logic        reset,
@@ -11,9 +11,12 @@
     input  logic [8:0]  p1_units,
     input  logic [15:0] p1_tag,
     input  logic [11:0] p1_distance,
+    input  logic        p1_ended,
+    input  logic        interval_tick,
 
     output logic        p2_enqueue,
     output logic [1:0]  p2_color,
+    output logic        p2_ended,
     output logic        p2_config,
     output logic        p3_config,
     output logic        p4_enqueue,
@@ -26,7 +29,9 @@
     output logic [8:0]  p6_units,
     output logic [15:0] p6_tag,
     output logic [11:0] p6_distance,
-    output logic        p7_config
+    output logic        p6_ended,
+    output logic        p7_config,
+    output logic        p7_ended
 );
 
     logic        enqueue [2:6];
@@ -37,6 +42,7 @@
     logic [8:0]  units [2:6];
     logic [15:0] tag [2:6];
     logic [11:0] distance [2:6];
+    logic        ended [2:7];
 
     // Flags
     always_ff @(posedge clk) begin
@@ -79,8 +85,19 @@
         end
     end
 
+    // Interval ends
+    // A slot's interval number is the intake's present one, less one once an interval has ended
+    // since the slot entered. An interval is far longer than the pipeline, so one flag suffices.
+    always_ff @(posedge clk) begin
+        ended[2] <= p1_ended | interval_tick;
+        for (int stage = 3; stage <= 7; stage++) begin
+            ended[stage] <= ended[stage - 1] | interval_tick;
+        end
+    end
+
     assign p2_enqueue = enqueue[2];
     assign p2_color = color[2];
+    assign p2_ended = ended[2];
     assign p2_config = config_slot[2];
     assign p3_config = config_slot[3];
     assign p4_enqueue = enqueue[4];
@@ -93,6 +110,8 @@
     assign p6_units = units[6];
     assign p6_tag = tag[6];
     assign p6_distance = distance[6];
+    assign p6_ended = ended[6];
     assign p7_config = config_slot[7];
+    assign p7_ended = ended[7];
 
 endmodule
--- a/rtl/partition/wred_state_store.sv
+++ b/rtl/partition/wred_state_store.sv
@@ -125,7 +125,7 @@
             .read_data     (bank_data[bank]),
             .write_enable  (bank_write_p9[bank]),
             .write_address (row_p9[bank / COLUMN_BANKS]),
-            .write_data    ({{(64 - STATE_BITS){1'b0}}, word_p9[bank / COLUMN_BANKS]})
+            .write_data    (64'(word_p9[bank / COLUMN_BANKS]))
         );
     end
 
