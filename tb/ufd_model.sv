package ufd_model;

  localparam int CONFIG_BITS = 704;
  localparam int LAW_BITS = 80;
  localparam int ENTRIES = 27;

  // configuration ring

  typedef struct {
    bit run;
    bit dec4;
    int coupling_law;
    int coupling_steps;
    int coupling_threshold;
    int echo_threshold;
    int tol_x;
    int tol_z;
    int irq_mask;
    int irq_clear;
  } global_config_t;

  typedef struct {
    bit enable;
    int window_start;
    int proj;
    int depth;
    int surface_center;
    int surface_half;
    int surface_threshold;
    int foot_center;
    int foot_half;
    int foot_threshold;
  } law_config_t;

  typedef struct {
    global_config_t global;
    law_config_t law[8];
  } config_t;

  function automatic logic [CONFIG_BITS-1:0] pack_config(config_t c);
    logic [CONFIG_BITS-1:0] bits;
    int base;
    bits = '0;
    bits[0] = c.global.run;
    bits[1] = c.global.dec4;
    bits[4:2] = 3'(c.global.coupling_law);
    bits[12:5] = 8'(c.global.coupling_steps);
    bits[20:13] = 8'(c.global.coupling_threshold);
    bits[28:21] = 8'(c.global.echo_threshold);
    bits[36:29] = 8'(c.global.tol_x);
    bits[44:37] = 8'(c.global.tol_z);
    bits[52:45] = 8'(c.global.irq_mask);
    bits[60:53] = 8'(c.global.irq_clear);
    for (int law = 0; law < 8; law++) begin
      base = 64 + LAW_BITS * law;
      bits[base] = c.law[law].enable;
      bits[base+1 +: 10] = 10'(c.law[law].window_start);
      bits[base+11 +: 8] = 8'(c.law[law].proj);
      bits[base+19 +: 8] = 8'(c.law[law].depth);
      bits[base+27 +: 8] = 8'(c.law[law].surface_center);
      bits[base+35 +: 8] = 8'(c.law[law].surface_half);
      bits[base+43 +: 8] = 8'(c.law[law].surface_threshold);
      bits[base+51 +: 8] = 8'(c.law[law].foot_center);
      bits[base+59 +: 8] = 8'(c.law[law].foot_half);
      bits[base+67 +: 8] = 8'(c.law[law].foot_threshold);
    end
    return bits;
  endfunction

  function automatic config_t unpack_config(logic [CONFIG_BITS-1:0] bits);
    config_t c;
    int base;
    c.global.run = bits[0];
    c.global.dec4 = bits[1];
    c.global.coupling_law = int'(bits[4:2]);
    c.global.coupling_steps = int'(bits[12:5]);
    c.global.coupling_threshold = int'(bits[20:13]);
    c.global.echo_threshold = int'(bits[28:21]);
    c.global.tol_x = int'(bits[36:29]);
    c.global.tol_z = int'(bits[44:37]);
    c.global.irq_mask = int'(bits[52:45]);
    c.global.irq_clear = int'(bits[60:53]);
    for (int law = 0; law < 8; law++) begin
      base = 64 + LAW_BITS * law;
      c.law[law].enable = bits[base];
      c.law[law].window_start = int'(bits[base+1 +: 10]);
      c.law[law].proj = int'($signed(bits[base+11 +: 8]));
      c.law[law].depth = int'(bits[base+19 +: 8]);
      c.law[law].surface_center = int'(bits[base+27 +: 8]);
      c.law[law].surface_half = int'(bits[base+35 +: 8]);
      c.law[law].surface_threshold = int'(bits[base+43 +: 8]);
      c.law[law].foot_center = int'(bits[base+51 +: 8]);
      c.law[law].foot_half = int'(bits[base+59 +: 8]);
      c.law[law].foot_threshold = int'(bits[base+67 +: 8]);
    end
    return c;
  endfunction

  // after rst_n, counted in rising edges of clk from the first one that
  // samples rst_n high

  localparam int STEP_SETTLE_EDGES = 3;
  localparam int STEP_DECODE_EDGES = 2;
  localparam int CONFIG_APPLY_EDGE = 8;
  localparam int LAW_READY_TCK_EDGES = 3;

  typedef enum int {STEP_IGNORED, STEP_POSITION, STEP_SEQUENCE} step_effect_t;

  // an encoder change by the edge that first samples it
  function automatic step_effect_t step_effect(int sampled_at);
    if (sampled_at <= STEP_SETTLE_EDGES) return STEP_IGNORED;
    if (sampled_at + STEP_DECODE_EDGES < CONFIG_APPLY_EDGE) return STEP_POSITION;
    return STEP_SEQUENCE;
  endfunction

  // a USER_LAW word by the clk edges from rst_n and the rising tck edges
  // from the configuration copy to the tck edge in Update-DR
  function automatic bit law_word_taken(int clk_edges, int tck_edges);
    return clk_edges >= CONFIG_APPLY_EDGE && tck_edges >= LAW_READY_TCK_EDGES;
  endfunction

  // law table words

  function automatic logic [15:0] delay_word(int integer_delay, int fraction, int junk);
    return {4'(junk), 8'(integer_delay), 4'(fraction)};
  endfunction

  function automatic logic [15:0] weight_word(int weight, int junk);
    return {6'(junk), 10'(weight)};
  endfunction

  typedef struct {
    int delay[8];
    int fraction[8];
    int weight[8];
    int gain[48];
    bit gain_known[48];
    int smallest;
    int window;
    int shifted[8];
    int max_shift;
    bit raised;
    int dec;
    int beams;
  } law_load_t;

  // clamp, smallest delay, window start
  function automatic law_load_t load_law(logic [15:0] words[64], bit known[64], int window_start, bit dec4);
    law_load_t loaded;
    loaded.smallest = 254;
    for (int e = 0; e < 8; e++) begin
      loaded.delay[e] = int'(words[e][11:4]);
      if (loaded.delay[e] > 254) loaded.delay[e] = 254;
      loaded.fraction[e] = int'(words[e][3:0]);
      loaded.weight[e] = int'(words[8+e][9:0]);
      if (loaded.delay[e] < loaded.smallest) loaded.smallest = loaded.delay[e];
    end
    for (int i = 0; i < 48; i++) begin
      loaded.gain[i] = int'(words[16+i]);
      loaded.gain_known[i] = known[16+i];
    end
    loaded.max_shift = 0;
    for (int e = 0; e < 8; e++) begin
      loaded.shifted[e] = loaded.delay[e] - loaded.smallest;
      if (loaded.shifted[e] > loaded.max_shift) loaded.max_shift = loaded.shifted[e];
    end
    loaded.raised = window_start < loaded.smallest;
    loaded.window = loaded.raised ? loaded.smallest : window_start;
    loaded.dec = dec4 ? 4 : 2;
    loaded.beams = 256 * loaded.dec;
    return loaded;
  endfunction

  // sample index range that point p reads
  function automatic int point_oldest(law_load_t loaded, int p);
    return loaded.window - loaded.smallest + p * loaded.dec - loaded.max_shift - 1;
  endfunction

  function automatic int point_newest(law_load_t loaded, int p);
    return loaded.window - loaded.smallest + p * loaded.dec + loaded.dec - 1;
  endfunction

  function automatic longint shift_right(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic int gain_at(law_load_t loaded, int t);
    int i;
    int r;
    longint g0;
    longint g1;
    i = t >> 5;
    r = t & 31;
    if (i >= 47) return loaded.gain[47];
    g0 = loaded.gain[i];
    g1 = loaded.gain[i+1];
    return int'(g0 + shift_right((g1 - g0) * r, 5));
  endfunction

  // gain words that a window reads
  function automatic bit gains_known(law_load_t loaded);
    int first;
    int last;
    first = loaded.window >> 5;
    last = (loaded.window + loaded.beams - 1) >> 5;
    if (last < 47) last = last + 1;
    if (last > 47) last = 47;
    if (first > 47) first = 47;
    for (int i = first; i <= last; i++)
      if (!loaded.gain_known[i]) return 0;
    return 1;
  endfunction

  // beamforming, gain and peak hold over the pairs of one firing
  class beam_model;
    law_load_t loaded;
    int sample[$];

    function int x(int i, int e);
      if (i < 0 || 8 * i + e >= sample.size()) return 0;
      return sample[8*i+e];
    endfunction

    function int beam(int j);
      int k;
      longint sum;
      longint s;
      longint y;
      k = loaded.window - loaded.smallest + j;
      sum = 0;
      for (int e = 0; e < 8; e++) begin
        s = longint'(x(k - loaded.shifted[e], e)) * (16 - loaded.fraction[e])
          + longint'(x(k - loaded.shifted[e] - 1, e)) * loaded.fraction[e];
        sum += s * loaded.weight[e];
      end
      y = shift_right(sum, 13);
      if (y > 32767) y = 32767;
      if (y < -32767) y = -32767;
      return int'(y);
    endfunction

    function int point(int p);
      int best;
      int j;
      longint y;
      longint a;
      best = 0;
      for (int d = 0; d < loaded.dec; d++) begin
        j = p * loaded.dec + d;
        y = beam(j);
        if (y < 0) y = -y;
        a = (y * gain_at(loaded, loaded.window + j)) >> 19;
        if (a > 255) a = 255;
        if (int'(a) > best) best = int'(a);
      end
      return best;
    endfunction
  endclass

  // gates

  typedef struct {
    int amax;
    int pmax;
    bit found;
  } gate_result_t;

  function automatic gate_result_t gate_eval(byte unsigned ascan[256], int center, int half, int threshold);
    gate_result_t r;
    int lo;
    int hi;
    lo = center - half;
    if (lo < 0) lo = 0;
    hi = center + half;
    if (hi > 255) hi = 255;
    r.amax = -1;
    r.pmax = lo;
    for (int p = lo; p <= hi; p++)
      if (int'(ascan[p]) > r.amax) begin
        r.amax = int'(ascan[p]);
        r.pmax = p;
      end
    if (r.amax < 0) r.amax = 0;
    r.found = r.amax >= threshold;
    return r;
  endfunction

  // loss of coupling

  typedef struct {
    int loss;
    int recovery;
    bit alarm;
  } coupling_state_t;

  // counts at the end of an A-scan of the coupling law, with the alarm that
  // held during the A-scan
  function automatic coupling_state_t coupling_ascan(coupling_state_t s, bit bad);
    if (bad) begin
      if (s.loss < 255) s.loss++;
      s.recovery = 0;
    end else begin
      s.loss = 0;
      if (!s.alarm) s.recovery = 0;
      else if (s.recovery < 255) s.recovery++;
    end
    return s;
  endfunction

  // the alarm of the next core cycle
  function automatic bit alarm_next(coupling_state_t s, int steps);
    if (steps == 0) return 0;
    if (s.alarm) return s.recovery < steps;
    return s.loss >= steps;
  endfunction

  // firing record, byte 6 (interface, Host port, Event records): [0] surface
  // found, [1] foot found, [2] drop or framing error in the firing, [3]
  // window start raised to m, [4] alarm after this firing, [7:5] 0. Bit 4 is
  // alarm as the pin shows it once the firing's own A-scan has been counted,
  // so for a firing of coupling_law it is alarm after that A-scan's count,
  // and for any other law alarm as it stands; a change of the global fields
  // acts in the gap before a firing, so it shows first in that firing's
  // record. Releases 1.0 to 2.0 send 0 in bit 4; release 2.1 sends alarm.
  function automatic logic [7:0] firing_flags(bit surface_found, bit foot_found, bit afe_error, bit raised,
                                              bit alarm_after);
    return {3'b000, alarm_after, raised, afe_error, foot_found, surface_found};
  endfunction

  // IDCODE (interface, Configuration and TAP): version in bits 31:28, 1 in
  // releases 1.0 to 2.0 and 2 from release 2.1, part number 0xA1D0 in bits
  // 27:12, manufacturer field 0 in bits 11:1 and bit 0 at 1
  localparam logic [3:0] IDCODE_VERSION = 4'd2;
  localparam logic [15:0] IDCODE_PART = 16'hA1D0;
  localparam logic [10:0] IDCODE_MAKER = 11'd0;
  localparam logic [31:0] IDCODE_CODE = {IDCODE_VERSION, IDCODE_PART, IDCODE_MAKER, 1'b1};

  // echoes

  typedef struct {
    int point;
    int amp;
    int last_point;
    int x;
    int z;
  } echo_t;

  function automatic int project_x(int pos, int p, int proj);
    int offset;
    offset = int'(shift_right(longint'(p) * longint'(proj), 4));
    return ((pos << 4) + offset) & 16'hffff;
  endfunction

  function automatic int project_z(int p, int depth);
    return (p * depth) >> 8;
  endfunction

  function automatic void find_echoes(byte unsigned ascan[256], int lo, int hi, int threshold,
                                      int pos, int proj, int depth, ref echo_t echoes[$]);
    echo_t e;
    bit in_run;
    echoes.delete();
    in_run = 0;
    if (lo < 0) lo = 0;
    if (hi > 255) hi = 255;
    for (int p = lo; p <= hi; p++) begin
      if (int'(ascan[p]) >= threshold) begin
        if (!in_run) begin
          in_run = 1;
          e.point = p;
          e.amp = int'(ascan[p]);
        end else if (int'(ascan[p]) > e.amp) begin
          e.point = p;
          e.amp = int'(ascan[p]);
        end
        e.last_point = p;
      end else if (in_run) begin
        in_run = 0;
        e.x = project_x(pos, e.point, proj);
        e.z = project_z(e.point, depth);
        echoes.push_back(e);
      end
    end
    if (in_run) begin
      e.x = project_x(pos, e.point, proj);
      e.z = project_z(e.point, depth);
      echoes.push_back(e);
    end
  endfunction

  // run table

  typedef enum int {FREE, OPEN, CLOSED} entry_state_t;

  typedef struct {
    entry_state_t state;
    int x;
    int z;
    int amp;
    int peak_law;
    int peak_point;
    int peak_step;
    int first_step;
    int low_law;
    int high_law;
    bit hit;
    int closing_step;
    int close_order;
  } entry_t;

  class run_table_model;
    entry_t entry[ENTRIES];
    int lost;
    int merges;
    int close_count;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < ENTRIES; i++) begin
        entry[i].state = FREE;
        entry[i].hit = 0;
      end
      lost = 0;
      merges = 0;
      close_count = 0;
    endfunction

    static function bit close_to(int a, int b, int tolerance, bit wrap16);
      int d;
      d = a - b;
      if (wrap16) d = int'($signed(16'(d)));
      if (d < 0) d = -d;
      return d <= tolerance;
    endfunction

    // returns 1 when the echo is lost
    function bit add_echo(int x, int z, int amp, int law, int point, int step, int tol_x, int tol_z);
      int first;
      first = -1;
      for (int i = 0; i < ENTRIES; i++)
        if (entry[i].state == OPEN && close_to(x, entry[i].x, tol_x, 1) && close_to(z, entry[i].z, tol_z, 0)) begin
          if (first < 0) begin
            first = i;
            entry[i].x = x;
            entry[i].z = z;
            entry[i].hit = 1;
            if (law < entry[i].low_law) entry[i].low_law = law;
            if (law > entry[i].high_law) entry[i].high_law = law;
            if (amp > entry[i].amp) begin
              entry[i].amp = amp;
              entry[i].peak_law = law;
              entry[i].peak_point = point;
              entry[i].peak_step = step;
            end
          end else begin
            merge(first, i);
          end
        end
      if (first >= 0) return 0;
      for (int i = 0; i < ENTRIES; i++)
        if (entry[i].state == FREE) begin
          entry[i].state = OPEN;
          entry[i].x = x;
          entry[i].z = z;
          entry[i].amp = amp;
          entry[i].peak_law = law;
          entry[i].peak_point = point;
          entry[i].peak_step = step;
          entry[i].first_step = step;
          entry[i].low_law = law;
          entry[i].high_law = law;
          entry[i].hit = 1;
          return 0;
        end
      lost++;
      return 1;
    endfunction

    // the lower entry wins a tie of peaks
    function void merge(int keep, int other);
      if (entry[other].amp > entry[keep].amp) begin
        entry[keep].amp = entry[other].amp;
        entry[keep].peak_law = entry[other].peak_law;
        entry[keep].peak_point = entry[other].peak_point;
        entry[keep].peak_step = entry[other].peak_step;
      end
      if ($signed(16'(entry[other].first_step - entry[keep].first_step)) < 0)
        entry[keep].first_step = entry[other].first_step;
      if (entry[other].low_law < entry[keep].low_law) entry[keep].low_law = entry[other].low_law;
      if (entry[other].high_law > entry[keep].high_law) entry[keep].high_law = entry[other].high_law;
      entry[other].state = FREE;
      entry[other].hit = 0;
      merges++;
    endfunction

    function int close_step(int step);
      int closed;
      closed = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry[i].state == OPEN && !entry[i].hit) begin
          entry[i].state = CLOSED;
          entry[i].closing_step = step;
          entry[i].close_order = close_count;
          closed++;
        end
        entry[i].hit = 0;
      end
      close_count++;
      return closed;
    endfunction

    function int count(entry_state_t state);
      int n;
      n = 0;
      for (int i = 0; i < ENTRIES; i++)
        if (entry[i].state == state) n++;
      return n;
    endfunction

    function int lowest_closed();
      for (int i = 0; i < ENTRIES; i++)
        if (entry[i].state == CLOSED) return i;
      return -1;
    endfunction

    function void indication_bytes(int i, ref byte unsigned rec[16]);
      rec[0] = 8'h20;
      rec[1] = 8'(entry[i].x);
      rec[2] = 8'(entry[i].x >> 8);
      rec[3] = 8'(entry[i].z);
      rec[4] = 8'(entry[i].amp);
      rec[5] = {2'b00, 3'(entry[i].low_law), 3'(entry[i].peak_law)};
      rec[6] = 8'(entry[i].peak_point);
      rec[7] = 8'(entry[i].peak_step);
      rec[8] = 8'(entry[i].peak_step >> 8);
      rec[9] = 8'(entry[i].first_step);
      rec[10] = 8'(entry[i].first_step >> 8);
      rec[11] = 8'(entry[i].closing_step);
      rec[12] = 8'(entry[i].closing_step >> 8);
      rec[13] = {5'b0, 3'(entry[i].high_law)};
      rec[14] = 8'(i);
      rec[15] = 8'h5a;
    endfunction
  endclass

  // history: every A-scan as sent, with the time of each point

  class ascan_record;
    int law;
    int step;
    int epoch;
    byte unsigned value[256];
    real at[256];

    function new(int law_index, int step_number, int reset_epoch);
      law = law_index;
      step = step_number;
      epoch = reset_epoch;
      foreach (at[p]) at[p] = 1.0e30;
    endfunction
  endclass

  // what one lane shows for one point: its label and the step of its data
  typedef struct {
    bit never;
    int label;
    int data;
    byte unsigned value;
  } lane_state_t;

  class history_model;
    ascan_record records[$];
    int epoch;

    function new();
      epoch = 0;
    endfunction

    function void add(ascan_record r);
      records.push_back(r);
    endfunction

    // lanes written before the last rst_n count as never written
    function lane_state_t state_at(int law, int lane, int q, real t);
      lane_state_t s;
      int labelled;
      int holding;
      labelled = -1;
      holding = -1;
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].law != law || (records[i].step & 7) != lane || records[i].epoch != epoch) continue;
        if (records[i].at[255] <= t) labelled = i;
        if (records[i].at[q] <= t) holding = i;
      end
      s.never = labelled < 0;
      s.label = labelled < 0 ? 0 : records[labelled].step;
      s.data = holding < 0 ? -1 : records[holding].step;
      s.value = holding < 0 ? 8'd0 : records[holding].value[q];
      return s;
    endfunction

    // every state that lane k of a law goes through for point q in [from, to]
    function void lane_states(int law, int lane, int q, real from, real to, ref lane_state_t states[$]);
      real times[$];
      states.delete();
      times.push_back(from);
      for (int i = 0; i < records.size(); i++) begin
        if (records[i].law != law || (records[i].step & 7) != lane || records[i].epoch != epoch) continue;
        if (records[i].at[q] > from && records[i].at[q] <= to) times.push_back(records[i].at[q]);
        if (records[i].at[255] > from && records[i].at[255] <= to) times.push_back(records[i].at[255]);
      end
      foreach (times[i]) states.push_back(state_at(law, lane, q, times[i]));
    endfunction
  endclass

endpackage
