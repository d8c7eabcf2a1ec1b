Maladeta-UFD units and their connections
========================================

The chip is one flat level, ``maladeta``. Its top module holds the pad ring,
the scan multiplexers on ``out_data[3:0]`` and one instance ``u_core`` of
``ufd_core``, which holds all logic and the nine SRAMs. This document fixes
the module names and the signals between units, so that the units can be
written and tested apart. The pins and registers are specified in the
interface document.

Core ports
----------

.. code-block:: verilog

   module ufd_core #(parameter RUN_TABLE_ENTRIES = 32) (
     input         clk, rst_n, trst_n, test_mode, scan_en,
     input  [3:0]  scan_in,
     output [3:0]  scan_out,        // tied 0 in RTL, stitched after placement
     input         afe0_clk, afe0_frame, input [11:0] afe0_data,
     input         afe1_clk, afe1_frame, input [11:0] afe1_data,
     input         tck, tms, tdi,
     output        tdo, tdo_en,
     input         enc_a, enc_b,
     output        fire, output [2:0] law, output alarm, irq,
     output        out_clk, out_valid, out_frame, output [7:0] out_data);

``maladeta`` connects ``scan_in[1:0]`` to ``afe0_data[1:0]``,
``scan_in[3:2]`` to ``afe1_data[1:0]``, and drives ``out_data[3:0]`` from
``scan_out`` while ``test_mode`` is high. It holds ``out_clk`` low and
``tdo`` off while ``test_mode`` is high, since both launch on a falling
edge and serve no scan test. The chains are stitched after placement, and
each chain's first flip-flop then reads its scan input through an AND with
``test_mode`` (cells ``scan_in_gate_0`` to ``scan_in_gate_3``), so that the
AFE data pads reach no chain in the functional mode.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``ufd_core``
     - Content
   * - ``clock_reset``
     - ``u_clock_reset``
     - test clock muxes for ``afe0_clk``, ``afe1_clk`` and ``tck``; reset
       synchronizers for each domain, bypassed in test mode
   * - ``afe_rx``
     - ``u_afe_rx0``, ``u_afe_rx1``
     - pin capture on both edges, frame assembly, four-frame FIFO with Gray
       pointers, arrival stamp
   * - ``delay_line``
     - ``u_delay_line``
     - pairing, pair register, six-slot schedule, four 256x32 SRAMs
   * - ``beamformer``
     - ``u_beamformer``
     - interpolation, weight, sum of eight
   * - ``law_table``
     - ``u_law_table``
     - 512x16 SRAM, law load (clamp, smallest delay, window start), gain point
       reads, configuration writes
   * - ``tvg``
     - ``u_tvg``
     - gain interpolation and multiply, rectification, peak hold
   * - ``gate_tracker``
     - ``u_gate_tracker``
     - two gates a law, loss of coupling, firing record
   * - ``echo_detector``
     - ``u_echo_detector``
     - runs above threshold in the echo region, projected position
   * - ``run_table``
     - ``u_run_table``
     - open runs, match and update, merge, closing, indication record
   * - ``history``
     - ``u_history``
     - four 512x64 SRAMs, lane tags, window record
   * - ``out_port``
     - ``u_out_port``
     - A-scan queue, event arbitration, byte output on the ``out_clk``
       phase, ``out_clk`` divider, ``irq`` register
   * - ``sequencer``
     - ``u_sequencer``
     - encoder, firing sequence, status, sticky bits, status record
   * - ``tap``
     - ``u_tap``
     - TAP controller, instruction register, IDCODE, BYPASS, TDO
   * - ``config_ring``
     - ``u_config_ring``
     - USER_CFG, USER_LAW and USER_STATUS registers, update stages,
       handshakes into the core, holding register, applied global fields

Wrappers hold every kit cell and every structure that the flow must keep:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Content
   * - ``sram_256x32``, ``sram_512x16``, ``sram_512x64``
     - one SRAM each, test port tied off, ``A_DLY`` high, byte or bit mask
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``: ports ``clk``, ``enable``, ``test_enable``,
       ``gated_clk``. Its ``test_enable`` is ``cg_test`` from
       ``clock_reset``, which every unit with a gate takes as a port:
       ``afe_rx``, ``delay_line``, ``law_table``, ``tvg``,
       ``gate_tracker``, ``run_table``, ``history``, ``out_port``,
       ``sequencer``, ``tap`` and ``config_ring``.
   * - ``clock_mux``
     - ``sg13g2_mux2_2`` for a test clock: ports ``clk_func``, ``clk_test``,
       ``select``, ``clk_out``
   * - ``sync_2ff``
     - two-flop synchronizer, parameter ``WIDTH`` and ``RESET_VALUE``
   * - ``reset_sync``
     - asynchronous assert, synchronous release, test-mode bypass
   * - ``pad_in``, ``pad_out``, ``pad_tri``
     - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``, ``sg13g2_IOPadTriOut16mA``

The four SRAMs of ``delay_line`` (``u_ram0`` to ``u_ram3``) are accessed only
in the sample periods of a firing. Such a period starts in the cycle in which
``pair_new`` is high, slot 0, and lasts six cycles. SRAMs 0 and 2 are read in
slots 0 to 3 and written in slot 4, and SRAMs 1 and 3 follow one cycle later,
read in slots 1 to 4 and written in slot 5 (Maladeta-UFD chip plan, section
Delay-line schedule). Every SRAM is accessed in each slot of its schedule and
in no other cycle, and ``A_REN`` and ``A_WEN`` are never both high while
``A_MEN`` is high. A pair loaded outside a firing leaves the SRAMs idle.

