--- a/tb/nufenen_tb_pkg.sv
+++ b/tb/nufenen_tb_pkg.sv
@@ -128,12 +128,16 @@
     real           latency_max;
     real           latency_idle_max;
     bit            previous_was_idle;
+    bit            previous_truncated;
+    int            whole_after_short;
     int            accepted_words[$];
     real           accepted_times[$];
     int            accepted_serials[$];
     logic [63:0]   recent[$];
     int            skipped_serials[$];
     int            truncated_serials[$];
+    logic [31:0]   truncated_headers[$];
+    int            truncated_needed[$];
     int            full_serials[$];
 
     function new();
@@ -152,6 +156,8 @@
       latency_max          = 0.0;
       latency_idle_max     = 0.0;
       previous_was_idle    = 1'b1;
+      previous_truncated   = 1'b0;
+      whole_after_short    = 0;
     endfunction
 
     function void add(expected_event item);
@@ -164,8 +170,9 @@
     // An output reset cuts any event in flight
     function void restart();
       pending.delete();
-      pending_needed    = 0;
-      previous_was_idle = 1'b1;
+      pending_needed     = 0;
+      previous_was_idle  = 1'b1;
+      previous_truncated = 1'b0;
     endfunction
 
     // Later events of the same epoch lose one trigger count when an optional
@@ -195,7 +202,8 @@
           if (word != IDLE_WORD)
             return $sformatf("word %016h has pixel count 15 but is not the idle word", word);
           idle_words++;
-          previous_was_idle = 1'b1;
+          previous_was_idle  = 1'b1;
+          previous_truncated = 1'b0;
           return "";
         end
         if (head[13:10] > 4'd8 || head[9:6] > 4'd8)
@@ -272,9 +280,17 @@
       if (short_match) begin
         received_truncated++;
         truncated_serials.push_back(head.trigger_serial);
+        truncated_headers.push_back(got[0][63:32]);
+        truncated_needed.push_back(head.full_words.size());
       end else begin
         full_serials.push_back(head.trigger_serial);
       end
+
+      // A receiver that takes the word count from a truncated header's
+      // cluster counts would swallow the event that follows it on the lanes.
+      if (!short_match && previous_truncated && got.size() > 1)
+        whole_after_short++;
+      previous_truncated = short_match;
       accepted_words.push_back(got.size());
       accepted_times.push_back(pending_time);
       accepted_serials.push_back(head.trigger_serial);
