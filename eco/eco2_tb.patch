--- a/tb/ufd_model.sv
+++ b/tb/ufd_model.sv
@@ -314,6 +314,27 @@
     return s.loss >= steps;
   endfunction
 
+  // firing record, byte 6 (interface, Host port, Event records): [0] surface
+  // found, [1] foot found, [2] drop or framing error in the firing, [3]
+  // window start raised to m, [4] alarm after this firing, [7:5] 0. Bit 4 is
+  // alarm as the pin shows it once the firing's own A-scan has been counted,
+  // so for a firing of coupling_law it is alarm after that A-scan's count,
+  // and for any other law alarm as it stands; a change of the global fields
+  // acts in the gap before a firing, so it shows first in that firing's
+  // record. Releases 1.0 to 2.0 send 0 in bit 4; release 2.1 sends alarm.
+  function automatic logic [7:0] firing_flags(bit surface_found, bit foot_found, bit afe_error, bit raised,
+                                              bit alarm_after);
+    return {3'b000, alarm_after, raised, afe_error, foot_found, surface_found};
+  endfunction
+
+  // IDCODE (interface, Configuration and TAP): version in bits 31:28, 1 in
+  // releases 1.0 to 2.0 and 2 from release 2.1, part number 0xA1D0 in bits
+  // 27:12, manufacturer field 0 in bits 11:1 and bit 0 at 1
+  localparam logic [3:0] IDCODE_VERSION = 4'd2;
+  localparam logic [15:0] IDCODE_PART = 16'hA1D0;
+  localparam logic [10:0] IDCODE_MAKER = 11'd0;
+  localparam logic [31:0] IDCODE_CODE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MAKER, 1'b1};
+
   // echoes
 
   typedef struct {
--- a/tb/maladeta_tb.sv
+++ b/tb/maladeta_tb.sv
@@ -297,7 +297,7 @@
   localparam logic [3:0] IR_LAW = 4'b1001;
   localparam logic [3:0] IR_STATUS = 4'b1010;
   localparam logic [3:0] IR_BYPASS = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A1D0001;
+  localparam logic [31:0] IDCODE_VALUE = IDCODE_CODE;
 
   logic [3:0] tap_ir = IR_IDCODE;
   bit tap_busy = 0;
@@ -835,6 +835,9 @@
     byte unsigned expected_record[8];
     bit coupling;
     real last_point_at;
+    // the firing record as the host saw it
+    real record_at;
+    bit held;
   endclass
 
   firing_info latest;
@@ -1185,7 +1188,6 @@
     firing.expected_record[3] = 8'(surface.amax);
     firing.expected_record[4] = 8'(firing.foot_center);
     firing.expected_record[5] = 8'(foot.amax);
-    firing.expected_record[6] = {4'b0, firing.loaded.raised, 1'b0, foot.found, surface.found};
     firing.expected_record[7] = 8'(foot.pmax);
     if (surface.found) surface_center[firing.law_index] = surface.pmax;
     if (foot.found) foot_center[firing.law_index] = foot.pmax;
@@ -1194,6 +1196,9 @@
       coupling_model = coupling_ascan(coupling_model, foot.amax < firing.settings.global.coupling_threshold);
       alarm_decide(firing.settings.global.coupling_steps, firing.last_point_at);
     end
+    // bit 4 is alarm once this A-scan has been counted; the drop flag (bit 2)
+    // is taken from the record against the model's window of certainty
+    firing.expected_record[6] = firing_flags(surface.found, foot.found, 1'b0, firing.loaded.raised, coupling_model.alarm);
     record_queue.push_back(firing);
   endfunction
 
@@ -1308,8 +1313,20 @@
 
   // foot gate scenes of the coupling run, one letter for each A-scan of a
   // law: B has no echo in the foot gate, S one that saturates at 255, any
-  // other letter a strong one
+  // other letter a strong one. D (no foot echo) and E (a strong one) add a
+  // train of ECHO_TRAIN echoes between the gates, each of which opens a run
+  // table entry, so that their indications and windows leave together two
+  // steps later
   byte coupling_plan[8][$];
+  localparam int ECHO_TRAIN = 14;
+  localparam int WAIT_WINDOW_START = 32;
+
+  // the runs whose scenes follow coupling_plan, and whose records check irq
+  // against the coupling_lost model (irq_mask has coupling_lost alone)
+  function automatic bit coupling_scenes();
+    return test_name == "coupling" || test_name == "alarm_record" || test_name == "alarm_config" ||
+           test_name == "alarm_wait";
+  endfunction
 
   function automatic void scene_for(int law_index, int step);
     int r;
@@ -1340,10 +1357,13 @@
     end else if (test_name == "entries") begin
       add_pulse(229, 233, 900);
       entries_scene(law_index, r);
-    end else if (test_name == "coupling") begin
+    end else if (coupling_scenes()) begin
       scene = coupling_plan[law_index].size() > 0 ? coupling_plan[law_index].pop_front() : "G";
       if (scene == "S") add_pulse(229, 233, 2000);
-      else if (scene != "B") add_pulse(229, 233, 900);
+      else if (scene != "B" && scene != "D") add_pulse(229, 233, 900);
+      // D and E add a train of echoes that open one run table entry each
+      if (scene == "D" || scene == "E")
+        for (int i = 0; i < ECHO_TRAIN; i++) add_pulse(30 + 12 * i, 30 + 12 * i, 900);
     end else begin
       add_pulse(229, 233, 900);
       if (step % 2 == 0) add_pulse(90 + 4 * law_index, 93 + 4 * law_index, 750);
@@ -1384,6 +1404,8 @@
   real indication_at = 0.0;
   int bytes_ascan = 0;
   int bytes_event = 0;
+  // the alarm pin where the host samples byte 6 of a firing record
+  logic byte6_alarm = 1'bx;
 
   function automatic int event_size(byte unsigned first);
     if (first[7:3] == 5'b00010) return 8;
@@ -1429,6 +1451,7 @@
       end
     end
     event_bytes.push_back(value);
+    if (event_bytes.size() == 7 && event_length == 8) byte6_alarm = alarm;
     if (event_bytes.size() == event_length) begin
       event_record(event_first_at, t);
       event_bytes.delete();
@@ -1444,11 +1467,19 @@
       8'h40: status_record(fields, t_first);
       8'h20: indication_record(fields, t_first);
       8'h30: window_record(fields, t_last);
-      default: firing_record(fields);
+      default: firing_record(fields, t_first);
     endcase
   endfunction
 
-  function automatic void firing_record(byte unsigned fields[$]);
+  // byte 6 of the firing records, bit 4 alarm (interface, Host port, Event records)
+  int alarm_bits_checked = 0;
+  int alarm_bits_high = 0;
+  int records_held = 0;
+  string record_alarm_bits = "";
+  firing_info last_record;
+  byte unsigned last_flags[8];
+
+  function automatic void firing_record(byte unsigned fields[$], real t_first);
     firing_info firing;
     bit must;
     bit may;
@@ -1458,8 +1489,27 @@
       return;
     end
     firing = record_queue.pop_front();
+    firing.record_at = t_first;
+    // held back behind an indication with its window that ended after the last point
+    firing.held = previous_window_end > firing.last_point_at && previous_window_end < t_first;
+    if (firing.held) records_held++;
+    last_record = firing;
     afe_flag(firing, must, may);
     firing.expected_record[6][2] = fields[6][2];
+    // bits 7:5 are 0, bit 4 is alarm after this firing, against the model and
+    // against the pin where the host sampled byte 6
+    alarm_bits_checked++;
+    if (fields[6][4]) alarm_bits_high++;
+    record_alarm_bits = {record_alarm_bits, fields[6][4] ? "1" : "0"};
+    last_flags[firing.law_index] = fields[6];
+    check(fields[6][7:5] == 3'b000, $sformatf("firing record law %0d step %0d byte 6 is %02x: bits 7:5 not 0", firing.law_index,
+                                             firing.step, fields[6]));
+    check(fields[6][4] == firing.expected_record[6][4],
+          $sformatf("firing record law %0d step %0d byte 6 bit 4 (alarm after the firing) is %b, model %b", firing.law_index,
+                    firing.step, fields[6][4], firing.expected_record[6][4]));
+    check(fields[6][4] === byte6_alarm,
+          $sformatf("firing record law %0d step %0d byte 6 bit 4 is %b, alarm pin %b as byte 6 reached the host", firing.law_index,
+                    firing.step, fields[6][4], byte6_alarm));
     if (fields[6][2] && !may) fail($sformatf("firing record law %0d step %0d flags a drop that did not happen", firing.law_index, firing.step));
     if (!fields[6][2] && must) fail($sformatf("firing record law %0d step %0d misses its drop flag", firing.law_index, firing.step));
     for (int i = 0; i < 8; i++)
@@ -1469,7 +1519,7 @@
         break;
       end
     check_alarm($sformatf("firing record law %0d step %0d", firing.law_index, firing.step));
-    if (test_name == "coupling")
+    if (coupling_scenes())
       check(irq === coupling_sticky, $sformatf("firing record law %0d step %0d: irq %b, coupling_lost model %b", firing.law_index,
                                                firing.step, irq, coupling_sticky));
   endfunction
@@ -1534,7 +1584,7 @@
     check(int'(fields[9]) >= lo && int'(fields[9]) <= hi, $sformatf("status record framing error count %0d, model %0d to %0d", fields[9], lo, hi));
     check(int'(fields[10]) == coupling_model.loss,
           $sformatf("status record step %0d loss-of-coupling count %0d, model %0d", step, fields[10], coupling_model.loss));
-    if (test_name == "coupling") begin
+    if (coupling_scenes()) begin
       check(fields[5][0] == coupling_sticky, $sformatf("status record step %0d coupling_lost %b, model %b", step, fields[5][0],
                                                        coupling_sticky));
       check(irq === coupling_sticky, $sformatf("status record step %0d: irq %b, coupling_lost model %b", step, irq, coupling_sticky));
@@ -2566,14 +2616,331 @@
     "config 2 50 0 0 0 1", "config 1 50 0 0 0 0"
   };
 
-  task automatic run_coupling();
-    config_t c;
-    int used[$] = '{0, 1};
+  // ECO 2: bit 4 of byte 6 of the firing record is alarm after the firing
+  // (interface, Host port, Event records, with Gates, Loss of coupling and
+  // Step, encoder and firing sequence). Every firing record of every run is
+  // checked against the model and against the pin; these runs drive alarm
+  // through the cases that the specification lists, with the bit of each
+  // record given in the script as well.
+
+  // rise, a recovery cut short by a bad A-scan, fall, every other bit of
+  // byte 6 set, coupling_steps of 0, and firings of a law other than
+  // coupling_law. Law 0's window start of 0 lies below its smallest delay,
+  // so its records have bit 3 set.
+  string alarm_record_script[$] = '{
+    "case rise after coupling_steps bad A-scans: the record of that A-scan carries 1",
+    "step B 1 0 0", "step B 2 1 1",
+    "case recovery cut short by a bad A-scan: every record carries 1",
+    "step G 0 1 1", "step B 1 1 1", "step G 0 1 1",
+    "case fall: the record of the A-scan that ends the recovery carries 0",
+    "step G 0 0 0", "step G 0 0 0",
+    "case bits 7:5 stay 0 with bits 4 to 0 of byte 6 all set",
+    "step B 1 0 0", "step B 2 1 1", "glitch", "step G 0 1 1", "byte6 0 1f",
+    "case coupling_steps of 0: every record carries 0 while the counts go on",
+    "config 0 50 0 0 0 0", "step B 1 0 0", "step B 2 0 0", "step B 3 0 0",
+    "case coupling_steps from 0 to at most the loss count, law 1 enabled: a new rise at once",
+    "mark", "config 2 50 0 1 3 1", "rises 1",
+    "case a firing of another law than coupling_law carries alarm unchanged",
+    "step GB 0 1 11", "step BG 1 1 11", "step GB 0 1 11", "step GB 0 0 00",
+    "config 2 50 1 1 0 0", "step GB 1 0 00", "step GB 2 1 01", "step BG 0 1 11"
+  };
+
+  // each change of the global fields in the table of section Gates, Loss of
+  // coupling, made while a sequence runs: the update lands in the A-scan of
+  // law 0, whose record still shows the old alarm, and acts in the gap
+  // before law 1, whose record shows it first; coupling_law is 0 but in the
+  // coupling_law case, so that law 1's own A-scan counts for nothing
+  string alarm_config_script[$] = '{
+    "case coupling_steps set to 0 while alarm is high: law 0's record 1, law 1's 0, the counts go on",
+    "step BB 1 0 00", "step BB 2 1 11",
+    "mid GB 0 50 0 1 0 0 10",
+    "step BB 1 0 00", "step BB 2 0 00",
+    "case coupling_steps from 0 to at most the loss count while alarm is low: a new rise in the gap",
+    "mark", "mid BB 2 50 0 1 3 1 01", "rises 1",
+    "case coupling_steps raised while alarm is high above the recovery count: the recovery goes on",
+    "mid GB 3 50 0 1 0 1 11",
+    "case coupling_steps lowered while alarm is high to the recovery count: alarm falls in the gap",
+    "mid GB 2 50 0 1 0 0 10",
+    "case coupling_threshold raised while alarm is high: it judges the A-scans that end after the change",
+    "step BB 1 0 00", "step BB 2 1 11",
+    "mid GB 2 255 0 1 0 1 11", "step GB 1 1 11",
+    "config 2 50 0 1 1 1",
+    "case coupling_law changed while alarm is high, and while low: alarm and both counts are kept",
+    "mid GG 2 50 1 1 0 0 10", "step GB 1 0 00", "mid GG 2 50 0 1 1 0 00", "step BG 2 1 11",
+    "case rst_n alone during a recovery: alarm low and both counts 0 after it",
+    "step GG 0 1 11", "reset", "step BB 1 0 00", "step BB 2 1 11"
+  };
+
+  // the firing record that changes alarm held back behind an indication with
+  // its window, then rst_n alone and trst_n alone while such a record waits.
+  // The echoes of a D or E step close two steps later, at the start of the
+  // sequence whose record waits.
+  string alarm_wait_script[$] = '{
+    "case a firing record held behind an indication and its window when alarm rises carries 1",
+    "step E 0 0 0", "step B 1 0 0", "held 0", "step B 2 1 1", "held 1",
+    "case a firing record held behind an indication and its window when alarm falls carries 0",
+    "step D 3 1 1", "step G 0 1 1", "step G 0 0 0", "held 1",
+    "case rst_n alone with the record of a rise waiting: the record is not sent, alarm is low after",
+    "step E 0 0 0", "step B 1 0 0", "resetwait B", "step B 1 0 0", "step B 2 1 1",
+    "case trst_n alone with the record of a fall waiting: the record carries 0, IDCODE after trst_n",
+    "step D 3 1 1", "step G 0 1 1", "trstwait G 0 0 0", "held 1"
+  };
+
+  // the firing records of the last step or sequence against the bits that
+  // a script line expects, one 0 or 1 for each record in the order sent
+  function automatic void expect_records(string where, string expected);
+    if (expected == "") return;
+    check(record_alarm_bits == expected, $sformatf("%s: %s: firing records carry alarm bits %s, expected %s", coupling_case, where,
+                                                   record_alarm_bits, expected));
+  endfunction
+
+  // the coupling law's firing record of the current step has reached the
+  // host's model: its last point is in and its record waits, with an
+  // indication and its window still in flight ahead of it
+  task automatic wait_record_held(string where);
+    int left;
+    while (record_queue.size() == 0) @(posedge clk);
+    left = 0;
+    if (event_bytes.size() > 0 && event_bytes[0] == 8'h20) left = 171 - event_bytes.size();
+    else if (window_expected >= 0) left = 155 - event_bytes.size();
+    check(left >= 8, $sformatf("%s: %s: bench timing, the firing record of law %0d does not wait behind a window (%0d bytes left)",
+                               coupling_case, where, record_queue[0].law_index, left));
+    $display("%s: the firing record of law %0d step %0d waits behind a window with %0d bytes left", coupling_case,
+             record_queue[0].law_index, record_queue[0].step, left);
+  endtask
+
+  // An update c written so that its Update-DR lands inside the A-scan of
+  // law 0 of the next sequence: from the start of the write to Update-DR an
+  // IR scan of 10 TCK cycles unless USER_CFG is selected and 708 cycles of DR
+  // scan, from the encoder step to the fire of law 0 about 1 us, and 10 us
+  // into an A-scan of about 27 us. The core copies the update at once and
+  // applies it in the gap before law 1, so alarm keeps its value until then.
+  task automatic mid_sequence_update(string where, config_t c);
+    real lead;
+    bit alarm_then;
+    lead = (tap_ir == IR_CFG ? 708.0 : 718.0) * 100.0 - 1000.0 - 10000.0;
+    fork
+      write_config(c);
+      begin
+        #(lead);
+        encoder_step(1);
+      end
+      begin
+        @(tap_update);
+        check(acquiring != null && acquiring.law_index == 0 && acquiring.points <= 200,
+              $sformatf("%s: %s: bench timing, Update-DR not inside the A-scan of law 0", coupling_case, where));
+        alarm_then = alarm;
+        #(1500.0);
+        check(alarm === alarm_then, $sformatf("%s: %s: alarm %b after the copy, before the gap, was %b", coupling_case, where, alarm,
+                                              alarm_then));
+      end
+    join
+    wait_idle(400.0);
+  endtask
+
+  bit glitch_next = 0;
+
+  // one line of a loss-of-coupling script (see coupling_script)
+  task automatic coupling_line(inout config_t c, input string line);
     string action;
     string scenes;
+    string records;
     int values[6];
     int loss;
     int alarm_expected;
+    int found;
+    int events_before;
+    bit held_at_trst;
+    action = "";
+    scenes = "";
+    records = "";
+    foreach (values[k]) values[k] = 0;
+    void'($sscanf(line, "%s", action));
+    case (action)
+      "case": begin
+        coupling_end();
+        coupling_case = line.substr(5, line.len() - 1);
+        coupling_case_errors = errors;
+      end
+
+      // an optional last word gives the alarm bit of each firing record
+      "step": begin
+        void'($sscanf(line, "%s %s %d %d %s", action, scenes, loss, alarm_expected, records));
+        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
+        record_alarm_bits = "";
+        if (glitch_next)
+          fork
+            begin
+              wait (fire === 1'b1);
+              #(9000.0);
+              afe_glitch[0] = 1;
+            end
+          join_none
+        glitch_next = 0;
+        run_steps(1, 400.0);
+        coupling_expect(scenes, loss, alarm_expected);
+        expect_records(scenes, records);
+      end
+
+      // a frame bit on word 1 of AFE0 in the firing of the next step
+      "glitch": glitch_next = 1;
+
+      // byte 6 of the last firing record of a law
+      "byte6": begin
+        void'($sscanf(line, "%s %d %h", action, values[0], values[1]));
+        check(last_flags[values[0]] == 8'(values[1]), $sformatf("%s: firing record law %0d byte 6 is %02x, expected %02x",
+                                                                coupling_case, values[0], last_flags[values[0]], values[1]));
+      end
+
+      // whether the last firing record waited behind an indication and its window
+      "held": begin
+        void'($sscanf(line, "%s %d", action, values[0]));
+        check(last_record != null && last_record.held == values[0],
+              $sformatf("%s: the last firing record %s behind an indication and its window, expected %0d", coupling_case,
+                        last_record != null && last_record.held ? "waited" : "did not wait", values[0]));
+        if (last_record != null)
+          $display("%s: firing record law %0d step %0d sent %0.2f us after its last point", coupling_case,
+                   last_record.law_index, last_record.step, (last_record.record_at - last_record.last_point_at) / 1000.0);
+      end
+
+      // a sequence whose update lands in the A-scan of law 0 and acts in the
+      // gap before law 1: coupling_steps, coupling_threshold, coupling_law,
+      // the enable of law 1, then the count, alarm and records after it
+      "mid": begin
+        found = $sscanf(line, "%s %s %d %d %d %d %d %d %s", action, scenes, values[0], values[1], values[2], values[3], loss,
+                        alarm_expected, records);
+        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
+        c.global.coupling_steps = values[0];
+        c.global.coupling_threshold = values[1];
+        c.global.coupling_law = values[2];
+        c.law[1].enable = values[3];
+        record_alarm_bits = "";
+        mid_sequence_update(line, c);
+        coupling_expect(line, loss, alarm_expected);
+        expect_records(line, records);
+      end
+
+      // rst_n alone while the coupling law's firing record waits behind a
+      // window: the record is not sent, alarm is low and the counts are 0
+      "resetwait": begin
+        void'($sscanf(line, "%s %s", action, scenes));
+        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
+        record_alarm_bits = "";
+        encoder_step(1);
+        wait_record_held(line);
+        @(posedge clk);
+        #(1.0);
+        rst_n = 0;
+        events_before = bytes_event;
+        #(1000.0);
+        check(alarm === 1'b0, $sformatf("%s: alarm %b during rst_n", coupling_case, alarm));
+        @(posedge clk);
+        #(1.0);
+        rst_n = 1;
+        #(3000.0);
+        check(bytes_event == events_before && record_alarm_bits == "",
+              $sformatf("%s: %0d event bytes after rst_n, records %s", coupling_case, bytes_event - events_before,
+                        record_alarm_bits));
+        coupling_expect("rst_n with a firing record waiting", 0, 0);
+      end
+
+      // trst_n alone, and an IDCODE read after it, while the coupling law's
+      // firing record waits: the record is sent with alarm after its count
+      "trstwait": begin
+        void'($sscanf(line, "%s %s %d %d %s", action, scenes, loss, alarm_expected, records));
+        for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
+        record_alarm_bits = "";
+        encoder_step(1);
+        wait_record_held(line);
+        held_at_trst = 0;
+        fork
+          begin
+            @(negedge trst_n);
+            held_at_trst = record_queue.size() > 0;
+          end
+        join_none
+        tap_lock();
+        trst_pulse();
+        check(held_at_trst, $sformatf("%s: bench timing, the firing record left before trst_n", coupling_case));
+        check(alarm === coupling_model.alarm, $sformatf("%s: alarm %b after trst_n, model %b", coupling_case, alarm,
+                                                        coupling_model.alarm));
+        tap_first_access(coupling_case);
+        tap_unlock();
+        wait_idle(400.0);
+        coupling_expect(line, loss, alarm_expected);
+        expect_records(line, records);
+      end
+
+      // back to back, with one step pending at a time
+      "bulk": begin
+        void'($sscanf(line, "%s %d %d %d", action, values[0], loss, alarm_expected));
+        repeat (values[0]) coupling_plan[0].push_back("B");
+        repeat (values[0]) begin
+          wait (!sequence_pending && sequence_owed == 0);
+          encoder_step(1);
+          #(1000.0);
+        end
+        wait_idle(10000.0);
+        coupling_expect($sformatf("%0d bad A-scans", values[0]), loss, alarm_expected);
+      end
+
+      // the last two numbers are the loss-of-coupling count, kept over the update, and the alarm
+      "config", "clear": begin
+        if (action == "config") begin
+          void'($sscanf(line, "%s %d %d %d %d %d %d", action, values[0], values[1], values[2], values[3], loss, values[4]));
+          c.global.coupling_steps = values[0];
+          c.global.coupling_threshold = values[1];
+          c.global.coupling_law = values[2];
+          c.law[1].enable = values[3];
+        end else begin
+          c.global.irq_clear = 8'h01;
+          loss = coupling_model.loss;
+          values[4] = coupling_model.alarm;
+        end
+        write_config(c);
+        c.global.irq_clear = 0;
+        #(2000.0);
+        coupling_expect(line, loss, values[4]);
+      end
+
+      "sticky": begin
+        void'($sscanf(line, "%s %d", action, values[0]));
+        coupling_sticky_check(values[0]);
+      end
+
+      "mark": coupling_rises_mark = alarm_pin_rises;
+
+      "rises": begin
+        void'($sscanf(line, "%s %d", action, values[0]));
+        check(alarm_pin_rises - coupling_rises_mark == values[0], $sformatf("%s: alarm rose %0d times, expected %0d",
+                                                                          coupling_case, alarm_pin_rises - coupling_rises_mark,
+                                                                          values[0]));
+      end
+
+      // alarm low during rst_n and after it, with the configuration kept
+      "reset": begin
+        @(posedge clk);
+        #(1.0);
+        rst_n = 0;
+        #(1000.0);
+        check(alarm === 1'b0, $sformatf("%s: alarm %b during rst_n", coupling_case, alarm));
+        @(posedge clk);
+        #(1.0);
+        rst_n = 1;
+        #(3000.0);
+        coupling_expect("rst_n", 0, 0);
+      end
+
+      default: fail($sformatf("coupling script line '%s'", line));
+    endcase
+  endtask
+
+  // the coupling run and the alarm runs, each a script of coupling_line; a
+  // script line is called from this one place alone
+  task automatic run_coupling();
+    config_t c;
+    int used[$] = '{0, 1};
+    string script[$];
     c = default_config();
     c.law[0].enable = 1;
     c.global.coupling_steps = 3;
@@ -2581,95 +2948,124 @@
     c.global.irq_mask = 8'h01;
     make_law(0, 1, 3, 0);
     make_law(1, 2, 3, 1);
+    script = coupling_script;
+    // alarm_record: law 0's window start of 0 lies below its smallest
+    // delay, so its records have bit 3 set
+    if (test_name == "alarm_record") begin
+      c.global.coupling_steps = 2;
+      c.law[0].window_start = 0;
+      script = alarm_record_script;
+    end else if (test_name == "alarm_config") begin
+      c.global.coupling_steps = 2;
+      c.law[1].enable = 1;
+      script = alarm_config_script;
+    end else if (test_name == "alarm_wait") begin
+      // law 0's window start moves the end of its A-scan to where the
+      // window in flight ahead of its record has most of its bytes to go
+      c.global.coupling_steps = 2;
+      c.law[0].window_start = WAIT_WINDOW_START;
+      used = '{0};
+      script = alarm_wait_script;
+    end
     bring_up(c, used);
 
-    foreach (coupling_script[i]) begin
-      action = "";
-      scenes = "";
-      foreach (values[k]) values[k] = 0;
-      void'($sscanf(coupling_script[i], "%s", action));
-      case (action)
-        "case": begin
-          coupling_end();
-          coupling_case = coupling_script[i].substr(5, coupling_script[i].len() - 1);
-          coupling_case_errors = errors;
-        end
-
-        "step": begin
-          void'($sscanf(coupling_script[i], "%s %s %d %d", action, scenes, loss, alarm_expected));
-          for (int l = 0; l < scenes.len(); l++) coupling_plan[l].push_back(scenes[l]);
-          run_steps(1, 400.0);
-          coupling_expect(scenes, loss, alarm_expected);
-        end
-
-        // back to back, with one step pending at a time
-        "bulk": begin
-          void'($sscanf(coupling_script[i], "%s %d %d %d", action, values[0], loss, alarm_expected));
-          repeat (values[0]) coupling_plan[0].push_back("B");
-          repeat (values[0]) begin
-            wait (!sequence_pending && sequence_owed == 0);
-            encoder_step(1);
-            #(1000.0);
-          end
-          wait_idle(10000.0);
-          coupling_expect($sformatf("%0d bad A-scans", values[0]), loss, alarm_expected);
-        end
+    foreach (script[i]) coupling_line(c, script[i]);
+    coupling_end();
 
-        // the last two numbers are the loss-of-coupling count, kept over the update, and the alarm
-        "config", "clear": begin
-          if (action == "config") begin
-            void'($sscanf(coupling_script[i], "%s %d %d %d %d %d %d", action, values[0], values[1], values[2], values[3], loss,
-                          values[4]));
-            c.global.coupling_steps = values[0];
-            c.global.coupling_threshold = values[1];
-            c.global.coupling_law = values[2];
-            c.law[1].enable = values[3];
-          end else begin
-            c.global.irq_clear = 8'h01;
-            loss = coupling_model.loss;
-            values[4] = coupling_model.alarm;
-          end
-          write_config(c);
-          c.global.irq_clear = 0;
-          #(2000.0);
-          coupling_expect(coupling_script[i], loss, values[4]);
-        end
+    if (test_name == "alarm_wait")
+      check(records_held >= 3, $sformatf("alarm_wait: %0d firing records held behind a window", records_held));
+    if (test_name != "coupling")
+      check(alarm_bits_high > 0 && alarm_bits_high < alarm_bits_checked,
+            $sformatf("%s: %0d of %0d firing records carried alarm, expected some but not all", test_name, alarm_bits_high,
+                      alarm_bits_checked));
+    check_status_register($sformatf("%s end", test_name));
+    $display("%s: %0d firing records checked for alarm, %0d with alarm high, %0d held behind a window", test_name,
+             alarm_bits_checked, alarm_bits_high, records_held);
+    $display("%s: %0d alarm rises, %0d falls, %0d cases failed", test_name, alarm_pin_rises, alarm_pin_falls, coupling_cases_failed);
+  endtask
+
+  // IDCODE 0x2A1D0001 (interface, Configuration and TAP): after trst_n, with
+  // no TMS reset, and after Test-Logic-Reset entered by TMS alone from
+  // Run-Test/Idle, Pause-DR, Shift-IR and Pause-IR with other instructions
+  // loaded. A 64-bit shift shows a 32-bit register.
+  task automatic idcode_check(string where);
+    logic [CONFIG_BITS-1:0] out;
+    logic [CONFIG_BITS-1:0] pattern;
+    pattern = '0;
+    pattern[31:0] = 32'h6c3d_94e5;
+    dr_scan(64, pattern, out);
+    check(out[31:0] == IDCODE_VALUE, $sformatf("%s: IDCODE %08x, expected %08x", where, out[31:0], IDCODE_VALUE));
+    check(out[31:28] == 4'd2, $sformatf("%s: IDCODE version field %0d, expected 2 from release 2.1", where, out[31:28]));
+    check(out[63:32] == pattern[31:0], $sformatf("%s: IDCODE register not 32 bits: %08x after it, sent %08x", where, out[63:32],
+                                                 pattern[31:0]));
+  endtask
 
-        "sticky": begin
-          void'($sscanf(coupling_script[i], "%s %d", action, values[0]));
-          coupling_sticky_check(values[0]);
-        end
+  // five or more clocks with tms high, then Run-Test/Idle
+  task automatic tms_reset(int clocks);
+    bit unused;
+    repeat (clocks) tap_clock(1, 0, unused);
+    tap_clock(0, 0, unused);
+    tap_ir = IR_IDCODE;
+  endtask
 
-        "mark": coupling_rises_mark = alarm_pin_rises;
+  task automatic run_idcode_v2();
+    logic [CONFIG_BITS-1:0] out;
+    logic [3:0] captured;
+    bit unused;
+    power_up();
+    tap_lock();
+    // trst_n alone with BYPASS loaded, then with USER_CFG loaded
+    ir_scan(IR_BYPASS, captured);
+    dr_scan(33, 704'h1_2345_6789, out);
+    check(out[0] == 1'b0 && out[32:1] == 32'h2345_6789, "idcode_v2: BYPASS not selected before trst_n");
+    trst_pulse();
+    tap_first_access("idcode_v2, trst_n with BYPASS loaded");
+    idcode_check("after trst_n with BYPASS loaded");
+    ir_scan(IR_CFG, captured);
+    trst_pulse();
+    tap_first_access("idcode_v2, trst_n with USER_CFG loaded");
+    idcode_check("after trst_n with USER_CFG loaded");
 
-        "rises": begin
-          void'($sscanf(coupling_script[i], "%s %d", action, values[0]));
-          check(alarm_pin_rises - coupling_rises_mark == values[0], $sformatf("%s: alarm rose %0d times, expected %0d",
-                                                                            coupling_case, alarm_pin_rises - coupling_rises_mark,
-                                                                            values[0]));
-        end
+    // Test-Logic-Reset by tms from Run-Test/Idle with BYPASS loaded
+    ir_scan(IR_BYPASS, captured);
+    tms_reset(5);
+    idcode_check("after Test-Logic-Reset from Run-Test/Idle with BYPASS");
 
-        // alarm low during rst_n and after it, with the configuration kept
-        "reset": begin
-          @(posedge clk);
-          #(1.0);
-          rst_n = 0;
-          #(1000.0);
-          check(alarm === 1'b0, $sformatf("%s: alarm %b during rst_n", coupling_case, alarm));
-          @(posedge clk);
-          #(1.0);
-          rst_n = 1;
-          #(3000.0);
-          coupling_expect("rst_n", 0, 0);
-        end
+    // from Pause-DR of USER_STATUS, through its harmless Update-DR
+    ir_scan(IR_STATUS, captured);
+    tap_clock(1, 0, unused);
+    tap_clock(0, 0, unused);
+    repeat (10) tap_clock(0, 1, unused);
+    tap_clock(1, 1, unused);
+    tap_clock(0, 0, unused);
+    tap_clock(0, 0, unused);
+    tms_reset(5);
+    idcode_check("after Test-Logic-Reset from Pause-DR of USER_STATUS");
 
-        default: fail($sformatf("coupling script line '%s'", coupling_script[i]));
-      endcase
-    end
-    coupling_end();
+    // from Shift-IR with two bits of BYPASS shifted in, through Update-IR
+    tap_clock(1, 0, unused);
+    tap_clock(1, 0, unused);
+    tap_clock(0, 0, unused);
+    tap_clock(0, 0, unused);
+    tap_clock(0, 1, unused);
+    tap_clock(0, 1, unused);
+    tms_reset(5);
+    idcode_check("after Test-Logic-Reset from Shift-IR");
 
-    check_status_register("coupling end");
-    $display("coupling: %0d alarm rises, %0d falls, %0d cases failed", alarm_pin_rises, alarm_pin_falls, coupling_cases_failed);
+    // from Pause-IR with USER_LAW loaded, tms held high for eight clocks
+    ir_scan(IR_LAW, captured);
+    tap_clock(1, 0, unused);
+    tap_clock(1, 0, unused);
+    tap_clock(0, 0, unused);
+    tap_clock(0, 0, unused);
+    tap_clock(1, 1, unused);
+    tap_clock(0, 0, unused);
+    tms_reset(8);
+    idcode_check("after Test-Logic-Reset from Pause-IR with USER_LAW");
+    ir_scan(IR_BYPASS, captured);
+    check(captured == 4'b0001, $sformatf("idcode_v2: IR capture %b after Test-Logic-Reset", captured));
+    tap_unlock();
+    check_status_register("idcode_v2 end");
   endtask
 
   // main
@@ -2695,6 +3091,8 @@
       "entries": run_entries();
       "test_mode": run_test_mode();
       "coupling": run_coupling();
+      "alarm_record", "alarm_config", "alarm_wait": run_coupling();
+      "idcode_v2": run_idcode_v2();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     bench_done = 1;
@@ -2708,6 +3106,9 @@
       "workload": watchdog_us = 4000.0;
       "entries": watchdog_us = 4000.0;
       "coupling": watchdog_us = 16000.0;
+      "alarm_record": watchdog_us = 3000.0;
+      "alarm_config": watchdog_us = 4000.0;
+      "alarm_wait": watchdog_us = 3000.0;
       default: watchdog_us = 2000.0;
     endcase
     #(watchdog_us * 1000.0);
