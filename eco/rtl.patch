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
@@ -1,7 +1,8 @@
-// Event intake with its input register, decode and hazard tags.
+// Event intake with its input register, decode, hazard tags, interval timer and scrubs.
 // Each slot's subscriber, VLAN group and port are compared with the nine slots ahead of it,
 // and the distance to the youngest one that commits the same entry is tagged per level
-// (0 for none). The same nine-slot window gives the write-back keys when a slot is at P8.
+// (0 for none). Scrubs commit but are never matched. The same nine-slot window gives the
+// write-back keys when a slot is at P8, and every slot carries the interval number it entered in.
 module wred_intake #(
     parameter int SUBSCRIBERS = 1024,
     parameter int SUBSCRIBER_BITS = $clog2(SUBSCRIBERS)
@@ -17,6 +18,7 @@
     input  logic [SUBSCRIBER_BITS-1:0] config_entry,
     input  logic [2:1]                 config_access,
     input  logic [3:1]                 config_write,
+    input  logic [3:0]                 interval_setting,
 
     output logic [2:1]                 bank_read,
     output logic [SUBSCRIBER_BITS-1:0] subscriber_key,
@@ -33,8 +35,10 @@
     output logic [3:0]                 p1_subscriber_distance,
     output logic [3:0]                 p1_vlan_distance,
     output logic [3:0]                 p1_port_distance,
+    output logic [9:0]                 p1_now,
 
     output logic [3:1]                 p6_write,
+    output logic                       p6_scrub,
     output logic [3:1]                 p8_write,
     output logic [SUBSCRIBER_BITS-1:0] p8_subscriber_key,
     output logic [6:0]                 p8_vlan_key,
@@ -57,6 +61,41 @@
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
+    logic [9:0]  now;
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
@@ -81,11 +120,45 @@
     assign dequeue = event_good & ~kind[0];
     assign units = {1'b0, length[13:6]} + {8'd0, |length[5:0]};
 
