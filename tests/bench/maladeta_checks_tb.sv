`timescale 1ns/1ps

package bench_checks;

  bit reset_n = 1'b1;

  // bound checkers
  int pin_checkers = 0;
  int core_checkers = 0;

  // delay-line RAM pins
  int pin_reads = 0;
  int pin_writes = 0;
  int pin_breaches = 0;

  // delay-line schedule
  int cycles = 0;
  int periods = 0;
  int reads = 0;
  int writes = 0;
  int schedule_breaches = 0;

  // law loads
  int law_loads = 0;
  int points = 0;
  int ascans = 0;
  int law_breaches = 0;

endpackage

// Every delay-line RAM, from its own pins alone: a burst of four reads and
// then the write, one free cycle after the write, and never a read and a
// write in the same cycle. This part also holds where the design is one flat
// netlist and only the RAM instances keep their module.
module delay_ram_pin_check (
  input clk,
  input mem_enable,
  input write_enable,
  input read_enable
);
  import bench_checks::*;

  bit armed = 1'b0;
  int burst = 0;
  bit read;
  bit write;
  string place;

  initial begin
    pin_checkers++;
    place = $sformatf("%m");
  end

  function automatic void breach(string what);
    pin_breaches++;
    $error("%s: %s at %0.3f us", place, what, $realtime / 1000.0);
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b1;
      burst <= 0;
    end else if (armed) begin
      read = mem_enable && read_enable;
      write = mem_enable && write_enable;
      pin_reads += read;
      pin_writes += write;

      if ($isunknown({mem_enable, write_enable, read_enable}))
        breach("unknown enable");
      else if (read && write)
        breach("read and write in the same cycle");
      else if ((read || write) && burst == 5)
        breach("access in the free cycle after the write");
      else if (read && burst == 4)
        breach("fifth read in a row");
      else if (write && burst != 4)
        breach($sformatf("write after %0d reads", burst));
      else if (!read && !write && burst >= 1 && burst <= 4)
        breach($sformatf("no access after %0d reads", burst));

      // 0 idle, 1 to 4 reads so far, 5 written
      if (write) burst <= 5;
      else if (read) burst <= burst == 5 ? 1 : burst + 1;
      else burst <= 0;
    end
  end

endmodule

// The slots of the delay-line RAMs against the pair load, and law loads
// against the A-scan, inside ufd_core.
module ufd_core_check (
  input       clk,
  input       rst_n,
  input       pair_new,
  input [3:0] mem_enable,
  input [3:0] write_enable,
  input [3:0] read_enable,
  input       law_load,
  input       pt_valid,
  input [7:0] pt_index
);
  import bench_checks::*;

  bit armed = 1'b0;

  initial core_checkers++;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) armed <= 1'b1;
    else if (armed) cycles++;

  // Slot 0 is the cycle in which pair_new is high. The count stops at IDLE
  // after slot 5, and a pair loaded outside a firing (pair_new low) leaves it
  // there, because such a period must not touch the RAMs at all.
  localparam int IDLE = 6;

  int last_slot = IDLE;
  int slot;
  int position;
  bit read;
  bit write;
  bit read_slot;
  bit write_slot;

  function automatic void ram_breach(int ram, string what);
    schedule_breaches++;
    $error("delay-line RAM %0d: %s, slot %0d of the period at %0.3f us", ram, what, slot, $realtime / 1000.0);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_slot <= IDLE;
    end else if (armed) begin
      slot = pair_new ? 0 : (last_slot == IDLE ? IDLE : last_slot + 1);
      if (pair_new) periods++;

      for (int ram = 0; ram < 4; ram++) begin
        // rams 1 and 3 run one cycle behind
        position = slot - ram % 2;
        read_slot = slot != IDLE && position >= 0 && position <= 3;
        write_slot = slot != IDLE && position == 4;
        read = mem_enable[ram] && read_enable[ram];
        write = mem_enable[ram] && write_enable[ram];
        reads += read;
        writes += write;

        if ($isunknown({mem_enable[ram], write_enable[ram], read_enable[ram]}))
          ram_breach(ram, "unknown enable");
        else if ((read || write) && slot == IDLE)
          ram_breach(ram, "access outside a firing period");
        else if (read && write)
          ram_breach(ram, "read and write in the same cycle");
        else if (read && !read_slot)
          ram_breach(ram, "read outside its slots 0-3");
        else if (write && !write_slot)
          ram_breach(ram, "write outside its slot 4");
        else if ((read_slot && !read) || (write_slot && !write))
          ram_breach(ram, "no access in a slot of its schedule");
      end

      last_slot <= slot;
    end
  end

  // law loads only between A-scans
  bit scanning = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
    end else if (armed) begin
      if (law_load) law_loads++;
      if (pt_valid) points++;
      if (pt_valid && pt_index == 8'd255) ascans++;

      if ($isunknown({law_load, pt_valid}) || (law_load && (pt_valid || scanning))) begin
        law_breaches++;
        $error("law_load %b with pt_valid %b, point %0d, inside an A-scan %b at %0.3f us",
               law_load, pt_valid, pt_index, scanning, $realtime / 1000.0);
      end

      if (pt_valid) scanning <= pt_index != 8'd255;
    end
  end

endmodule

module maladeta_checks_tb;
  import bench_checks::*;

  maladeta_tb bench ();

  bind RM_IHPSG13_1P_256x32_c2_bm_bist delay_ram_pin_check u_pin_check (
    .clk          (A_CLK),
    .mem_enable   (A_MEN),
    .write_enable (A_WEN),
    .read_enable  (A_REN)
  );

  bind ufd_core ufd_core_check u_bench_check (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pair_new     (u_delay_line.pair_new),
    .mem_enable   ({u_delay_line.u_ram3.u_ram.A_MEN, u_delay_line.u_ram2.u_ram.A_MEN,
                    u_delay_line.u_ram1.u_ram.A_MEN, u_delay_line.u_ram0.u_ram.A_MEN}),
    .write_enable ({u_delay_line.u_ram3.u_ram.A_WEN, u_delay_line.u_ram2.u_ram.A_WEN,
                    u_delay_line.u_ram1.u_ram.A_WEN, u_delay_line.u_ram0.u_ram.A_WEN}),
    .read_enable  ({u_delay_line.u_ram3.u_ram.A_REN, u_delay_line.u_ram2.u_ram.A_REN,
                    u_delay_line.u_ram1.u_ram.A_REN, u_delay_line.u_ram0.u_ram.A_REN}),
    .law_load     (u_sequencer.law_load),
    .pt_valid     (u_echo_detector.pt_valid),
    .pt_index     (u_echo_detector.pt_index)
  );

  // chip reset and firings at the pins
  int firings = 0;
  bit fire_before = 1'b0;

  always @(bench.rst_n)
    reset_n = bench.rst_n;

  always @(posedge bench.clk) begin
    if (bench.fire && !fire_before) firings++;
    fire_before <= bench.fire;
  end

  // Loss of coupling, the cases that ECO 1 left untested (interface, Gates,
  // Loss of coupling): the global fields changed in mid-sequence, while
  // alarm is low and while it is high, and an irq_clear in the update that
  // raises alarm.
  //
  // +test=coupling_midseq and +test=coupling_clear run inside the locked
  // bench's coupling run, which they name as the bench's test before it
  // starts, so that its scenes follow coupling_plan and its firing and
  // status records check irq and coupling_lost against its model. Its
  // script becomes one case line and one USER_STATUS line. While that line
  // waits for the TAP, this top holds the TAP and drives the cases with the
  // bench's tasks and model; the line then checks coupling_lost, USER_STATUS
  // and irq once more, and the bench ends the run as usual.
  import ufd_model::*;

  string run_name;
  bit coupling_run = 1'b0;

  // the TAP is held by this top: its own accesses release and retake it
  // around a bench task that locks it at once, in zero time, so the waiting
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

  int case_rises = 0;
  int case_falls = 0;

  task automatic start_case(string name);
    bench.coupling_end();
    bench.coupling_case = name;
    bench.coupling_case_errors = bench.errors;
    case_rises = bench.alarm_pin_rises;
    case_falls = bench.alarm_pin_falls;
  endtask

  function automatic void expect_edges(string where, int rises, int falls);
    bench.check(bench.alarm_pin_rises - case_rises == rises && bench.alarm_pin_falls - case_falls == falls,
                $sformatf("%s: %s: alarm rose %0d and fell %0d times in the case, expected %0d and %0d", bench.coupling_case,
                          where, bench.alarm_pin_rises - case_rises, bench.alarm_pin_falls - case_falls, rises, falls));
  endfunction

  // coupling_lost in the model, in USER_STATUS (a snapshot that may be a
  // few microseconds old) and on irq, whose mask has bit 0 alone
  task automatic expect_lost(string where, bit lost);
    logic [63:0] value;
    #(5000.0);
    held_read_status(value);
    bench.check(bench.coupling_sticky == lost, $sformatf("%s: %s: coupling_lost model %b, case expects %b", bench.coupling_case,
                                                         where, bench.coupling_sticky, lost));
    bench.check(value[0] == lost, $sformatf("%s: %s: USER_STATUS coupling_lost %b, expected %b", bench.coupling_case, where,
                                            value[0], lost));
    bench.check(bench.irq === lost, $sformatf("%s: %s: irq %b, expected %b", bench.coupling_case, where, bench.irq, lost));
  endtask

  // The bench's sticky ranges take a coupling_lost rise stamped at the
  // time of a clear as cleared by it. An update that raises alarm while no
  // sequence runs makes write_config stamp its clear and the rise alike, but
  // the clear acts when the core copies the update and the rise comes from
  // the cycle after the update is applied, so the rise is moved one core
  // cycle after the clear, as the bench's coupling_lost model has it.
  function automatic void rise_after_clear();
    int n;
    int k;
    n = bench.coupling_events.size();
    k = bench.clear_at.size();
    if (n > 0 && k > 0 && bench.clear_bits[k-1][0] && bench.coupling_events[n-1].t == bench.clear_at[k-1])
      bench.coupling_events[n-1].t += bench.period;
  endfunction

  // an update while no sequence runs acts at once
  task automatic idle_update(string where, config_t c, int loss, bit alarm_expected);
    held_write_config(c);
    rise_after_clear();
    #(2000.0);
    bench.coupling_expect(where, loss, alarm_expected);
  endtask

  // From the start of the write to Update-DR: an IR scan of 10 TCK cycles
  // unless USER_CFG is selected, and 708 cycles of DR scan, in absolute
  // time; from the encoder step to the fire of law 0 about 115 core cycles
  // (1 us at the standard grade). Update-DR then lands about 1,152 core
  // cycles (10 us at the standard grade) into the A-scan of law 0, which
  // takes about 3,100 (27 us).
  localparam real STEP_TO_FIRE_STANDARD_NS = 1000.0;
  localparam real INTO_ASCAN_STANDARD_NS = 10000.0;

  function automatic real write_lead();
    return (bench.tap_ir == 4'b1000 ? 708.0 : 718.0) * 100.0 - bench.core_ns(STEP_TO_FIRE_STANDARD_NS) -
           bench.core_ns(INTO_ASCAN_STANDARD_NS);
  endfunction

  // One sequence of laws 0 and 1 with foot gate scenes s0 and s1 (B no echo,
  // S saturated, G strong). With mid set, the update c is written so that
  // its Update-DR lands inside the A-scan of law 0: the core copies it at
  // once and applies it in the gap before the firing of law 1. The alarm
  // and irq expected 1.5 us after Update-DR (copied, not applied) and at
  // the fire of law 1 (applied) are given as 0 or 1, or -1 for no check;
  // loss and alarm_after are the loss-of-coupling count and alarm after the
  // sequence, checked with the status record's count through the model.
  task automatic one_sequence(string where, byte s0, byte s1, bit mid, config_t c, int copied_alarm, int copied_irq,
                              int fire_alarm, int fire_irq, int loss, bit alarm_after);
    real lead;
    real fire0_at;
    real update_at;
    string landed;
    lead = write_lead();
    fire0_at = -1.0;
    bench.coupling_plan[0].push_back(s0);
    bench.coupling_plan[1].push_back(s1);
    fork
      if (mid) held_write_config(c);
      begin
        if (mid) #(lead);
        bench.encoder_step(1);
      end
      begin
        do @(posedge bench.fire); while (bench.law !== 3'd0);
        fire0_at = $realtime;
        do @(posedge bench.fire); while (bench.law !== 3'd1);
        if (fire_alarm >= 0)
          bench.check(bench.alarm === 1'(fire_alarm), $sformatf("%s: %s: alarm %b at the fire of law 1, expected %0d",
                                                                bench.coupling_case, where, bench.alarm, fire_alarm));
        if (fire_irq >= 0)
          bench.check(bench.irq === 1'(fire_irq), $sformatf("%s: %s: irq %b at the fire of law 1, expected %0d",
                                                            bench.coupling_case, where, bench.irq, fire_irq));
      end
      if (mid) begin
        @(bench.tap_update);
        update_at = $realtime;
        landed = fire0_at < 0.0 ? "before the fire of law 0" :
                 $sformatf("%0.2f us after the fire of law 0", (update_at - fire0_at) / 1000.0);
        bench.check(bench.acquiring != null && bench.acquiring.law_index == 0 && bench.acquiring.points <= 200,
                    $sformatf("%s: %s: bench timing, Update-DR %s, not inside its A-scan", bench.coupling_case, where, landed));
        $display("%s: %s: Update-DR %s", bench.coupling_case, where, landed);
        #(1500.0);
        if (copied_alarm >= 0)
          bench.check(bench.alarm === 1'(copied_alarm), $sformatf("%s: %s: alarm %b after the copy, before the gap, expected %0d",
                                                                  bench.coupling_case, where, bench.alarm, copied_alarm));
        if (copied_irq >= 0)
          bench.check(bench.irq === 1'(copied_irq), $sformatf("%s: %s: irq %b after the copy, before the gap, expected %0d",
                                                              bench.coupling_case, where, bench.irq, copied_irq));
      end
    join
    bench.wait_idle(400.0);
    bench.coupling_expect(where, loss, alarm_after);
  endtask

  // shorthand: a sequence with no update
  task automatic plain(string where, byte s0, byte s1, int loss, bit alarm_after);
    config_t unused;
    one_sequence(where, s0, s1, 0, unused, -1, -1, -1, -1, loss, alarm_after);
  endtask

  // global fields changed in mid-sequence. Law 1 is the coupling law except
  // in the coupling_law cases, so that an update landing in the A-scan of
  // law 0 is applied between two A-scans of the coupling law.
  task automatic run_coupling_midseq();
    config_t c;
    c = bench.cfg_now;
    c.law[1].enable = 1;
    c.global.coupling_law = 1;
    c.global.coupling_steps = 3;
    c.global.coupling_threshold = 50;
    start_case("laws 0 and 1 enabled, coupling_law 1, coupling_steps 3");
    idle_update("update while no sequence runs", c, 0, 0);

    start_case("coupling_steps lowered in mid-sequence to the loss count while alarm is low");
    plain("bad A-scan 1", "G", "B", 1, 0);
    plain("bad A-scan 2", "G", "B", 2, 0);
    c.global.coupling_steps = 2;
    one_sequence("coupling_steps 3 to 2 in the A-scan of law 0", "G", "G", 1, c, 0, 0, 1, -1, 0, 1);
    expect_edges("after the sequence", 1, 0);
    expect_lost("after the rise", 1);

    start_case("coupling_steps raised in mid-sequence above the recovery count while alarm is high");
    c.global.coupling_steps = 3;
    one_sequence("coupling_steps 2 to 3 in the A-scan of law 0, good A-scan 2", "G", "G", 1, c, 1, -1, 1, -1, 0, 1);
    plain("good A-scan 3", "G", "G", 0, 0);
    expect_edges("after the recovery", 0, 1);

    start_case("coupling_steps raised in mid-sequence above the loss count while alarm is low");
    plain("bad A-scan 1", "G", "B", 1, 0);
    plain("bad A-scan 2", "G", "B", 2, 0);
    c.global.coupling_steps = 4;
    one_sequence("coupling_steps 3 to 4 in the A-scan of law 0, bad A-scan 3", "G", "B", 1, c, 0, -1, 0, -1, 3, 0);
    plain("bad A-scan 4", "G", "B", 4, 1);
    expect_edges("after bad A-scan 4", 1, 0);

    start_case("coupling_steps lowered in mid-sequence to the recovery count while alarm is high");
    plain("good A-scan 1", "G", "G", 0, 1);
    plain("good A-scan 2", "G", "G", 0, 1);
    c.global.coupling_steps = 2;
    one_sequence("coupling_steps 4 to 2 in the A-scan of law 0", "G", "G", 1, c, 1, -1, 0, -1, 0, 0);
    expect_edges("after the sequence", 0, 1);

    start_case("coupling_threshold raised in mid-sequence while alarm is low, loss count partway");
    plain("bad A-scan 1", "G", "B", 1, 0);
    c.global.coupling_threshold = 255;
    one_sequence("coupling_threshold 50 to 255 in the A-scan of law 0, unsaturated echo", "G", "G", 1, c, 0, -1, 0, -1, 2, 1);
    expect_edges("after the sequence", 1, 0);

    start_case("coupling_threshold lowered in mid-sequence while alarm is high, recovery count partway");
    plain("saturated echo, good A-scan 1", "G", "S", 0, 1);
    c.global.coupling_threshold = 50;
    one_sequence("coupling_threshold 255 to 50 in the A-scan of law 0, unsaturated echo", "G", "G", 1, c, 1, -1, 1, -1, 0, 0);
    expect_edges("after the sequence", 0, 1);

    start_case("coupling_law changed in mid-sequence while alarm is low, loss count partway");
    plain("bad A-scan 1 of law 1", "G", "B", 1, 0);
    c.global.coupling_law = 0;
    one_sequence("coupling_law 1 to 0 in the A-scan of law 0", "B", "B", 1, c, 0, -1, 0, -1, 1, 0);
    plain("bad A-scan 2, of law 0", "B", "G", 2, 1);
    expect_edges("after the sequence", 1, 0);

    start_case("coupling_law changed in mid-sequence while alarm is high, recovery count partway");
    plain("good A-scan 1 of law 0", "G", "B", 0, 1);
    c.global.coupling_law = 1;
    one_sequence("coupling_law 0 to 1 in the A-scan of law 0, bad law 0 then good law 1", "B", "G", 1, c, 1, -1, 1, -1, 0, 1);
    plain("good A-scan 2, of law 1", "B", "G", 0, 0);
    expect_edges("after the recovery", 0, 1);
    expect_lost("at the end", 1);
  endtask

  // irq_clear in the update that raises alarm: the clear acts when the core
  // copies the update, the rise from the cycle after the update is applied,
  // so the rise sets coupling_lost again
  task automatic run_coupling_clear();
    config_t c;
    c = bench.cfg_now;
    c.law[1].enable = 1;
    c.global.coupling_law = 1;
    c.global.coupling_steps = 1;
    c.global.coupling_threshold = 50;
    start_case("laws 0 and 1 enabled, coupling_law 1, coupling_steps 1");
    idle_update("update while no sequence runs", c, 0, 0);
    plain("bad A-scan 1", "G", "B", 1, 1);
    expect_lost("after the first rise", 1);

    start_case("coupling_steps set to 0, the count goes on and coupling_lost stays");
    c.global.coupling_steps = 0;
    idle_update("coupling_steps 1 to 0", c, 1, 0);
    plain("bad A-scan 2", "G", "B", 2, 0);
    expect_edges("after bad A-scan 2", 0, 1);
    expect_lost("with alarm low", 1);

    start_case("irq_clear in the update that sets coupling_steps from 0 to the loss count, no sequence running");
    c.global.coupling_steps = 2;
    c.global.irq_clear = 8'h01;
    idle_update("coupling_steps 0 to 2 with irq_clear", c, 2, 1);
    c.global.irq_clear = 0;
    expect_edges("after the update", 1, 0);
    expect_lost("after the update", 1);
    plain("status record after the update, good A-scan 1", "G", "G", 0, 1);
    plain("good A-scan 2", "G", "G", 0, 0);

    start_case("irq_clear in the update that lowers coupling_steps to the loss count, in mid-sequence");
    plain("bad A-scan 1", "G", "B", 1, 0);
    c.global.coupling_steps = 1;
    c.global.irq_clear = 8'h01;
    one_sequence("coupling_steps 2 to 1 with irq_clear in the A-scan of law 0, good A-scan", "G", "G", 1, c, 0, 0, 1, 1, 0, 0);
    c.global.irq_clear = 0;
    expect_edges("after the sequence", 1, 1);
    expect_lost("after the sequence", 1);

    start_case("irq_clear in the update that sets coupling_steps from 0 to the loss count, in mid-sequence");
    c.global.coupling_steps = 0;
    idle_update("coupling_steps 1 to 0", c, 0, 0);
    plain("bad A-scan 1", "G", "B", 1, 0);
    c.global.coupling_steps = 1;
    c.global.irq_clear = 8'h01;
    one_sequence("coupling_steps 0 to 1 with irq_clear in the A-scan of law 0, bad A-scan 2", "G", "B", 1, c, 0, 0, 1, 1, 2, 1);
    c.global.irq_clear = 0;
    expect_edges("after the sequence", 1, 0);
    expect_lost("at the end", 1);
  endtask

  // Release 2.1 left two cases untested (interface, Host port, Event
  // records, and Gates, Loss of coupling): a write of the global fields
  // while a firing record is held back (+test=coupling_held), and an update
  // after a sequence's last firing (+test=coupling_last). They are meant
  // for the ECO 2 RTL, whose firing records carry alarm in byte 6 bit 4,
  // and use only what the locked bench and its patched copy share.

  // firing records at the host port, from the pins: law and byte 6 of each
  byte unsigned host_event[$];
  int host_event_length = 0;
  int host_record_law[$];
  byte unsigned host_record_flags[$];
  bit host_status_alarm = 1'b0;
  int host_status_seen = 0;

  always @(posedge bench.out_clk) begin
    if (!bench.rst_n) begin
      host_event.delete();
    end else if (bench.power_good && bench.out_valid === 1'b1 && bench.out_frame === 1'b0) begin
      if (host_event.size() == 0)
        case (bench.out_data)
          8'h40: host_event_length = 12;
          8'h20: host_event_length = 16;
          8'h30: host_event_length = 155;
          default: host_event_length = 8;
        endcase
      // alarm as the first byte of a status record reaches the host
      if (host_event.size() == 0 && bench.out_data == 8'h40) begin
        host_status_alarm = bench.alarm;
        host_status_seen++;
      end
      host_event.push_back(bench.out_data);
      if (host_event.size() == host_event_length) begin
        if (host_event_length == 8) begin
          host_record_law.push_back(int'(host_event[0]) - 'h10);
          host_record_flags.push_back(host_event[6]);
        end
        host_event.delete();
      end
    end
  end

  // the alarm bits of the firing records since the last call, "law:bit ..."
  function automatic string take_record_bits();
    string bits;
    bits = "";
    foreach (host_record_law[i])
      bits = {bits, i == 0 ? "" : " ", $sformatf("%0d:%0d", host_record_law[i], host_record_flags[i][4])};
    host_record_law.delete();
    host_record_flags.delete();
    return bits;
  endfunction

  function automatic void expect_record_bits(string where, string expected);
    string bits;
    bits = take_record_bits();
    bench.check(bits == expected, $sformatf("%s: %s: firing records (law:alarm bit) %s, expected %s", bench.coupling_case, where,
                                            bits, expected));
    $display("%s: %s: firing records (law:alarm bit) %s", bench.coupling_case, where, bits);
  endfunction

  // A USER_CFG update shifted in beforehand and parked in Pause-DR, so that
  // its Update-DR can land at a moment that the run picks from the pins:
  // park_config shifts it in, and update_parked ends it from Pause-DR
  // through Exit2-DR and Update-DR, then keeps the bench's books as
  // write_config does.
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
    // Exit1-DR to Pause-DR, where tms low holds it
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
    if (parked.global.irq_clear & 1) bench.coupling_sticky = 0;
    if (bench.rst_n && bench.sequencer_idle()) bench.alarm_decide(parked.global.coupling_steps, $realtime);
  endtask

  // the firing record of law 0 has its last point in and waits with a
  // window or an indication still in flight ahead of it
  function automatic int bytes_ahead();
    if (bench.record_queue.size() == 0 || bench.record_queue[0].law_index != 0) return -1;
    if (bench.event_bytes.size() > 0 && bench.event_bytes[0] == 8'h20) return 171 - bench.event_bytes.size();
    if (bench.window_expected >= 0) return 155 - bench.event_bytes.size();
    return 0;
  endfunction

  // +test=coupling_held. Laws 0 and 1, coupling_law 0. An E scene of law 0
  // opens a train of run table entries that close two steps later, at the
  // start of the sequence whose law 0 record then waits behind their
  // indications and windows; law 0's window start of 32 ends its A-scan
  // where a window has most of its bytes to go. The parked update lands
  // while that record waits. The core copies it at once, so its irq_clear
  // acts on coupling_lost there and then, but applies it only in the gap
  // after the record's last byte, so alarm keeps its value while the record
  // waits, the record carries the alarm of its own count, and law 1's
  // record shows the change first.
  task automatic held_sequence(string where, byte s0, byte s1, config_t c, bit alarm_before, int irq_at_copy,
                               bit alarm_after_gap, string records, int loss, bit alarm_end);
    real update_at;
    int ahead;
    int seen;
    bit alarm_at_update;
    bit alarm_moved;
    park_config(c);
    bench.coupling_plan[0].push_back(s0);
    bench.coupling_plan[1].push_back(s1);
    void'(take_record_bits());
    bench.encoder_step(1);
    // the record waits once its last point is in
    ahead = -1;
    while (ahead < 0) begin
      @(posedge bench.clk);
      ahead = bytes_ahead();
    end
    bench.check(ahead >= 40, $sformatf("%s: %s: bench timing, the firing record of law 0 waits behind %0d bytes, under 40",
                                       bench.coupling_case, where, ahead));
    alarm_at_update = bench.alarm;
    bench.check(alarm_at_update === alarm_before, $sformatf("%s: %s: alarm %b as law 0's record waits, expected %b",
                                                            bench.coupling_case, where, alarm_at_update, alarm_before));
    update_parked(update_at);
    // The test knows that the update is applied in the gap after the held
    // record, before law 1's header, so it stands as settled from its
    // Update-DR; without this the bench's two-microsecond window would let
    // law 1's header take the earlier configuration.
    bench.config_log[bench.config_log.size() - 1].t = update_at - 2000.1;
    seen = bench.firing_records_seen;
    alarm_moved = 0;
    fork
      begin
        #(1000.0);
        bench.check(bench.record_queue.size() > 0 && bench.record_queue[0].law_index == 0,
                    $sformatf("%s: %s: bench timing, law 0's record left within 1 us of Update-DR", bench.coupling_case, where));
        if (irq_at_copy >= 0)
          bench.check(bench.irq === 1'(irq_at_copy), $sformatf("%s: %s: irq %b after the copy, law 0's record waiting, expected %0d",
                                                               bench.coupling_case, where, bench.irq, irq_at_copy));
      end
      // alarm stays put until law 0's record has reached the host
      while (bench.firing_records_seen == seen) begin
        @(bench.alarm or bench.firing_records_seen);
        if (bench.firing_records_seen == seen && bench.alarm !== alarm_at_update) alarm_moved = 1;
      end
    join
    bench.check(!alarm_moved, $sformatf("%s: %s: alarm changed while law 0's record waited", bench.coupling_case, where));
    $display("%s: %s: Update-DR with law 0's record waiting behind %0d bytes, which reached the host %0.2f us later",
             bench.coupling_case, where, ahead, ($realtime - update_at) / 1000.0);
    do @(posedge bench.fire); while (bench.law !== 3'd1);
    bench.check(bench.alarm === alarm_after_gap, $sformatf("%s: %s: alarm %b at the fire of law 1, expected %b", bench.coupling_case,
                                                           where, bench.alarm, alarm_after_gap));
    bench.wait_idle(400.0);
    expect_record_bits(where, records);
    bench.coupling_expect(where, loss, alarm_end);
  endtask

  task automatic run_coupling_held();
    config_t c;
    c = bench.cfg_now;
    c.law[1].enable = 1;
    c.law[0].window_start = 32;
    c.global.coupling_law = 0;
    c.global.coupling_steps = 2;
    c.global.coupling_threshold = 50;
    start_case("laws 0 and 1 enabled, coupling_law 0, coupling_steps 2, law 0's window start 32");
    idle_update("update while no sequence runs", c, 0, 0);
    plain("good A-scan", "G", "G", 0, 0);

    start_case("coupling_steps set to 0 with irq_clear while the record of the rise waits");
    plain("echo train, good A-scan", "E", "G", 0, 0);
    plain("bad A-scan 1", "B", "G", 1, 0);
    c.global.coupling_steps = 0;
    c.global.irq_clear = 8'h01;
    held_sequence("bad A-scan 2, coupling_steps 2 to 0 with irq_clear", "B", "G", c, 1, 0, 0, "0:1 1:0", 2, 0);
    c.global.irq_clear = 0;
    expect_edges("after the sequence", 1, 1);
    expect_lost("after the sequence", 0);

    start_case("coupling_steps from 0 to the loss count while the record of a bad A-scan waits");
    plain("echo train, good A-scan", "E", "G", 0, 0);
    plain("bad A-scan 1", "B", "G", 1, 0);
    c.global.coupling_steps = 2;
    held_sequence("bad A-scan 2, coupling_steps 0 to 2", "B", "G", c, 0, -1, 1, "0:0 1:1", 2, 1);
    expect_edges("after the sequence", 1, 0);
    expect_lost("at the end", 1);
  endtask

  // +test=coupling_last. Laws 0 and 1, coupling_law 1, so law 1's firing
  // is the sequence's last. The parked update lands in law 1's A-scan. Law
  // 1's record carries the alarm of its own count; the update is applied
  // in the gap after that record, before the status record's snapshot,
  // so alarm has changed when the status record reaches the host and a rise
  // shows in its coupling_lost; the next sequence's first record carries
  // the new alarm. The bench's model takes such a change only at the next
  // A-scan header, so this run gives it to the model once law 1's record has
  // reached the host.
  task automatic last_sequence(string where, byte s0, byte s1, config_t c, string records, bit alarm_status, int loss,
                               bit alarm_end);
    real update_at;
    int seen;
    int status_before;
    park_config(c);
    bench.coupling_plan[0].push_back(s0);
    bench.coupling_plan[1].push_back(s1);
    void'(take_record_bits());
    status_before = host_status_seen;
    bench.encoder_step(1);
    do @(posedge bench.fire); while (bench.law !== 3'd1);
    #(bench.core_ns(5000.0));
    bench.check(bench.acquiring != null && bench.acquiring.law_index == 1,
                $sformatf("%s: %s: bench timing, Update-DR not inside the A-scan of law 1", bench.coupling_case, where));
    seen = bench.firing_records_seen;
    update_parked(update_at);
    $display("%s: %s: Update-DR %0.2f us into the A-scan of law 1, its last point %0d", bench.coupling_case, where,
             (update_at - bench.fire_rose_at) / 1000.0, bench.acquiring != null ? bench.acquiring.points : -1);
    wait (bench.firing_records_seen == seen + 1);
    bench.alarm_decide(c.global.coupling_steps, $realtime);
    wait (host_status_seen > status_before);
    bench.check(host_status_alarm === alarm_status, $sformatf("%s: %s: alarm %b as the status record reached the host, expected %b",
                                                              bench.coupling_case, where, host_status_alarm, alarm_status));
    bench.wait_idle(400.0);
    expect_record_bits(where, records);
    bench.coupling_expect(where, loss, alarm_end);
  endtask

  task automatic run_coupling_last();
    config_t c;
    c = bench.cfg_now;
    c.law[1].enable = 1;
    c.global.coupling_law = 1;
    c.global.coupling_steps = 0;
    c.global.coupling_threshold = 50;
    start_case("laws 0 and 1 enabled, coupling_law 1, coupling_steps 0");
    idle_update("update while no sequence runs", c, 0, 0);

    start_case("coupling_steps from 0 to the loss count in the A-scan of the last law: a rise after its record");
    plain("bad A-scan 1", "G", "B", 1, 0);
    plain("bad A-scan 2", "G", "B", 2, 0);
    void'(take_record_bits());
    c.global.coupling_steps = 3;
    last_sequence("bad A-scan 3, coupling_steps 0 to 3", "G", "B", c, "0:0 1:0", 1, 3, 1);
    expect_edges("after the sequence", 1, 0);
    expect_lost("after the sequence", 1);
    plain("the next sequence: law 0's record carries the rise", "G", "G", 0, 1);
    expect_record_bits("the next sequence", "0:1 1:1");

    start_case("coupling_steps set to 0 in the A-scan of the last law while alarm is high: a fall after its record");
    c.global.coupling_steps = 0;
    last_sequence("good A-scan 2 of the recovery, coupling_steps 3 to 0", "G", "G", c, "0:1 1:1", 0, 0, 0);
    expect_edges("after the sequence", 0, 1);
    plain("the next sequence: every record carries 0", "G", "B", 1, 0);
    expect_record_bits("the next sequence", "0:0 1:0");
    expect_lost("at the end", 1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    coupling_run = run_name == "coupling_midseq" || run_name == "coupling_clear" || run_name == "coupling_held" ||
                   run_name == "coupling_last";
    if (coupling_run) begin
      // before the bench reads its test name
      #0.001;
      bench.test_name = "coupling";
      bench.coupling_script = '{"case bring-up", "sticky 1"};
      wait (bench.coupling_case != "");
      bench.tap_lock();
      if (run_name == "coupling_midseq") run_coupling_midseq();
      else if (run_name == "coupling_held") run_coupling_held();
      else if (run_name == "coupling_last") run_coupling_last();
      else run_coupling_clear();
      bench.tap_unlock();
    end
  end

  // counts and verdict
  bit flat;
  bit idle;

  final begin
    $display("delay-line RAM pins: %0d RAMs, %0d reads, %0d writes, %0d firings at the pin, %0d breaches",
             pin_checkers, pin_reads, pin_writes, firings, pin_breaches);

    // A flat netlist of the chip has no ufd_core to bind to. The RAM pins are
    // then the only check, which the line above shows.
    flat = core_checkers == 0 && pin_checkers == 4;
    if (flat) begin
      $display("delay-line RAM slots and law loads: not run, no ufd_core instance in this design");
    end else begin
      $display("delay-line RAM slots: %0d reads and %0d writes in %0d firing periods, %0d cycles, %0d breaches",
               reads, writes, periods, cycles, schedule_breaches);
      $display("law loads: %0d, between %0d A-scans of %0d points, %0d cycles, %0d breaches",
               law_loads, ascans, points, cycles, law_breaches);
    end

    // A test that never fires (idcode, test_mode) leaves the checks with idle
    // cycles alone, which they still judge. A check that is not bound, or
    // misses the accesses or loads of a firing seen at the pin, fails.
    idle = pin_checkers != 4 || (firings > 0 && (pin_reads == 0 || pin_writes == 0));
    if (!flat)
      idle |= core_checkers != 1 || cycles == 0 || (firings > 0 && (periods == 0 || law_loads == 0));
    if (idle)
      $error("a check was not bound or saw no access or law load: %0d RAM and %0d core checkers",
             pin_checkers, core_checkers);

    if (bench.errors == 0 && bench.bench_done && !idle &&
        pin_breaches == 0 && schedule_breaches == 0 && law_breaches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d bench errors, %0d RAM pin, %0d RAM slot and %0d law load breaches%s",
               run_name, bench.errors, pin_breaches, schedule_breaches, law_breaches,
               idle ? ", a check idle" : "");
  end

endmodule
