`timescale 1ns / 1ps

module switch_tb;

  import corr_model::*;

  localparam int FLAG_SOURCE = 4;
  localparam int FLAG_DROPPED = 32;

  // SET UNDER TEST
  localparam int RATIO_CODE = 1;
  localparam int INT_LEN = 2;

  // Valid cycles that a switch may cost: two quiet intervals of 16, the select
  // synchronizers and the cycles while the enables change hands
  localparam int DROP_MIN = 16;
  localparam int DROP_MAX = 160;
  // Valid cycles after the reset before the first taken one
  localparam int START_MAX = 8;

  // PORT START VALUES
  localparam bit LAG_READY_START = 0;
  localparam bit RESET_N_START = 1;

  `include "slice_ports.svh"

  // CLOCK MUX OUTPUT
`ifdef NETLIST
  `define CLOCK_MUX_OUTPUT dut.\u_clock_mux.u_combine.u_cell .Y
`else
  `define CLOCK_MUX_OUTPUT dut.u_clock_mux.clk_core
`endif

  wire clk_core = `CLOCK_MUX_OUTPUT;

  // RUN STATE
  int errors = 0;
  string first_error = "";
  int lags = 0;
  real pulse_limit_ps = 500.0;
  int model_delay_skew = 0;
  int delay_narrow = 0;
  int delay_wide_x = 0;
  int delay_wide_y = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("[%0t] error: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic bit [63:0] rand64();
    return {$urandom(), $urandom()};
  endfunction

  // CLOCKS
  // clk_b starts at a random phase.
  real phase_b = 0.3;

  initial begin
    phase_b = 0.001 * $urandom_range(50, 1950);
    fork
      drive_clk_b(phase_b);
      begin
        #1.1;
        forever #5.0 clk_scan = ~clk_scan;
      end
      begin
        #2.7;
        forever #5.0 clk_cfg = ~clk_cfg;
      end
    join
  end

  // PULSE MONITOR
  bit measuring = 0;
  bit edge_seen = 0;
  realtime last_edge = 0;
  real min_pulse_ps = 1.0e9;
  real min_high_ps = 1.0e9;
  real min_low_ps = 1.0e9;
  int pulses = 0;
  int short_pulses = 0;

  always @(clk_core) begin
    real width;
    if (measuring) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        fail($sformatf("clk_core is %b", clk_core));
        edge_seen = 0;
      end else begin
        if (edge_seen) begin
          width = ($realtime - last_edge) * 1000.0;
          pulses++;
          if (width < min_pulse_ps)
            min_pulse_ps = width;
          if (clk_core === 1'b0 && width < min_high_ps)
            min_high_ps = width;
          if (clk_core === 1'b1 && width < min_low_ps)
            min_low_ps = width;
          // Real arithmetic leaves a whole-picosecond width a fraction of a
          // picosecond short, so the limit is met within half a picosecond.
          if (width < pulse_limit_ps - 0.5) begin
            short_pulses++;
            if (short_pulses <= 5)
              fail($sformatf("clk_core %s phase of %0.1f ps", clk_core ? "low" : "high", width));
          end
        end
        edge_seen = 1;
        last_edge = $realtime;
      end
    end
  end

  // A forced 100 ps pulse in a low phase of clk_core shows that the monitor sees one.
  real glitch_ns = -1.0;

  initial begin
    if ($value$plusargs("glitch_ns=%f", glitch_ns)) begin
      #(glitch_ns);
      @(negedge clk_core);
      #0.2;
      force `CLOCK_MUX_OUTPUT = 1'b1;
      #0.1;
      release `CLOCK_MUX_OUTPUT;
    end
  end

  // SAMPLE AND LAG PORTS
  // Inputs change and outputs are read at the falling edge of clk_core, half a
  // cycle away from the edge at which the slice registers them. A value driven
  // at a falling edge meets exactly one rising edge, even across a switch.
  slice_model model = new;
  bit traffic = 0;
  int ready_percent = 80;
  int stall_left = 0;
  longint words_taken = 0;

  function automatic void drive_ready();
    if (stall_left > 0) begin
      stall_left--;
      lag_ready = 0;
    end else if ($urandom_range(0, 199) == 0) begin
      stall_left = $urandom_range(10, 40);
      lag_ready = 0;
    end else
      lag_ready = ($urandom_range(0, 99) < ready_percent);
  endfunction

  always @(negedge clk_core) begin
    if (traffic) begin
      smp_valid = 1;
      smp_data = {rand64(), rand64()};
      model.record_push(smp_data);
      drive_ready();
      if (lag_valid !== 1'b0 && lag_valid !== 1'b1)
        fail($sformatf("lag_valid is %b", lag_valid));
      else if (lag_valid && lag_ready) begin
        if ($isunknown(lag_data))
          fail($sformatf("lag_data %h unknown in a transfer", lag_data));
        words_taken++;
        receive_word(lag_data);
      end
    end
  end

  // EPOCHS
  // An epoch runs from the start of traffic or a switch. v counts taken cycles
  // and sits at record index base + v inside its epoch. The base is found from
  // the first frame of the epoch, among the candidates a switch may leave.
  typedef struct {
    int source;
    longint record_at_start;
    longint v_start;
    int base;
    int frames;
    int first_seq;
    int first_flags;
  } epoch_t;

  epoch_t epochs[$];
  longint commit_record = 0;
  int last_seq = -1;
  int frames_checked = 0;

  function automatic void open_epoch(int source);
    epoch_t e;
    e.source = source;
    e.record_at_start = model.record_size();
    e.v_start = 0;
    if (epochs.size() > 0)
      e.v_start = e.record_at_start - epochs[epochs.size() - 1].base;
    e.base = -1;
    e.frames = 0;
    e.first_seq = -1;
    e.first_flags = 0;
    epochs.push_back(e);
  endfunction

  function automatic int max_delay();
    int m;
    m = delay_narrow;
    if (delay_wide_x > m)
      m = delay_wide_x;
    if (delay_wide_y > m)
      m = delay_wide_y;
    return m;
  endfunction

  // FRAME MONITOR
  bit [63:0] frame_words[$];

  function automatic void receive_word(bit [63:0] word);
    if (lags == 0) begin
      fail("lag word before ID was read");
      return;
    end
    if (word[63]) begin
      if (frame_words.size() > 0)
        fail($sformatf("header after %0d words of a frame", frame_words.size()));
      frame_words.delete();
    end else if (frame_words.size() == 0) begin
      fail($sformatf("lag word %h outside a frame", word));
      return;
    end
    frame_words.push_back(word);
    if (frame_words.size() == 1 + 2 * lags) begin
      check_frame();
      frame_words.delete();
    end
  endfunction

  // Exact match of the lag words under one base, screened on lag 0 first
  function automatic bit frame_matches(int base, longint first_v, longint d0, output bit ok);
    bit [63:0] expected[];
    ok = 0;
    void'(model.frame(base, first_v, lags, d0, 0, 0, RATIO_CODE, delay_narrow + model_delay_skew,
                      delay_wide_x, delay_wide_y, INT_LEN, 1, expected));
    if (expected[1] != frame_words[1] || expected[1 + lags] != frame_words[1 + lags])
      return 0;
    ok = model.frame(base, first_v, lags, d0, 0, 0, RATIO_CODE, delay_narrow + model_delay_skew,
                     delay_wide_x, delay_wide_y, INT_LEN, lags, expected);
    for (int w = 1; w < 1 + 2 * lags; w++)
      if (expected[w] != frame_words[w])
        return 0;
    return 1;
  endfunction

  function automatic void check_frame();
    bit [63:0] header;
    int seq;
    longint d0;
    int flags;
    int index;
    int low;
    int high;
    int match_count;
    int found;
    bit ok;
    bit found_ok;
    longint first_v;
    longint settle_bound;

    header = frame_words[0];
    seq = header[47:32];
    d0 = header[31:0];
    flags = header[53:48];
    if (header[62:56] != lags[6:0])
      fail($sformatf("header LAGS field %0d, ID says %0d", header[62:56], lags));
    if (header[55:54] != 2'(RATIO_CODE))
      fail($sformatf("header ratio %0d, set %0d", header[55:54], RATIO_CODE));

    // The epoch whose start lies at or before the first dump of the integration
    index = 0;
    for (int i = 1; i < epochs.size(); i++)
      if (epochs[i - 1].base >= 0 && 256 * d0 >= epochs[i].v_start)
        index = i;

    if (epochs[index].base >= 0) begin
      low = epochs[index].base;
      high = low;
    end else if (index == 0) begin
      low = 0;
      high = START_MAX;
    end else begin
      low = epochs[index - 1].base + DROP_MIN;
      high = epochs[index - 1].base + DROP_MAX;
    end

    match_count = 0;
    found = -1;
    found_ok = 0;
    for (int base = low; base <= high; base++) begin
      first_v = epochs[index].v_start;
      if (frame_matches(base, first_v, d0, ok)) begin
        match_count++;
        if (found < 0) begin
          found = base;
          found_ok = ok;
        end
      end
    end

    if (match_count == 0) begin
      fail($sformatf("frame seq %0d d0 %0d on %s matches the model at no base from %0d to %0d",
                     seq, d0, epochs[index].source ? "clk_b" : "clk_a", low, high));
      return;
    end
    if (match_count > 1)
      fail($sformatf("frame seq %0d d0 %0d matches at %0d bases", seq, d0, match_count));
    if (!found_ok)
      fail($sformatf("frame seq %0d d0 %0d holds samples from before its epoch", seq, d0));
    if (epochs[index].base < 0) begin
      epochs[index].base = found;
      if (index > 0)
        note($sformatf("switch %0d cost %0d valid cycles", index, found - epochs[index - 1].base));
    end

    // Settle window from the epoch start, or from the commit in the first epoch
    first_v = epochs[index].v_start;
    if (index == 0)
      first_v = commit_record - found;
    settle_bound = first_v + max_delay() + 48;
    if (256 * d0 < settle_bound)
      fail($sformatf("frame seq %0d d0 %0d starts at cycle %0d, before the settle bound %0d",
                     seq, d0, 256 * d0, settle_bound));

    // SOURCE belongs to the first frame after a switch and to no other
    if (epochs[index].frames == 0 && index > 0) begin
      if (!(flags & FLAG_SOURCE))
        fail($sformatf("first frame after switch %0d (seq %0d) has flags %06b, no SOURCE", index, seq, flags));
      if (!(flags & FLAG_DROPPED) || int'(16'(seq - last_seq)) != 2)
        note($sformatf("first frame after switch %0d: seq %0d after %0d, flags %06b (no DROPPED or no gap)",
                       index, seq, last_seq, flags));
    end else if (flags & FLAG_SOURCE)
      fail($sformatf("frame seq %0d flags %06b: SOURCE outside the first frame after a switch", seq, flags));

    if (epochs[index].frames == 0) begin
      epochs[index].first_seq = seq;
      epochs[index].first_flags = flags;
    end
    epochs[index].frames++;
    last_seq = seq;
    frames_checked++;
    note($sformatf("frame seq %0d d0 %0d flags %06b on %s exact", seq, d0, flags,
                   epochs[index].source ? "clk_b" : "clk_a"));
  endfunction

  `include "register_access.svh"

  // WAITS
  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_frames(int index, int count, int limit_ns);
    realtime start;
    start = $realtime;
    while (epochs[index].frames < count) begin
      #100;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%0d frames on %s after switch %0d did not arrive within %0d ns", count,
                       epochs[index].source ? "clk_b" : "clk_a", index, limit_ns));
        break;
      end
    end
  endtask

  task automatic switch_to(bit to_b);
    wait_core_cycles($urandom_range(20, 200));
    note($sformatf("mode_sel to %0d", to_b));
    open_epoch(to_b);
    mode_sel = to_b;
  endtask

  task automatic expect_source(bit source);
    bit [31:0] status;
    wait_core_cycles(300);
    repeat (6) @(posedge clk_cfg);
    reg_read(ADDR_STATUS, status);
    if (status[2] != source)
      fail($sformatf("STATUS.SOURCE %0d on %s", status[2], source ? "clk_b" : "clk_a"));
  endtask

  // WATCHDOG
  initial begin
    #80us;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    $display("FIGURE min_clk_core_pulse_ps %0d", (pulses > 0) ? int'(min_pulse_ps) : 0);
    if (errors == 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL: %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  // MAIN
  initial begin
    bit [31:0] id;
    int unsigned seed;
    void'($value$plusargs("pulse_limit_ps=%f", pulse_limit_ps));
    void'($value$plusargs("model_delay_skew=%d", model_delay_skew));
    delay_narrow = $urandom_range(0, 60);
    delay_wide_x = $urandom_range(0, 120);
    delay_wide_y = $urandom_range(0, 120);
    $timeformat(-9, 3, " ns", 0);
    note($sformatf("clk_b phase %0.3f ns, delays %0d %0d %0d, pulse limit %0.1f ps", phase_b, delay_narrow,
                   delay_wide_x, delay_wide_y, pulse_limit_ps));

    // Start-up, resets asserted 1 ns after time 0 so that the edge is seen
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #100;
    rst_cfg_n = 1;
    #20;
    rst_core_n = 1;
    measuring = 1;
    repeat (4) @(posedge clk_cfg);
    reg_read(ADDR_ID, id);
    lags = id[7:0];
    if (id[31:16] != 16'h4743 || lags < 40 || lags > 64) begin
      fail($sformatf("ID reads %h", id));
      lags = 64;
    end

    // Traffic on clk_a and the set
    open_epoch(0);
    @(negedge clk_core);
    traffic = 1;
    reg_write(ADDR_CONTROL, 1);
    reg_write(ADDR_RATIO, RATIO_CODE);
    reg_write(ADDR_INT_LEN, INT_LEN);
    reg_write(ADDR_DELAY_NARROW, delay_narrow);
    reg_write(ADDR_DELAY_WIDE_X, delay_wide_x);
    reg_write(ADDR_DELAY_WIDE_Y, delay_wide_y);
    commit_record = model.record_size();
    reg_write(ADDR_COMMIT, 1);
    wait_frames(0, 2, 8000);

    // clk_a to clk_b, two integrations, and back
    switch_to(1);
    wait_frames(1, 2, 12000);
    expect_source(1);
    switch_to(0);
    wait_frames(2, 2, 12000);
    expect_source(0);

    foreach (epochs[i])
      if (epochs[i].frames == 0)
        fail($sformatf("no integration completed on %s after switch %0d", epochs[i].source ? "clk_b" : "clk_a", i));
    if (pulses == 0)
      fail("no clk_core phase measured");
    note($sformatf("%0d frames checked, %0d words taken, %0d clk_core phases, shortest high %0.1f ps, low %0.1f ps",
                   frames_checked, words_taken, pulses, min_high_ps, min_low_ps));
    finish_run();
  end

endmodule
