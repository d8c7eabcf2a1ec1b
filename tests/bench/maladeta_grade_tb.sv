`timescale 1ns/1ps

module maladeta_grade_tb;
  import ufd_model::*;

  maladeta_tb bench ();

  string run_name;
  bit fast_grade;

  // event records at the host port

  class host_record;
    byte unsigned data[$];
    real first_at;
    real last_at;
  endclass

  host_record host_records[$];
  host_record host_building;
  int host_length = 0;

  always @(posedge bench.out_clk) begin
    if (!bench.rst_n) begin
      host_building = null;
    end else if (bench.power_good && bench.out_valid === 1'b1 && bench.out_frame === 1'b0) begin
      if (host_building == null) begin
        host_building = new();
        host_building.first_at = $realtime;
        host_length = bench.event_size(bench.out_data);
      end
      host_building.data.push_back(bench.out_data);
      if (host_building.data.size() >= host_length) begin
        host_building.last_at = $realtime;
        host_records.push_back(host_building);
        host_building = null;
      end
    end
  end

  function automatic bit is_firing(host_record r);
    return r.data[0][7:3] == 5'b00010;
  endfunction

  function automatic bit is_status(host_record r);
    return r.data[0] == 8'h40;
  endfunction

  // the laws and alarm bits of the firing records from index first on
  function automatic string record_bits(int first);
    string bits;
    bits = "";
    for (int i = first; i < host_records.size(); i++)
      if (is_firing(host_records[i]))
        bits = {bits, bits == "" ? "" : " ", $sformatf("%0d:%0d", host_records[i].data[0] - 8'h10, host_records[i].data[6][4])};
    return bits;
  endfunction

  function automatic int status_after(int first);
    for (int i = first; i < host_records.size(); i++)
      if (is_status(host_records[i])) return i;
    return -1;
  endfunction

  // fires at the pin

  real fire_at[$];

  always @(posedge bench.fire) if (bench.power_good) fire_at.push_back($realtime);

  // the TAP is held by this top; a bench task that locks it is called
  // between an unlock and a lock in zero time, so the bench's own parked
  // script line cannot take it in between

  task automatic held_write_config(config_t c);
    bench.tap_unlock();
    bench.write_config(c);
    bench.tap_lock();
  endtask

  task automatic held_read_status(output logic [63:0] value);
    bench.tap_unlock();
    bench.read_status(value);
    bench.tap_lock();
  endtask

  task automatic held_send_law(int law_index, int window_start, bit dec4, int window_end = -1);
    bench.tap_unlock();
    bench.send_law(law_index, window_start, dec4, window_end);
    bench.tap_lock();
  endtask

  task automatic held_law_capture(output logic [25:0] captured);
    bench.tap_unlock();
    bench.read_law_capture(captured);
    bench.tap_lock();
  endtask

  task automatic held_law_counts(string where);
    bench.tap_unlock();
    bench.check_law_counts(where);
    bench.tap_lock();
  endtask

  // sequence length at the interface's lower bound, in core cycles
  function automatic int sequence_cycles(int laws, int spread, int dec);
    return 24 + laws * (32 + 6 * (spread + 256 * dec));
  endfunction

  // encoder_limit

  real step_at[$];

  task automatic step_at_time(real t);
    if (t > $realtime) #(t - $realtime);
    step_at.push_back($realtime);
    bench.encoder_step(1);
  endtask

  task automatic run_encoder_limit();
    config_t c;
    int spread;
    int smallest;
    int cycles;
    real bound_ns;
    real inside_ns;
    real outside_ns;
    real start;
    real longest;
    real latest;
    int first_record;
    int first_fire;
    int first_step;
    int steps;
    int sequences;
    int first_overrun;
    int latest_overrun;
    int index;
    logic [63:0] status;
    host_record r;

    spread = fast_grade ? 240 : 200;
    cycles = sequence_cycles(8, spread, 2);
    $display("encoder_limit: %s grade, %0.3f ns; eight laws, dec 2, W - m %0d: S %0d core cycles, %0.2f us, %0.2f kHz",
             fast_grade ? "fast" : "standard", bench.period, spread, cycles, cycles * bench.period / 1000.0,
             1.0e6 / (cycles * bench.period));

    // law 0 alone, its window start moved to m + spread while it is disabled
    c = bench.cfg_now;
    c.law[0].enable = 0;
    c.global.coupling_steps = 0;
    held_write_config(c);
    #(2000.0);
    smallest = 254;
    for (int e = 0; e < 8; e++)
      if (int'(bench.law_word[e][11:4]) < smallest) smallest = int'(bench.law_word[e][11:4]);
    c.law[0].window_start = smallest + spread;
    held_send_law(0, c.law[0].window_start, 0);
    c.law[0].enable = 1;
    held_write_config(c);
    #(2000.0);

    cycles = sequence_cycles(1, spread, 2);
    bound_ns = cycles * bench.period;
    inside_ns = bound_ns * 1.02;
    outside_ns = bound_ns / 1.04;
    $display("encoder_limit: law 0 alone, W - m %0d: S %0d core cycles, %0.3f us; steps every %0.3f us inside (%0.2f kHz), %0.3f us outside (%0.2f kHz)",
             spread, cycles, bound_ns / 1000.0, inside_ns / 1000.0, 1.0e6 / inside_ns, outside_ns / 1000.0, 1.0e6 / outside_ns);

    // inside the limit
    first_record = host_records.size();
    first_fire = fire_at.size();
    first_step = step_at.size();
    start = $realtime;
    steps = 8;
    for (int i = 0; i < steps; i++) step_at_time(start + i * inside_ns);
    bench.wait_idle(400.0);
    sequences = 0;
    longest = 0.0;
    for (int i = first_record; i < host_records.size(); i++) begin
      r = host_records[i];
      if (!is_status(r)) continue;
      index = first_step + sequences;
      if (index < step_at.size() && r.first_at - step_at[index] > longest) longest = r.first_at - step_at[index];
      sequences++;
      bench.check(r.data[8] == 0 && r.data[5][2] == 0, $sformatf("encoder_limit: inside: status record step %0d overrun count %0d, encoder_overrun %b, expected 0 and 0",
                                                                 {r.data[2], r.data[1]}, r.data[8], r.data[5][2]));
    end
    bench.check(sequences == steps, $sformatf("encoder_limit: inside: %0d sequences for %0d steps", sequences, steps));
    latest = 0.0;
    for (int i = 0; i < steps && first_fire + i < fire_at.size(); i++)
      if (fire_at[first_fire+i] - step_at[first_step+i] > latest) latest = fire_at[first_fire+i] - step_at[first_step+i];
    bench.check(latest < 300.0 * bench.period, $sformatf("encoder_limit: inside: a fire %0.0f core cycles after its step", latest / bench.period));
    held_read_status(status);
    bench.check(status[31:24] == 0 && status[2] == 0, $sformatf("encoder_limit: inside: USER_STATUS overrun count %0d, encoder_overrun %b, expected 0 and 0",
                                                                status[31:24], status[2]));
    $display("encoder_limit: inside: %0d steps, %0d sequences, step to status record at most %0.0f core cycles, step to fire at most %0.0f",
             steps, sequences, longest / bench.period, latest / bench.period);

    // Outside the limit, until the bench's model counts an overrun and
    // three steps more. A sequence takes at least S, so the lag grows by
    // S - T or more at every step, and a step finds one pending by step
    // S / (S - T) + 2 at the latest.
    first_record = host_records.size();
    first_step = step_at.size();
    start = $realtime;
    first_overrun = -1;
    steps = 0;
    latest_overrun = $rtoi(bound_ns / (bound_ns - outside_ns)) + 2;
    while (steps < latest_overrun + 3 && (first_overrun < 0 || steps < first_overrun + 3)) begin
      step_at_time(start + steps * outside_ns);
      steps++;
      if (first_overrun < 0 && bench.overrun_events.size() > 0) first_overrun = steps;
    end
    bench.wait_idle(400.0);
    sequences = 0;
    for (int i = first_record; i < host_records.size(); i++)
      if (is_status(host_records[i])) sequences++;
    held_read_status(status);
    r = host_records[host_records.size() - 1];
    for (int i = host_records.size() - 1; i >= first_record && !is_status(r); i--) r = host_records[i];
    $display("encoder_limit: outside: %0d steps, %0d sequences, first overrun at step %0d; USER_STATUS overrun count %0d, encoder_overrun %b; last status record %0d and %b",
             steps, sequences, first_overrun, status[31:24], status[2], r.data[8], r.data[5][2]);
    bench.check(first_overrun > 0 && first_overrun <= latest_overrun,
                $sformatf("encoder_limit: outside: no overrun within %0d steps", latest_overrun));
    bench.check(status[31:24] > 0 && int'(status[31:24]) == bench.overrun_events.size() && status[2] == 1,
                $sformatf("encoder_limit: outside: USER_STATUS overrun count %0d, encoder_overrun %b, expected %0d and 1",
                          status[31:24], status[2], bench.overrun_events.size()));
    bench.check(is_status(r) && r.data[8] == status[31:24] && r.data[5][2] == 1,
                $sformatf("encoder_limit: outside: last status record overrun count %0d, encoder_overrun %b, expected %0d and 1",
                          r.data[8], r.data[5][2], status[31:24]));
    bench.check(sequences + int'(status[31:24]) == steps,
                $sformatf("encoder_limit: outside: %0d sequences and %0d overruns for %0d steps", sequences, status[31:24], steps));
    bench.check(int'(status[63:48]) == bench.position, $sformatf("encoder_limit: outside: USER_STATUS position %0d, expected %0d",
                                                                 status[63:48], bench.position));

    // sticky bits cleared for the end of the run
    c.global.irq_clear = 8'h1f;
    held_write_config(c);
    #(2000.0);
  endtask

  // law7_last

  real alarm_changed_at = -1.0;

  always @(bench.alarm) if (bench.power_good && bench.rst_n) alarm_changed_at = $realtime;

  function automatic void expect_bits(string where, int first, string expected);
    string bits;
    bits = record_bits(first);
    bench.check(bits == expected, $sformatf("%s: firing records (law:alarm bit) %s, expected %s", where, bits, expected));
    $display("%s: firing records (law:alarm bit) %s", where, bits);
  endfunction

  task automatic plain_sequence(string where, int last, byte first_scene, byte last_scene, string expected);
    int first;
    first = host_records.size();
    bench.coupling_plan[0].push_back(first_scene);
    bench.coupling_plan[last].push_back(last_scene);
    bench.encoder_step(1);
    bench.wait_idle(400.0);
    expect_bits(where, first, expected);
  endtask

  // A USER_CFG update shifted in beforehand and parked in Pause-DR, so
  // that its Update-DR lands at a moment picked from the pins; the
  // bench's books are kept as write_config keeps them.
  logic [CONFIG_BITS-1:0] parked_bits;
  logic [CONFIG_BITS-1:0] parked_capture;
  config_t parked;

  task automatic park_config(config_t c);
    bit bit_out;
    logic [CONFIG_BITS-1:0] data;
    parked = c;
    parked_bits = pack_config(c);
    data = bench.with_reserved(parked_bits);
    bench.select_ir(4'b1000);
    bench.tap_clock(1, 0, bit_out);
    bench.tap_clock(0, 0, bit_out);
    bench.tap_clock(0, 0, bit_out);
    for (int i = 0; i < CONFIG_BITS; i++) begin
      bench.tap_clock(i == CONFIG_BITS - 1, data[i], bit_out);
      parked_capture[i] = bit_out;
    end
    // Exit1-DR to Pause-DR
    bench.tap_clock(0, 0, bit_out);
  endtask

  task automatic update_parked(output real update_at);
    bit bit_out;
    bench.tap_clock(1, 0, bit_out);
    bench.tap_clock(1, 0, bit_out);
    update_at = $realtime;
    -> bench.tap_update;
    bench.tap_clock(0, 0, bit_out);
    bench.check(parked_capture == bench.cfg_capture(), "USER_CFG capture differs from the last accepted update");
    bench.log_config(parked_bits);
    bench.irq_clear_event(parked.global.irq_clear);
  endtask

  // One sequence of law 0 and law last, with an update of coupling_steps
  // whose Update-DR lands in the A-scan of law last. The bench's model
  // takes a change of the global fields at the next A-scan header, so the
  // run gives it the change where the specification applies it: after law
  // last's record when a law slot follows, after the status record when
  // law 7 fired last.
  task automatic last_update(string where, int last, byte first_scene, byte last_scene, config_t c, string expected,
                             int loss, bit lost, bit alarm_after);
    real update_at;
    int first;
    int seen;
    int status_index;
    host_record status;
    park_config(c);
    first = host_records.size();
    bench.coupling_plan[0].push_back(first_scene);
    bench.coupling_plan[last].push_back(last_scene);
    bench.encoder_step(1);
    do @(posedge bench.fire); while (bench.law !== 3'(last));
    #(bench.core_ns(5000.0));
    bench.check(bench.acquiring != null && bench.acquiring.law_index == last,
                $sformatf("%s: bench timing, Update-DR not inside the A-scan of law %0d", where, last));
    seen = bench.firing_records_seen;
    update_parked(update_at);
    $display("%s: Update-DR %0.2f us into the A-scan of law %0d, at its point %0d", where, (update_at - bench.fire_rose_at) / 1000.0,
             last, bench.acquiring != null ? bench.acquiring.points : -1);
    wait (bench.firing_records_seen > seen);
    if (last != 7) bench.alarm_decide(c.global.coupling_steps, $realtime);
    // a wait on the function's value does not build in Verilator
    while (status_after(first) < 0) @(posedge bench.out_clk);
    status_index = status_after(first);
    status = host_records[status_index];
    if (last == 7) bench.alarm_decide(c.global.coupling_steps, $realtime);
    bench.check(status.data[5][0] == lost, $sformatf("%s: status record step %0d coupling_lost %b, expected %b", where,
                                                     {status.data[2], status.data[1]}, status.data[5][0], lost));
    bench.check(int'(status.data[10]) == loss, $sformatf("%s: status record loss-of-coupling count %0d, expected %0d", where,
                                                         status.data[10], loss));
    bench.check(bench.alarm === alarm_after, $sformatf("%s: alarm %b as the status record reached the host, expected %b", where,
                                                       bench.alarm, alarm_after));
    $display("%s: status record coupling_lost %b, loss count %0d; alarm %b, last changed %0.2f us after Update-DR, %0.0f core cycles from the status record's first byte",
             where, status.data[5][0], status.data[10], bench.alarm, (alarm_changed_at - update_at) / 1000.0,
             (alarm_changed_at - status.first_at) / bench.period);
    bench.wait_idle(400.0);
    expect_bits(where, first, expected);
  endtask

  task automatic expect_user_lost(string where, bit lost);
    logic [63:0] value;
    #(5000.0);
    held_read_status(value);
    bench.check(value[0] == lost, $sformatf("%s: USER_STATUS coupling_lost %b, expected %b", where, value[0], lost));
  endtask

  task automatic run_law7_last();
    config_t c;
    c = bench.cfg_now;
    bench.make_law(7, 2, 3, 7);
    held_send_law(7, c.law[7].window_start, 0);

    // Law 7 fires last. irq_mask is 0, because the bench checks irq against
    // coupling_lost at every record, and irq rises before the status record
    // that shows coupling_lost 0 has reached the host.
    c.law[7].enable = 1;
    c.global.coupling_law = 7;
    c.global.coupling_steps = 0;
    c.global.coupling_threshold = 50;
    c.global.irq_mask = 0;
    held_write_config(c);
    #(2000.0);
    plain_sequence("law7_last: bad A-scan 1 of law 7", 7, "G", "B", "0:0 7:0");
    plain_sequence("law7_last: bad A-scan 2 of law 7", 7, "G", "B", "0:0 7:0");
    c.global.coupling_steps = 3;
    last_update("law7_last: coupling_steps 0 to 3 in law 7's A-scan, bad A-scan 3", 7, "G", "B", c, "0:0 7:0", 3, 0, 1);
    expect_user_lost("law7_last: after the status record", 1);
    c.global.irq_clear = 8'h01;
    held_write_config(c);
    c.global.irq_clear = 0;
    #(2000.0);
    plain_sequence("law7_last: the next sequence", 7, "G", "G", "0:1 7:1");

    c.global.coupling_steps = 0;
    last_update("law7_last: coupling_steps 3 to 0 in law 7's A-scan, good A-scan 2 of the recovery", 7, "G", "G", c, "0:1 7:1",
                0, 0, 0);
    plain_sequence("law7_last: the next sequence", 7, "G", "B", "0:0 7:0");

    c.global.irq_clear = 8'h01;
    held_write_config(c);
    #(2000.0);
  endtask

  // law6_last: law 6 fires last, and the gap of slot 7 applies the update
  // before the status record's snapshot
  task automatic run_law6_last();
    config_t c;
    c = bench.cfg_now;
    bench.make_law(6, 3, 3, 6);
    held_send_law(6, c.law[6].window_start, 0);
    c.law[6].enable = 1;
    c.global.coupling_law = 6;
    c.global.coupling_steps = 0;
    c.global.coupling_threshold = 50;
    held_write_config(c);
    #(2000.0);
    plain_sequence("law6_last: bad A-scan 1 of law 6", 6, "G", "B", "0:0 6:0");
    plain_sequence("law6_last: bad A-scan 2 of law 6", 6, "G", "B", "0:0 6:0");
    c.global.coupling_steps = 3;
    last_update("law6_last: coupling_steps 0 to 3 in law 6's A-scan, bad A-scan 3", 6, "G", "B", c, "0:0 6:0", 3, 1, 1);
    plain_sequence("law6_last: the next sequence", 6, "G", "G", "0:1 6:1");

    c.global.coupling_steps = 0;
    c.global.irq_clear = 8'h01;
    held_write_config(c);
    #(2000.0);
  endtask

  // law_table_full

  class shot;
    int law_index;
    real fire_time;
    ascan_record record;
    law_load_t loaded;
    int base;
  endclass

  shot shots[$];
  bit collecting = 0;

  always @(posedge bench.fire) if (collecting) begin
    shot s;
    s = new();
    s.law_index = int'(bench.law);
    s.fire_time = $realtime;
    s.record = bench.history.records[bench.history.records.size() - 1];
    shots.push_back(s);
  end

  function automatic law_load_t load_from(logic [15:0] words[512], int law_index, int window_start);
    logic [15:0] own[64];
    bit known[64];
    for (int i = 0; i < 64; i++) begin
      own[i] = words[64*law_index+i];
      known[i] = 1;
    end
    return load_law(own, known, window_start, 0);
  endfunction

  // points of a shot that differ from the model of a law load, with
  // sample 0 at pair base, over points first to last
  function automatic int differing(shot s, law_load_t loaded, int base, int first, int last);
    beam_model beamformer;
    int count;
    beamformer = new();
    beamformer.loaded = loaded;
    bench.fill_samples(beamformer, base, point_newest(loaded, 255) + 2);
    count = 0;
    if (first < 0) first = 0;
    if (last > 255) last = 255;
    for (int p = first; p <= last; p++)
      if (beamformer.point(p) != int'(s.record.value[p])) count++;
    return count;
  endfunction

  // one USER_LAW word every 30 tck cycles: from Update-DR straight to
  // Select-DR-Scan, without Run-Test/Idle
  task automatic load_table(logic [15:0] words[512], output real first_edge, output real last_update);
    bit bit_out;
    logic [25:0] data;
    bench.select_ir(4'b1001);
    bench.tap_clock(1, 0, bit_out);
    first_edge = $realtime;
    for (int i = 0; i < 512; i++) begin
      data = {1'b1, 9'(i), words[i]};
      bench.tap_clock(0, 0, bit_out);
      bench.tap_clock(0, 0, bit_out);
      for (int b = 0; b < 26; b++) bench.tap_clock(b == 25, data[b], bit_out);
      bench.tap_clock(1, 0, bit_out);
      -> bench.tap_update;
      bench.tap_clock(i < 511, 0, bit_out);
      last_update = $realtime;
      bench.law_word[i] = words[i];
      bench.law_known[i] = 1;
      bench.law_written++;
    end
  endtask

  task automatic run_law_table_full();
    config_t c;
    logic [15:0] words[512];
    logic [25:0] capture_first;
    logic [25:0] capture_last;
    real first_edge;
    real last_update;
    real load_ns;
    int starts[3] = '{0, 512, 1023};
    int shifts[3] = '{0, -1, 1};
    int skipped;
    int count;
    int first;
    int last;
    int fewest[3];
    int fewest_word[3];
    int base;
    int c_pair;
    bit matched;
    logic [15:0] altered[512];
    law_load_t loaded;

    // every law disabled, so that no word is refused
    c = bench.cfg_now;
    for (int l = 0; l < 8; l++) c.law[l].enable = 0;
    c.global.coupling_steps = 0;
    c.global.echo_threshold = 255;
    held_write_config(c);
    #(2000.0);

    // Every word differs from every other. Delays lie between 0 and 30 with
    // junk in the ignored bits 15:12, weights between 200 and 620 with junk
    // in bits 15:10, gains between 20001 and 60000.
    for (int l = 0; l < 8; l++) begin
      for (int e = 0; e < 8; e++) begin
        words[64*l+e] = delay_word((7 * e + 3 * l) % 31, (5 * e + 3 * l + 1) % 16, (e + l) % 16);
        words[64*l+8+e] = weight_word(200 + 37 * e + 23 * l, (3 * e + l) % 64);
      end
      for (int i = 0; i < 48; i++) words[64*l+16+i] = 16'(20001 + ((48 * l + i) * 6007) % 40000);
    end

    held_law_capture(capture_first);
    load_table(words, first_edge, last_update);
    load_ns = last_update - first_edge;
    $display("law_table_full: 512 words through USER_LAW, %0.0f tck cycles from the first Select-DR-Scan to the last Update-DR, %0.3f ms; the interface gives at least 512 x 30 x 100 ns = 1.536 ms",
             load_ns / (2.0 * bench.TCK_HALF), load_ns / 1.0e6);
    bench.check(load_ns > 512 * 30 * 2.0 * bench.TCK_HALF - 0.01, $sformatf("law_table_full: load took %0.3f ms", load_ns / 1.0e6));
    // the written count follows each word's acknowledge
    bench.tap_idle(4);
    held_law_capture(capture_last);
    bench.check(capture_last[15:0] == capture_first[15:0] + 16'd512 && capture_last[23:16] == capture_first[23:16] && capture_last[25:24] == 2'b00,
                $sformatf("law_table_full: USER_LAW written count %0d to %0d, refused %0d to %0d, pending %b, in reset %b",
                          capture_first[15:0], capture_last[15:0], capture_first[23:16], capture_last[23:16], capture_last[25], capture_last[24]));
    held_law_counts("law_table_full");

    // Every law fires from window starts 0, 512 and 1023, which between them
    // read gain points 0 to 47; strong noise makes every point depend on its
    // delays, weights and gain.
    bench.afe_noise = 400;
    skipped = bench.points_skipped;
    collecting = 1;
    foreach (starts[k]) begin
      for (int l = 0; l < 8; l++) begin
        c.law[l].enable = 1;
        c.law[l].window_start = starts[k];
      end
      held_write_config(c);
      #(2000.0);
      bench.encoder_step(1);
      bench.wait_idle(1500.0);
    end
    collecting = 0;
    bench.check(shots.size() == 24, $sformatf("law_table_full: %0d firings, expected 24", shots.size()));
    bench.check(bench.points_skipped == skipped, $sformatf("law_table_full: %0d points left unchecked", bench.points_skipped - skipped));

    // sample 0 of each firing, as the bench aligned it
    foreach (shots[i]) begin
      shots[i].loaded = load_from(words, shots[i].law_index, starts[i / 8]);
      c_pair = bench.first_pair_after(shots[i].fire_time - bench.crossing_ns);
      matched = 0;
      foreach (shifts[k]) begin
        base = c_pair + shifts[k];
        if (!matched && differing(shots[i], shots[i].loaded, base, 0, 255) == 0) begin
          matched = 1;
          shots[i].base = base;
        end
      end
      bench.check(matched, $sformatf("law_table_full: law %0d from window start %0d matches the model at no alignment",
                                     shots[i].law_index, starts[i / 8]));
    end

    // Each word is checked: its delay one sample longer, its weight's bit 9
    // or its gain's bit 15 flipped changes points of the A-scans that the
    // bench matched against the written table.
    foreach (fewest[k]) begin
      fewest[k] = 1 << 30;
      fewest_word[k] = -1;
    end
    for (int w = 0; w < 512; w++) begin
      altered = words;
      if (w % 64 < 8) altered[w][11:4] = words[w][11:4] == 8'd254 ? 8'd253 : words[w][11:4] + 8'd1;
      else if (w % 64 < 16) altered[w][9] = ~words[w][9];
      else altered[w][15] = ~words[w][15];
      count = 0;
      foreach (shots[i]) begin
        if (shots[i].law_index != w / 64) continue;
        loaded = load_from(altered, shots[i].law_index, starts[i / 8]);
        first = 0;
        last = 255;
        if (w % 64 >= 16) begin
          first = (32 * (w % 64 - 17) - loaded.window) / loaded.dec - 1;
          last = (32 * (w % 64 - 15) - loaded.window) / loaded.dec + 1;
        end
        if (last >= 0 && first <= 255) count += differing(shots[i], loaded, shots[i].base, first, last);
      end
      if (count < fewest[w % 64 < 8 ? 0 : (w % 64 < 16 ? 1 : 2)]) begin
        fewest[w % 64 < 8 ? 0 : (w % 64 < 16 ? 1 : 2)] = count;
        fewest_word[w % 64 < 8 ? 0 : (w % 64 < 16 ? 1 : 2)] = w;
      end
      bench.check(count > 0, $sformatf("law_table_full: word %0d (law %0d offset %0d) altered changes no point", w, w / 64, w % 64));
    end
    $display("law_table_full: an altered word changes at least %0d points (delays, word %0d), %0d (weights, word %0d), %0d (gains, word %0d)",
             fewest[0], fewest_word[0], fewest[1], fewest_word[1], fewest[2], fewest_word[2]);

    bench.afe_noise = 60;
  endtask

  // law_carry

  // Standard-grade laws 2 and 3 in 1/16 sample. Each delay is a multiple
  // of 5, so that 1.2 times it is exact. Law 2 reaches 211.25 samples, law
  // 3 has one element at 212.5, whose 255.0 in the fast grade is taken as
  // 254.
  int carry_delay[2][8] = '{'{3380, 3375, 3370, 3365, 3360, 3355, 3350, 3345},
                            '{3400, 3380, 3370, 3365, 3360, 3355, 3350, 3345}};
  int carry_start[2] = '{852, 851};

  typedef struct {
    int first;
    int last;
    int amp;
  } plateau_t;

  // echoes in standard-grade sample indices after sample 0, the same on
  // every element: surface, one between the gates (law 2 alone), foot
  plateau_t carry_echoes[3] = '{'{680, 686, 600}, '{840, 852, 500}, '{1050, 1062, 450}};
  bit carry_scene = 0;
  localparam int NO_ALIGN = -99;
  bit carry_between = 0;

  // 1.2 times, to the nearest
  function automatic int carried(int value);
    return (6 * value + 2) / 5;
  endfunction

  function automatic int grade_value(int value, bit fast);
    return fast ? carried(value) : value;
  endfunction

  function automatic void carry_words(int law_index, bit fast, ref logic [15:0] words[64]);
    int delay;
    for (int e = 0; e < 8; e++) begin
      delay = grade_value(carry_delay[law_index-2][e], fast);
      words[e] = delay_word(delay >> 4, delay & 15, 0);
      words[8+e] = weight_word(150 + 5 * e, 0);
    end
    for (int i = 0; i < 48; i++) words[16+i] = 16'd40000;
  endfunction

  function automatic law_config_t carry_settings(int law_index, bit fast);
    law_config_t settings;
    settings.enable = 1;
    settings.window_start = grade_value(carry_start[law_index-2], fast);
    settings.proj = fast ? 40 : 48;
    settings.depth = fast ? 200 : 240;
    settings.surface_center = grade_value(20, fast);
    settings.surface_half = grade_value(5, fast);
    settings.surface_threshold = 80;
    settings.foot_center = grade_value(212, fast);
    settings.foot_half = grade_value(10, fast);
    settings.foot_threshold = 80;
    return settings;
  endfunction

  // The scene of this run's grade, at each fire of law 2 or 3. The bench
  // numbers a scene's frames from the first one whose word 0 comes after
  // fire, which was sample 2 at the phases of this run on the RTL of
  // release 2.1, so every echo is set two frames early. The core's sample
  // 0 lies within one frame of the bench's estimate from the pins (the
  // locked bench's own A-scan check tries the same three alignments), and
  // the fire of law 3 moved by two core cycles with the respin's RTL, which
  // moved its sample 0 by one frame. Each A-scan is therefore checked
  // against the model of the scene as meant at the first of the alignments
  // 0, -1 and +1 samples that matches it whole, surface and foot echo
  // together, and that law's record is checked at the same alignment.
  localparam int SCENE_LEAD = 2;

  always @(posedge bench.fire) if (carry_scene && (bench.law == 3'd2 || bench.law == 3'd3)) begin
    bench.scene_lo.delete();
    bench.scene_hi.delete();
    bench.scene_amp.delete();
    foreach (carry_echoes[i])
      if (i != 1 || (carry_between && bench.law == 3'd2)) begin
        bench.scene_lo.push_back(grade_value(carry_echoes[i].first, fast_grade) - SCENE_LEAD);
        bench.scene_hi.push_back(grade_value(carry_echoes[i].last, fast_grade) - SCENE_LEAD);
        bench.scene_amp.push_back(carry_echoes[i].amp);
      end
  end

  class carry_result;
    byte unsigned ascan[256];
    gate_result_t surface;
    gate_result_t foot;
    echo_t echoes[$];
  endclass

  // a law of either grade on the scene with every echo, with noise 0;
  // unclamped keeps an integer delay of 255
  function automatic carry_result carry_model(int law_index, bit fast, bit unclamped, int pos, int shift = 0);
    carry_result result;
    beam_model beamformer;
    logic [15:0] words[64];
    bit known[64];
    law_config_t settings;
    int value;
    carry_words(law_index, fast, words);
    foreach (known[i]) known[i] = 1;
    settings = carry_settings(law_index, fast);
    beamformer = new();
    beamformer.loaded = load_law(words, known, settings.window_start, 0);
    if (unclamped) begin
      for (int e = 0; e < 8; e++)
        if (words[e][11:4] == 8'd255) beamformer.loaded.delay[e] = 255;
      for (int e = 0; e < 8; e++) begin
        beamformer.loaded.shifted[e] = beamformer.loaded.delay[e] - beamformer.loaded.smallest;
        if (beamformer.loaded.shifted[e] > beamformer.loaded.max_shift) beamformer.loaded.max_shift = beamformer.loaded.shifted[e];
      end
    end
    for (int n = 0; n < point_newest(beamformer.loaded, 255) + 2; n++)
      for (int e = 0; e < 8; e++) begin
        value = 0;
        foreach (carry_echoes[i])
          if ((i != 1 || law_index == 2) && n >= grade_value(carry_echoes[i].first, fast) + shift &&
              n <= grade_value(carry_echoes[i].last, fast) + shift)
            value += carry_echoes[i].amp + 7 * (e % 4) - 11 * (e / 4);
        beamformer.sample.push_back(value);
      end
    result = new();
    for (int p = 0; p < 256; p++) result.ascan[p] = 8'(beamformer.point(p));
    result.surface = gate_eval(result.ascan, settings.surface_center, settings.surface_half, settings.surface_threshold);
    result.foot = gate_eval(result.ascan, settings.foot_center, settings.foot_half, settings.foot_threshold);
    find_echoes(result.ascan, settings.surface_center + settings.surface_half + 1, settings.foot_center - settings.foot_half - 1,
                bench.cfg_now.global.echo_threshold, pos, settings.proj, settings.depth, result.echoes);
    return result;
  endfunction

  // a point of the other grade in this grade's points
  function automatic int this_point(int point);
    return fast_grade ? point * 6 / 5 : point * 5 / 6;
  endfunction

  function automatic host_record find_record(int first, byte unsigned kind, int law_index);
    for (int i = first; i < host_records.size(); i++)
      if (host_records[i].data[0] == kind && (kind != 8'h20 || host_records[i].data[5][2:0] == 3'(law_index)))
        return host_records[i];
    return null;
  endfunction

  task automatic run_law_carry();
    config_t c;
    logic [15:0] words[64];
    int first;
    int step;
    int pos;
    int x;
    bit matched;
    carry_result here;
    carry_result other;
    carry_result taken;
    carry_result ideal;
    carry_result standard;
    host_record record;
    int align[4];
    int bad;
    int shifts[3] = '{0, -1, 1};

    $display("law_carry: %s grade; standard-grade laws carried by 1.2, the fast grade's values in brackets", fast_grade ? "fast" : "standard");
    for (int l = 2; l < 4; l++) begin
      $display("law_carry: law %0d: delays %0.4f to %0.4f samples (%0.4f to %0.4f), window start %0d (%0d)", l,
               carry_delay[l-2][7] / 16.0, carry_delay[l-2][0] / 16.0, carried(carry_delay[l-2][7]) / 16.0,
               carried(carry_delay[l-2][0]) / 16.0, carry_start[l-2], carried(carry_start[l-2]));
    end
    $display("law_carry: gates at 20 and 212 points, half widths 5 and 10 (%0d, %0d, %0d, %0d); proj 48 (40), depth 240 (200)",
             carried(20), carried(212), carried(5), carried(10));

    // laws 2 and 3 written while disabled
    c = bench.cfg_now;
    for (int l = 0; l < 8; l++) c.law[l].enable = 0;
    c.global.coupling_steps = 0;
    held_write_config(c);
    #(2000.0);
    for (int l = 2; l < 4; l++) begin
      carry_words(l, fast_grade, words);
      for (int i = 0; i < 64; i++) bench.law_word[64*l+i] = words[i];
      c.law[l] = carry_settings(l, fast_grade);
      held_send_law(l, c.law[l].window_start, 0);
    end
    held_write_config(c);
    #(2000.0);

    // the echo between the gates opens an entry, which closes at the start
    // of the third sequence
    bench.afe_noise = 0;
    carry_scene = 1;
    carry_between = 1;
    first = host_records.size();
    step = bench.sequence_next_step;
    bench.encoder_step(1);
    pos = bench.position;
    bench.wait_idle(600.0);
    carry_between = 0;
    repeat (2) begin
      bench.encoder_step(1);
      bench.wait_idle(600.0);
    end
    carry_scene = 0;
    bench.afe_noise = 60;

    // the first sequence's A-scans as meant, at the alignment that matches
    for (int l = 2; l < 4; l++) begin
      matched = 0;
      align[l] = 0;
      foreach (bench.history.records[i])
        if (bench.history.records[i].law == l && bench.history.records[i].step == step) begin
          matched = 1;
          align[l] = NO_ALIGN;
          foreach (shifts[k])
            if (align[l] == NO_ALIGN) begin
              here = carry_model(l, fast_grade, 0, pos, shifts[k]);
              bad = -1;
              for (int p = 0; p < 256 && bad < 0; p++) if (here.ascan[p] != bench.history.records[i].value[p]) bad = p;
              if (bad < 0) align[l] = shifts[k];
            end
          if (align[l] == NO_ALIGN) begin
            here = carry_model(l, fast_grade, 0, pos);
            for (int p = 0; p < 256; p++)
              if (here.ascan[p] != bench.history.records[i].value[p]) begin
                bench.fail($sformatf("law_carry: law %0d A-scan of the first sequence: point %0d is %0d, the model of the scene as meant %0d, and no alignment within one sample matches",
                                     l, p, bench.history.records[i].value[p], here.ascan[p]));
                break;
              end
            align[l] = 0;
          end else
            $display("law_carry: law %0d A-scan of the first sequence: the scene as meant at alignment %0d", l, align[l]);
        end
      bench.check(matched, $sformatf("law_carry: no A-scan of law %0d in step %0d", l, step));
    end

    // law 2's model of this grade against the other grade's, as meant;
    // the record and indication against this grade's at the alignment found
    here = carry_model(2, fast_grade, 0, pos);
    other = carry_model(2, !fast_grade, 0, pos);
    standard = fast_grade ? other : here;
    bench.check(here.surface.amax == other.surface.amax && here.foot.amax == other.foot.amax &&
                here.foot.pmax == this_point(other.foot.pmax),
                $sformatf("law_carry: law 2 models: surface a_max %0d, foot a_max %0d at %0d; the other grade %0d, %0d at %0d",
                          here.surface.amax, here.foot.amax, here.foot.pmax, other.surface.amax, other.foot.amax,
                          this_point(other.foot.pmax)));
    if (here.echoes.size() == 1 && other.echoes.size() == 1)
      bench.check(here.echoes[0].x == other.echoes[0].x && here.echoes[0].z == other.echoes[0].z &&
                  here.echoes[0].amp == other.echoes[0].amp && here.echoes[0].point == this_point(other.echoes[0].point),
                  $sformatf("law_carry: law 2 models: echo x %0d, z %0d, amp %0d, point %0d; the other grade %0d, %0d, %0d, %0d",
                            here.echoes[0].x, here.echoes[0].z, here.echoes[0].amp, here.echoes[0].point, other.echoes[0].x,
                            other.echoes[0].z, other.echoes[0].amp, this_point(other.echoes[0].point)));
    bench.check(other.echoes.size() == 1 && here.echoes.size() == 1,
                $sformatf("law_carry: %0d echoes of law 2 in this grade's model, %0d in the other's, expected 1", here.echoes.size(),
                          other.echoes.size()));
    here = carry_model(2, fast_grade, 0, pos, align[2]);

    // law 2 at the limits: this grade's firing record and indication
    // against this grade's model at the alignment found, which equals the
    // other grade's model where the alignment is 0 (checked above)
    record = find_record(first, 8'h12, 2);
    bench.check(record != null, "law_carry: no firing record of law 2");
    if (record != null) begin
      $display("law_carry: law 2: surface a_max %0d, foot a_max %0d at point %0d; the other grade %0d, %0d at %0d",
               record.data[3], record.data[5], record.data[7], other.surface.amax, other.foot.amax, other.foot.pmax);
      bench.check(int'(record.data[3]) == here.surface.amax && int'(record.data[5]) == here.foot.amax &&
                  int'(record.data[7]) == here.foot.pmax && record.data[6][1:0] == 2'b11,
                  $sformatf("law_carry: law 2 firing record surface a_max %0d, foot a_max %0d at %0d, found %b; the model at alignment %0d gives %0d, %0d at %0d",
                            record.data[3], record.data[5], record.data[7], record.data[6][1:0], align[2], here.surface.amax,
                            here.foot.amax, here.foot.pmax));
    end
    record = find_record(first, 8'h20, 2);
    bench.check(record != null, "law_carry: no indication");
    if (record != null && other.echoes.size() == 1 && here.echoes.size() == 1) begin
      x = int'({record.data[2], record.data[1]});
      $display("law_carry: indication: x %0d, z %0d, amp %0d, peak law %0d point %0d; the other grade x %0d, z %0d, amp %0d, point %0d",
               x, record.data[3], record.data[4], record.data[5][2:0], record.data[6], other.echoes[0].x, other.echoes[0].z,
               other.echoes[0].amp, other.echoes[0].point);
      bench.check(x == here.echoes[0].x && int'(record.data[3]) == here.echoes[0].z && int'(record.data[4]) == here.echoes[0].amp &&
                  record.data[5][2:0] == 3'd2 && int'(record.data[6]) == here.echoes[0].point,
                  $sformatf("law_carry: indication x %0d, z %0d, amp %0d, law %0d, point %0d; the model at alignment %0d gives x %0d, z %0d, amp %0d, point %0d",
                            x, record.data[3], record.data[4], record.data[5][2:0], record.data[6], align[2], here.echoes[0].x,
                            here.echoes[0].z, here.echoes[0].amp, here.echoes[0].point));
    end

    // law 3: 212.5 samples needs 255.0, which is written and taken as 254,
    // so the foot echo's peak moves one point early in the fast grade
    standard = carry_model(3, 0, 0, pos);
    taken = carry_model(3, 1, 0, pos);
    ideal = carry_model(3, 1, 1, pos);
    here = carry_model(3, fast_grade, 0, pos, align[3]);
    $display("law_carry: law 3: foot peak at point %0d in the standard grade (%0.1f carried), %0d in the fast grade with 255 taken as 254, %0d if 255 were kept",
             standard.foot.pmax, 1.2 * standard.foot.pmax, taken.foot.pmax, ideal.foot.pmax);
    bench.check(ideal.foot.pmax == $rtoi(1.2 * standard.foot.pmax) && taken.foot.pmax == ideal.foot.pmax - 1,
                $sformatf("law_carry: law 3 model: foot peak %0d in the standard grade, %0d and %0d in the fast grade", standard.foot.pmax,
                          taken.foot.pmax, ideal.foot.pmax));
    record = find_record(first, 8'h13, 3);
    bench.check(record != null, "law_carry: no firing record of law 3");
    if (record != null) begin
      $display("law_carry: law 3: firing record foot a_max %0d at point %0d", record.data[5], record.data[7]);
      bench.check(int'(record.data[5]) == here.foot.amax && int'(record.data[7]) == here.foot.pmax,
                  $sformatf("law_carry: law 3 firing record foot a_max %0d at point %0d, expected %0d at %0d at alignment %0d",
                            record.data[5], record.data[7], here.foot.amax, here.foot.pmax, align[3]));
    end
  endtask

  // merge_far

  // Law 0 sees one-point echoes at steps r counted from the run's first.
  // The echo near 100 opens entry 1 at r = 0, behind one near 60 that takes
  // entry 0 and leaves, and is hit up to r = 16. At r = 16 an echo near 94,
  // whose z is 5 away, opens entry 0 again. The echo near 97 of r = 17 lies
  // within tol_z of both, so entry 1 (first step 0) merges into entry 0
  // (first step 16), which closes at r = 19. merge_far_128 runs the same
  // scene from step 112 after empty sequences, so that the two first steps
  // (112 and 128) differ in bits 4 to 7 and not in bit 4 alone.
  int far_first = -1;

  always @(posedge bench.fire) if (far_first >= 0 && bench.law == 3'd0 && bench.latest != null) begin : far_scene
    int r;
    int offset;
    law_load_t loaded;
    r = bench.latest.step - far_first;
    if (r == 0) bench.add_pulse(60, 60, 900);
    if (r <= 16) bench.add_pulse(100, 100, r == 5 ? 1200 : 900);
    if (r == 16) bench.add_pulse(94, 94, 900);
    if (r == 17) bench.add_pulse(97, 97, 900);

    // scene_prepare again, with the added pulses
    loaded = bench.latest.loaded;
    offset = loaded.window - loaded.smallest;
    bench.scene_lo.delete();
    bench.scene_hi.delete();
    bench.scene_amp.delete();
    foreach (bench.scene_pulses[i]) begin
      bench.scene_lo.push_back(offset + bench.scene_pulses[i].first * loaded.dec - loaded.max_shift - 1);
      bench.scene_hi.push_back(offset + bench.scene_pulses[i].last * loaded.dec + loaded.dec - 1);
      bench.scene_amp.push_back(bench.scene_pulses[i].amp);
      if (bench.scene_pulses[i].first == bench.scene_pulses[i].last) begin
        bench.scene_lo.push_back(offset + bench.scene_pulses[i].first * loaded.dec - 1);
        bench.scene_hi.push_back(offset + bench.scene_pulses[i].first * loaded.dec + loaded.dec - 2);
        bench.scene_amp.push_back(bench.scene_pulses[i].amp);
      end
    end
  end

  // echoes of law 0's A-scan of a step as the host received it, between
  // the gates of this run
  function automatic void far_echoes(config_t c, int step, ref echo_t echoes[$]);
    echoes.delete();
    foreach (bench.history.records[i])
      if (bench.history.records[i].law == 0 && bench.history.records[i].step == step)
        find_echoes(bench.history.records[i].value, 30, 200, c.global.echo_threshold, bench.sequence_pos_of[step],
                    c.law[0].proj, c.law[0].depth, echoes);
  endfunction

  task automatic run_merge_far(string name, int base);
    config_t c;
    config_t empty;
    int first;
    int last;
    int found;
    int counts[20] = '{2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 1, 0, 0};
    int peak_step[2];
    int step;
    echo_t peak[2];
    echo_t echoes[$];
    echo_t latest;
    byte unsigned expected[16];
    host_record r;
    host_record merged;

    c = bench.cfg_now;

    // empty sequences up to the base step
    if (base > 0) begin
      bench.check(bench.sequence_next_step <= base, $sformatf("%s: next step %0d is past the base step %0d", name,
                                                              bench.sequence_next_step, base));
      empty = c;
      for (int l = 0; l < 8; l++) empty.law[l].enable = 0;
      held_write_config(empty);
      #(2000.0);
      while (bench.sequence_next_step < base) begin
        bench.encoder_step(1);
        bench.wait_idle(400.0);
      end
      held_write_config(c);
      #(2000.0);
    end

    first = host_records.size();
    far_first = bench.sequence_next_step;
    last = far_first + 19;
    for (int i = 0; i < 20; i++) begin
      bench.encoder_step(1);
      bench.wait_idle(400.0);
    end

    // Peaks of the two entries, first one on ties. Entry 1 holds the
    // last echo of r = 0 to 16, entry 0 the first of r = 16 and the one of
    // r = 17.
    peak[0].amp = -1;
    peak[1].amp = -1;
    for (int i = 0; i < 20; i++) begin
      step = far_first + i;
      far_echoes(c, step, echoes);
      bench.check(echoes.size() == counts[i], $sformatf("%s: %0d echoes in law 0's A-scan of step %0d, the scene has %0d", name,
                                                        echoes.size(), step, counts[i]));
      if (echoes.size() != counts[i] || counts[i] == 0) continue;
      if (i <= 16 && echoes[$].amp > peak[1].amp) begin
        peak[1] = echoes[$];
        peak_step[1] = step;
      end
      if (i >= 16 && i <= 17 && echoes[0].amp > peak[0].amp) begin
        peak[0] = echoes[0];
        peak_step[0] = step;
      end
      if (i == 17) latest = echoes[0];
    end
    far_first = -1;
    if (peak[1].amp > peak[0].amp) begin
      peak[0] = peak[1];
      peak_step[0] = peak_step[1];
    end

    // the merged entry's indication
    expected[0] = 8'h20;
    expected[1] = 8'(latest.x);
    expected[2] = 8'(latest.x >> 8);
    expected[3] = 8'(latest.z);
    expected[4] = 8'(peak[0].amp);
    expected[5] = 8'h00;
    expected[6] = 8'(peak[0].point);
    expected[7] = 8'(peak_step[0]);
    expected[8] = 8'(peak_step[0] >> 8);
    expected[9] = 8'(last - 19);
    expected[10] = 8'((last - 19) >> 8);
    expected[11] = 8'(last);
    expected[12] = 8'(last >> 8);
    expected[13] = 8'h00;
    expected[14] = 8'h00;
    expected[15] = 8'h5A;

    found = 0;
    merged = null;
    for (int i = first; i < host_records.size(); i++) begin
      r = host_records[i];
      if (r.data[0] != 8'h20) continue;
      found++;
      if (int'({r.data[12], r.data[11]}) == (last & 16'hffff)) merged = r;
    end
    bench.check(found == 2, $sformatf("%s: %0d indications, expected 2 (entry 0 closed at steps %0d and %0d)", name, found,
                                      last - 17, last));
    bench.check(merged != null, $sformatf("%s: no indication closed at step %0d", name, last));
    if (merged != null) begin
      $display("%s: merged indication: entry %0d, x %0d, z %0d, amp %0d, laws %0d to %0d, peak point %0d step %0d, first step %0d, closed at %0d", name,
               merged.data[14], {merged.data[2], merged.data[1]}, merged.data[3], merged.data[4], merged.data[5][5:3],
               merged.data[13], merged.data[6], {merged.data[8], merged.data[7]}, {merged.data[10], merged.data[9]},
               {merged.data[12], merged.data[11]});
      bench.check({merged.data[10], merged.data[9]} == {expected[10], expected[9]},
                  $sformatf("%s: indication of entry %0d closed at step %0d: first step %0d, expected %0d", name, merged.data[14], last,
                            {merged.data[10], merged.data[9]}, {expected[10], expected[9]}));
      for (int i = 0; i < 16; i++)
        if (merged.data[i] != expected[i]) begin
          bench.fail($sformatf("%s: indication closed at step %0d byte %0d is %02x, expected %02x", name, last, i, merged.data[i],
                               expected[i]));
          break;
        end
    end
  endtask

  // status_done

  // Entries opened by law 0 close at the start of a sequence with every law
  // disabled, so its status record waits behind the first indication and
  // its window. The next step comes while it waits, and its sequence must
  // take its snapshot only after that record has left.
  task automatic run_status_done();
    config_t c;
    int first;
    int step;
    int positions[4];
    real pending_at;
    string steps;
    string expected;
    host_record r;
    host_record held;
    logic [63:0] status;

    c = bench.cfg_now;
    first = host_records.size();
    step = bench.sequence_next_step;

    // the echo train opens entries in the first sequence
    bench.coupling_plan[0].push_back("E");
    bench.encoder_step(1);
    positions[0] = bench.position;
    bench.wait_idle(400.0);
    c.law[0].enable = 0;
    held_write_config(c);
    #(2000.0);
    bench.encoder_step(1);
    positions[1] = bench.position;
    bench.wait_idle(400.0);

    // the third sequence closes them, the fourth comes 1 us later
    bench.encoder_step(1);
    positions[2] = bench.position;
    #(1000.0);
    pending_at = $realtime;
    bench.encoder_step(1);
    positions[3] = bench.position;
    bench.wait_idle(600.0);

    steps = "";
    expected = "";
    held = null;
    for (int i = 0; i < 4; i++) expected = {expected, i == 0 ? "" : " ", $sformatf("%0d:%0d", step + i, positions[i])};
    for (int i = first; i < host_records.size(); i++) begin
      r = host_records[i];
      if (!is_status(r)) continue;
      steps = {steps, steps == "" ? "" : " ", $sformatf("%0d:%0d", {r.data[2], r.data[1]}, {r.data[4], r.data[3]})};
      if (int'({r.data[2], r.data[1]}) == step + 2) held = r;
    end
    $display("status_done: status records (step:position) %s", steps);
    bench.check(steps == expected, $sformatf("status_done: status records (step:position) %s, expected %s", steps, expected));
    if (held != null) begin
      $display("status_done: status record of step %0d reached the host %0.0f core cycles after the next step", step + 2,
               (held.first_at - pending_at) / bench.period);
      bench.check(held.first_at > pending_at + 100.0 * bench.period,
                  $sformatf("status_done: bench timing, status record of step %0d sent %0.0f core cycles after the next step", step + 2,
                            (held.first_at - pending_at) / bench.period));
    end
    held_read_status(status);
    bench.check(status[31:24] == 0, $sformatf("status_done: USER_STATUS overrun count %0d, expected 0", status[31:24]));
  endtask

  // latency_phases

  // Both AFEs are moved together in the gap before each step, so that
  // their frames keep their pairing. Every phase lies at least 0.1 core
  // cycle from the core's rising edges, where the FIFO's write pointer
  // would change in the same time step as the core samples it.
  localparam int LATENCY_PHASES = 8;
  localparam real LATENCY_FIRST = 0.1;
  localparam real LATENCY_SPACING = 0.75;
  localparam real LATENCY_LIMIT = 24.0;

  task automatic shift_afes(real cycles);
    @(posedge bench.afe0_clk);
    #(1.0);
    bench.afe_shift[0] = cycles * bench.period;
    bench.afe_shift[1] = cycles * bench.period;
    #(2.0 * 6.0 * bench.period);
    bench.check(bench.afe_shift[0] == 0.0 && bench.afe_shift[1] == 0.0, "latency_phases: bench timing, an AFE shift not taken");
  endtask

  task automatic run_latency_phases();
    real phase;
    real latency;
    real worst;
    real interval;
    real sum_before;
    int count_before;
    int checked_before;
    int scans;
    worst = bench.worst_latency;
    phase = 0.0;
    for (int k = 0; k < LATENCY_PHASES; k++) begin
      shift_afes(k == 0 ? LATENCY_FIRST : LATENCY_SPACING);
      phase += k == 0 ? LATENCY_FIRST : LATENCY_SPACING;
      bench.worst_latency = -1.0e9;
      sum_before = bench.beam_cycles_sum;
      count_before = bench.beam_cycles_count;
      checked_before = bench.ascans_checked;
      bench.encoder_step(1);
      bench.wait_idle(400.0);
      latency = bench.worst_latency;
      scans = bench.ascans_checked - checked_before;
      interval = bench.beam_cycles_count > count_before ?
                 (bench.beam_cycles_sum - sum_before) / (bench.beam_cycles_count - count_before) : 0.0;
      if (latency > worst) worst = latency;
      if (scans == 0)
        bench.fail($sformatf("latency_phases: AFE frames %0.2f core cycles later: no A-scan checked, so no latency figure", phase));
      else
        $display("latency_phases: AFE frames %0.2f core cycles later: A-scan latency %0.2f core cycles over %0d A-scans, one beam sample every %0.2f core cycles",
                 phase, latency, scans, interval);
      bench.check(scans == 0 || latency <= LATENCY_LIMIT,
                  $sformatf("latency_phases: AFE frames %0.2f core cycles later: A-scan latency %0.2f core cycles, above the limit of %0.0f",
                            phase, latency, LATENCY_LIMIT));
      bench.check(interval > 5.99 && interval < 6.01,
                  $sformatf("latency_phases: AFE frames %0.2f core cycles later: one beam sample every %0.2f core cycles, not 6",
                            phase, interval));
    end
    bench.worst_latency = worst;
  endtask

  // indication_order

  // one step at a whole number of core cycles after an AFE frame starts,
  // with law 0's echo train (E) or without it (G)
  task automatic order_step(int offset, bit echoes);
    @(posedge bench.afe0_frame);
    #((offset + 0.3) * bench.period);
    bench.coupling_plan[0].push_back(echoes ? "E" : "G");
    bench.encoder_step(1);
    bench.wait_idle(600.0);
  endtask

  function automatic host_record nth_record(int first, byte unsigned kind, int n);
    int seen;
    seen = 0;
    for (int i = first; i < host_records.size(); i++)
      if (kind == 8'h10 ? is_firing(host_records[i]) : host_records[i].data[0] == kind) begin
        if (seen == n) return host_records[i];
        seen++;
      end
    return null;
  endfunction

  // Law 0's echo train opens 14 entries at every other step, which close
  // two steps later and leave while law 0 fires, so that one of their
  // windows ends near the end of its A-scan. The host sees every record
  // whole, so the indication after that window is the one that can meet
  // the firing record.
  //
  // How close they came is read at the host. The history unit presents the
  // next indication 4 core cycles after the host samples the last byte of a
  // window, later if the run table's read port is busy. The firing record
  // waits from 1 or 2 core cycles before the host samples the last point,
  // as the point's phase against out_clk, which the pins do not show,
  // allows. A window that ends d core cycles from the last point therefore
  // makes its indication wait d + 5 or d + 6 cycles after the firing record
  // at the earliest. The run searches law 0's window start and the step's
  // phase against the AFE frames until d is -4, where the indication waits
  // 1 or 2 cycles after and must follow the firing record in the next slot,
  // and until d is -8, where it waits 2 or 3 cycles before and must begin
  // ahead of the last point. Other distances are only reported.
  localparam int ORDER_AFTER = -4;
  localparam int ORDER_BEFORE = -8;

  function automatic int core_cycles(real span);
    return $rtoi($floor(span / bench.period + 0.5));
  endfunction

  task automatic run_indication_order();
    config_t c;
    int window_starts[7] = '{7, 6, 8, 5, 9, 4, 10};
    int original_start;
    int first;
    int first_scan;
    int fires;
    int trials;
    int distance;
    int lead;
    int reached[int];
    int window_index;
    int next_index;
    bit searching;
    string window_side;
    string side;
    string leader;
    string reached_list;
    host_record fire_record;
    host_record indication;
    host_record r;
    ascan_record scan;
    real last_point;

    // window starts up to 10 read the gain words that bring-up wrote
    c = bench.cfg_now;
    original_start = c.law[0].window_start;
    first = host_records.size();
    first_scan = bench.history.records.size();
    order_step(0, 1);
    order_step(0, 0);
    trials = 0;
    searching = 1;
    foreach (window_starts[w]) for (int offset = 0; offset < 6 && searching; offset++) begin
      c.law[0].window_start = window_starts[w];
      held_write_config(c);
      #(2000.0);
      fires = 0;
      for (int i = first; i < host_records.size(); i++) if (is_firing(host_records[i])) fires++;
      order_step(offset, 1);
      trials++;

      // law 0's A-scan and firing record of this step
      scan = bench.history.records[bench.history.records.size() - 1];
      fire_record = nth_record(first, 8'h10, fires);
      if (scan.law != 0 || fire_record == null) begin
        bench.fail($sformatf("indication_order: trial %0d left no A-scan or no firing record of law 0", trials));
        order_step(0, 0);
        continue;
      end
      last_point = scan.at[255];

      // the window that began before the last point and ended last
      window_index = -1;
      for (int i = first; i < host_records.size(); i++)
        if (host_records[i].data[0] == 8'h30 && host_records[i].first_at < last_point &&
            (window_index < 0 || host_records[i].last_at > host_records[window_index].last_at))
          window_index = i;
      next_index = -1;
      for (int i = window_index + 1; window_index >= 0 && i < host_records.size() && next_index < 0; i++)
        if (host_records[i].data[0] == 8'h20) next_index = i;
      if (window_index < 0 || next_index < 0) begin
        bench.fail($sformatf("indication_order: step %0d: no window and indication around law 0's last point", scan.step));
        order_step(0, 0);
        continue;
      end
      indication = host_records[next_index];
      distance = core_cycles(host_records[window_index].last_at - last_point);
      lead = core_cycles(indication.first_at - fire_record.first_at);
      // set apart, as the sign-off's build pads a conditional of two
      // literals to the longer one
      window_side = "before";
      if (distance >= 0) window_side = "after";
      side = "before";
      if (lead >= 0) side = "after";
      $display("indication_order: ws %0d, step %0d core cycles after an AFE frame: a window ended %0d core cycles %s law 0's last point; entry %0d's indication began %0d core cycles %s the firing record",
               window_starts[w], offset, distance < 0 ? -distance : distance, window_side, indication.data[14], lead < 0 ? -lead : lead,
               side);

      // the cases sought, each seen at the pins as meant
      if (distance == ORDER_AFTER) begin
        bench.check(fire_record.first_at < indication.first_at && indication.first_at - fire_record.last_at < 2.5 * bench.period,
                    $sformatf("indication_order: step %0d: a window ended 4 core cycles before the last point, and entry %0d's indication began %0d core cycles %s the firing record's first byte, not in the slot after its last byte",
                              scan.step, indication.data[14], lead < 0 ? -lead : lead, side));
      end
      if (distance == ORDER_BEFORE) begin
        bench.check(indication.first_at < last_point && indication.first_at < fire_record.first_at,
                    $sformatf("indication_order: step %0d: a window ended 8 core cycles before the last point, and entry %0d's indication began %0d core cycles after it, not ahead of it",
                              scan.step, indication.data[14], core_cycles(indication.first_at - last_point)));
      end
      if (distance >= -12 && distance <= 12) reached[distance] = 1;
      searching = !(reached.exists(ORDER_AFTER) && reached.exists(ORDER_BEFORE));
      order_step(0, 0);
    end

    // the echo train of the last step closes and leaves
    order_step(0, 0);
    order_step(0, 0);
    c.law[0].window_start = original_start;
    held_write_config(c);
    #(2000.0);

    reached_list = "";
    foreach (reached[d]) reached_list = {reached_list, reached_list == "" ? "" : " ", $sformatf("%0d", d)};
    $display("indication_order: %0d trials; windows ending at these core cycles from law 0's last point: %s", trials, reached_list);
    bench.check(reached.exists(ORDER_AFTER),
                "indication_order: bench timing, no window ended 4 core cycles before law 0's last point, so no indication waited just after a firing record");
    bench.check(reached.exists(ORDER_BEFORE),
                "indication_order: bench timing, no window ended 8 core cycles before law 0's last point, so no indication waited just before a firing record");
    if (!reached.exists(-6))
      $display("indication_order: no window ended 6 core cycles before law 0's last point in %0d trials", trials);

    // at the pins: nothing but the waiting firing record begins between the
    // last point of an A-scan and that record
    for (int k = 0; first_scan + k < bench.history.records.size(); k++) begin
      scan = bench.history.records[first_scan + k];
      last_point = scan.at[255];
      fire_record = nth_record(first, 8'h10, k);
      if (fire_record == null) begin
        bench.fail($sformatf("indication_order: no firing record for the A-scan of law %0d step %0d", scan.law, scan.step));
        continue;
      end
      bench.check(fire_record.data[0] == 8'h10 + 8'(scan.law) && fire_record.data[1] == 8'(scan.step),
                  $sformatf("indication_order: firing record %02x %02x where law %0d step %0d was expected", fire_record.data[0],
                            fire_record.data[1], scan.law, scan.step));
      for (int i = first; i < host_records.size(); i++) begin
        r = host_records[i];
        if ((r.data[0] == 8'h20 || is_status(r)) && r.first_at > last_point && r.first_at < fire_record.first_at) begin
          leader = is_status(r) ? "a status record" : $sformatf("the indication of entry %0d", r.data[14]);
          bench.fail($sformatf("indication_order: step %0d: %s began %0.0f core cycles after the last point of law %0d's A-scan, ahead of its waiting firing record",
                               scan.step, leader, (r.first_at - last_point) / bench.period, scan.law));
        end
      end
    end
  endtask

  // step_last_cycle

  // A-scan records at the host: step, position and the time of each point
  class host_scan;
    int step;
    int pos;
    int points;
    real point_at[256];
  endclass

  host_scan host_scans[$];
  host_scan scan_building;
  int scan_bytes = 0;

  always @(posedge bench.out_clk) begin
    if (!bench.rst_n) begin
      scan_building = null;
    end else if (bench.power_good && bench.out_valid === 1'b1 && bench.out_frame === 1'b1) begin
      if (scan_building == null) begin
        scan_building = new();
        scan_building.points = 0;
        scan_bytes = 0;
        host_scans.push_back(scan_building);
      end
      case (scan_bytes)
        0, 1: ;
        2: scan_building.step = int'(bench.out_data);
        3: scan_building.step += int'(bench.out_data) << 8;
        4: scan_building.pos = int'(bench.out_data);
        5: scan_building.pos += int'(bench.out_data) << 8;
        default: begin
          scan_building.point_at[scan_bytes-6] = $realtime;
          scan_building.points++;
        end
      endcase
      scan_bytes++;
      if (scan_bytes == 262) scan_building = null;
    end
  end

  function automatic host_scan scan_of_step(int step);
    for (int i = host_scans.size() - 1; i >= 0; i--)
      if (host_scans[i].step == step) return host_scans[i];
    return null;
  endfunction

  // points of a step's A-scan that reached the host, -1 before its header
  function automatic int scan_points(int step);
    host_scan scan;
    scan = scan_of_step(step);
    if (scan == null) return -1;
    return scan.points;
  endfunction

  function automatic string status_list(int first);
    string text;
    text = "";
    for (int i = first; i < host_records.size(); i++)
      if (is_status(host_records[i])) begin
        if (text != "") text = {text, " "};
        text = {text, $sformatf("%0d:%0d", {host_records[i].data[2], host_records[i].data[1]},
                                {host_records[i].data[4], host_records[i].data[3]})};
      end
    if (text == "") text = "none";
    return text;
  endfunction

  // half a core cycle after a rising edge of clk, so that the next edge takes a step
  task automatic mid_cycle();
    @(posedge bench.clk);
    #(0.5 * bench.period);
  endtask

  // the overrun count of the last status record, 0 after rst_n
  int overruns_seen = 0;

  // A failed trial can leave the core holding a step that the bench's
  // model does not expect, so rst_n clears both before the next part.
  task automatic step_reset();
    config_t c;
    c = bench.cfg_now;
    bench.coupling_line(c, "reset");
    overruns_seen = 0;
  endtask

  // Step A half a core cycle after a rising edge of clk and step B whole
  // core cycles later, with no law enabled: two sequences, each at the
  // position of its own step, and no overrun.
  task automatic step_pair(int offset, output bit passed);
    int first;
    int step;
    int positions[2];
    int overruns;
    string expected;
    string records;
    host_record r;
    first = host_records.size();
    step = bench.sequence_next_step;
    mid_cycle();
    bench.encoder_step(1);
    positions[0] = bench.position;
    #(offset * bench.period);
    bench.encoder_step(1);
    positions[1] = bench.position;
    #(400.0 * bench.period);

    expected = $sformatf("%0d:%0d %0d:%0d", step, positions[0], (step + 1) & 16'hffff, positions[1]);
    records = status_list(first);
    overruns = 0;
    r = null;
    for (int i = first; i < host_records.size(); i++)
      if (is_status(host_records[i])) r = host_records[i];
    if (r != null) begin
      overruns = int'(r.data[8]) - overruns_seen;
      overruns_seen = r.data[8];
    end
    passed = records == expected && overruns == 0;
    bench.check(passed, $sformatf("step_last_cycle: no law enabled, step B %0d core cycles after step A: status records (step:position) %s, %0d overruns; the interface gives a sequence for each step, %s, and no overrun",
                                  offset, records, overruns, expected));
  endtask

  // Law 0 alone. A first sequence gives the time from the last point of
  // its A-scan to its status record at the host. Then each step comes at
  // the next offset from the last point of the sequence that the step
  // before it started, which is predicted from point 240 since points
  // follow each other every dec x 6 core cycles.
  task automatic step_chain(int first_offset, output int trials, output int tail, output bit passed);
    config_t c;
    host_scan scan;
    host_scan previous;
    host_record status;
    host_record r;
    int first;
    int step;
    int step_pos[int];
    int point_cycles;
    int records;
    int pos;
    real last_point;
    real limit;
    string where;
    first = host_records.size();
    step = bench.sequence_next_step;
    c = bench.cfg_now;
    point_cycles = 6 * (c.global.dec4 ? 4 : 2);
    trials = 0;
    tail = 0;
    passed = 1;
    mid_cycle();
    bench.encoder_step(1);
    bench.wait_idle(400.0);
    scan = scan_of_step(step);
    status = null;
    for (int i = first; i < host_records.size(); i++) if (is_status(host_records[i])) status = host_records[i];
    if (scan_points(step) != 256 || status == null) begin
      bench.fail($sformatf("step_last_cycle: law 0 alone: step %0d left no A-scan or no status record", step));
      passed = 0;
      return;
    end
    tail = $rtoi((status.first_at - scan.point_at[255]) / bench.period + 0.5);
    overruns_seen = status.data[8];

    first = host_records.size();
    mid_cycle();
    bench.encoder_step(1);
    step = (step + 1) & 16'hffff;
    step_pos[step] = bench.position;
    where = "a step in no sequence";
    previous = null;
    for (int offset = first_offset; passed; offset++) begin
      limit = $realtime + 2.0 * sequence_cycles(1, 0, 2) * bench.period;
      while (scan_points(step) <= 240 && $realtime < limit) #(10.0 * bench.period);
      scan = scan_of_step(step);
      if (scan_points(step) <= 240) begin
        bench.fail($sformatf("step_last_cycle: law 0 alone, %s: no A-scan of step %0d within %0d core cycles; the interface starts its sequence at once or when the current one ends",
                             where, step, 2 * sequence_cycles(1, 0, 2)));
        passed = 0;
      end else begin
        if (previous != null)
          if (previous.point_at[255] - last_point > 0.01 || previous.point_at[255] - last_point < -0.01)
            bench.fail($sformatf("step_last_cycle: bench timing, the last point of step %0d %0.2f core cycles from its prediction",
                                 previous.step, (previous.point_at[255] - last_point) / bench.period));
        if (scan.pos != step_pos[step])
          bench.fail($sformatf("step_last_cycle: law 0 alone, %s: A-scan header of step %0d at position %0d, expected %0d", where, step,
                               scan.pos, step_pos[step]));
        if (offset > tail + 6) break;
        last_point = scan.point_at[240] + 15 * point_cycles * bench.period;
        #(last_point + offset * bench.period - $realtime);
        bench.encoder_step(1);
        trials++;
        where = $sformatf("a step %0d core cycles after the last point of step %0d", offset, step);
        previous = scan;
        step = (step + 1) & 16'hffff;
        step_pos[step] = bench.position;
      end
    end
    if (!passed) return;
    bench.wait_idle(400.0);

    // every sequence's status record at the position of its own step
    records = 0;
    for (int i = first; i < host_records.size(); i++) begin
      r = host_records[i];
      if (!is_status(r)) continue;
      records++;
      step = int'({r.data[2], r.data[1]});
      pos = int'({r.data[4], r.data[3]});
      if (!step_pos.exists(step) || pos != step_pos[step] || r.data[8] != overruns_seen) begin
        bench.fail($sformatf("step_last_cycle: law 0 alone: status record of step %0d at position %0d, overrun count %0d; expected position %0d and %0d",
                             step, pos, r.data[8], step_pos.exists(step) ? step_pos[step] : -1, overruns_seen));
        passed = 0;
      end
    end
    if (records != step_pos.size()) begin
      bench.fail($sformatf("step_last_cycle: law 0 alone: %0d status records for %0d steps", records, step_pos.size()));
      passed = 0;
    end
  endtask

  task automatic run_step_last_cycle();
    config_t c;
    int trials;
    int tail;
    int passes;
    bit passed;

    // no echoes, so that no indication holds a status record back
    c = bench.cfg_now;
    c.global.echo_threshold = 255;
    for (int l = 0; l < 8; l++) c.law[l].enable = 0;
    held_write_config(c);
    #(2000.0);

    // no law: B 2 to 40 core cycles after A, as encoder transitions must
    // be two core cycles apart
    passes = 0;
    for (int offset = 2; offset <= 40; offset++) begin
      step_pair(offset, passed);
      if (!passed) break;
      passes++;
    end
    $display("step_last_cycle: no law enabled, step B 2 to 40 core cycles after step A: %0d trials passed", passes);
    if (!passed) step_reset();

    // law 0 alone, a step at each core cycle around the end of its sequence
    c.law[0].enable = 1;
    held_write_config(c);
    #(2000.0);
    step_chain(-8, trials, tail, passed);
    $display("step_last_cycle: law 0 alone: status record %0d core cycles after the last point of the A-scan; %0d steps from -8 to %0d core cycles after it, %0d failed",
             tail, trials, tail + 6, !passed);
    if (!passed) step_reset();
  endtask

  // fire_backlog

  // Both AFEs run 100 ppm fast, the interface's limit. Pairs are taken at
  // most one every six core cycles, in the gaps too, so after a firing has
  // emptied the FIFOs their frames wait one core cycle longer about every
  // 10,000 core cycles. Law 0's window starts at sample 0 (ws 0 is raised
  // to m), and strong noise gives every frame data of its own, so that the
  // A-scan matches the model at one alignment of sample 0 alone.
  //
  // Each step comes a set number of core cycles after the last fire and is
  // timed from the AFE frames, so that fire rises at a set phase after the
  // launch of a pair's word 3. About 2.2 cycles after it, with frames
  // waiting some 9 to 10 cycles, the two pairs before it are both visible
  // when fire rises. About 6 cycles after it, that pair itself may just be
  // visible. Sample 0 must have arrived after fire rose: its later frame
  // launched no more than the 6.5-cycle minimum crossing and one cycle of
  // synchronizer phase before fire, and no more than one frame after the
  // bench's estimate from the pins.
  localparam real BACKLOG_PPM = 100.0;
  localparam real BACKLOG_LEAD = 7.5;
  localparam real BACKLOG_TOLERANCE = 0.25;
  real backlog_phases[3] = '{2.45, 2.45, 6.2};
  real backlog_gaps[3] = '{90000.0, 80000.0, 90000.0};

  // a rising edge of clk that lies the given number of core cycles after
  // the launch of word 3 of a pair's frames, within the tolerance, for the
  // first such pair launched after t
  function automatic real backlog_fire(real t, real phase, output real t3);
    real frame;
    real edge_at;
    frame = 2.0 * (bench.afe_half[0] + bench.afe_half[0]);
    t3 = bench.pairs[$].t;
    while (t3 < t) t3 += frame;
    repeat (20000) begin
      edge_at = bench.clock_low +
                $ceil((t3 + (phase - BACKLOG_TOLERANCE) * bench.period - bench.clock_low) / bench.period) * bench.period;
      if (edge_at <= t3 + (phase + BACKLOG_TOLERANCE) * bench.period) return edge_at;
      t3 += frame;
    end
    return -1.0;
  endfunction

  task automatic run_fire_backlog();
    config_t c;
    ascan_record record;
    law_load_t loaded;
    shot s;
    int step;
    int delay;
    int estimate;
    int found[$];
    real previous;
    real fire_wanted;
    real fired;
    real launched;
    real lead;
    string bases;

    // law 0 from sample 0 at dec 4, no echoes
    c = bench.cfg_now;
    c.law[0].enable = 0;
    held_write_config(c);
    #(2000.0);
    held_send_law(0, 0, 1);
    c.law[0].enable = 1;
    c.law[0].window_start = 0;
    c.global.dec4 = 1;
    c.global.echo_threshold = 255;
    held_write_config(c);
    #(2000.0);
    bench.afe_noise = 400;

    // Both AFEs fast from the same edge, so that their frames keep their
    // pairing. The FIFOs drop a pair in the gaps now and then, which the
    // bench's pair model does not know, so any drop count and pair_drop
    // bit are taken from here on.
    @(posedge bench.afe0_clk);
    #(1.0);
    bench.afe_half[0] = bench.afe_half_ns / (1.0 + 1.0e-6 * BACKLOG_PPM);
    bench.afe_half[1] = bench.afe_half_ns / (1.0 + 1.0e-6 * BACKLOG_PPM);
    bench.wild_from = $realtime;
    bench.wild_to = 1.0e30;
    bench.push_event(bench.drop_events, $realtime, 1'b0);

    // the first sequence gives the delay from a step to fire
    mid_cycle();
    previous = $realtime;
    bench.encoder_step(1);
    @(posedge bench.fire);
    delay = $rtoi(($realtime - previous) / bench.period);
    bench.wait_idle(400.0);

    foreach (backlog_phases[k]) begin
      fire_wanted = backlog_fire(previous + (backlog_gaps[k] + delay) * bench.period, backlog_phases[k], launched);
      if (fire_wanted < 0.0) begin
        bench.fail($sformatf("fire_backlog: bench timing, no core clock edge %0.2f core cycles after a frame's word 3", backlog_phases[k]));
        continue;
      end
      step = bench.sequence_next_step;
      #(fire_wanted - (delay + 0.5) * bench.period - $realtime);
      bench.encoder_step(1);
      @(posedge bench.fire);
      fired = $realtime;
      previous = fired - (delay + 0.5) * bench.period;
      record = bench.latest.record;
      loaded = bench.latest.loaded;
      bench.wait_idle(400.0);
      if (fired - fire_wanted > 0.01 || fired - fire_wanted < -0.01)
        bench.fail($sformatf("fire_backlog: bench timing, fire of step %0d %0.2f core cycles from the edge aimed at", step,
                             (fired - fire_wanted) / bench.period));

      // sample 0 where the A-scan matches the model at every point
      s = new();
      s.record = record;
      estimate = bench.first_pair_after(fired - bench.crossing_ns);
      found.delete();
      bases = "";
      for (int base = estimate - 3; base <= estimate + 3; base++)
        if (differing(s, loaded, base, 0, 255) == 0) begin
          found.push_back(base);
          if (bases != "") bases = {bases, " "};
          bases = {bases, $sformatf("%0.2f", (fired - bench.pairs[base].t) / bench.period)};
        end
      if (found.size() != 1) begin
        if (bases == "") bases = "no number of";
        bench.fail($sformatf("fire_backlog: step %0d: the A-scan matches the model with sample 0 launched %s core cycles before fire, not at one alignment",
                             step, bases));
        continue;
      end
      lead = (fired - bench.pairs[found[0]].t) / bench.period;
      $display("fire_backlog: step %0d, AFEs %0.0f ppm fast: fire %0.2f core cycles after a frame's word 3; sample 0 launched %0.2f core cycles before fire",
               step, BACKLOG_PPM, (fired - launched) / bench.period, lead);
      bench.check(lead <= BACKLOG_LEAD,
                  $sformatf("fire_backlog: step %0d, AFEs %0.0f ppm fast, fire %0.2f core cycles after a frame's word 3: sample 0 is the pair launched %0.2f core cycles before fire, which was visible when fire rose; the interface discards it and starts on a newly arrived pair, launched at most %0.1f core cycles before fire",
                            step, BACKLOG_PPM, (fired - launched) / bench.period, lead, BACKLOG_LEAD));
      bench.check(found[0] <= estimate + 1,
                  $sformatf("fire_backlog: step %0d: sample 0 is the pair launched %0.2f core cycles before fire, %0d frames after the bench's estimate; the interface gives at most one",
                            step, lead, found[0] - estimate));
    end

    bench.afe_half[0] = bench.afe_half_ns;
    bench.afe_half[1] = bench.afe_half_ns;
    bench.afe_noise = 60;
  endtask

  // update_after_law

  // Law 0 and law last, coupling_law last: one bad A-scan of law last,
  // then a sequence whose bad A-scan carries an update of coupling_steps
  // from 0 to 1, which raises alarm where it is applied, then a good
  // A-scan that ends the recovery. With a law slot after law last the rise
  // shows in that sequence's status record. After law 7 it shows in the
  // next one, and irq is masked so that it does not run ahead of the
  // bench's coupling_lost model.
  task automatic run_update_after_law();
    config_t c;
    int lasts[4] = '{4, 5, 6, 7};
    int last;
    c = bench.cfg_now;
    foreach (lasts[i]) begin
      bench.make_law(lasts[i], 3, 3, lasts[i]);
      held_send_law(lasts[i], c.law[lasts[i]].window_start, 0);
    end
    c.global.coupling_threshold = 50;
    foreach (lasts[i]) begin
      last = lasts[i];
      for (int l = 1; l < 8; l++) c.law[l].enable = l == last;
      c.global.coupling_law = last;
      c.global.coupling_steps = 0;
      c.global.irq_mask = last == 7 ? 0 : 1;
      c.global.irq_clear = 8'h01;
      held_write_config(c);
      c.global.irq_clear = 0;
      #(2000.0);
      plain_sequence($sformatf("update_after_law: law %0d last, bad A-scan 1", last), last, "G", "B", $sformatf("0:0 %0d:0", last));
      c.global.coupling_steps = 1;
      last_update($sformatf("update_after_law: law %0d last, coupling_steps 0 to 1 in its A-scan, bad A-scan 2", last), last, "G", "B", c,
                  $sformatf("0:0 %0d:0", last), 2, last != 7, 1);
      if (last == 7) begin
        c.global.irq_clear = 8'h01;
        held_write_config(c);
        c.global.irq_clear = 0;
        #(2000.0);
      end
      plain_sequence($sformatf("update_after_law: law %0d last, a good A-scan", last), last, "G", "G", $sformatf("0:1 %0d:0", last));
    end
    c.global.coupling_steps = 0;
    c.global.irq_mask = 8'h01;
    c.global.irq_clear = 8'h01;
    held_write_config(c);
    #(2000.0);
  endtask

  // law_capture_ack

  // A USER_LAW word for law 3, which stays disabled, shifted from
  // Run-Test/Idle; returns after the rising edge of tck that enters Update-DR
  task automatic law_word_update(logic [8:0] address, logic [15:0] value);
    bit bit_out;
    logic [25:0] data;
    data = {1'b1, address, value};
    bench.tap_clock(1, 0, bit_out);
    bench.tap_clock(0, 0, bit_out);
    bench.tap_clock(0, 0, bit_out);
    for (int b = 0; b < 26; b++) bench.tap_clock(b == 25, data[b], bit_out);
    bench.tap_clock(1, 0, bit_out);
    -> bench.tap_update;
    bench.law_word[address] = value;
    bench.law_known[address] = 1;
    bench.law_written++;
  endtask

  // From Update-DR, idle cycles in Run-Test/Idle, then a USER_LAW scan
  // that writes nothing: Capture-DR acts on rising edge 3 + idle after the
  // one that entered Update-DR. tck stops low after the first of them for
  // stop_ns, a whole number of its periods, and resumes in phase. Some
  // simulators hand a released variable back to its last procedural
  // value, which is high here, so tck is set low again at once.
  task automatic stopped_capture(int idle, real stop_ns, output logic [25:0] captured);
    bit bit_out;
    bit moves[$];
    repeat (idle) moves.push_back(0);
    moves.push_back(1);
    moves.push_back(0);
    moves.push_back(0);
    bench.tap_clock(moves[0], 0, bit_out);
    if (stop_ns > 0.0) begin
      @(negedge bench.tck);
      bench.tms = moves[1];
      bench.tdi = 0;
      force bench.tck = 1'b0;
      #(stop_ns + 1.0);
      release bench.tck;
      bench.tck = 1'b0;
      @(posedge bench.tck);
    end else bench.tap_clock(moves[1], 0, bit_out);
    for (int i = 2; i < moves.size(); i++) bench.tap_clock(moves[i], 0, bit_out);
    for (int b = 0; b < 26; b++) begin
      bench.tap_clock(b == 25, 0, bit_out);
      captured[b] = bit_out;
    end
    bench.tap_clock(1, 0, bit_out);
    -> bench.tap_update;
    bench.tap_clock(0, 0, bit_out);
  endtask

  task automatic run_law_capture_ack();
    real stops[6] = '{0.0, 100.0, 200.0, 500.0, 1000.0, 2000.0};
    logic [25:0] earlier;
    logic [25:0] later;
    int trials;
    int address;
    logic [15:0] value;
    trials = 0;
    bench.select_ir(4'b1001);
    foreach (stops[k]) for (int idle = 0; idle <= 3; idle++) begin
      bench.tap_idle(4);
      held_law_capture(earlier);
      address = 64 * 3 + 16 + trials % 48;
      value = 16'(16'h2b00 + 97 * trials);
      trials++;
      law_word_update(9'(address), value);
      stopped_capture(idle, stops[k], later);
      bench.check(later[24:16] == earlier[24:16] && later[15:0] == earlier[15:0] + 16'(!later[25]),
                  $sformatf("law_capture_ack: tck stopped %0.1f us, Capture-DR at rising edge %0d of tck after the one that entered Update-DR: pending %b, written count %0d, refused count %0d (%0d and %0d before the word); the interface gives pending 1 or the written count %0d",
                            stops[k] / 1000.0, 3 + idle, later[25], later[15:0], later[23:16], earlier[15:0], earlier[23:16],
                            earlier[15:0] + 16'd1));
    end
    bench.tap_idle(4);
    held_law_counts("law_capture_ack");
    $display("law_capture_ack: %0d words, each captured at rising edge 3 to 6 of tck after its Update-DR, with tck stopped 0 to 2 us", trials);
  endtask

  // runs

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "encoder_limit";
    // before the bench reads its test name
    #0.001;
    fast_grade = bench.period < 8.0;
    bench.test_name = "coupling";
    bench.coupling_script = '{"case bring-up", "sticky 0"};
    wait (bench.coupling_case != "");
    bench.tap_lock();
    bench.coupling_case = run_name;
    case (run_name)
      "encoder_limit": run_encoder_limit();
      "law7_last": run_law7_last();
      "law6_last": run_law6_last();
      "law_table_full": run_law_table_full();
      "law_carry": run_law_carry();
      "merge_far": run_merge_far(run_name, 0);
      "merge_far_128": run_merge_far(run_name, 112);
      "status_done": run_status_done();
      "latency_phases": run_latency_phases();
      "indication_order": run_indication_order();
      "step_last_cycle": run_step_last_cycle();
      "fire_backlog": run_fire_backlog();
      "update_after_law": run_update_after_law();
      "law_capture_ack": run_law_capture_ack();
      default: bench.fail($sformatf("unknown run %s", run_name));
    endcase
    bench.tap_unlock();
  end

  final begin
    if (bench.errors == 0 && bench.bench_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d bench errors", run_name, bench.errors);
  end

endmodule
