`timescale 1ns / 1ps

module corr_slice_tb;

  import corr_model::*;

  // FLAG BITS OF THE HEADER
  localparam int FLAG_RESET = 1;
  localparam int FLAG_COMMIT = 2;
  localparam int FLAG_SOURCE = 4;
  localparam int FLAG_ABORT = 8;
  localparam int FLAG_OVERRUN = 16;
  localparam int FLAG_DROPPED = 32;

  // REGISTER ADDRESSES
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0001;
  localparam bit [15:0] ADDR_RATIO = 16'h0002;
  localparam bit [15:0] ADDR_INT_LEN = 16'h0003;
  localparam bit [15:0] ADDR_DELAY_NARROW = 16'h0004;
  localparam bit [15:0] ADDR_DELAY_WIDE_X = 16'h0005;
  localparam bit [15:0] ADDR_DELAY_WIDE_Y = 16'h0006;
  localparam bit [15:0] ADDR_COMMIT = 16'h0007;
  localparam bit [15:0] ADDR_STATUS = 16'h0008;
  localparam bit [15:0] ADDR_SEQUENCE = 16'h0009;
  localparam bit [15:0] ADDR_FRAMES = 16'h000A;
  localparam bit [15:0] ADDR_OVERRUN = 16'h000B;

  // Source edges after a core reset in which the slice may not yet take samples
  localparam int ALIGN_WINDOW = 12;

  // PORTS
  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_scan = 0;
  logic clk_cfg = 0;
  logic [79:0] smp_data = 0;
  logic smp_valid = 0;
  wire [63:0] lag_data;
  wire lag_valid;
  logic lag_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire [31:0] reg_rdata;
  wire reg_ack;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic mode_sel = 0;
  logic mode_test = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  corr_slice dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .clk_cfg(clk_cfg),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .lag_data(lag_data),
    .lag_valid(lag_valid),
    .lag_ready(lag_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .mode_sel(mode_sel),
    .mode_test(mode_test),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  string first_error = "";
  int lags = 0;
  int frames_checked = 0;
  int min_frames = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("BENCH FAIL: %s (at %0t)", message, $time);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [63:0] rand64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int rand_range(int low, int high);
    bit [63:0] r;
    r = rand64();
    return low + int'(r[30:0] % (high - low + 1));
  endfunction

  // CLOCKS
  // clk_a can be stopped at a chosen level, clk_b low and clk_cfg where it stands.
  // clk_b has 977 and 976 ps halves.
  real period_a = 1.0;
  bit clk_a_run = 1;
  bit clk_a_hold = 0;
  bit clk_b_run = 1;
  bit clk_cfg_run = 1;
  real cfg_half_period = 5.0;

  always begin
    #(period_a / 2.0);
    if (clk_a_run || clk_a != clk_a_hold)
      clk_a = ~clk_a;
  end

  initial begin
    #0.3;
    forever begin
      if (clk_b_run)
        clk_b = 1;
      #0.977;
      clk_b = 0;
      #0.976;
    end
  end

  initial begin
    #1.1;
    forever begin
      #5.0;
      clk_scan = ~clk_scan;
    end
  end

  initial begin
    #2.7;
    forever begin
      #(cfg_half_period);
      if (clk_cfg_run)
        clk_cfg = ~clk_cfg;
    end
  end

  // SAMPLE RECORD
  slice_model model = new;

  // Every valid sample cycle after a core reset goes into the model's record.
  // The first taken cycle is only known to lie among the first ALIGN_WINDOW
  // source edges, so the record index of cycle 0 lies in base_low..base_high
  // until the first frame of the epoch fixes it.
  int base_low = 0;
  int base_high = 0;
  int edges_after_reset = 0;
  bit core_reset_seen = 0;
  bit source = 0;
  event source_tick;

  function automatic longint v_now();
    return model.record_size() - base_high;
  endfunction

  // SAMPLE DRIVER
  int valid_mode = 0;
  longint watch_size = -1;
  realtime watch_time = 0;
  int gap_percent = 0;
  longint valid_stop_at = -1;
  bit common_source = 0;
  int source_ratio = 1;

  function automatic bit [79:0] next_sample();
    bit [79:0] data;
    bit [63:0] wide;
    bit [31:0] field;
    data = {rand64(), rand64()};
    if (common_source) begin
      // Narrow sample t equals wide sample R*t of the same polarization
      wide = rand64();
      for (int p = 0; p < 2; p++) begin
        field = (p == 0) ? wide[31:0] : wide[63:32];
        for (int i = 0; i < 4 * source_ratio; i++)
          data[16 + 32 * p + 2 * i +: 2] = field[2 * i +: 2];
        for (int i = 0; i < 4; i++)
          data[8 * p + 2 * i +: 2] = field[2 * source_ratio * i +: 2];
      end
    end
    return data;
  endfunction

  function automatic void drive_samples();
    bit valid;
    valid = 0;
    if (valid_mode == 1)
      valid = 1;
    else if (valid_mode == 2)
      valid = (rand_range(0, 99) >= gap_percent);
    if (valid_stop_at >= 0 && model.record_size() >= valid_stop_at)
      valid = 0;
    smp_valid = valid;
    smp_data = valid ? next_sample() : {rand64(), rand64()};
  endfunction

  // LAG READY PATTERN
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_run = 0;

  function automatic void drive_ready();
    case (ready_mode)
      0: lag_ready = 1;
      1: lag_ready = (rand_range(0, 99) < ready_percent);
      2: lag_ready = 0;
      default: begin
        if (ready_run == 0) begin
          lag_ready = ~lag_ready;
          if (lag_ready)
            ready_run = rand_range(1, 12);
          else if (rand_range(0, 15) == 0)
            ready_run = rand_range(30, 60);
          else
            ready_run = rand_range(1, 8);
        end
        ready_run--;
      end
    endcase
  endfunction

  // LAG PORT MONITOR
  bit hold_pending = 0;
  bit [63:0] held_data = 0;
  bit switch_window = 0;
  longint words_taken = 0;

  function automatic void port_edge();
    if (!core_reset_seen)
      return;
    if (rst_core_n)
      edges_after_reset++;

    if (rst_core_n && smp_valid === 1) begin
      model.record_push(smp_data);
      if (model.record_size() == watch_size)
        watch_time = $realtime;
      if (edges_after_reset <= ALIGN_WINDOW)
        base_high++;
    end

    if (!rst_core_n || edges_after_reset <= 3) begin
      if (lag_valid !== 1'b0)
        fail("lag_valid not 0 during a core reset or in the first edges after it");
      hold_pending = 0;
      return;
    end
    if ($isunknown(lag_valid))
      fail("lag_valid unknown after the core reset");
    if (hold_pending && !switch_window) begin
      if (lag_valid !== 1'b1 || lag_data !== held_data)
        fail($sformatf("lag port changed while stalled: valid %b data %h, held %h", lag_valid, lag_data, held_data));
    end
    hold_pending = (lag_valid === 1'b1 && lag_ready === 1'b0);
    held_data = lag_data;
    if (lag_valid === 1'b1 && lag_ready === 1'b1) begin
      if ($isunknown(lag_data))
        fail("lag_data unknown in a transfer");
      words_taken++;
      receive_word(lag_data);
    end
  endfunction

  // One process per edge kind keeps a single copy of the monitor
  event source_rise;
  event source_fall;

  always @(posedge clk_a)
    if (source == 0)
      ->source_rise;

  always @(posedge clk_b)
    if (source == 1)
      ->source_rise;

  always @(negedge clk_a)
    if (source == 0)
      ->source_fall;

  always @(negedge clk_b)
    if (source == 1)
      ->source_fall;

  always @(source_rise) begin
    port_edge();
    ->source_tick;
  end

  always @(source_fall) begin
    drive_samples();
    drive_ready();
  end

  task automatic wait_edges(int count);
    repeat (count) @(source_tick);
  endtask

  task automatic wait_taken(longint count);
    longint target;
    target = v_now() + count;
    while (v_now() < target)
      @(source_tick);
  endtask

  // CORE RESET BOOKKEEPING
  typedef struct {
    int id;
    bit enable;
    bit abort;
    int ratio;
    int int_len;
    int delay_narrow;
    int delay_wide_x;
    int delay_wide_y;
    longint v_commit;
    longint d0_min;
    longint d0_max;
  } set_t;

  typedef struct {
    int flag;
    longint v;
  } event_t;

  // sets[0] is the set of the last frame, later entries are accepted commits
  // that may have been taken since, oldest first
  set_t sets[$];
  event_t events[$];
  int next_set_id = 1;
  int frames_in_epoch = 0;
  int last_seq = -1;
  longint last_d0 = 0;
  longint first_v_current = 0;
  bit reset_since_header = 0;
  bit overrun_allowed = 0;
  int discarded_total = 0;
  int frames_by_set[int];
  longint first_d0_by_set[int];

  always @(negedge rst_core_n) begin
    core_reset_seen = 1;
    model.record_clear();
    base_low = 0;
    base_high = 0;
    edges_after_reset = 0;
    sets.delete();
    events.delete();
    frames_in_epoch = 0;
    last_seq = -1;
    first_v_current = 0;
    reset_since_header = 1;
    hold_pending = 0;
  end

  // FRAME MONITOR
  bit [63:0] frame_words[$];

  function automatic void receive_word(bit [63:0] word);
    if (lags == 0) begin
      fail("lag word before ID was read");
      return;
    end
    if (word[63]) begin
      if (frame_words.size() > 0) begin
        if (!reset_since_header)
          fail($sformatf("header after %0d words of a frame with no core reset between", frame_words.size()));
        else
          note($sformatf("incomplete frame of %0d words discarded after the core reset", frame_words.size()));
      end
      frame_words.delete();
      reset_since_header = 0;
      frame_words.push_back(word);
    end else begin
      if (frame_words.size() == 0) begin
        fail($sformatf("lag word %h outside a frame", word));
        return;
      end
      frame_words.push_back(word);
    end
    if (frame_words.size() == 1 + 2 * lags) begin
      check_frame();
      frame_words.delete();
    end
  endfunction

  function automatic bit settles(set_t earlier, set_t after);
    return ratio_of(earlier.ratio) != ratio_of(after.ratio) || earlier.delay_narrow != after.delay_narrow
           || earlier.delay_wide_x != after.delay_wide_x || earlier.delay_wide_y != after.delay_wide_y || after.abort;
  endfunction

  function automatic int max_delay(set_t s);
    int m;
    m = s.delay_narrow;
    if (s.delay_wide_x > m)
      m = s.delay_wide_x;
    if (s.delay_wide_y > m)
      m = s.delay_wide_y;
    return m;
  endfunction

  function automatic set_t default_set();
    set_t s;
    s.id = 0;
    s.enable = 0;
    s.abort = 0;
    s.ratio = 0;
    s.int_len = 1;
    s.delay_narrow = 0;
    s.delay_wide_x = 0;
    s.delay_wide_y = 0;
    s.v_commit = 0;
    s.d0_min = 0;
    s.d0_max = -1;
    return s;
  endfunction

  // Hooks for the tests that look at frame contents
  int peak_x[$];
  int peak_y[$];
  int peak_ratio[$];
  int workload_seq[$];
  longint workload_d0[$];
  int workload_len[$];
  int overrun_seq[$];
  longint overrun_d0[$];
  int overrun_gap[$];

  function automatic longint lag_value(bit [63:0] word);
    return longint'(signed'(word[39:0]));
  endfunction

  function automatic void check_frame();
    bit [63:0] header;
    bit [63:0] expected[];
    int seq;
    longint d0;
    int flags;
    int match_count;
    int match_index;
    int match_base;
    bit match_ok;
    longint match_first_v;
    int consumed_drops;
    bit consumed_source;
    longint source_v;
    longint drop_v;
    int gap;
    int expected_flags;
    bit new_set;
    set_t s;
    set_t previous_set;
    longint bound;
    longint first_v;
    bit ok;
    bit equal;
    int length;

    header = frame_words[0];
    seq = header[47:32];
    d0 = header[31:0];
    flags = header[53:48];
    if (header[62:56] != lags[6:0])
      fail($sformatf("header LAGS field %0d, ID says %0d", header[62:56], lags));

    // Events before the start of this integration belong to it
    consumed_drops = 0;
    consumed_source = 0;
    source_v = 0;
    drop_v = 0;
    for (int e = 0; e < events.size(); e++) begin
      if (events[e].v <= 256 * d0) begin
        if (events[e].flag == FLAG_DROPPED) begin
          consumed_drops++;
          drop_v = events[e].v;
        end else begin
          consumed_source = 1;
          source_v = events[e].v;
        end
        events.delete(e);
        e--;
      end
    end

    // Find the set and the alignment under which the frame is exact
    match_count = 0;
    match_index = -1;
    match_base = 0;
    match_ok = 0;
    match_first_v = 0;
    for (int b = base_low; b <= base_high; b++) begin
      for (int i = 0; i < sets.size(); i++) begin
        s = sets[i];
        if (!s.enable || header_ratio(s.ratio) != header[55:54])
          continue;
        previous_set = (i > 0) ? sets[i - 1] : default_set();
        first_v = first_v_current;
        if ((i > 0 || frames_in_epoch == 0) && settles(previous_set, s) && s.v_commit > first_v)
          first_v = s.v_commit;
        if (consumed_source && source_v > first_v)
          first_v = source_v;
        void'(model.frame(b, first_v, lags, d0, 0, 0, s.ratio, s.delay_narrow, s.delay_wide_x, s.delay_wide_y,
                    s.int_len, 2, expected));
        if (expected[1] != frame_words[1] || expected[2] != frame_words[2] || expected[1 + lags] != frame_words[1 + lags])
          continue;
        ok = model.frame(b, first_v, lags, d0, 0, 0, s.ratio, s.delay_narrow, s.delay_wide_x, s.delay_wide_y,
                   s.int_len, lags, expected);
        equal = 1;
        for (int w = 1; w < 1 + 2 * lags; w++)
          if (expected[w] != frame_words[w])
            equal = 0;
        if (!equal)
          continue;
        if (match_count == 0 || i != match_index) begin
          match_count++;
          match_index = i;
          match_base = b;
          match_ok = ok;
          match_first_v = first_v;
        end
      end
    end

    if (match_count == 0) begin
      report_mismatch(seq, d0);
      return;
    end
    if (match_count > 1)
      fail($sformatf("frame seq %0d d0 %0d matches more than one set", seq, d0));
    if (!match_ok)
      fail($sformatf("frame seq %0d d0 %0d holds products of samples from before cycle %0d (settle window)",
                     seq, d0, match_first_v));
    if (base_low != base_high) begin
      note($sformatf("first taken sample after the core reset was valid cycle %0d after the release", match_base));
      base_low = match_base;
      base_high = match_base;
    end

    s = sets[match_index];
    new_set = (match_index > 0) || (frames_in_epoch == 0);
    previous_set = (match_index > 0) ? sets[match_index - 1] : default_set();
    length = s.int_len == 0 ? 1 : s.int_len;

    // Sequence numbers: dropped integrations leave a gap, as do discarded ones
    gap = int'(16'(seq - (last_seq + 1) - consumed_drops));
    if (gap > 32767)
      gap -= 65536;
    if (gap < 0 || gap > 4096)
      fail($sformatf("sequence %0d after %0d with %0d drops", seq, last_seq, consumed_drops));
    else if (gap > 0) begin
      if (!overrun_allowed)
        fail($sformatf("sequence gap of %0d before seq %0d with no overrun or drop", gap, seq));
      discarded_total += gap;
    end

    // A flag belongs to the first frame whose integration started after its event
    expected_flags = 0;
    if (frames_in_epoch == 0)
      expected_flags |= FLAG_RESET;
    // Every core reset is followed by a taken set, so the first frame carries COMMIT too
    if (new_set)
      expected_flags |= FLAG_COMMIT;
    if (consumed_source)
      expected_flags |= FLAG_SOURCE;
    if (new_set && s.abort)
      expected_flags |= FLAG_ABORT;
    if (gap > 0)
      expected_flags |= FLAG_OVERRUN;
    if (consumed_drops > 0)
      expected_flags |= FLAG_DROPPED;
    if (flags != expected_flags)
      fail($sformatf("frame seq %0d d0 %0d flags %06b, expected %06b", seq, d0, flags, expected_flags));

    // Start of the integration
    if (!new_set && consumed_drops == 0 && !consumed_source) begin
      if (d0 != last_d0 + longint'(length) * (seq - last_seq))
        fail($sformatf("frame seq %0d d0 %0d, expected %0d back to back", seq, d0,
                       last_d0 + longint'(length) * (seq - last_seq)));
    end else begin
      bound = 0;
      if (frames_in_epoch == 0)
        bound = max_delay(s) + 48;
      if (new_set) begin
        if (settles(previous_set, s) && s.v_commit + max_delay(s) + 48 > bound)
          bound = s.v_commit + max_delay(s) + 48;
        if (s.v_commit > bound)
          bound = s.v_commit;
      end
      if (consumed_source && source_v + max_delay(s) + 48 > bound)
        bound = source_v + max_delay(s) + 48;
      if (consumed_drops > 0 && drop_v > bound)
        bound = drop_v;
      if (256 * d0 < bound)
        fail($sformatf("frame seq %0d starts at cycle %0d, before the settle bound %0d", seq, 256 * d0, bound));
      if (new_set && d0 < s.d0_min)
        fail($sformatf("first frame of set %0d at d0 %0d, earlier than dump %0d", s.id, d0, s.d0_min));
      if (new_set && s.d0_max >= 0 && d0 > s.d0_max)
        fail($sformatf("first frame of set %0d at d0 %0d, later than dump %0d", s.id, d0, s.d0_max));
      if (frames_in_epoch > 0 && d0 <= last_d0)
        fail($sformatf("frame seq %0d d0 %0d not after the previous d0 %0d", seq, d0, last_d0));
    end

    for (int i = 0; i < match_index; i++)
      void'(sets.pop_front());
    first_v_current = match_first_v;
    last_seq = seq;
    last_d0 = d0;
    frames_in_epoch++;
    frames_checked++;
    if (!frames_by_set.exists(s.id)) begin
      frames_by_set[s.id] = 0;
      first_d0_by_set[s.id] = d0;
    end
    frames_by_set[s.id]++;
    note($sformatf("frame seq %0d d0 %0d set %0d flags %06b exact", seq, d0, s.id, flags));

    if (test_name == "ratios") begin
      longint sums_x[];
      longint sums_y[];
      sums_x = new[lags];
      sums_y = new[lags];
      for (int k = 0; k < lags; k++) begin
        sums_x[k] = lag_value(frame_words[1 + k]);
        sums_y[k] = lag_value(frame_words[1 + lags + k]);
      end
      peak_x.push_back(peak_lag(sums_x));
      peak_y.push_back(peak_lag(sums_y));
      peak_ratio.push_back(ratio_of(s.ratio));
    end
    if (test_name == "workload") begin
      workload_seq.push_back(seq);
      workload_d0.push_back(d0);
      workload_len.push_back(length);
    end
    if (test_name == "overrun") begin
      overrun_seq.push_back(seq);
      overrun_d0.push_back(d0);
      overrun_gap.push_back(gap);
    end
  endfunction

  function automatic void report_mismatch(int seq, longint d0);
    bit [63:0] expected[];
    set_t s;
    int shown;
    shown = 0;
    for (int i = sets.size() - 1; i >= 0 && shown < 2; i--) begin
      s = sets[i];
      if (!s.enable)
        continue;
      shown++;
      void'(model.frame(base_low, 0, lags, d0, 0, 0, s.ratio, s.delay_narrow, s.delay_wide_x, s.delay_wide_y,
                  s.int_len, lags, expected));
      if (header_ratio(s.ratio) != frame_words[0][55:54])
        note($sformatf("set %0d: header ratio %0d, set ratio code %0d", s.id, frame_words[0][55:54], s.ratio));
      for (int w = 1; w < 1 + 2 * lags; w++)
        if (expected[w] != frame_words[w]) begin
          note($sformatf("set %0d: first mismatch word %0d (%s lag %0d): got %h expected %h", s.id, w,
                         (w <= lags) ? "X" : "Y", (w - 1) % lags, frame_words[w], expected[w]));
          break;
        end
    end
    fail($sformatf("frame seq %0d d0 %0d header %h matches no set that may be in force (%0d candidates)",
                   seq, d0, frame_words[0], sets.size()));
  endfunction

  // REGISTER MASTER
  bit access_write = 0;
  bit cfg_checks = 0;
  bit request_open = 0;
  int ack_latency = -1;
  realtime time_request = 0;
  realtime time_ack = 0;
  realtime ack_delay = 0;
  int cfg_edges_in_reset = 0;
  int cfg_edges_after_reset = 0;

  // One process runs every access; the tasks below hand it their request
  // through flags that both sides poll on clk_cfg edges
  bit server_write = 0;
  bit [15:0] server_address = 0;
  bit [31:0] server_data = 0;
  bit [31:0] server_read = 0;
  bit server_done = 0;
  bit server_claimed = 0;
  bit server_pending = 0;

  always @(negedge clk_cfg) begin
    int cycles;
    bit in_reset_at_start;
    bit near_reset;
    if (server_pending) begin
      server_done = 0;
      server_read = 0;
      in_reset_at_start = !rst_cfg_n;
      // The synchronizer may still hold the port for a few cycles after the release
      near_reset = in_reset_at_start || cfg_edges_after_reset < 4;
      reg_we = server_write;
      reg_addr = server_address;
      reg_wdata = server_data;
      access_write = server_write;
      reg_req = 1;
      request_open = 1;
      time_request = $realtime;
      cycles = 0;
      forever begin
        @(posedge clk_cfg or negedge rst_cfg_n);
        if (!rst_cfg_n && !in_reset_at_start)
          break;
        if (!rst_cfg_n)
          continue;
        cycles++;
        if (reg_ack === 1'b1 || cycles > 40)
          break;
      end
      if (!rst_cfg_n && !in_reset_at_start) begin
        // The host gives up an access when it resets the register port
        reg_req = 0;
      end else if (cycles > 40) begin
        fail($sformatf("no acknowledge for address %h", server_address));
        reg_req = 0;
      end else begin
        server_read = reg_rdata;
        if (!near_reset) begin
          // reg_ack rises two cycles after reg_req is first seen; it is seen here one edge later
          if (cycles != 4 && ack_latency < 0)
            note($sformatf("register acknowledge seen %0d edges after the request", cycles));
          if (ack_latency >= 0 && cycles != ack_latency)
            fail($sformatf("register acknowledge latency %0d edges, earlier %0d", cycles, ack_latency));
          ack_latency = cycles;
          ack_delay = time_ack - time_request;
        end
        @(negedge clk_cfg);
        reg_req = 0;
        reg_addr = rand64();
        reg_wdata = rand64();
        cycles = 0;
        forever begin
          @(posedge clk_cfg or negedge rst_cfg_n);
          if (!rst_cfg_n)
            break;
          cycles++;
          if (reg_ack === 1'b0)
            break;
          if (cycles > 40) begin
            fail($sformatf("acknowledge for address %h does not fall", server_address));
            break;
          end
        end
        server_done = rst_cfg_n;
      end
      request_open = 0;
      server_pending = 0;
    end
  end

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done);
    while (server_claimed)
      @(posedge clk_cfg);
    server_claimed = 1;
    server_write = write;
    server_address = address;
    server_data = data;
    server_pending = 1;
    while (server_pending)
      @(posedge clk_cfg);
    read_data = server_read;
    done = server_done;
    server_claimed = 0;
  endtask

  always @(posedge reg_ack)
    time_ack = $realtime;

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    reg_access(1, address, data, unused, done);
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    bit done;
    reg_access(0, address, 0, data, done);
  endtask

  task automatic expect_reg(bit [15:0] address, bit [31:0] mask, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // reg_rdata is 0 outside a read acknowledge, reg_ack 0 in reset
  bit ack_previous = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_in_reset++;
      cfg_edges_after_reset = 0;
    end else begin
      cfg_edges_in_reset = 0;
      cfg_edges_after_reset++;
    end
    if (cfg_checks) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      // The synchronized reset clears reg_ack at the first edge after assertion
      if (cfg_edges_in_reset >= 2 && reg_ack !== 1'b0)
        fail("reg_ack high during the register reset");
      if ((reg_ack !== 1'b1 || access_write) && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h outside a read acknowledge", reg_rdata));
      if (reg_ack === 1'b1 && !ack_previous && !request_open && rst_cfg_n && cfg_edges_after_reset > 1)
        fail("reg_ack rose with no request");
    end
    ack_previous = (reg_ack === 1'b1);
  end

  // CONFIGURATION SETS
  function automatic set_t make_set(bit enable, bit abort, int ratio, int int_len, int delay_narrow,
                                    int delay_wide_x, int delay_wide_y);
    set_t s;
    s = default_set();
    s.enable = enable;
    s.abort = abort;
    s.ratio = ratio;
    s.int_len = int_len;
    s.delay_narrow = delay_narrow;
    s.delay_wide_x = delay_wide_x;
    s.delay_wide_y = delay_wide_y;
    return s;
  endfunction

  task automatic write_staged(set_t s);
    reg_write(ADDR_CONTROL, {30'h0, s.abort, s.enable});
    reg_write(ADDR_RATIO, s.ratio);
    reg_write(ADDR_INT_LEN, s.int_len);
    reg_write(ADDR_DELAY_NARROW, s.delay_narrow);
    reg_write(ADDR_DELAY_WIDE_X, s.delay_wide_x);
    reg_write(ADDR_DELAY_WIDE_Y, s.delay_wide_y);
  endtask

  // Write COMMIT for a staged set the slice accepts; the set joins the candidates
  task automatic commit_staged(inout set_t s);
    s.id = next_set_id++;
    s.v_commit = v_now();
    sets.push_back(s);
    reg_write(ADDR_COMMIT, rand64());
  endtask

  task automatic commit_set(inout set_t s);
    write_staged(s);
    commit_staged(s);
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  task automatic wait_not_busy(int limit_ns);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS.BUSY still 1 after %0d ns", limit_ns));
        break;
      end
    end
  endtask

  task automatic wait_frames_of(int id, int count, int limit_ns);
    realtime start;
    start = $realtime;
    while (!frames_by_set.exists(id) || frames_by_set[id] < count) begin
      wait_edges(16);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d frames of set %0d did not arrive within %0d ns", count, id, limit_ns));
        break;
      end
    end
  endtask

  // Wait for the status snapshot to catch up: 256 core cycles and the crossing
  task automatic wait_snapshot();
    wait_edges(300);
    repeat (6) @(posedge clk_cfg);
  endtask

  // Next integration boundary of the running set at least margin cycles ahead
  function automatic longint next_boundary(set_t s, longint margin);
    longint boundary;
    longint length;
    length = (s.int_len == 0) ? 1 : s.int_len;
    boundary = 0;
    if (frames_by_set.exists(s.id))
      boundary = 256 * (first_d0_by_set[s.id] + length * frames_by_set[s.id]);
    while (boundary < v_now() + margin)
      boundary += 256 * length;
    return boundary;
  endfunction

  // Wait until the next boundary of the running set is at least margin cycles away
  task automatic place_before_boundary(set_t running, int margin);
    longint boundary;
    boundary = next_boundary(running, 0);
    if (boundary - v_now() < margin)
      while (v_now() < boundary + 1)
        wait_edges(1);
  endtask

  // A set that the core takes at once after a core reset belongs to the new epoch
  function automatic void expect_taken_after_reset(set_t s);
    s.v_commit = 0;
    sets.push_back(s);
  endfunction

  // RESETS
  task automatic pulse_cfg_reset();
    @(negedge clk_cfg);
    rst_cfg_n = 0;
    repeat (8) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
  endtask

  // Start-up: both resets, ID, and the sample driver
  // Resets are asserted 1 ns after time 0 so that both simulators see the edge
  task automatic start_up();
    bit [31:0] id;
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #100;
    cfg_checks = 1;
    rst_cfg_n = 1;
    #20;
    rst_core_n = 1;
    repeat (4) @(posedge clk_cfg);
    reg_read(ADDR_ID, id);
    if (id[31:16] != 16'h4743 || id[15:8] != 8'd1)
      fail($sformatf("ID reads %h", id));
    lags = id[7:0];
    if (lags < 40 || lags > 64 || lags % 8 != 0) begin
      fail($sformatf("ID gives LAGS %0d", lags));
      lags = 64;
    end
    note($sformatf("LAGS %0d", lags));
    valid_mode = 1;
  endtask

  task automatic check_staged_defaults(string what);
    expect_reg(ADDR_CONTROL, 32'hFFFF_FFFF, 0, what);
    expect_reg(ADDR_RATIO, 32'hFFFF_FFFF, 0, what);
    expect_reg(ADDR_INT_LEN, 32'hFFFF_FFFF, 1, what);
    expect_reg(ADDR_DELAY_NARROW, 32'hFFFF_FFFF, 0, what);
    expect_reg(ADDR_DELAY_WIDE_X, 32'hFFFF_FFFF, 0, what);
    expect_reg(ADDR_DELAY_WIDE_Y, 32'hFFFF_FFFF, 0, what);
  endtask

  function automatic bit [31:0] expected_id();
    return {16'h4743, 8'd1, 8'(lags)};
  endfunction

  // Core reset at minimum length with samples in every cycle and a register read
  // in the first cycle after the release
  task automatic core_reset_with_access(bit [15:0] address, bit [31:0] value);
    int saved_valid;
    saved_valid = valid_mode;
    valid_mode = 1;
    rst_core_n = 0;
    #10;
    fork
      rst_core_n = 1;
      expect_reg(address, 32'hFFFF_FFFF, value, "read across the core reset release");
    join
    wait_edges(ALIGN_WINDOW + 2);
    valid_mode = saved_valid;
  endtask

  // SOURCE SWITCH
  task automatic switch_source(bit to_b);
    int saved_valid;
    saved_valid = valid_mode;
    valid_mode = 0;
    wait_edges(4);
    switch_window = 1;
    mode_sel = to_b;
    events.push_back(event_t'{FLAG_SOURCE, v_now()});
    wait_edges(8);
    source = to_b;
    #250;
    switch_window = 0;
    valid_mode = saved_valid;
  endtask

  // TEST MODE
  // A register access timed to clk_scan, which clocks the register port while mode_test is 1
  task automatic scan_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                             output bit [31:0] read_data);
    int cycles;
    read_data = 0;
    @(negedge clk_scan);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
    cycles = 0;
    forever begin
      @(posedge clk_scan);
      cycles++;
      if (reg_ack === 1'b1 || cycles > 40)
        break;
      if (reg_rdata !== 32'h0)
        fail($sformatf("test mode: reg_rdata %h before the acknowledge", reg_rdata));
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("test mode: no acknowledge for address %h", address));
      reg_req = 0;
      return;
    end
    read_data = reg_rdata;
    if (write && reg_rdata !== 32'h0)
      fail($sformatf("test mode: reg_rdata %h in a write acknowledge", reg_rdata));
    if (ack_latency >= 0 && cycles != ack_latency)
      fail($sformatf("test mode: acknowledge latency %0d edges, %0d in functional mode", cycles, ack_latency));

    @(negedge clk_scan);
    reg_req = 0;
    reg_addr = rand64();
    reg_wdata = rand64();
    cycles = 0;
    forever begin
      @(posedge clk_scan);
      cycles++;
      if (reg_ack === 1'b0 || cycles > 40)
        break;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("test mode: acknowledge for address %h does not fall", address));
    else if (reg_rdata !== 32'h0)
      fail($sformatf("test mode: reg_rdata %h after the acknowledge", reg_rdata));
  endtask

  // ID and the staged set in test mode, first with clk_cfg held high and then with
  // clk_cfg running at 7.3 ns against clk_scan's 10 ns. The slice returns to
  // functional mode through both resets.
  task automatic test_mode_registers(input bit [15:0] staged[6], input bit [31:0] masks[6]);
    bit [31:0] values[6];
    bit [31:0] data;
    string what;

    // Functional clocks stopped, clk_a and clk_b low and clk_cfg high
    valid_mode = 0;
    wait_edges(4);
    cfg_checks = 0;
    @(posedge clk_cfg);
    clk_cfg_run = 0;
    clk_a_hold = 0;
    clk_a_run = 0;
    clk_b_run = 0;
    #5;

    // Test mode, then both resets on clk_scan
    @(negedge clk_scan);
    mode_test = 1;
    @(negedge clk_scan);
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (9) @(posedge clk_scan);
    @(negedge clk_scan);
    rst_cfg_n = 1;
    rst_core_n = 1;
    repeat (4) @(posedge clk_scan);

    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0)
        what = "test mode with clk_cfg high";
      else begin
        what = "test mode with clk_cfg running";
        cfg_half_period = 3.65;
        clk_cfg_run = 1;
      end
      note(what);
      scan_access(0, ADDR_ID, 0, data);
      if (data != expected_id())
        fail($sformatf("%s: ID reads %h, expected %h", what, data, expected_id()));
      foreach (staged[i]) begin
        values[i] = rand64();
        scan_access(1, staged[i], values[i], data);
      end
      foreach (staged[i]) begin
        scan_access(0, staged[i], 0, data);
        if (data != (values[i] & masks[i]))
          fail($sformatf("%s: register %h reads %h, written %h", what, staged[i], data, values[i]));
      end
    end

    // Functional mode again, with both resets held while the clocks restart
    rst_core_n = 0;
    rst_cfg_n = 0;
    @(negedge clk_cfg);
    clk_cfg_run = 0;
    @(negedge clk_scan);
    mode_test = 0;
    cfg_half_period = 5.0;
    cfg_checks = 1;
    clk_a_run = 1;
    clk_b_run = 1;
    clk_cfg_run = 1;
    repeat (9) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    #20;
    rst_core_n = 1;
    repeat (4) @(posedge clk_cfg);
    valid_mode = 1;
  endtask

  // TESTS
  task automatic test_workload();
    set_t s;
    int run_start;
    int best_start;
    int best_count;
    longint products;
    longint cycles;
    valid_mode = 1;
    ready_mode = 1;
    ready_percent = 70;
    s = make_set(1, 0, 1 + rand_range(0, 1), 3, rand_range(0, 60), rand_range(60, 160), rand_range(160, 250));
    commit_set(s);
    wait_frames_of(s.id, 4, 8000);
    min_frames = 4;

    // Products per cycle over the longest run of consecutive sequence numbers
    best_start = 0;
    best_count = 0;
    run_start = 0;
    for (int i = 0; i < workload_seq.size(); i++) begin
      if (i > 0 && workload_seq[i] != workload_seq[i - 1] + 1)
        run_start = i;
      if (i - run_start + 1 > best_count) begin
        best_count = i - run_start + 1;
        best_start = run_start;
      end
    end
    products = 0;
    for (int i = best_start; i < best_start + best_count; i++)
      products += 2 * lags * 4 * 256 * workload_len[i];
    cycles = 256 * (workload_d0[best_start + best_count - 1] + workload_len[best_start + best_count - 1]
                    - workload_d0[best_start]);
    $display("FIGURE lags %0d", lags);
    if (best_count < 2 || cycles <= 0) begin
      fail("workload: too few consecutive integrations for the products figure");
      $display("FIGURE products_per_cycle 0");
    end else
      $display("FIGURE products_per_cycle %0d", products / cycles);
  endtask

  task automatic test_ratios();
    set_t s;
    int codes[3];
    codes = '{0, 1, 3};
    valid_mode = 1;
    ready_mode = 0;
    common_source = 1;
    foreach (codes[c]) begin
      source_ratio = ratio_of(codes[c]);
      s = make_set(1, 0, codes[c], 1, 5, 5, 5);
      commit_set(s);
      wait_frames_of(s.id, 2, 4000);
    end
    min_frames = 6;
    if (peak_x.size() == 0)
      fail("ratios: no frames");
    foreach (peak_x[i]) begin
      note($sformatf("ratio %0d peak lag X %0d Y %0d", peak_ratio[i], peak_x[i], peak_y[i]));
      // Equal delays and a common source peak at lag 0 for every ratio
      if (peak_x[i] != 0 || peak_y[i] != 0)
        fail($sformatf("ratio %0d: peak at lag X %0d Y %0d, expected 0", peak_ratio[i], peak_x[i], peak_y[i]));
    end
  endtask

  task automatic test_delays();
    set_t s;
    valid_mode = 2;
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 80;
    s = make_set(1, 0, 0, 1, 0, 511, 0);
    commit_set(s);
    wait_frames_of(s.id, 2, 6000);
    s = make_set(1, 0, 1, 1, 511, 0, 511);
    commit_set(s);
    wait_frames_of(s.id, 2, 6000);
    s = make_set(1, 0, 1, 2, 511, 511, 0);
    commit_set(s);
    wait_frames_of(s.id, 2, 6000);
    s = make_set(1, 0, 2, 1, 511, 511, 511);
    commit_set(s);
    wait_frames_of(s.id, 2, 6000);
    min_frames = 8;
  endtask

  task automatic test_core_reset();
    set_t s;
    set_t pending;
    valid_mode = 2;
    gap_percent = 5;
    ready_mode = 1;
    ready_percent = 80;
    s = make_set(1, 0, 0, 1, 30, 10, 60);
    commit_set(s);
    wait_frames_of(s.id, 2, 4000);

    // Reset in mid-frame, then commit the staged set again
    while (frame_words.size() < 5 || frame_words.size() > 100)
      wait_edges(1);
    core_reset_with_access(ADDR_INT_LEN, 1);
    wait_edges(100);
    if (frames_in_epoch != 0)
      fail("core_reset: frame with the reset set in force");
    commit_staged(s);
    wait_frames_of(s.id, 2, 4000);

    // Reset while a commit waits for the integration boundary: taken at once
    wait_edges(60);
    pending = make_set(1, 0, 1, 2, 0, 100, 3);
    write_staged(pending);
    place_before_boundary(s, 150);
    commit_staged(pending);
    wait_edges(30);
    core_reset_with_access(ADDR_RATIO, 1);
    expect_taken_after_reset(pending);
    wait_frames_of(pending.id, 2, 6000);

    // Reset in mid-traffic at a random point, then recommit
    wait_edges(rand_range(10, 400));
    core_reset_with_access(ADDR_DELAY_WIDE_X, 100);
    commit_staged(pending);
    wait_frames_of(pending.id, 1, 6000);
    min_frames = 7;
  endtask

  task automatic test_commits();
    set_t s0;
    set_t s1;
    set_t s2;
    set_t s3;
    set_t current;
    set_t next;
    bit [31:0] status;
    longint boundary;
    realtime target;
    realtime predicted;
    int offset;
    int measured;
    int offsets[12];
    realtime start;
    real cfg_period;
    real access_ns;
    real lead_ns;
    longint lead;
    valid_mode = 1;
    ready_mode = 0;

    // Second COMMIT while BUSY is refused, the first is still taken. The first set's
    // four-dump integrations are longer than the lead below at every clk_a period
    // from 0.55 ns up, so no boundary of it falls between the earlier COMMIT and the
    // boundary where the core takes it.
    s0 = make_set(1, 0, 0, 4, 3, 9, 1);
    commit_set(s0);
    wait_frames_of(s0.id, 1, 4000);
    s1 = make_set(1, 0, 0, 1, 3, 9, 1);
    cfg_period = 2.0 * cfg_half_period;
    start = $realtime;
    write_staged(s1);
    // Six writes back to back take six accesses of whole clk_cfg cycles, give or take
    // the half cycle to the first request
    access_ns = cfg_period * $floor(($realtime - start) / (6.0 * cfg_period) + 0.5);
    // Lead of the earlier COMMIT write before the boundary where the core takes it
    // (B), from the access time A, the clk_a period T and the clk_cfg period P, counted
    // from the write's request. The later COMMIT write starts seven accesses after the
    // earlier one: STATUS, INT_LEN, the refused COMMIT, STATUS, INT_LEN and one STATUS
    // poll come between.
    // - The later request is written at its acknowledge, 2.5 P into its access, and
    //   seen by the core two cycles later, no later than the end of the one-dump
    //   integration, B + 256 T: lead >= 7 A + 2.5 P - 254 T.
    // - The poll, six accesses on, takes STATUS at its acknowledge and must read BUSY 0.
    //   BUSY falls when the acknowledge has gone round: the take 16 cycles after B,
    //   then two crossings to clk_cfg and one to the core, about 4 P + 2 T:
    //   lead <= 6 A - 1.5 P - 18 T.
    // The lead is the middle of the two, 6.5 A + 0.5 P - 136 T, plus half a clk_cfg
    // cycle for the wait from the call to the request.
    lead_ns = 6.5 * access_ns + cfg_period - 136.0 * period_a;
    lead = longint'($ceil(lead_ns / period_a));
    boundary = next_boundary(s0, lead + 1);
    while (v_now() < boundary - lead)
      wait_edges(1);
    commit_staged(s1);
    read_status(status);
    if (!status[0])
      fail("commits: BUSY 0 while the commit waits for the boundary");
    s2 = make_set(1, 0, 0, 3, 3, 9, 1);
    reg_write(ADDR_INT_LEN, s2.int_len);
    reg_write(ADDR_COMMIT, 0);
    read_status(status);
    if (!status[1])
      fail("commits: COMMIT_ERROR not set by a COMMIT while BUSY");
    expect_reg(ADDR_INT_LEN, 32'hFFFF_FFFF, 3, "staged write during a commit");

    // Then one after BUSY falls: taken at the next boundary
    wait_not_busy(3000);
    s3 = s2;
    commit_staged(s3);
    wait_frames_of(s3.id, 1, 4000);
    if (!frames_by_set.exists(s1.id) || frames_by_set[s1.id] != 1)
      fail("commits: the set taken first did not run exactly one integration");
    else if (first_d0_by_set[s3.id] != first_d0_by_set[s1.id] + 1)
      fail("commits: the second commit was not taken at the next boundary");

    // COMMIT_ERROR is write 1 to clear
    reg_write(ADDR_STATUS, 0);
    read_status(status);
    if (!status[1])
      fail("commits: COMMIT_ERROR cleared by writing 0");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    read_status(status);
    if (!status[1])
      fail("commits: COMMIT_ERROR cleared by writing 1 to other bits");
    reg_write(ADDR_STATUS, 2);
    read_status(status);
    if (status[1])
      fail("commits: COMMIT_ERROR not cleared by writing 1");

    // COMMIT at each core cycle offset around a boundary. The last sample of the
    // integration is held back so that it lands a chosen number of cycles from
    // the cycle in which the write takes effect.
    current = s3;
    offsets = '{-12, -10, -9, -8, -7, -6, -5, -4, -3, -2, 0, 4};
    foreach (offsets[n]) begin
      offset = offsets[n];
      boundary = next_boundary(current, 80);
      valid_stop_at = base_high + boundary - 1;
      while (model.record_size() < valid_stop_at)
        wait_edges(1);
      next = make_set(1, 0, 0, (current.int_len == 1) ? 2 : 1, 3, 9, 1);
      write_staged(next);
      next.d0_min = boundary / 256;
      next.d0_max = boundary / 256 + current.int_len;
      watch_size = base_high + boundary;
      fork
        commit_staged(next);
        begin
          @(negedge clk_cfg);
          predicted = $realtime + ack_delay;
          target = predicted + offset * period_a - period_a;
          if (target > $realtime)
            #(target - $realtime);
          valid_stop_at = -1;
        end
      join
      while (model.record_size() < base_high + boundary)
        wait_edges(1);
      measured = int'((watch_time - time_ack) / period_a);
      // A boundary 4 or more cycles after the write leaves the synchronizer time to see the request
      if (measured >= 4)
        foreach (sets[i])
          if (sets[i].id == next.id)
            sets[i].d0_max = boundary / 256;
      wait_frames_of(next.id, 1, 6000);
      note($sformatf("commit with the boundary %0d cycles after the write taken at dump %0d (boundary %0d)",
                     measured, first_d0_by_set[next.id], boundary / 256));
      current = next;
    end
    min_frames = 16;
  endtask

  bit commit_done = 1;

  // Resets in the phases of the commit handshake. outcome 0: the reset set
  // (nothing runs), 1: the new set runs, 2: the old set runs on.
  task automatic reset_case(string phase, int kind, inout set_t running, inout set_t next, input int outcome);
    bit [31:0] status;
    string what;
    commit_done = 1;
    what = $sformatf("resets %s %s", phase, (kind == 0) ? "core" : (kind == 1) ? "cfg" : "both");
    note(what);

    // Every case starts after both resets, with the running set in force for the
    // request and idle phases and an idle core for the others
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (9) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    rst_core_n = 1;
    repeat (4) @(posedge clk_cfg);
    if (phase == "request" || phase == "idle") begin
      commit_set(running);
      wait_frames_of(running.id, 1, 5000);
    end
    wait_edges(rand_range(0, 100));

    write_staged(next);
    if (phase == "request") begin
      // Integration open, the commit waits for its boundary
      place_before_boundary(running, 200);
      commit_staged(next);
      #20;
    end else if (phase == "acknowledge") begin
      // Idle core takes the commit at once, and clk_cfg is held so the request stays high
      commit_done = 0;
      fork
        begin
          commit_staged(next);
          commit_done = 1;
        end
      join_none
      @(posedge reg_ack);
      clk_cfg_run = 0;
      #30;
    end else if (phase == "fallen") begin
      // clk_core is held after the take so the acknowledge stays high
      fork
        commit_staged(next);
        begin
          @(posedge reg_ack);
          #8;
          clk_a_hold = 0;
          clk_a_run = 0;
        end
      join
      #60;
    end else
      wait_edges(rand_range(20, 300));

    if (kind == 0) begin
      rst_core_n = 0;
      clk_a_run = 1;
      #10;
      rst_core_n = 1;
      if (!request_open)
        expect_reg(ADDR_INT_LEN, 32'hFFFF, next.int_len, what);
      clk_cfg_run = 1;
    end else if (kind == 1) begin
      if (clk_cfg_run)
        @(negedge clk_cfg);
      rst_cfg_n = 0;
      clk_cfg_run = 1;
      repeat (6) @(posedge clk_cfg);
      cfg_reset_finish();
      clk_a_run = 1;
    end else begin
      rst_core_n = 0;
      rst_cfg_n = 0;
      clk_cfg_run = 1;
      clk_a_run = 1;
      #10;
      rst_core_n = 1;
      repeat (6) @(posedge clk_cfg);
      cfg_reset_finish();
    end
    while (!commit_done)
      @(posedge clk_cfg);

    // The commit in flight is gone from the candidates unless the outcome takes it
    if (kind != 0 && outcome != 1)
      while (sets.size() > 0 && sets[sets.size() - 1].id == next.id)
        void'(sets.pop_back());
    if (kind != 1 || outcome == 0)
      sets.delete();
    if (outcome == 1 && kind != 1)
      expect_taken_after_reset(next);
    wait_not_busy(2000);
    read_status(status);
    if (status[1])
      fail({what, ": COMMIT_ERROR set"});
    if (kind != 0)
      check_staged_defaults(what);

    if (outcome == 0) begin
      wait_snapshot();
      wait_edges(400);
      read_status(status);
      if (status[4])
        fail({what, ": ACTIVE with the reset set"});
    end else if (outcome == 1)
      wait_frames_of(next.id, 1, 5000);
    else
      wait_frames_of(running.id, frames_by_set[running.id] + 1, 5000);
  endtask

  // Release of rst_cfg_n with a read of INT_LEN held across it
  task automatic cfg_reset_finish();
    bit [31:0] data;
    bit done;
    fork
      begin
        repeat (2) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1;
      end
      reg_access(0, ADDR_INT_LEN, 0, data, done);
    join
    if (!done || data != 32'h1)
      fail($sformatf("read held across the register reset release: done %0d INT_LEN %h", done, data));
  endtask

  task automatic test_resets();
    set_t s[24];
    string phases[4];
    int outcomes[4][3];
    int c;
    set_t running;
    set_t next;
    valid_mode = 2;
    gap_percent = 10;
    ready_mode = 1;
    ready_percent = 85;
    for (int i = 0; i < 24; i++)
      s[i] = make_set(1, 0, i % 3, 1 + i % 2, rand_range(0, 40), rand_range(0, 40), rand_range(0, 40));

    // Outcome by phase and by reset (core, cfg, both)
    phases = '{"request", "acknowledge", "fallen", "idle"};
    outcomes = '{'{1, 2, 0}, '{1, 1, 0}, '{0, 1, 0}, '{0, 2, 0}};
    c = 0;
    foreach (phases[p])
      for (int kind = 0; kind < 3; kind++) begin
        // Local copies: an array element passed by reference here reached the task as zeros
        running = s[2 * c];
        next = s[2 * c + 1];
        reset_case(phases[p], kind, running, next, outcomes[p][kind]);
        c++;
      end
    min_frames = 12;
  endtask

  task automatic test_overrun();
    set_t s;
    bit [31:0] count;
    int first;
    int waiting;
    longint waited;
    longint release_v[4];
    realtime start;
    valid_mode = 1;
    ready_mode = 0;
    s = make_set(1, 0, 0, 1, 5, 5, 5);
    commit_set(s);
    wait_frames_of(s.id, 2, 4000);
    overrun_allowed = 1;

    // Four stalls of four dumps. The first holds the frame in flight and each later one
    // holds the frame that waited through the stall before it. An integration that ends
    // during a stall can only wait in the buffer that the held frame leaves free, so the
    // waiting buffer alternates from stall to stall.
    first = -1;
    foreach (release_v[k]) begin
      start = $realtime;
      while ((frame_words.size() < 10 || (first >= 0 && overrun_seq.size() < first + k))
             && $realtime - start < 2000)
        wait_edges(1);
      if (frame_words.size() < 10 || (first >= 0 && overrun_seq.size() != first + k)) begin
        fail($sformatf("overrun: the frame to hold in stall %0d was not in flight", k));
        return;
      end
      if (first < 0)
        first = overrun_seq.size();
      ready_mode = 2;
      wait_edges(4 * 256);
      ready_mode = 0;
      release_v[k] = v_now();
    end

    // Each waiting frame ended more than a dump before its release, with integrations
    // discarded behind it
    start = $realtime;
    while (overrun_seq.size() < first + 6 && $realtime - start < 3000)
      wait_edges(16);
    if (overrun_seq.size() < first + 6) begin
      fail("overrun: the frames after the last stall did not arrive");
      return;
    end
    foreach (release_v[k]) begin
      waiting = first + k + 1;
      waited = release_v[k] - 256 * (overrun_d0[waiting] + 1);
      note($sformatf("stall %0d: seq %0d held, seq %0d waited %0d cycles, %0d discarded behind it", k,
                     overrun_seq[waiting - 1], overrun_seq[waiting], waited, overrun_gap[waiting + 1]));
      if (waited <= 256)
        fail($sformatf("overrun: seq %0d waited only %0d cycles in stall %0d", overrun_seq[waiting], waited, k));
      if (overrun_gap[waiting + 1] == 0)
        fail($sformatf("overrun: no integration discarded while seq %0d waited", overrun_seq[waiting]));
    end

    wait_snapshot();
    reg_read(ADDR_OVERRUN, count);
    if (count != discarded_total)
      fail($sformatf("overrun: OVERRUN reads %0d, %0d integrations missing", count, discarded_total));
    note($sformatf("%0d integrations discarded", discarded_total));
    min_frames = 8;
  endtask

  task automatic test_stalls();
    set_t s;
    valid_mode = 2;
    gap_percent = 20;
    ready_mode = 3;
    s = make_set(1, 0, rand_range(0, 2), 2, rand_range(0, 100), rand_range(0, 100), rand_range(0, 100));
    commit_set(s);
    wait_frames_of(s.id, 6, 12000);
    min_frames = 6;
  endtask

  task automatic test_wrap();
    set_t s;
    valid_mode = 2;
    gap_percent = 3;
    ready_mode = 0;
    s = make_set(1, 0, rand_range(0, 2), 1, 511, 511, 511);
    commit_set(s);
    wait_frames_of(s.id, 8, 8000);
    min_frames = 8;
  endtask

  task automatic test_regs();
    bit [15:0] staged[6];
    bit [31:0] masks[6];
    bit [31:0] values[6];
    bit [15:0] unmapped[10];
    bit [31:0] data;
    bit [31:0] status;
    set_t s;
    set_t t;
    set_t off;
    valid_mode = 1;
    ready_mode = 1;
    ready_percent = 90;
    staged = '{ADDR_CONTROL, ADDR_RATIO, ADDR_INT_LEN, ADDR_DELAY_NARROW, ADDR_DELAY_WIDE_X, ADDR_DELAY_WIDE_Y};
    masks = '{32'h3, 32'h3, 32'hFFFF, 32'h1FF, 32'h1FF, 32'h1FF};
    unmapped = '{16'h000C, 16'h000D, 16'h000F, 16'h0010, 16'h0011, 16'h0081, 16'h0101, 16'h1002, 16'h8003, 16'hFFFF};

    test_mode_registers(staged, masks);

    // Reset values
    check_staged_defaults("regs reset values");
    expect_reg(ADDR_COMMIT, 32'hFFFF_FFFF, 0, "COMMIT reads 0");
    expect_reg(ADDR_STATUS, 32'h3, 0, "STATUS after reset");

    // Read-back of the staged set, unused bits 0
    for (int round = 0; round < 4; round++) begin
      foreach (staged[i]) begin
        values[i] = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : rand64();
        reg_write(staged[i], values[i]);
      end
      foreach (staged[i])
        expect_reg(staged[i], 32'hFFFF_FFFF, values[i] & masks[i], "staged read-back");
    end

    // Unmapped addresses read 0 and ignore writes, as read-only registers do
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], rand64());
      expect_reg(unmapped[i], 32'hFFFF_FFFF, 0, "unmapped address");
    end
    reg_write(ADDR_ID, 0);
    reg_write(ADDR_SEQUENCE, 32'hFFFF_FFFF);
    reg_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERRUN, 32'hFFFF_FFFF);
    foreach (staged[i])
      expect_reg(staged[i], 32'hFFFF_FFFF, values[i] & masks[i], "staged set after unmapped writes");
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, expected_id(), "ID after a write");
    expect_reg(ADDR_COMMIT, 32'hFFFF_FFFF, 0, "COMMIT reads 0");

    // SETTLING and ACTIVE while the window runs
    s = make_set(1, 0, 0, 4, 511, 200, 0);
    commit_set(s);
    #350;
    read_status(status);
    if (status[5:3] != 3'b111 || status[2] || status[1])
      fail($sformatf("regs: STATUS %h while settling, expected SNAPSHOT ACTIVE SETTLING", status));
    expect_reg(ADDR_SEQUENCE, 32'hFFFF_FFFF, 0, "SEQUENCE before the first integration");
    wait_frames_of(s.id, 1, 5000);
    read_status(status);
    if (status[5:2] != 4'b1100)
      fail($sformatf("regs: STATUS %h while running, expected SNAPSHOT ACTIVE", status));

    // BUSY, COMMIT_ERROR and its write 1 to clear
    // The commit and the three accesses after it take about 250 core cycles, so the
    // staged set is written first and the commit at least 400 cycles before the
    // running integration ends.
    t = make_set(1, 0, 0, 1, 511, 200, 0);
    write_staged(t);
    place_before_boundary(s, 400);
    commit_staged(t);
    read_status(status);
    if (!status[0])
      fail("regs: BUSY 0 with a commit waiting for the boundary");
    reg_write(ADDR_COMMIT, 0);
    read_status(status);
    if (!status[1] || !status[0])
      fail($sformatf("regs: STATUS %h after a refused commit", status));
    reg_write(ADDR_STATUS, 32'hFFFF_FFFD);
    expect_reg(ADDR_STATUS, 32'h2, 32'h2, "COMMIT_ERROR after writing 0 to it");
    reg_write(ADDR_STATUS, 32'h2);
    expect_reg(ADDR_STATUS, 32'h2, 32'h0, "COMMIT_ERROR after writing 1 to it");
    wait_frames_of(t.id, 1, 5000);

    // SEQUENCE, FRAMES and OVERRUN once the slice is idle
    off = make_set(0, 0, 0, 1, 511, 200, 0);
    commit_set(off);
    wait_not_busy(3000);
    wait_edges(600);
    wait_snapshot();
    expect_reg(ADDR_SEQUENCE, 32'hFFFF_FFFF, last_seq + 1, "SEQUENCE when idle");
    expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, frames_in_epoch, "FRAMES when idle");
    expect_reg(ADDR_OVERRUN, 32'hFFFF_FFFF, 0, "OVERRUN");
    expect_reg(ADDR_STATUS, 32'h3F, 32'h20, "STATUS when idle");

    // Snapshot fields read 0 until a snapshot arrives after a register reset, and
    // none can arrive while clk_core is stopped
    clk_a_hold = 1;
    clk_a_run = 0;
    #20;
    pulse_cfg_reset();
    expect_reg(ADDR_STATUS, 32'h3F, 0, "STATUS after the register reset with clk_core stopped");
    expect_reg(ADDR_SEQUENCE, 32'hFFFF_FFFF, 0, "SEQUENCE before a snapshot");
    expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, 0, "FRAMES before a snapshot");
    clk_a_run = 1;
    wait_snapshot();
    expect_reg(ADDR_STATUS, 32'h20, 32'h20, "SNAPSHOT after the clock restarts");
    expect_reg(ADDR_FRAMES, 32'hFFFF_FFFF, frames_in_epoch, "FRAMES after the register reset");
    check_staged_defaults("after the register reset");
    min_frames = 2;
  endtask

  task automatic test_switch();
    set_t s;
    bit [31:0] status;
    valid_mode = 1;
    ready_mode = 1;
    ready_percent = 80;
    s = make_set(1, 0, 1, 1, 10, 20, 30);
    commit_set(s);
    wait_frames_of(s.id, 2, 4000);

    // clk_a to clk_b and back under traffic; the open integration is dropped
    wait_edges(rand_range(20, 200));
    events.push_back(event_t'{FLAG_DROPPED, v_now()});
    switch_source(1);
    wait_frames_of(s.id, frames_by_set[s.id] + 2, 8000);
    wait_snapshot();
    read_status(status);
    if (!status[2])
      fail("switch: STATUS.SOURCE 0 on clk_b");
    wait_edges(rand_range(20, 200));
    events.push_back(event_t'{FLAG_DROPPED, v_now()});
    switch_source(0);
    wait_frames_of(s.id, frames_by_set[s.id] + 2, 8000);
    wait_snapshot();
    read_status(status);
    if (status[2])
      fail("switch: STATUS.SOURCE 1 on clk_a");

    // Old source stopped high: a core reset starts clk_b, with no SOURCE flag after it
    clk_a_hold = 1;
    clk_a_run = 0;
    #5;
    mode_sel = 1;
    source = 1;
    core_reset_with_access(ADDR_INT_LEN, 1);
    commit_staged(s);
    wait_frames_of(s.id, 2, 8000);
    wait_snapshot();
    read_status(status);
    if (!status[2])
      fail("switch: STATUS.SOURCE 0 after the reset onto clk_b");

    // Back to clk_a under traffic, then stopped low
    clk_a_run = 1;
    #20;
    events.push_back(event_t'{FLAG_DROPPED, v_now()});
    switch_source(0);
    wait_frames_of(s.id, frames_by_set[s.id] + 1, 8000);
    clk_a_hold = 0;
    clk_a_run = 0;
    #5;
    mode_sel = 1;
    source = 1;
    core_reset_with_access(ADDR_INT_LEN, 1);
    commit_staged(s);
    wait_frames_of(s.id, 1, 8000);
    min_frames = 9;
  endtask

  task automatic test_abort();
    set_t s;
    set_t a;
    set_t b;
    longint boundary;
    valid_mode = 1;
    ready_mode = 0;
    s = make_set(1, 0, 1, 4, 3, 7, 11);
    commit_set(s);
    wait_frames_of(s.id, 1, 6000);
    boundary = next_boundary(s, 100);
    while (v_now() < boundary - 500)
      wait_edges(1);

    // Samples stop in mid-integration; the abort is taken without them
    valid_mode = 0;
    wait_edges(20);
    events.push_back(event_t'{FLAG_DROPPED, v_now()});
    a = make_set(1, 1, 1, 1, 3, 7, 11);
    commit_set(a);
    wait_not_busy(500);
    wait_edges(200);
    valid_mode = 2;
    gap_percent = 10;
    wait_frames_of(a.id, 2, 6000);

    // A set without ABORT after it waits for the boundary
    b = make_set(1, 0, 1, 2, 3, 7, 11);
    commit_set(b);
    wait_frames_of(b.id, 1, 6000);
    min_frames = 4;
  endtask

  // WATCHDOG
  initial begin
    #400us;
    fail("watchdog: the test did not finish");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_a));
    random_state ^= {seed, ~seed};
    repeat (4) void'(rand64());
    $timeformat(-9, 3, " ns", 0);
    note($sformatf("seed %0d clk_a period %0.3f ns", seed, period_a));

    start_up();
    case (test_name)
      "workload": test_workload();
      "ratios": test_ratios();
      "delays": test_delays();
      "core_reset": test_core_reset();
      "commits": test_commits();
      "resets": test_resets();
      "overrun": test_overrun();
      "stalls": test_stalls();
      "wrap": test_wrap();
      "regs": test_regs();
      "switch": test_switch();
      "abort": test_abort();
      default: fail({"unknown test ", test_name});
    endcase

    if (frames_checked < min_frames)
      fail($sformatf("%0d frames checked, at least %0d expected", frames_checked, min_frames));
    note($sformatf("%0d frames checked, %0d words taken", frames_checked, words_taken));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  end

endmodule
