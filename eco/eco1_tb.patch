--- a/tb/maladeta_tb.sv
+++ b/tb/maladeta_tb.sv
@@ -425,6 +425,8 @@
     check(captured == cfg_capture(), "USER_CFG capture differs from the last accepted update");
     log_config(bits);
     irq_clear_event(c.global.irq_clear);
+    if (c.global.irq_clear & 1) coupling_sticky = 0;
+    if (rst_n && sequencer_idle()) alarm_decide(c.global.coupling_steps, $realtime);
     tap_unlock();
   endtask
 
@@ -844,8 +846,10 @@
   int foot_center[8];
   bit fresh[8] = '{default: 1'b1};
   bit applied_enable[8] = '{default: 1'b0};
-  int coupling_count = 0;
-  bit alarm_model = 0;
+  coupling_state_t coupling_model = '{0, 0, 1'b0};
+  int alarm_model_rises = 0;
+  int alarm_model_falls = 0;
+  bit coupling_sticky = 0;
 
   run_table_model table_model = new();
   history_model history = new();
@@ -870,6 +874,8 @@
   real power_from = -1.0;
   real power_to = -1.0;
   bit alarm_seen = 0;
+  int alarm_pin_rises = 0;
+  int alarm_pin_falls = 0;
 
   // a record carrying step s shows that sequence s has started
   function automatic void advance_to_step(int step);
@@ -940,6 +946,7 @@
       c = unpack_config(candidates[$]);
     end
     sequence_last_law = law_index;
+    alarm_decide(c.global.coupling_steps, t_first);
     for (int l = 0; l < 8; l++) begin
       if (c.law[l].enable && !applied_enable[l]) fresh[l] = 1;
       applied_enable[l] = c.law[l].enable;
@@ -1169,7 +1176,6 @@
     gate_result_t surface;
     gate_result_t foot;
     law_config_t law_settings;
-    bit alarm_before;
     law_settings = firing.settings.law[firing.law_index];
     surface = gate_eval(firing.record.value, firing.surface_center, law_settings.surface_half, law_settings.surface_threshold);
     foot = gate_eval(firing.record.value, firing.foot_center, law_settings.foot_half, law_settings.foot_threshold);
@@ -1185,16 +1191,38 @@
     if (foot.found) foot_center[firing.law_index] = foot.pmax;
     if (firing.law_index == firing.settings.global.coupling_law) begin
       firing.coupling = 1;
-      if (foot.amax < firing.settings.global.coupling_threshold) begin
-        if (coupling_count < 255) coupling_count++;
-      end else coupling_count = 0;
-      alarm_before = alarm_model;
-      alarm_model = coupling_count >= firing.settings.global.coupling_steps && firing.settings.global.coupling_steps != 0;
-      if (alarm_model && !alarm_before) push_event(coupling_events, firing.last_point_at, 1);
+      coupling_model = coupling_ascan(coupling_model, foot.amax < firing.settings.global.coupling_threshold);
+      alarm_decide(firing.settings.global.coupling_steps, firing.last_point_at);
     end
     record_queue.push_back(firing);
   endfunction
 
+  // the core decides the alarm in every cycle, so the model repeats the
+  // decision until it settles
+  function automatic void alarm_decide(int steps, real t);
+    bit next;
+    repeat (3) begin
+      next = alarm_next(coupling_model, steps);
+      if (next && !coupling_model.alarm) begin
+        alarm_model_rises++;
+        coupling_sticky = 1;
+        push_event(coupling_events, t, 1);
+      end else if (!next && coupling_model.alarm) alarm_model_falls++;
+      coupling_model.alarm = next;
+    end
+  endfunction
+
+  function automatic bit sequencer_idle();
+    return !(sequence_active || sequence_owed > 0 || sequence_pending || acquiring != null || awaiting_fire != null);
+  endfunction
+
+  function automatic void check_alarm(string where);
+    check(alarm === coupling_model.alarm, $sformatf("%s: alarm %b, model %b", where, alarm, coupling_model.alarm));
+    check(alarm_pin_rises == alarm_model_rises && alarm_pin_falls == alarm_model_falls,
+          $sformatf("%s: alarm rose %0d and fell %0d times, model %0d and %0d", where, alarm_pin_rises, alarm_pin_falls,
+                    alarm_model_rises, alarm_model_falls));
+  endfunction
+
   function automatic void point_done(int value, real t);
     firing_info firing;
     int p;
