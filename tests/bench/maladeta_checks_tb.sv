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
               bench.test_name, bench.errors, pin_breaches, schedule_breaches, law_breaches,
               idle ? ", a check idle" : "");
  end

endmodule