-    assign subscriber_key = config_slot ? config_entry : subscriber[SUBSCRIBER_BITS-1:0];
-    assign vlan_key = config_slot ? config_entry[6:0] : event_word[40:34];
-    assign port_key = config_slot ? config_entry[3:0] : event_word[33:30];
+    // Scrub
+    // A slot without an event or an operation refreshes subscriber j, VLAN group j mod 128 and
+    // port j mod 16. The subscriber is j mod SUBSCRIBERS, which is one subtraction since
+    // SUBSCRIBERS is at least 512.
+    logic                       scrub;
+    logic [9:0]                 scrub_index;
+    logic [SUBSCRIBER_BITS-1:0] scrub_subscriber;
+
+    assign scrub = intake_open & ~event_present & ~config_slot;
+    assign scrub_subscriber = SUBSCRIBER_BITS'(({2'b00, scrub_index} >= 12'(SUBSCRIBERS))
+                                               ? {2'b00, scrub_index} - 12'(SUBSCRIBERS)
+                                               : {2'b00, scrub_index});
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            scrub_index <= 10'd0;
+        end else if (scrub) begin
+            scrub_index <= scrub_index + 10'd1;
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
 
-    assign bank_read = {2{event_good}} | config_access;
+    assign bank_read = {2{event_good | scrub}} | config_access;
     assign level_write = {3{event_good}} | config_write;
 
     // Slot window
@@ -93,6 +166,7 @@
     logic [6:0]                 window_vlan [1:9];
     logic [3:0]                 window_port [1:9];
     logic [3:1]                 window_write [1:9];
+    logic                       window_scrub [1:8];
 
     always_ff @(posedge clk) begin
         window_subscriber[1] <= subscriber_key;
@@ -110,16 +184,24 @@
             for (int distance = 1; distance <= 9; distance++) begin
                 window_write[distance] <= 3'b000;
             end
+            for (int distance = 1; distance <= 8; distance++) begin
+                window_scrub[distance] <= 1'b0;
+            end
         end else begin
             window_write[1] <= level_write;
+            window_scrub[1] <= scrub;
             for (int distance = 2; distance <= 9; distance++) begin
                 window_write[distance] <= window_write[distance - 1];
             end
+            for (int distance = 2; distance <= 8; distance++) begin
+                window_scrub[distance] <= window_scrub[distance - 1];
+            end
         end
     end
 
     assign p6_write = window_write[6];
-    assign p8_write = window_write[8];
+    assign p6_scrub = window_scrub[6];
+    assign p8_write = window_write[8] | {3{window_scrub[8]}};
     assign p8_subscriber_key = window_subscriber[8];
     assign p8_vlan_key = window_vlan[8];
     assign p8_port_key = window_port[8];
@@ -168,6 +250,7 @@
         p1_subscriber_distance <= youngest(subscriber_match);
         p1_vlan_distance <= youngest(vlan_match);
         p1_port_distance <= youngest(port_match);
+        p1_now <= now;
     end
 
 endmodule
--- a/rtl/partition/wred_level_engine.sv
+++ b/rtl/partition/wred_level_engine.sv
@@ -3,6 +3,9 @@
 // hands its verdict to the merge at P6. The commit path picks the freshest copy of the
 // entry at P7 (read word, or one of the last nine commits as the hazard distance says) and
 // commits in the one-cycle loop at P8, where distance 1 takes the previous cycle's result.
+// An enqueue that finds the entry empty halves its average once per idle interval, for the
+// decision in the read path and for the commit at the forward select, with at most one place
+// left to the loop.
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
@@ -23,12 +26,17 @@
 
     input  logic                          p2_enqueue,
     input  logic [1:0]                    p2_color,
+    input  logic [9:0]                    p2_now,
     input  logic                          p4_enqueue,
     input  logic                          p6_write,
     input  logic                          p6_enqueue,
     input  logic                          p6_dequeue,
     input  logic [8:0]                    p6_units,
-    input  logic [3:0]                    p6_distance,
+    input  logic [3:0]                    p4_distance,
+    input  logic [9:0]                    p5_now,
+    input  logic                          p6_scrub,
+    input  logic [9:0]                    p6_now,
+    input  logic [9:0]                    p7_now,
 
     input  logic                          commit_add,
     input  logic [3:0]                    weight,
@@ -53,6 +61,19 @@
 
     localparam int COMPARE_BITS = SCALE_BITS + 9;
     localparam logic [CURVE_BITS-1:0] NEVER_DROP = {{(2 * SCALE_BITS){1'b1}}, 8'h00};
+    localparam int STAMP = 48 + PROFILE_BITS;
+
+    // Halvings since a stamp, at most 15
+    // Only the low four bits of the age are subtracted. Two compares of the high six bits, with
+    // and without the borrow, tell whether fewer than 16 intervals have passed, which keeps a
+    // 10-bit carry chain off the forward select.
+    function automatic logic [3:0] halvings(input logic [9:0] now, input logic [9:0] stamp);
+        logic [4:0] low;
+        logic       recent;
+        low = {1'b0, now[3:0]} - {1'b0, stamp[3:0]};
+        recent = low[4] ? (now[9:4] - 6'd1 == stamp[9:4]) : (now[9:4] == stamp[9:4]);
+        return recent ? low[3:0] : 4'd15;
+    endfunction
 
     // Read word
     logic [STATE_BITS-1:0] state_p2;
@@ -78,7 +99,7 @@
             curve_address = curve_index;
             curve_write_data = config_data[CURVE_BITS-1:0];
         end else begin
-            curve_address = {state_p2[STATE_BITS-1:48], p2_color};
+            curve_address = {state_p2[48 +: PROFILE_BITS], p2_color};
             curve_write_data = config_data[CURVE_BITS-1:0];
         end
     end
@@ -96,14 +117,24 @@
         .read_data  (curve_word)
     );
 
-    logic [SCALE_BITS-1:0] scaled_p3;
+    // Read-path decay
+    // The halving count is found at P2 and the shift made at P3, beside the curve read. Only the
+    // bits that the curve compare takes are shifted here. The commit shifts its own copy at the
+    // forward select, with the words from older operations.
+    logic                  read_idle;
+    logic [3:0]            decay_p3;
     logic [STATE_BITS-1:0] state_p3;
+    logic [SCALE_BITS-1:0] scaled_p3;
+
+    assign read_idle = p2_enqueue & (state_p2[19:0] == 20'd0);
 
     always_ff @(posedge clk) begin
-        scaled_p3 <= state_p2[47 -: SCALE_BITS];
+        decay_p3 <= read_idle ? halvings(p2_now, state_p2[STAMP +: 10]) : 4'd0;
         state_p3 <= state_p2;
     end
 
+    assign scaled_p3 = state_p3[47 -: SCALE_BITS] >> decay_p3;
+
     // Curve compare
     logic [SCALE_BITS-1:0] maximum;
     logic [SCALE_BITS-1:0] minimum;
@@ -199,23 +230,6 @@
         end
     end
 
-    // Forward select, a cycle ahead of the loop
-    logic [STATE_BITS-1:0] forward;
-
-    always_comb begin
-        case (p6_distance)
-            4'd2: forward = commit_word;
-            4'd3: forward = history[1];
-            4'd4: forward = history[2];
-            4'd5: forward = history[3];
-            4'd6: forward = history[4];
-            4'd7: forward = history[5];
-            4'd8: forward = history[6];
-            4'd9: forward = history[7];
-            default: forward = state_p6;
-        endcase
-    end
-
     // Commit controls
     // We qualify every control with this level's write flag. That gives each engine its own
     // copy of the merged verdict, which synthesis would otherwise merge into one register.
@@ -223,18 +237,26 @@
     logic                  add_here;
     logic                  subtract_here;
     logic [STATE_BITS-1:0] forward_p7;
-    // The loop select, one copy for each field of the state word: a single register drove the
+    logic                  forward_empty_p7;
+    logic                  forward_drained_p7;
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
+    logic                  refresh_p7;
     logic                  occupancy_write_p7;
     logic                  average_write_p7;
     logic                  profile_write_p7;
@@ -243,14 +265,130 @@
     assign add_here = p6_write & commit_add;
     assign subtract_here = p6_write & p6_dequeue;
 
+    // Distance-1 source
+    // The operation in the loop keeps its old stamp on an empty entry when it is a dequeue or a
+    // profile write. Its average does not change either, so an enqueue right behind it takes the
+    // full decay of the loop's input average, shifted at the forward select a cycle ahead of its
+    // own loop.
+    logic commit_empty;
+    logic input_empty;
+    logic keep_empty;
+
+    assign input_empty = loop_occupancy_p7 ? commit_empty : forward_empty_p7;
+    assign keep_empty = input_empty & (subtract_p7 | profile_write_p7);
+
+    // Forward source, one-hot from P5
+    logic [9:0] source_p5;
+    logic [9:0] source_p6;
+
+    always_ff @(posedge clk) begin
+        for (int distance = 0; distance <= 9; distance++) begin
+            source_p5[distance] <= p4_distance == 4'(distance);
+        end
+        source_p6 <= source_p5;
+    end
+
+    // Ages a stage ahead
+    // The shifter follows the forward select, so every age it may need is found a cycle earlier
+    // against the next slot's interval number. The read word and the history are already in
+    // their registers at P5. The previous commit's age follows from the stamp that the loop is
+    // writing, and the forward register's from the stamp that the select is picking.
+    logic [9:0] early_stamp;
+    logic [9:0] early_stamp_p6;
+    logic [3:0] early_age_p6;
+    logic [3:0] commit_age_p6;
+    logic [3:0] held_age_p6;
+
+    always_comb begin
+        early_stamp = {10{source_p5[0]}} & state_p5[STAMP +: 10];
+        early_stamp = early_stamp | ({10{source_p5[3]}} & commit_word[STAMP +: 10]);
+        for (int depth = 1; depth <= 6; depth++) begin
+            early_stamp = early_stamp | ({10{source_p5[depth + 3]}} & history[depth][STAMP +: 10]);
+        end
+    end
+
     always_ff @(posedge clk) begin
-        forward_p7 <= forward;
-        loop_occupancy_p7 <= p6_distance == 4'd1;
-        loop_average_low_p7 <= p6_distance == 4'd1;
-        loop_average_high_p7 <= p6_distance == 4'd1;
-        loop_profile_p7 <= p6_distance == 4'd1;
+        early_stamp_p6 <= early_stamp;
+        early_age_p6 <= halvings(p5_now, early_stamp);
+    end
+
+    // Forward select, a cycle ahead of the loop
+    // Distance 1 takes only the average of the loop's input, for the source that keeps its stamp.
+    // Every other field comes from the loop itself. The stamp was selected at P5, except the
+    // previous commit's.
+    logic [STATE_BITS-1:0] forward;
+
+    always_comb begin
+        forward = {STATE_BITS{source_p6[0]}} & state_p6;
+        forward = forward | ({STATE_BITS{source_p6[2]}} & commit_word);
+        for (int depth = 1; depth <= 7; depth++) begin
+            forward = forward | ({STATE_BITS{source_p6[depth + 2]}} & history[depth]);
+        end
+        forward[47:20] = forward[47:20] | ({28{source_p6[1]}} & current_word[47:20]);
+        forward[STAMP +: 10] = source_p6[2] ? commit_word[STAMP +: 10] : early_stamp_p6;
+    end
+
+    always_ff @(posedge clk) begin
+        held_age_p6 <= halvings(p5_now, forward[STAMP +: 10]);
+    end
+
+    // Decay and scrub at the forward select
+    logic       forward_empty;
+    logic       forward_idle;
+    logic [3:0] forward_age;
+    logic [3:0] forward_halvings;
+
+    always_comb begin
+        if (source_p6[1]) begin
+            forward_age = loop_profile_p7 ? commit_age_p6 : held_age_p6;
+        end else if (source_p6[2]) begin
+            forward_age = commit_age_p6;
+        end else begin
+            forward_age = early_age_p6;
+        end
+    end
+
+    assign forward_empty = forward[19:0] == 20'd0;
+    assign forward_idle = source_p6[1] ? keep_empty : forward_empty;
+    assign forward_halvings = (enqueue_here & forward_idle) ? forward_age : 4'd0;
+
+    // Loop selects
+    // At distance 1 the loop takes the forwarded average when the source kept its old stamp, and
+    // otherwise the source's result, halved once when that result is empty and an interval ended
+    // between the two slots. Whether the result is empty comes last, from the source's own loop.
+    logic distance_one;
+    logic decay_ahead;
+    logic average_forward;
+    logic half_candidate;
+    logic commit_candidate;
+    logic result_empty;
+    logic average_half;
+    logic average_commit;
+
+    assign distance_one = source_p6[1];
+    assign decay_ahead = distance_one & enqueue_here;
+    assign average_forward = ~distance_one | (decay_ahead & keep_empty);
+    assign half_candidate = decay_ahead & ~keep_empty & (p6_now != p7_now);
+    assign commit_candidate = distance_one & ~(decay_ahead & keep_empty);
+    assign average_half = half_candidate & result_empty;
+    assign average_commit = commit_candidate & ~average_half;
+
+    always_ff @(posedge clk) begin
+        forward_p7 <= {forward[STATE_BITS-1:48], forward[47:20] >> forward_halvings, forward[19:0]};
+        forward_empty_p7 <= forward_empty;
+        forward_drained_p7 <= forward[19:0] <= {11'd0, p6_units};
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
+        refresh_p7 <= p6_scrub & forward_idle & (forward_age == 4'd15);
         occupancy_write_p7 <= occupancy_write;
         average_write_p7 <= average_write;
         profile_write_p7 <= profile_write;
@@ -275,9 +413,11 @@
     end
 
     // Commit loop
+    logic [27:0]             halved;
     logic [19:0]             occupancy;
     logic [27:0]             average;
     logic [PROFILE_BITS-1:0] profile;
+    logic [9:0]              stamp;
     logic [27:0]             occupancy_term;
     logic [27:0]             average_term;
     logic [27:0]             subtrahend;
@@ -289,14 +429,21 @@
     logic                    underflow;
     logic [19:0]             occupancy_next;
 
+    assign halved = {1'b0, commit_word[47:21]};
+
     assign current_word[19:0] = loop_occupancy_p7 ? commit_word[19:0] : forward_p7[19:0];
-    assign current_word[33:20] = loop_average_low_p7 ? commit_word[33:20] : forward_p7[33:20];
-    assign current_word[47:34] = loop_average_high_p7 ? commit_word[47:34] : forward_p7[47:34];
+    assign current_word[33:20] = ({14{forward_low_p7}} & forward_p7[33:20])
+                               | ({14{commit_low_p7}} & commit_word[33:20])
+                               | ({14{half_low_p7}} & halved[13:0]);
+    assign current_word[47:34] = ({14{forward_high_p7}} & forward_p7[47:34])
+                               | ({14{commit_high_p7}} & commit_word[47:34])
+                               | ({14{half_high_p7}} & halved[27:14]);
     assign current_word[STATE_BITS-1:48] = loop_profile_p7 ? commit_word[STATE_BITS-1:48]
                                                            : forward_p7[STATE_BITS-1:48];
     assign occupancy = current_word[19:0];
     assign average = current_word[47:20];
-    assign profile = current_word[STATE_BITS-1:48];
+    assign profile = current_word[48 +: PROFILE_BITS];
+    assign stamp = current_word[STAMP +: 10];
 
     assign occupancy_term = average_p7 ? ({occupancy, 8'd0} >> shift_p7) : 28'd0;
     assign average_term = average_p7 ? (average >> shift_p7) : 28'd0;
@@ -321,10 +468,64 @@
         end
     end
 
+    // Zero result
+    // The flag is formed beside the add rather than after its clamp, since the stamp and the next
+    // slot's loop selects wait for it. A dequeue empties the entry when it takes at least the
+    // occupancy, and any other commit when the entry was empty and it adds nothing.
+    logic commit_drained;
+    logic drained;
+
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
+    logic       stamp_now;
+    logic [9:0] stamp_next;
+
+    assign stamp_now = (average_p7 & input_empty) | (~input_empty & result_empty)
+                     | occupancy_write_p7 | average_write_p7;
+
+    always_comb begin
+        if (stamp_now) begin
+            stamp_next = p7_now;
+        end else if (refresh_p7) begin
+            stamp_next = p7_now - 10'd15;
+        end else begin
+            stamp_next = stamp;
+        end
+    end
+
+    // A stamp of the slot's own interval is at most one interval old two slots later, and one
+    // moved back 15 is 15, so only a kept stamp needs the age compare, which starts early.
+    always_ff @(posedge clk) begin
+        if (stamp_now) begin
+            commit_age_p6 <= {3'd0, p5_now != p7_now};
+        end else if (refresh_p7) begin
+            commit_age_p6 <= 4'd15;
+        end else begin
+            commit_age_p6 <= halvings(p5_now, stamp);
+        end
+    end
+
     always_ff @(posedge clk) begin
         commit_word[19:0] <= occupancy_write_p7 ? config_data[19:0] : occupancy_next;
         commit_word[47:20] <= average_write_p7 ? config_data[27:0] : average_next;
-        commit_word[STATE_BITS-1:48] <= profile_write_p7 ? config_data[PROFILE_BITS-1:0] : profile;
+        commit_word[STAMP-1:48] <= profile_write_p7 ? config_data[PROFILE_BITS-1:0] : profile;
+        commit_word[STAMP +: 10] <= stamp_next;
+        commit_empty <= result_empty;
     end
 
     always_ff @(posedge clk) begin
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
@@ -70,15 +72,19 @@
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
+    logic [9:0] p2_now;
+    logic [9:0] p5_now;
+    logic [9:0] p6_now;
+    logic [9:0] p7_now;
 
     wred_config_endpoint #(
         .SUBSCRIBERS     (SUBSCRIBERS),
@@ -110,6 +116,8 @@
         .vlan_draw             (vlan_draw),
         .port_draw             (port_draw),
         .weights               (weights),
+        .interval_setting      (interval_setting),
+        .p6_now                (p6_now),
         .occupancy_write       (occupancy_write),
         .average_write         (average_write),
         .profile_write         (profile_write),
@@ -141,8 +149,10 @@
     logic [3:0]  p1_subscriber_distance;
     logic [3:0]  p1_vlan_distance;
     logic [3:0]  p1_port_distance;
+    logic [9:0]  p1_now;
 
     logic [3:1]                 p6_write;
+    logic                       p6_scrub;
     logic [3:1]                 p8_write;
     logic [SUBSCRIBER_BITS-1:0] p8_subscriber_key;
     logic [6:0]                 p8_vlan_key;
@@ -161,6 +171,7 @@
         .config_entry           (config_entry),
         .config_access          (config_access),
         .config_write           (config_write),
+        .interval_setting       (interval_setting),
         .bank_read              (bank_read),
         .subscriber_key         (subscriber_key),
         .vlan_key               (vlan_key),
@@ -175,7 +186,9 @@
         .p1_subscriber_distance (p1_subscriber_distance),
         .p1_vlan_distance       (p1_vlan_distance),
         .p1_port_distance       (p1_port_distance),
+        .p1_now                 (p1_now),
         .p6_write               (p6_write),
+        .p6_scrub               (p6_scrub),
         .p8_write               (p8_write),
         .p8_subscriber_key      (p8_subscriber_key),
         .p8_vlan_key            (p8_vlan_key),
@@ -192,7 +205,7 @@
     logic [1:0]  p6_color;
     logic [8:0]  p6_units;
     logic [15:0] p6_tag;
-    logic [11:0] p6_distance;
+    logic [11:0] p4_distance;
 
     wred_slot_pipeline u_slots (
         .clk         (clk),
@@ -205,8 +218,10 @@
         .p1_units    (p1_units),
         .p1_tag      (p1_tag),
         .p1_distance ({p1_port_distance, p1_vlan_distance, p1_subscriber_distance}),
+        .p1_now      (p1_now),
         .p2_enqueue  (p2_enqueue),
         .p2_color    (p2_color),
+        .p2_now      (p2_now),
         .p2_config   (p2_config),
         .p3_config   (p3_config),
         .p4_enqueue  (p4_enqueue),
@@ -218,22 +233,25 @@
         .p6_color    (p6_color),
         .p6_units    (p6_units),
         .p6_tag      (p6_tag),
-        .p6_distance (p6_distance),
-        .p7_config   (p7_config)
+        .p4_distance (p4_distance),
+        .p5_now      (p5_now),
+        .p6_now      (p6_now),
+        .p7_config   (p7_config),
+        .p7_now      (p7_now)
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
@@ -250,7 +268,7 @@
     wred_state_store #(
         .BANKS      (1),
         .KEY_BITS   (7),
-        .STATE_BITS (54)
+        .STATE_BITS (64)
     ) u_vlan_store (
         .clk          (clk),
         .scan_enable  (scan_enable),
@@ -265,7 +283,7 @@
     );
 
     wred_port_store #(
-        .STATE_BITS (52)
+        .STATE_BITS (62)
     ) u_port_store (
         .clk          (clk),
         .scan_enable  (scan_enable),
@@ -295,12 +313,17 @@
         .read_word       (subscriber_read),
         .p2_enqueue      (p2_enqueue),
         .p2_color        (p2_color),
+        .p2_now          (p2_now),
         .p4_enqueue      (p4_enqueue),
         .p6_write        (p6_write[1]),
         .p6_enqueue      (p6_enqueue),
         .p6_dequeue      (p6_dequeue),
         .p6_units        (p6_units),
-        .p6_distance     (p6_distance[3:0]),
+        .p4_distance     (p4_distance[3:0]),
+        .p5_now          (p5_now),
+        .p6_scrub        (p6_scrub),
+        .p6_now          (p6_now),
+        .p7_now          (p7_now),
         .commit_add      (commit_add),
         .weight          (weights[3:0]),
         .curve_access    (curve_access[1]),
@@ -332,12 +355,17 @@
         .read_word       (vlan_read),
         .p2_enqueue      (p2_enqueue),
         .p2_color        (p2_color),
+        .p2_now          (p2_now),
         .p4_enqueue      (p4_enqueue),
         .p6_write        (p6_write[2]),
         .p6_enqueue      (p6_enqueue),
         .p6_dequeue      (p6_dequeue),
         .p6_units        (p6_units),
-        .p6_distance     (p6_distance[7:4]),
+        .p4_distance     (p4_distance[7:4]),
+        .p5_now          (p5_now),
+        .p6_scrub        (p6_scrub),
+        .p6_now          (p6_now),
+        .p7_now          (p7_now),
         .commit_add      (commit_add),
         .weight          (weights[7:4]),
         .curve_access    (curve_access[2]),
@@ -369,12 +397,17 @@
         .read_word       (port_read),
         .p2_enqueue      (p2_enqueue),
         .p2_color        (p2_color),
+        .p2_now          (p2_now),
         .p4_enqueue      (p4_enqueue),
         .p6_write        (p6_write[3]),
         .p6_enqueue      (p6_enqueue),
         .p6_dequeue      (p6_dequeue),
         .p6_units        (p6_units),
-        .p6_distance     (p6_distance[11:8]),
+        .p4_distance     (p4_distance[11:8]),
+        .p5_now          (p5_now),
+        .p6_scrub        (p6_scrub),
+        .p6_now          (p6_now),
+        .p7_now          (p7_now),
         .commit_add      (commit_add),
         .weight          (weights[11:8]),
         .curve_access    (curve_access[3]),
--- a/rtl/partition/wred_slot_pipeline.sv
+++ b/rtl/partition/wred_slot_pipeline.sv
@@ -1,4 +1,4 @@
-// Slot flags and fields carried from intake to the merge
+// Slot flags and fields carried from intake to the merge and the commit
 module wred_slot_pipeline (
     input  logic        clk,
     input  logic        reset,
@@ -11,9 +11,11 @@
     input  logic [8:0]  p1_units,
     input  logic [15:0] p1_tag,
     input  logic [11:0] p1_distance,
+    input  logic [9:0]  p1_now,
 
     output logic        p2_enqueue,
     output logic [1:0]  p2_color,
+    output logic [9:0]  p2_now,
     output logic        p2_config,
     output logic        p3_config,
     output logic        p4_enqueue,
@@ -25,8 +27,11 @@
     output logic [1:0]  p6_color,
     output logic [8:0]  p6_units,
     output logic [15:0] p6_tag,
-    output logic [11:0] p6_distance,
-    output logic        p7_config
+    output logic [11:0] p4_distance,
+    output logic [9:0]  p5_now,
+    output logic [9:0]  p6_now,
+    output logic        p7_config,
+    output logic [9:0]  p7_now
 );
 
     logic        enqueue [2:6];
@@ -36,7 +41,8 @@
     logic [1:0]  color [2:6];
     logic [8:0]  units [2:6];
     logic [15:0] tag [2:6];
-    logic [11:0] distance [2:6];
+    logic [11:0] distance [2:4];
+    logic [9:0]  now [2:7];
 
     // Flags
     always_ff @(posedge clk) begin
@@ -71,16 +77,23 @@
         units[2] <= p1_units;
         tag[2] <= p1_tag;
         distance[2] <= p1_distance;
+        now[2] <= p1_now;
         for (int stage = 3; stage <= 6; stage++) begin
             color[stage] <= color[stage - 1];
             units[stage] <= units[stage - 1];
             tag[stage] <= tag[stage - 1];
+        end
+        for (int stage = 3; stage <= 4; stage++) begin
             distance[stage] <= distance[stage - 1];
         end
+        for (int stage = 3; stage <= 7; stage++) begin
+            now[stage] <= now[stage - 1];
+        end
     end
 
     assign p2_enqueue = enqueue[2];
     assign p2_color = color[2];
+    assign p2_now = now[2];
     assign p2_config = config_slot[2];
     assign p3_config = config_slot[3];
     assign p4_enqueue = enqueue[4];
@@ -92,7 +105,10 @@
     assign p6_color = color[6];
     assign p6_units = units[6];
     assign p6_tag = tag[6];
-    assign p6_distance = distance[6];
+    assign p4_distance = distance[4];
+    assign p5_now = now[5];
+    assign p6_now = now[6];
     assign p7_config = config_slot[7];
+    assign p7_now = now[7];
 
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
 