@@ -1278,8 +1306,14 @@
   int scene_phase = 0;
   int scene_base = 0;
 
+  // foot gate scenes of the coupling run, one letter for each A-scan of a
+  // law: B has no echo in the foot gate, S one that saturates at 255, any
+  // other letter a strong one
+  byte coupling_plan[8][$];
+
   function automatic void scene_for(int law_index, int step);
     int r;
+    byte scene;
     r = step - scene_base;
     scene_pulses.delete();
     add_pulse(10 + (r % 3), 13 + (r % 3), 900);
@@ -1306,6 +1340,10 @@
     end else if (test_name == "entries") begin
       add_pulse(229, 233, 900);
       entries_scene(law_index, r);
+    end else if (test_name == "coupling") begin
+      scene = coupling_plan[law_index].size() > 0 ? coupling_plan[law_index].pop_front() : "G";
+      if (scene == "S") add_pulse(229, 233, 2000);
+      else if (scene != "B") add_pulse(229, 233, 900);
     end else begin
       add_pulse(229, 233, 900);
       if (step % 2 == 0) add_pulse(90 + 4 * law_index, 93 + 4 * law_index, 750);
@@ -1430,8 +1468,10 @@
                        firing.expected_record[i]));
         break;
       end
-    if (firing.coupling) check(alarm == alarm_model, $sformatf("alarm %b after law %0d step %0d, model %b", alarm, firing.law_index,
-                                                          firing.step, alarm_model));
+    check_alarm($sformatf("firing record law %0d step %0d", firing.law_index, firing.step));
+    if (test_name == "coupling")
+      check(irq === coupling_sticky, $sformatf("firing record law %0d step %0d: irq %b, coupling_lost model %b", firing.law_index,
+                                               firing.step, irq, coupling_sticky));
   endfunction
 
   // drop or framing error between fire and the last point
@@ -1492,7 +1532,13 @@
     check(int'(fields[8]) >= lo && int'(fields[8]) <= hi, $sformatf("status record overrun count %0d, model %0d to %0d", fields[8], lo, hi));
     count_range(framing_events, t_first, 5000.0, lo, hi);
     check(int'(fields[9]) >= lo && int'(fields[9]) <= hi, $sformatf("status record framing error count %0d, model %0d to %0d", fields[9], lo, hi));
-    check(int'(fields[10]) == coupling_count, $sformatf("status record coupling count %0d, model %0d", fields[10], coupling_count));
+    check(int'(fields[10]) == coupling_model.loss,
+          $sformatf("status record step %0d loss-of-coupling count %0d, model %0d", step, fields[10], coupling_model.loss));
+    if (test_name == "coupling") begin
+      check(fields[5][0] == coupling_sticky, $sformatf("status record step %0d coupling_lost %b, model %b", step, fields[5][0],
+                                                       coupling_sticky));
+      check(irq === coupling_sticky, $sformatf("status record step %0d: irq %b, coupling_lost model %b", step, irq, coupling_sticky));
+    end
     open_count = table_model.count(OPEN);
     closed_count = table_model.count(CLOSED);
     freed = 0;
@@ -1664,7 +1710,12 @@
 
   always @(law) law_changed_at = $realtime;
 
-  always @(posedge alarm) if (rst_n && power_good) alarm_seen = 1;
+  always @(posedge alarm) if (rst_n && power_good) begin
+    alarm_seen = 1;
+    alarm_pin_rises++;
+  end
+
+  always @(negedge alarm) if (rst_n && power_good) alarm_pin_falls++;
 
   always @(posedge fire) if (power_good) begin
     fire_rose_at = $realtime;
@@ -1754,8 +1805,8 @@
     window_expected = -1;
     scene_active = 0;
     table_model.reset();
-    coupling_count = 0;
-    alarm_model = 0;
+    coupling_model = '{0, 0, 1'b0};
+    coupling_sticky = 0;
     foreach (fresh[l]) fresh[l] = 1;
     epoch++;
     history.epoch = epoch;