Signals between units
---------------------

All signals below are in the ``core_clk`` domain and registered at their
source unless noted. A pulse is high for one cycle.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``cfg_global[63:0]``
     - ``config_ring``
     - all
     - global fields as applied in the last gap (``irq_clear`` reads 0)
   * - ``cfg_apply``
     - ``sequencer``
     - ``config_ring``
     - pulse in a gap: copy the holding register's global fields and law
       enables to the applied ones
   * - ``cfg_law_hold[639:0]``
     - ``config_ring``
     - ``sequencer``
     - the eight law fields of the holding register
   * - ``law_enable[7:0]``
     - ``config_ring``
     - ``sequencer``, ``config_ring`` itself
     - applied law enables
   * - ``irq_clear[7:0]``
     - ``config_ring``
     - ``sequencer``
     - pulse with the copied ``irq_clear`` field
   * - ``lt_wr_valid``, ``lt_wr_addr[8:0]``, ``lt_wr_data[15:0]``
     - ``config_ring``
     - ``law_table``
     - accepted law-table word, held until ``lt_wr_done``
   * - ``lt_wr_done``
     - ``law_table``
     - ``config_ring``
     - pulse when the word is written

Firing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``step[15:0]``, ``pos[15:0]``
     - ``sequencer``
     - ``echo_detector``, ``run_table``, ``history``, ``out_port``
     - step number and encoder position of the running sequence
   * - ``seq_start``
     - ``sequencer``
     - ``run_table``, ``history``
     - pulse at a step boundary; ``step`` is the new step
   * - ``close_done``
     - ``run_table``
     - ``sequencer``
     - pulse when the closing at ``seq_start`` is done
   * - ``law_load``
     - ``sequencer``
     - ``law_table``, ``gate_tracker``, ``echo_detector``, ``out_port``
     - pulse: load law ``cur_law`` with ``cur_cfg``
   * - ``cur_law[2:0]``, ``cur_cfg[79:0]``, ``cur_fresh``
     - ``sequencer``
     - as above, ``history``, ``run_table``
     - law being fired, its fields, and 1 when its gates must restart from
       their initial centers; stable from ``law_load`` to the next
   * - ``law_loaded``
     - ``law_table``
     - ``sequencer``
     - pulse when ``m``, ``W`` and the delays and weights are ready
   * - ``ws_raised``
     - ``law_table``
     - ``gate_tracker``
     - ``ws`` was below ``m``, held with ``law_loaded``
   * - ``fire_start``
     - ``sequencer``
     - ``delay_line``, ``law_table``, ``tvg``
     - pulse in the cycle that ``fire`` rises
   * - ``pt_valid``, ``pt_index[7:0]``, ``pt_value[7:0]``
     - ``tvg``
     - ``gate_tracker``, ``echo_detector``, ``history``, ``out_port``
     - A-scan point, points in order 0 to 255
   * - ``acq_done``
     - ``tvg``
     - ``sequencer``, ``gate_tracker``, ``echo_detector``
     - pulse after point 255
   * - ``firing_error``
     - ``delay_line``
     - ``gate_tracker``
     - a drop or framing error since ``fire_start``, held until the next
   * - ``record_done``
     - ``gate_tracker``
     - ``sequencer``
     - pulse when the firing record has been queued

The sequencer raises ``law_load`` only between A-scans. It is low in every
cycle in which ``pt_valid`` is high, and from a point below 255 until point
255 of the same A-scan has passed, so the echo detector and the other units
that take ``law_load`` never see a law change inside an A-scan. A core reset
ends an A-scan.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
   * - ``pair_drop``, ``framing_error`` (pulses)
     - ``delay_line``
     - ``sequencer``
   * - ``echo_lost`` (pulse), ``table_used[7:0]``
     - ``run_table``
     - ``sequencer``
   * - ``alarm``, ``coupling_count[7:0]``
     - ``gate_tracker``
     - ``sequencer``, pin
   * - ``irq_level``
     - ``sequencer``
     - ``out_port``
   * - ``status_snapshot[63:0]``
     - ``sequencer``
     - ``config_ring`` (handshake into ``tck``)

Event records
~~~~~~~~~~~~~

Each event source offers one record at a time as bytes: ``X_valid``,
``X_byte[7:0]``, ``X_last`` from the source, and ``X_ready`` from
``out_port`` when it takes the byte. Sources: ``fire_rec`` (``gate_tracker``),
``ind_rec`` (``run_table`` for the indication record and ``history`` for the
window record, joined in ``history``), ``stat_rec`` (``sequencer``). Once
``out_port`` has taken the first byte of a record it takes only that source
until ``X_last``. A-scan bytes enter ``out_port`` as header requests
(``law_load`` with ``cur_law``, ``step``, ``pos`` and ``dec4``) and as points
(``pt_valid``, ``pt_value``).

The indication handshake between ``run_table`` and ``history``:
``ind_valid``, ``ind_record[127:0]`` (the 16 bytes of the indication record,
byte 0 in bits [7:0]), ``ind_law[2:0]``, ``ind_point[7:0]`` and
``ind_close_step[15:0]`` from ``run_table``, held until ``ind_taken`` from
``history``, which sends the indication record and then the window record as
the source ``ind_rec`` and pulses ``ind_taken`` after the window's last byte.
``history`` registers ``ind_law``, ``ind_point`` and the low byte of
``ind_close_step`` at the first edge at which ``ind_valid`` is high, and
starts the record from these registers one cycle later. The valid of that
stage falls with ``ind_taken``, and ``ind_valid`` stays low for at least one
cycle before the next indication, so no indication is taken twice.
