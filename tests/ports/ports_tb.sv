`timescale 1ns / 1ps

module ports_tb;

  import corr_model::*;

  localparam int DUMP_CYCLES = 256;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_COMMIT_ERROR = 1;
  localparam int STATUS_SETTLING = 3;
  localparam int STATUS_ACTIVE = 4;
  localparam bit [5:0] FLAGS_NONE = 6'b000000;
  localparam bit [5:0] FLAGS_COMMIT = 6'b000010;
  localparam bit [5:0] FLAGS_FIRST = 6'b000011;  // RESET and COMMIT
  localparam bit [5:0] FLAGS_ABORTED = 6'b101010;  // DROPPED, ABORT and COMMIT

  // PORT START VALUES
  localparam bit LAG_READY_START = 1;
  localparam bit RESET_N_START = 1;

  `include "slice_ports.svh"

  // RUN STATE
  int errors = 0;
  string first_error = "";
  string test = "";

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    errors++;
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CLOCKS
  bit source_b = 0;

  initial begin
    source_b = $test$plusargs("source_b");
    mode_sel = source_b;
    drive_clk_b(0.3);
  end

  always #5.0 clk_scan = ~clk_scan;

  initial begin
    #2.7;
    forever #5.0 clk_cfg = ~clk_cfg;
  end

  function automatic string source_name();
    return source_b ? "REALTIME" : $sformatf("PLAYBACK (clk_a halves of %0.3f ns)", clk_a_half_ns);
  endfunction

  wire clk_core = dut.clk_core;
  longint edges = 0;

  always @(posedge clk_core)
    edges++;

  // SET IN FORCE
  int lags = 64;
  int ratio = 1;
  int delay_narrow = 3;
  int delay_wide_x = 70;
  int delay_wide_y = 21;
  int int_len = 1;

  // SAMPLES
  // Samples start long after the core reset and the source never changes, so the core
  // takes every cycle that the bench offers. take_edge holds the rising edge of clk_core
  // that took taken cycle v.
  slice_model model = new;
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;
  bit samples_on = 0;
  longint sample_limit = -1;
  longint taken = 0;
  longint take_edge[$];

  function automatic bit [63:0] rand64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  // FRAMES
  class frame_record;
    bit [63:0] header;
    longint clock_edge;  // rising edge that took the header
    bit [63:0] words[$];
  endclass

  frame_record frames[$];

  function automatic longint d0_of(frame_record frame);
    return longint'(frame.header[31:0]);
  endfunction

  function automatic bit complete(frame_record frame);
    return frame.words.size() == 2 * lags;
  endfunction

  function automatic void receive_word(bit [63:0] word, longint clock_edge);
    frame_record frame;
    if ($isunknown(word)) begin
      fail($sformatf("lag_data %h is unknown in a transfer", word));
    end else if (word[63]) begin
      if (frames.size() > 0 && !complete(frames[$]))
        fail($sformatf("frame of dump %0d cut off after %0d of %0d lag words", d0_of(frames[$]),
                       frames[$].words.size(), 2 * lags));
      frame = new;
      frame.header = word;
      frame.clock_edge = clock_edge;
      frames.push_back(frame);
    end else if (frames.size() == 0) begin
      fail("lag word before the first header");
    end else if (complete(frames[$])) begin
      fail($sformatf("lag word after the whole frame of dump %0d", d0_of(frames[$])));
    end else begin
      frames[$].words.push_back(word);
    end
  endfunction

  function automatic int find_frame(longint dump);
    foreach (frames[i])
      if (d0_of(frames[i]) == dump)
        return i;
    return -1;
  endfunction

  // Rising edges from the one that took the integration's last cycle to the one that took
  // the header
  function automatic longint latency_of(frame_record frame);
    longint last_v;
    last_v = DUMP_CYCLES * (d0_of(frame) + int_len) - 1;
    if (last_v >= take_edge.size())
      return -1;
    return frame.clock_edge - take_edge[last_v];
  endfunction

  // PORT EDGE
  // The lag port is read and the sample port driven at the falling edge, so a word or
  // sample seen here transfers at the next rising edge. lag_ready follows stall here too,
  // because it reaches the output register without a flip-flop.
  bit stall = 0;

  always @(negedge clk_core) begin
    lag_ready = !stall;
    if (rst_core_n && lag_valid === 1'b1 && lag_ready === 1'b1)
      receive_word(lag_data, edges + 1);
    if (samples_on && (sample_limit < 0 || taken < sample_limit)) begin
      smp_valid = 1;
      smp_data = {rand64(), rand64()};
      model.record_push(smp_data);
      take_edge.push_back(edges + 1);
      taken++;
    end else begin
      smp_valid = 0;
      smp_data = {rand64(), rand64()};
    end
  end

  // REGISTER PORT
  `include "register_access.svh"

  task automatic write_set();
    reg_write(ADDR_CONTROL, 1);
    reg_write(ADDR_RATIO, ratio);
    reg_write(ADDR_INT_LEN, int_len);
    reg_write(ADDR_DELAY_NARROW, delay_narrow);
    reg_write(ADDR_DELAY_WIDE_X, delay_wide_x);
    reg_write(ADDR_DELAY_WIDE_Y, delay_wide_y);
  endtask

  task automatic commit_set();
    bit [31:0] status;
    int reads;
    reg_write(ADDR_COMMIT, 1);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while (status[STATUS_BUSY] !== 1'b0 && reads < 20);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY still reads 1 after %0d reads of STATUS", reads));
    if (status[STATUS_COMMIT_ERROR] !== 1'b0)
      fail("COMMIT_ERROR set by an accepted commit");
  endtask

  // WAITS
  task automatic wait_taken(longint count);
    longint limit;
    limit = edges + 2 * (count - taken) + 1000;
    while (taken < count && edges < limit)
      @(posedge clk_core);
    if (taken < count)
      fail($sformatf("only %0d of %0d sample cycles offered by clk_core edge %0d", taken, count, edges));
  endtask

  task automatic wait_frames(int count, int dumps);
    longint limit;
    limit = edges + dumps * DUMP_CYCLES;
    while ((frames.size() < count || !complete(frames[$])) && edges < limit)
      @(posedge clk_core);
    if (frames.size() < count || !complete(frames[$]))
      fail($sformatf("%0d whole frames by clk_core edge %0d, expected %0d", frames.size(), edges, count));
  endtask

  // FRAME CHECK
  // Header fields, and the lag words against the model, which gets every taken cycle from
  // v = 0 under the one set in force (codes 2 and 3 give the same words).
  function automatic void check_frame(int index, int sequence_number, bit [5:0] flags);
    frame_record frame;
    bit [63:0] expected[];
    longint d0;
    string name;
    int mismatches;
    int first;
    frame = frames[index];
    d0 = d0_of(frame);
    name = $sformatf("frame %0d (dump %0d)", index, d0);
    if (frame.header[62:56] != lags[6:0])
      fail($sformatf("%s: LAGS field %0d, expected %0d", name, frame.header[62:56], lags));
    if (frame.header[55:54] != 2'(header_ratio(ratio)))
      fail($sformatf("%s: ratio field %0d, expected %0d", name, frame.header[55:54], header_ratio(ratio)));
    if (frame.header[53:48] != flags)
      fail($sformatf("%s: flags %b, expected %b", name, frame.header[53:48], flags));
    if (frame.header[47:32] != sequence_number[15:0])
      fail($sformatf("%s: sequence %0d, expected %0d", name, frame.header[47:32], sequence_number));
    if (!complete(frame)) begin
      fail($sformatf("%s holds %0d of %0d lag words", name, frame.words.size(), 2 * lags));
      return;
    end
    if (!model.frame(0, 0, lags, d0, sequence_number, flags, ratio, delay_narrow, delay_wide_x, delay_wide_y, int_len,
                     lags, expected)) begin
      fail($sformatf("%s: the model cannot form it from the taken cycles", name));
      return;
    end
    mismatches = 0;
    first = -1;
    foreach (frame.words[k])
      if (frame.words[k] !== expected[k + 1]) begin
        mismatches++;
        if (first < 0)
          first = k;
      end
    if (mismatches > 0)
      fail($sformatf("%s: %0d of %0d lag words differ from the model, the first is word %0d: %h, expected %h",
                     name, mismatches, 2 * lags, first, frame.words[first], expected[first + 1]));
  endfunction

  function automatic void list_frames();
    foreach (frames[i])
      note($sformatf("frame %0d: dump %0d, sequence %0d, flags %b, %0d lag words, header %0d cycles after the last sample",
                     i, d0_of(frames[i]), frames[i].header[47:32], frames[i].header[53:48], frames[i].words.size(),
                     latency_of(frames[i])));
  endfunction

  // Consecutive d0 from the first frame on
  function automatic void check_back_to_back();
    foreach (frames[i])
      if (i > 0 && d0_of(frames[i]) != d0_of(frames[i - 1]) + 1)
        fail($sformatf("frame %0d starts at dump %0d, the one before at dump %0d", i, d0_of(frames[i]),
                       d0_of(frames[i - 1])));
  endfunction

  // END OF A STREAM
  // The slice runs one-dump integrations until the last sample of dump hold_dump, and
  // smp_valid then stays 0 for hold_cycles cycles. The header of that integration must come
  // as many rising edges after the edge that took its last sample as the headers of the
  // integrations before it, or as +latency gives. One more dump follows and is held the
  // same way.
  int hold_dump = 4;
  int hold_cycles = 3000;
  int expected_latency = -1;

  task automatic hold_and_check(longint dump, longint latency);
    longint last_v;
    longint last_edge;
    longint seen;
    int index;
    last_v = DUMP_CYCLES * (dump + 1) - 1;
    wait_taken(last_v + 1);
    last_edge = take_edge[last_v];
    while (edges < last_edge + hold_cycles)
      @(posedge clk_core);
    index = find_frame(dump);
    if (index < 0) begin
      fail($sformatf("no header for dump %0d in the %0d clk_core cycles after its last sample (v = %0d), expected %0d cycles after it",
                     dump, hold_cycles, last_v, latency));
    end else begin
      seen = frames[index].clock_edge - last_edge;
      $display("FIGURE held_dump%0d_header_cycles %0d", dump, seen);
      if (seen != latency)
        fail($sformatf("header of dump %0d came %0d clk_core cycles after its last sample, expected %0d",
                       dump, seen, latency));
    end
  endtask

  task automatic run_flush();
    longint measured;
    int held;
    void'($value$plusargs("ratio=%d", ratio));
    void'($value$plusargs("hold_dump=%d", hold_dump));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("latency=%d", expected_latency));
    note($sformatf("end of a stream: %s, ratio code %0d, delays %0d %0d %0d, samples stop after dump %0d",
                   source_name(), ratio, delay_narrow, delay_wide_x, delay_wide_y, hold_dump));

    write_set();
    commit_set();
    sample_limit = DUMP_CYCLES * (hold_dump + 1);
    samples_on = 1;
    wait_taken(sample_limit);

    // Latency of the integrations before the hold
    if (frames.size() == 0 || !complete(frames[$])) begin
      fail($sformatf("no whole frame before the end of dump %0d to measure the latency on", hold_dump));
      return;
    end
    measured = latency_of(frames[0]);
    foreach (frames[i])
      if (latency_of(frames[i]) != measured)
        fail($sformatf("header of dump %0d came %0d cycles after its last sample, that of dump %0d %0d cycles",
                       d0_of(frames[i]), latency_of(frames[i]), d0_of(frames[0]), measured));
    $display("FIGURE sample_to_header_cycles %0d", measured);
    if (expected_latency < 0) begin
      expected_latency = measured;
    end else if (measured != expected_latency) begin
      fail($sformatf("the integrations before the hold came %0d cycles after their last sample, +latency gives %0d",
                     measured, expected_latency));
    end
    held = frames.size();

    // Two held integrations
    hold_and_check(hold_dump, expected_latency);
    sample_limit += DUMP_CYCLES;
    hold_and_check(hold_dump + 1, expected_latency);

    // Every frame
    if (frames.size() > 0 && !complete(frames[$]))
      wait_frames(frames.size(), 2);
    list_frames();
    check_back_to_back();
    foreach (frames[i])
      check_frame(i, i, i == 0 ? FLAGS_FIRST : FLAGS_NONE);
    if (frames.size() != held + 2 || d0_of(frames[$]) != hold_dump + 1)
      fail($sformatf("%0d frames, the last of dump %0d; expected %0d up to dump %0d", frames.size(),
                     frames.size() > 0 ? d0_of(frames[$]) : -1, held + 2, hold_dump + 1));
  endtask

  // RATIO CODE 2 TO 3 AND BACK
  // Each commit changes RATIO alone and is taken at the end of the open integration. STATUS
  // is read from the COMMIT write until four more frames have come.
  localparam int FRAMES_PER_CHANGE = 4;
  int change_start[$];

  task automatic change_ratio(int code);
    bit [31:0] status;
    int reads;
    int settling;
    int inactive;
    int refused;
    bit busy_fell;
    longint limit;
    reg_write(ADDR_RATIO, code);
    change_start.push_back(frames.size());
    limit = edges + (FRAMES_PER_CHANGE + 4) * DUMP_CYCLES;
    reg_write(ADDR_COMMIT, 1);
    reads = 0;
    settling = 0;
    inactive = 0;
    refused = 0;
    busy_fell = 0;
    while (frames.size() < change_start[$] + FRAMES_PER_CHANGE && edges < limit) begin
      reg_read(ADDR_STATUS, status);
      reads++;
      if (status[STATUS_SETTLING] !== 1'b0)
        settling++;
      if (status[STATUS_ACTIVE] !== 1'b1)
        inactive++;
      if (status[STATUS_COMMIT_ERROR] !== 1'b0)
        refused++;
      if (status[STATUS_BUSY] === 1'b0)
        busy_fell = 1;
    end
    note($sformatf("RATIO code %0d committed: %0d reads of STATUS, SETTLING 1 in %0d", code, reads, settling));
    if (frames.size() < change_start[$] + FRAMES_PER_CHANGE)
      fail($sformatf("only %0d frames in %0d dumps after the commit of RATIO code %0d",
                     frames.size() - change_start[$], FRAMES_PER_CHANGE + 4, code));
    if (settling > 0)
      fail($sformatf("STATUS.SETTLING read 1 in %0d of %0d reads after the commit of RATIO code %0d", settling,
                     reads, code));
    if (inactive > 0)
      fail($sformatf("STATUS.ACTIVE read 0 in %0d of %0d reads after the commit of RATIO code %0d", inactive,
                     reads, code));
    if (refused > 0)
      fail($sformatf("COMMIT_ERROR read 1 after the commit of RATIO code %0d", code));
    if (!busy_fell)
      fail($sformatf("BUSY never read 0 after the commit of RATIO code %0d", code));
  endtask

  task automatic run_ratio();
    int commits;
    bit [5:0] flags;
    ratio = 2;
    delay_narrow = 40;
    delay_wide_x = 200;
    delay_wide_y = 7;
    note($sformatf("RATIO code 2 to 3 and back: %s, delays %0d %0d %0d", source_name(), delay_narrow, delay_wide_x,
                   delay_wide_y));

    write_set();
    commit_set();
    samples_on = 1;
    wait_frames(2, 6);

    change_ratio(3);
    change_ratio(2);
    wait_frames(frames.size() + 1, 3);
    samples_on = 0;

    // Headers and contents
    // Only the first frame after each commit carries COMMIT.
    list_frames();
    check_back_to_back();
    commits = 0;
    foreach (frames[i]) begin
      flags = i == 0 ? FLAGS_FIRST : FLAGS_NONE;
      if (i > 0 && frames[i].header[49] && commits < change_start.size() && i >= change_start[commits]) begin
        flags = FLAGS_COMMIT;
        commits++;
      end
      check_frame(i, i, flags);
    end
    if (commits != change_start.size())
      fail($sformatf("%0d frames carry COMMIT after the first, expected %0d", commits, change_start.size()));
  endtask

  // ABORT WHILE A FRAME WAITS
  // The integrations run two dumps each. Only an integration whose first dump is kept while
  // it is still open records that buffer as its own, and a one-dump integration has always
  // ended by then. lag_ready falls after the first frame, so the held integration after it
  // ends with its frame waiting in its buffer. An ABORT commit, written +abort_lead clk_core
  // cycles after the held integration's last sample, drops the next integration in its
  // first dump. The integration that starts after the settle window has its first dump kept
  // while the held frame still waits, and lag_ready rises halfway through its second dump.
  int abort_lead = 64;
  longint commit_ack_edge = -1;
  longint presented_edge = -1;

  always @(posedge reg_ack)
    if (reg_we === 1'b1 && reg_addr == ADDR_COMMIT)
      commit_ack_edge = edges;

  always @(negedge clk_core)
    if (stall && lag_valid === 1'b1 && presented_edge < 0)
      presented_edge = edges;

  task automatic run_abort_stall();
    longint held_dump;
    longint held_last_edge;
    longint abort_ack_edge;
    longint release_v;
    longint release_edge;
    longint after_dump;
    int_len = 2;
    void'($value$plusargs("abort_lead=%d", abort_lead));
    note($sformatf("ABORT while a frame waits: %s, INT_LEN %0d, delays %0d %0d %0d", source_name(), int_len,
                   delay_narrow, delay_wide_x, delay_wide_y));

    write_set();
    commit_set();
    reg_write(ADDR_CONTROL, 3);  // ENABLE and ABORT, staged
    samples_on = 1;

    // First frame, then the port stalls
    wait_frames(1, 8);
    if (errors > 0)
      return;
    stall = 1;
    held_dump = d0_of(frames[0]) + int_len;

    // ABORT in the next integration's first dump
    wait_taken(DUMP_CYCLES * (held_dump + int_len));
    held_last_edge = take_edge[DUMP_CYCLES * (held_dump + int_len) - 1];
    while (edges < held_last_edge + abort_lead)
      @(posedge clk_core);
    commit_set();
    abort_ack_edge = commit_ack_edge;
    $display("FIGURE held_presented_cycles %0d", presented_edge - held_last_edge);
    $display("FIGURE abort_ack_cycles %0d", abort_ack_edge - held_last_edge);

    // The earliest integration after the abort starts at dump held_dump + 3. lag_ready
    // rises halfway through its second dump.
    release_v = DUMP_CYCLES * (held_dump + 4) + DUMP_CYCLES / 2;
    wait_taken(release_v);
    release_edge = edges;
    stall = 0;
    $display("FIGURE release_cycles %0d", release_edge - held_last_edge);
    wait_frames(4, 6);
    samples_on = 0;

    // Held frame, abort frame and the one after
    list_frames();
    if (frames.size() != 4) begin
      fail($sformatf("%0d frames, expected 4", frames.size()));
      return;
    end
    check_frame(0, 0, FLAGS_FIRST);
    check_frame(1, 1, FLAGS_NONE);
    check_frame(2, 3, FLAGS_ABORTED);
    check_frame(3, 4, FLAGS_NONE);
    if (d0_of(frames[1]) != held_dump)
      fail($sformatf("frame 1 starts at dump %0d, expected the held integration at dump %0d", d0_of(frames[1]),
                     held_dump));
    if (frames[1].clock_edge <= release_edge)
      fail($sformatf("the held header transferred at clk_core edge %0d, before lag_ready rose at edge %0d",
                     frames[1].clock_edge, release_edge));
    else
      $display("FIGURE held_header_after_release_cycles %0d", frames[1].clock_edge - release_edge);
    after_dump = d0_of(frames[2]);
    if (after_dump < held_dump + int_len + 1)
      fail($sformatf("the integration after the abort starts at dump %0d, inside the dropped one at dump %0d",
                     after_dump, held_dump + int_len));

    // The case proves nothing unless the held frame was ready before the ABORT and the first
    // dump after it ended well before the release. An ABORT before the held integration's
    // last drain would find its buffer still filling, which marks it full again later.
    if (presented_edge < 0 || abort_ack_edge <= presented_edge)
      fail($sformatf("the ABORT acknowledge at clk_core edge %0d came before the held header was presented (edge %0d)",
                     abort_ack_edge, presented_edge));
    if (DUMP_CYCLES * (after_dump + 1) + 64 > release_v)
      fail($sformatf("the integration after the abort starts at dump %0d, too late to be kept before lag_ready rises at v = %0d",
                     after_dump, release_v));
    if (d0_of(frames[3]) != after_dump + int_len)
      fail($sformatf("frame 3 starts at dump %0d, expected %0d", d0_of(frames[3]), after_dump + int_len));
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    if (errors == 0)
      $display("PORTS PASS: %s, %0d frames", test, frames.size());
    else
      $display("PORTS FAIL: %s, %0d errors, the first: %s", test, errors, first_error);
    $finish;
  endfunction

  // MAIN
  initial begin
    bit [31:0] id;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));

    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    #100;
    rst_cfg_n = 1;
    #20;
    rst_core_n = 1;
    repeat (4) @(posedge clk_cfg);
    reg_read(ADDR_ID, id);
    if (id[31:16] != 16'h4743)
      fail($sformatf("ID reads %h", id));
    lags = id[7:0];

    case (test)
      "flush": run_flush();
      "ratio": run_ratio();
      "abort_stall": run_abort_stall();
      default: fail($sformatf("+test=%s names no case (flush, ratio or abort_stall)", test));
    endcase
    finish_run();
  end

endmodule