@@ -1809,7 +1860,7 @@
           int'(value[47:32]) == sequence_next_step,
           $sformatf("%s: USER_STATUS step %0d, last sequence %0d", where, value[47:32], sequence_step));
     check(int'(value[63:48]) == position, $sformatf("%s: USER_STATUS position %0d, expected %0d", where, value[63:48], position));
-    check(alarm == alarm_model, $sformatf("%s: alarm %b, model %b", where, alarm, alarm_model));
+    check_alarm(where);
     check_irq($realtime, where);
   endtask
 
@@ -2441,6 +2492,186 @@
     check_status_register("test_mode end");
   endtask
 
+  // loss of coupling with recovery, cases reported one by one
+
+  string coupling_case = "";
+  int coupling_case_errors = 0;
+  int coupling_cases_failed = 0;
+  int coupling_rises_mark = 0;
+
+  function automatic void coupling_end();
+    if (coupling_case == "") return;
+    if (errors == coupling_case_errors) $display("coupling case %s: pass", coupling_case);
+    else begin
+      $display("coupling case %s: FAIL, %0d errors", coupling_case, errors - coupling_case_errors);
+      coupling_cases_failed++;
+    end
+  endfunction
+
+  function automatic void coupling_expect(string where, int loss, bit alarm_expected);
+    check(coupling_model.loss == loss && coupling_model.alarm == alarm_expected,
+          $sformatf("%s: model loss count %0d and alarm %b after %s, case expects %0d and %b", coupling_case, coupling_model.loss,
+                    coupling_model.alarm, where, loss, alarm_expected));
+    check(alarm === alarm_expected, $sformatf("%s: alarm %b after %s, expected %b", coupling_case, alarm, where, alarm_expected));
+    check_alarm($sformatf("%s, after %s", coupling_case, where));
+    check(irq === coupling_sticky, $sformatf("%s: irq %b after %s, coupling_lost model %b", coupling_case, irq, where,
+                                             coupling_sticky));
+  endfunction
+
+  // coupling_lost in USER_STATUS, whose snapshot may be a few microseconds old
+  task automatic coupling_sticky_check(bit expected);
+    logic [63:0] value;
+    #(5000.0);
+    read_status(value);
+    check(coupling_sticky == expected, $sformatf("%s: coupling_lost model %b, case expects %b", coupling_case, coupling_sticky,
+                                                 expected));
+    check(value[0] == expected, $sformatf("%s: USER_STATUS coupling_lost %b, expected %b", coupling_case, value[0], expected));
+    check(irq === expected, $sformatf("%s: irq %b, expected %b", coupling_case, irq, expected));
+  endtask
+
+  // One line of the script is an action and the loss-of-coupling count and
+  // alarm that the case expects after it. Scenes give one letter for each
+  // enabled law, B for an A-scan with no echo in the foot gate. A config line
+  // gives coupling_steps, coupling_threshold, coupling_law and the enable of
+  // law 1, and is written while no sequence runs, so it acts at once.
+  string coupling_script[$] = '{
+    "case rise after exactly coupling_steps bad A-scans",
+    "step B 1 0", "step B 2 0", "step B 3 1", "sticky 1", "clear",
+    "case alarm high through coupling_steps - 1 good A-scans",
+    "step G 0 1", "step G 0 1",
+    "case bad A-scan in mid-recovery restarts the recovery",
+    "step B 1 1", "step G 0 1", "step G 0 1",
+    "case fall after coupling_steps good A-scans",
+    "step G 0 0",
+    "case coupling_lost and irq exactly once per rise",
+    "sticky 0", "mark", "step B 1 0", "step B 2 0", "step B 3 1", "sticky 1", "rises 1", "clear", "step B 4 1", "sticky 0",
+    "case coupling_steps set to 0 while high and back",
+    "config 0 50 0 0 4 0", "step B 5 0", "sticky 0", "mark", "config 3 50 0 0 5 1", "rises 1", "sticky 1",
+    "case coupling_steps lowered to at most the recovery count while high",
+    "step G 0 1", "step G 0 1", "config 1 50 0 0 0 0",
+    "case coupling_steps of 1",
+    "step B 1 1", "step G 0 0",
+    "case coupling_steps raised while high",
+    "step B 1 1", "config 3 50 0 0 1 1", "step G 0 1", "step G 0 1", "step G 0 0",
+    "case coupling_steps changed while low",
+    "step B 1 0", "step B 2 0", "config 2 50 0 0 2 1",
+    "case coupling_threshold changed while high",
+    "config 2 255 0 0 2 1", "step B 3 1", "step S 0 1", "config 2 0 0 0 0 1", "step B 0 0",
+    "case coupling_law changed while high",
+    "config 2 50 0 1 0 0", "step BG 1 0", "step BG 2 1", "step GB 0 1", "config 2 50 1 1 0 1", "step BG 0 0",
+    "case rst_n alone in mid-recovery",
+    "config 2 50 0 0 0 0", "step B 1 0", "step B 2 1", "step G 0 1", "reset", "step B 1 0", "reset", "step B 1 0",
+    "case coupling_steps of 255 and the saturated count",
+    "config 255 50 0 0 1 0", "bulk 253 254 0", "step B 255 1", "sticky 1", "step B 255 1", "step G 0 1",
+    "config 2 50 0 0 0 1", "config 1 50 0 0 0 0"
+  };
+
+  task automatic run_coupling();
+    config_t c;
+    int used[$] = '{0, 1};
+    string action;
+    string scenes;
+    int values[6];
+    int loss;
+    int alarm_expected;
+    c = default_config();
+    c.law[0].enable = 1;
+    c.global.coupling_steps = 3;
+    c.global.coupling_threshold = 50;
+    c.global.irq_mask = 8'h01;
+    make_law(0, 1, 3, 0);
+    make_law(1, 2, 3, 1);
+    bring_up(c, used);
+
+    foreach (coupling_script[i]) begin
+      action = "";
+      scenes = "";
+      foreach (values[k]) values[k] = 0;
+      void'($sscanf(coupling_script[i], "%s", action));
+      case (action)
+        "case": begin
+          coupling_end();
+          coupling_case = coupling_script[i].substr(5, coupling_script[i].len() - 1);
+          coupling_case_errors = errors;
+        end
+
+        "step": begin
+          void'($sscanf(coupling_script[i], "%s %s %d %d", action, scenes, loss, alarm_expected));
+          for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
+          run_steps(1, 400.0);
+          coupling_expect(scenes, loss, alarm_expected);
+        end
+
+        // back to back, with one step pending at a time
+        "bulk": begin
+          void'($sscanf(coupling_script[i], "%s %d %d %d", action, values[0], loss, alarm_expected));
+          repeat (values[0]) coupling_plan[0].push_back("B");
+          repeat (values[0]) begin
+            wait (!sequence_pending && sequence_owed == 0);
+            encoder_step(1);
+            #(1000.0);
+          end
+          wait_idle(10000.0);
+          coupling_expect($sformatf("%0d bad A-scans", values[0]), loss, alarm_expected);
+        end
+
+        // the last two numbers are the loss-of-coupling count, kept over the update, and the alarm
+        "config", "clear": begin
+          if (action == "config") begin
+            void'($sscanf(coupling_script[i], "%s %d %d %d %d %d %d", action, values[0], values[1], values[2], values[3], loss,
+                          values[4]));
+            c.global.coupling_steps = values[0];
+            c.global.coupling_threshold = values[1];
+            c.global.coupling_law = values[2];
+            c.law[1].enable = values[3];
+          end else begin
+            c.global.irq_clear = 8'h01;
+            loss = coupling_model.loss;
+            values[4] = coupling_model.alarm;
+          end
+          write_config(c);
+          c.global.irq_clear = 0;
+          #(2000.0);
+          coupling_expect(coupling_script[i], loss, values[4]);
+        end
+
+        "sticky": begin
+          void'($sscanf(coupling_script[i], "%s %d", action, values[0]));
+          coupling_sticky_check(values[0]);
+        end
+
+        "mark": coupling_rises_mark = alarm_pin_rises;
+
+        "rises": begin
+          void'($sscanf(coupling_script[i], "%s %d", action, values[0]));
+          check(alarm_pin_rises - coupling_rises_mark == values[0], $sformatf("%s: alarm rose %0d times, expected %0d",
+                                                                            coupling_case, alarm_pin_rises - coupling_rises_mark,
+                                                                            values[0]));
+        end
+
+        // alarm low during rst_n and after it, with the configuration kept
+        "reset": begin
+          @(posedge clk);
+          #(1.0);
+          rst_n = 0;
+          #(1000.0);
+          check(alarm === 1'b0, $sformatf("%s: alarm %b during rst_n", coupling_case, alarm));
+          @(posedge clk);
+          #(1.0);
+          rst_n = 1;
+          #(3000.0);
+          coupling_expect("rst_n", 0, 0);
+        end
+
+        default: fail($sformatf("coupling script line '%s'", coupling_script[i]));
+      endcase
+    end
+    coupling_end();
+
+    check_status_register("coupling end");
+    $display("coupling: %0d alarm rises, %0d falls, %0d cases failed", alarm_pin_rises, alarm_pin_falls, coupling_cases_failed);
+  endtask
+
   // main
 
   real watchdog_us = 2500.0;
@@ -2463,6 +2694,7 @@
       "tables": run_tables();
       "entries": run_entries();
       "test_mode": run_test_mode();
+      "coupling": run_coupling();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench_done = 1;
@@ -2475,6 +2707,7 @@
     case (test_name)
       "workload": watchdog_us = 4000.0;
       "entries": watchdog_us = 4000.0;
+      "coupling": watchdog_us = 16000.0;
       default: watchdog_us = 2000.0;
     endcase
     #(watchdog_us * 1000.0);
--- a/tb/ufd_model.sv
+++ b/tb/ufd_model.sv
@@ -285,6 +285,35 @@
     return r;
   endfunction
 
+  // loss of coupling
+
+  typedef struct {
+    int loss;
+    int recovery;
+    bit alarm;
+  } coupling_state_t;
+
+  // counts at the end of an A-scan of the coupling law, with the alarm that
+  // held during the A-scan
+  function automatic coupling_state_t coupling_ascan(coupling_state_t s, bit bad);
+    if (bad) begin
+      if (s.loss < 255) s.loss++;
+      s.recovery = 0;
+    end else begin
+      s.loss = 0;
+      if (!s.alarm) s.recovery = 0;
+      else if (s.recovery < 255) s.recovery++;
+    end
+    return s;
+  endfunction
+
+  // the alarm of the next core cycle
+  function automatic bit alarm_next(coupling_state_t s, int steps);
+    if (steps == 0) return 0;
+    if (s.alarm) return s.recovery < steps;
+    return s.loss >= steps;
+  endfunction
+
   // echoes
 
   typedef struct {