--- a/tb/nufenen_tb.sv
+++ b/tb/nufenen_tb.sv
@@ -529,6 +529,32 @@
       script.push_back('0);
   endfunction
 
+  // Event kinds of the truncation run, in window records 0 and 1 with quiet
+  // crossings up to the next trigger. Pixel and strip clusters found: kind 0
+  // 3 and 2, kind 1 0 and 5, kind 2 6 and 0, kind 3 10 and 10, kind 4 1 and 1.
+  function automatic void script_truncation_event(int kind, int gap);
+    logic [79:0] first;
+    logic [79:0] second;
+
+    first  = '0;
+    second = '0;
+    case (kind)
+      0: first = make_frame(16'h0005, {2'd0, 5'd2}, 16'h0001, {2'd1, 5'd10}, 8'h05, 4'd3, 8'h00, 4'd15, 10'd0);
+      1: first = make_frame(16'h0000, {2'd0, 5'd0}, 16'h0000, {2'd0, 5'd0}, 8'h55, 4'd5, 8'h01, 4'd9, 10'd0);
+      2: first = make_frame(16'h0055, {2'd2, 5'd4}, 16'h0005, {2'd3, 5'd20}, 8'h00, 4'd15, 8'h00, 4'd15, 10'd0);
+      3: begin
+        first  = make_frame(16'h5555, {2'd0, 5'd6}, 16'h0005, {2'd2, 5'd12}, 8'h55, 4'd2, 8'h55, 4'd7, 10'd0);
+        second = make_frame(16'h0000, {2'd0, 5'd0}, 16'h0000, {2'd0, 5'd0}, 8'h05, 4'd11, 8'h00, 4'd15, 10'h200);
+      end
+      default:
+        first = make_frame(16'h0001, {2'd1, 5'd1}, 16'h0000, {2'd0, 5'd0}, 8'h01, 4'd0, 8'h00, 4'd15, 10'd0);
+    endcase
+    script.push_back(first);
+    script.push_back(second);
+    repeat (gap - 2)
+      script.push_back('0);
+  endfunction
+
   // Lanes are driven on the falling edge and sampled on the rising one
   always @(negedge fe_clk) begin
     if (ready) begin
@@ -1949,6 +1975,162 @@
     return held_at(serial, trigger_times[serial - 1] + 1000.0);
   endfunction
 
+  // Scripted events of one caps setting: a run of kind 3 at the minimum
+  // spacing to fill the derandomizer, then the kinds in turn at mixed gaps
+  task automatic truncation_phase(int fill, int events);
+    int     gaps[7] = '{4, 4, 5, 4, 9, 4, 22};
+    longint start;
+    int     offset;
+    int     kind;
+    int     gap;
+
+    script.delete();
+    start  = model.written_total;
+    offset = 0;
+    for (int e = 0; e < fill + events; e++) begin
+      kind = (e < fill) ? 3 : e % 5;
+      gap  = (e < fill) ? 4 : gaps[e % 7];
+      trigger_at.push_back(start + offset + model.cfg.latency + 1);
+      script_truncation_event(kind, gap);
+      offset += gap;
+    end
+    frame_mode = FRAME_SCRIPT;
+    while (trigger_at.size() > 0)
+      @(posedge fe_clk);
+    wait_crossings(40);
+  endtask
+
+  // Truncated events keep the pixel and strip counts of the event they
+  // stand for, at three caps settings, in traffic that keeps the
+  // derandomizer full. Each later setting starts after the pause of its
+  // configuration write, so the derandomizer refills in traffic.
+  task automatic test_truncation();
+    logic [31:0] caps[3]   = '{32'h0000_0504, 32'h0000_0800, 32'h0000_0008};
+    string       names[9]  = '{"pixel and strip counts non-zero", "pixel count 0, no pixel cluster",
+                               "strip count 0, no strip cluster", "pixel count non-zero, none capped",
+                               "strip count non-zero, none capped", "pixel count non-zero and capped",
+                               "strip count non-zero and capped", "pixel count 0 by a cap of 0",
+                               "strip count 0 by a cap of 0"};
+    int          cases[9];
+    int          phase_first[4];
+    int          refilled[3];
+    int          phase_truncated[3];
+    int          needed[int];
+    logic [31:0] head;
+    int          pixels;
+    int          strips;
+    int          serial;
+    int          phase;
+    int          base_serial;
+    int          base_truncated;
+    int          base_accepted;
+    int          base_skipped;
+    int          base_mandatory;
+    int          base_received_truncated;
+    int          base_whole;
+
+    power_up(10, $urandom_range(0, 1));
+    frame_mode = FRAME_QUIET;
+    wait_buffer_filled();
+    board.allow_overflow    = 1'b1;
+    base_serial             = trigger_serial;
+    base_truncated          = board.truncated_headers.size();
+    base_accepted           = board.accepted_serials.size();
+    base_skipped            = board.skipped_serials.size();
+    base_mandatory          = board.skipped_mandatory;
+    base_received_truncated = board.received_truncated;
+    base_whole              = board.whole_after_short;
+
+    for (int p = 0; p < 3; p++) begin
+      step($sformatf("CAPS %h, events that keep the derandomizer full", caps[p]));
+      config_write(CAPS, caps[p]);
+      phase_first[p] = trigger_serial + 1;
+      truncation_phase(p == 0 ? 220 : 0, 120);
+    end
+    phase_first[3] = trigger_serial + 1;
+    drain(200000.0);
+
+    step("truncated headers against the cases they must cover");
+    foreach (cases[k])
+      cases[k] = 0;
+    for (int i = base_truncated; i < board.truncated_headers.size(); i++) begin
+      head   = board.truncated_headers[i];
+      pixels = head[13:10];
+      strips = head[9:6];
+      needed[board.truncated_serials[i]] = board.truncated_needed[i];
+      cases[0] += (pixels > 0 && strips > 0);
+      cases[1] += (pixels == 0 && !head[4]);
+      cases[2] += (strips == 0 && !head[3]);
+      cases[3] += (pixels > 0 && !head[4]);
+      cases[4] += (strips > 0 && !head[3]);
+      cases[5] += (pixels > 0 && head[4]);
+      cases[6] += (strips > 0 && head[3]);
+      cases[7] += (pixels == 0 && head[4]);
+      cases[8] += (strips == 0 && head[3]);
+    end
+    foreach (cases[k]) begin
+      $display("truncated, %s: %0d", names[k], cases[k]);
+      check(cases[k] > 0, $sformatf("no truncated event with %s", names[k]));
+    end
+    $display("whole events of two words or more right after a truncated one: %0d",
+             board.whole_after_short - base_whole);
+    check(board.whole_after_short > base_whole, "no whole event of two words or more right after a truncated one");
+
+    step("each setting: whole events while the derandomizer refills, then truncated ones");
+    foreach (refilled[p]) begin
+      refilled[p]        = 0;
+      phase_truncated[p] = 0;
+    end
+    for (int i = base_accepted; i < board.accepted_serials.size(); i++) begin
+      serial = board.accepted_serials[i];
+      phase  = 0;
+      while (phase < 2 && serial >= phase_first[phase + 1])
+        phase++;
+      if (needed.exists(serial))
+        phase_truncated[phase]++;
+      else if (phase_truncated[phase] == 0 && board.accepted_words[i] > 1)
+        refilled[phase]++;
+    end
+    foreach (refilled[p]) begin
+      $display("CAPS %h: %0d whole events before the first truncated one, %0d truncated",
+               caps[p], refilled[p], phase_truncated[p]);
+      check(refilled[p] > 0 && phase_truncated[p] > 0,
+            $sformatf("CAPS %h gave %0d whole events before the first truncated one and %0d truncated",
+                      caps[p], refilled[p], phase_truncated[p]));
+    end
+
+    step("each decision against the words held and the words the event needs");
+    for (int i = base_accepted; i < board.accepted_serials.size(); i++) begin
+      serial = board.accepted_serials[i];
+      if (needed.exists(serial))
+        check(held_high(serial) >= DERAND_WORDS - needed[serial] + 1 && held_low(serial) <= DERAND_WORDS - 1,
+              $sformatf("trigger %0d needing %0d words truncated with %0d to %0d words held",
+                        serial, needed[serial], held_low(serial), held_high(serial)));
+      else
+        check(held_low(serial) <= DERAND_WORDS - board.accepted_words[i],
+              $sformatf("trigger %0d of %0d words written whole with at least %0d words held",
+                        serial, board.accepted_words[i], held_low(serial)));
+    end
+    for (int i = base_skipped; i < board.skipped_serials.size(); i++) begin
+      serial = board.skipped_serials[i];
+      check(held_high(serial) >= DERAND_WORDS,
+            $sformatf("trigger %0d discarded with at most %0d words held", serial, held_high(serial)));
+    end
+
+    step("counters");
+    $display("truncation: triggers %0d, events %0d, truncated %0d, discarded %0d",
+             trigger_serial - base_serial, board.accepted_serials.size() - base_accepted,
+             board.received_truncated - base_received_truncated, board.skipped_mandatory - base_mandatory);
+    expect_counter(CNT_TRIGGERS, trigger_serial - base_serial, trigger_serial - base_serial, "CNT_TRIGGERS");
+    expect_counter(CNT_EVENTS, board.accepted_serials.size() - base_accepted,
+                   board.accepted_serials.size() - base_accepted, "CNT_EVENTS");
+    expect_counter(CNT_TRUNCATED, board.received_truncated - base_received_truncated,
+                   board.received_truncated - base_received_truncated, "CNT_TRUNCATED");
+    expect_counter(CNT_DISCARDED, board.skipped_mandatory - base_mandatory,
+                   board.skipped_mandatory - base_mandatory, "CNT_DISCARDED");
+    expect_counter(CNT_TRIG_LOST, 0, 0, "CNT_TRIG_LOST");
+  endtask
+
   // Link phases and a late output receiver
   task automatic test_phase();
     power_up(20, 0);
@@ -2109,7 +2291,8 @@
       "ecc":        limit = 350000.0;
       "spi":        limit = 600000.0;
       "resets":     limit = 500000.0;
-      "overflow":   limit = 350000.0;
+      "overflow":   limit = 900000.0;
+      "truncation": limit = 550000.0;
       default:      limit = 250000.0;
     endcase
     #(limit);
@@ -2129,7 +2312,11 @@
       "ecc":        test_ecc();
       "caps":       test_caps();
       "latency":    test_latency();
-      "overflow":   test_overflow();
+      "overflow": begin
+        test_overflow();
+        test_truncation();
+      end
+      "truncation": test_truncation();
       "phase":      test_phase();
       "spi":        test_spi();
       default:      fail($sformatf("unknown test %s", test_name));
