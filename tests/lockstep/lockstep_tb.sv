`timescale 1ns / 1ps

module lockstep_tb #(
  parameter int LAGS = 64
);

  // REGISTER ADDRESSES
  localparam bit [15:0] ADDRESS_ID = 16'h0000;
  localparam bit [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam bit [15:0] ADDRESS_RATIO = 16'h0002;
  localparam bit [15:0] ADDRESS_INT_LEN = 16'h0003;
  localparam bit [15:0] ADDRESS_DELAY_NARROW = 16'h0004;
  localparam bit [15:0] ADDRESS_DELAY_WIDE_X = 16'h0005;
  localparam bit [15:0] ADDRESS_DELAY_WIDE_Y = 16'h0006;
  localparam bit [15:0] ADDRESS_COMMIT = 16'h0007;
  localparam bit [15:0] ADDRESS_STATUS = 16'h0008;
  localparam bit [15:0] ADDRESS_LAST = 16'h000B;

  // HEADER FLAGS
  localparam int FLAGS = 6;

  // JOBS FOR THE REGISTER HOST
  typedef enum int {
    JOB_NONE,
    JOB_COMMIT,
    JOB_CFG_RESET,
    JOB_CFG_RESET_PENDING,
    JOB_CFG_RESET_REQUEST
  } job_t;

  typedef enum int {
    CORE_RESET_PLAIN,
    CORE_RESET_COMMIT_INSIDE,
    CORE_RESET_PENDING,
    CORE_RESET_SWITCH
  } core_reset_t;

  // PORTS
  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_scan = 0;
  logic clk_cfg = 0;
  logic [79:0] smp_data = 0;
  logic smp_valid = 0;
  logic lag_ready = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic rst_core_n = 1;
  logic rst_cfg_n = 1;
  logic mode_sel = 0;
  logic mode_test = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;

  wire [63:0] ref_lag_data;
  wire ref_lag_valid;
  wire [31:0] ref_reg_rdata;
  wire ref_reg_ack;
  wire [15:0] ref_scan_out;

  wire [63:0] dut_lag_data;
  wire dut_lag_valid;
  wire [31:0] dut_reg_rdata;
  wire dut_reg_ack;
  wire [15:0] dut_scan_out;

  ref_corr_slice #(.LAGS(LAGS)) u_ref (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .clk_cfg(clk_cfg),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .lag_data(ref_lag_data),
    .lag_valid(ref_lag_valid),
    .lag_ready(lag_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(ref_reg_rdata),
    .reg_ack(ref_reg_ack),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .mode_sel(mode_sel),
    .mode_test(mode_test),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(ref_scan_out)
  );

  corr_slice #(.LAGS(LAGS)) u_dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .clk_scan(clk_scan),
    .clk_cfg(clk_cfg),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .lag_data(dut_lag_data),
    .lag_valid(dut_lag_valid),
    .lag_ready(lag_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(dut_reg_rdata),
    .reg_ack(dut_reg_ack),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .mode_sel(mode_sel),
    .mode_test(mode_test),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  // RUN SETTINGS
  int unsigned seed = 1;
  longint cycles_per_mode = 100000;
  int min_frames = -1;
  int max_mismatches = 10;

  // RANDOM NUMBERS
  bit [63:0] random_state = 64'h243f_6a88_85a3_08d3;

  function automatic bit [63:0] random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // RESULTS
  realtime compare_from = 0;
  bit comparing = 0;
  longint compare_edges = 0;
  longint port_compares = 0;
  int mismatches = 0;
  int reports = 0;
  int problems = 0;
  string first_mismatch = "";
  longint playback_cycles = 0;
  longint realtime_cycles = 0;
  int source_changes = 0;
  int returned_selects = 0;
  int core_resets = 0;
  int cfg_resets = 0;
  int accesses = 0;
  int commit_writes = 0;
  int refused_commits = 0;
  int sets_committed = 0;
  longint words = 0;
  int headers = 0;
  int frames = 0;
  int flag_counts[FLAGS] = '{default: 0};
  int ratio_counts[3] = '{default: 0};
  bit finished = 0;

  function automatic void problem(string message);
    problems++;
    $error("%.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  // clk_b has 977 and 976 ps halves and a start phase drawn from the seed, so seeds
  // meet the clk_a edges at other phases.
  real clk_b_phase = 0.3;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_per_mode));
    void'($value$plusargs("min_frames=%d", min_frames));
    void'($value$plusargs("max_mismatches=%d", max_mismatches));
    if (min_frames < 0)
      min_frames = int'(cycles_per_mode / 1250);
    random_state ^= 64'(seed) * 64'h9e37_79b9_7f4a_7c15;
    repeat (4) void'(random64());
    clk_b_phase = 0.1 + random_below(1800) / 1000.0;
    fork
      forever #0.5 clk_a = ~clk_a;
      begin
        #(clk_b_phase);
        forever begin
          clk_b = 1;
          #0.977;
          clk_b = 0;
          #0.976;
        end
      end
      begin
        #1.1;
        forever #5.0 clk_scan = ~clk_scan;
      end
      begin
        #2.7;
        forever #5.0 clk_cfg = ~clk_cfg;
      end
    join_none
  end

  // PORT COMPARE
  // Every output of both copies is sampled just before each edge of every clock, so a
  // change that an edge launches is compared at the next edge of any clock, and no
  // compare depends on the order of events inside one time step.
  clocking compare_cb @(clk_a or clk_b or clk_cfg or clk_scan);
    input ref_lag_data, dut_lag_data, ref_lag_valid, dut_lag_valid, ref_reg_rdata, dut_reg_rdata;
    input ref_reg_ack, dut_reg_ack, ref_scan_out, dut_scan_out;
  endclocking

  // One report for each wrong value
  localparam int PORTS = 5;
  localparam string PORT_NAMES[PORTS] = '{"lag_data", "lag_valid", "reg_rdata", "reg_ack", "scan_out"};
  localparam int PORT_WIDTHS[PORTS] = '{64, 1, 32, 1, 16};
  logic [63:0] reported_reference[PORTS];
  logic [63:0] reported_under_test[PORTS];
  bit reported[PORTS] = '{default: 0};

  function automatic string port_value(int port, logic [63:0] value);
    string text;
    int digits;
    text = $sformatf("%h", value);
    digits = (PORT_WIDTHS[port] + 3) / 4;
    return text.substr(16 - digits, 15);
  endfunction

  function automatic void compare_port(int port, logic [63:0] reference, logic [63:0] under_test);
    string message;
    port_compares++;
    if (reference === under_test) begin
      reported[port] = 0;
      return;
    end
    mismatches++;
    if (reported[port] && reference === reported_reference[port] && under_test === reported_under_test[port])
      return;
    reported[port] = 1;
    reported_reference[port] = reference;
    reported_under_test[port] = under_test;
    reports++;
    message = $sformatf("%s differs before the edge at %.3f ns: reference %s, under test %s", PORT_NAMES[port],
                        $realtime, port_value(port, reference), port_value(port, under_test));
    if (reports == 1)
      first_mismatch = message;
    $error("%s", message);
  endfunction

  always @(compare_cb) begin
    if (comparing && !finished) begin
      compare_edges++;
      compare_port(0, compare_cb.ref_lag_data, compare_cb.dut_lag_data);
      compare_port(1, compare_cb.ref_lag_valid, compare_cb.dut_lag_valid);
      compare_port(2, compare_cb.ref_reg_rdata, compare_cb.dut_reg_rdata);
      compare_port(3, compare_cb.ref_reg_ack, compare_cb.dut_reg_ack);
      compare_port(4, compare_cb.ref_scan_out, compare_cb.dut_scan_out);
      if (reports >= max_mismatches)
        finish_run();
    end
  end

  // CORE-SIDE STIMULUS
  // The sample and lag ports change at falling edges of the source in use, and the
  // asynchronous pins a quarter period after a rising edge. While the source changes
  // hands the inputs hold still, since either clock may then clock the core.
  bit source = 0;
  bit hold_inputs = 1;
  event core_tick;
  int gap_percent = 0;
  int ready_kind = 0;
  int ready_percent = 100;
  int ready_run = 0;
  int pattern_left = 0;
  int words_in_frame = 0;

  function automatic real quarter_period();
    return source ? 0.488 : 0.25;
  endfunction

  function automatic void choose_pattern();
    int draw;
    draw = random_below(100);
    gap_percent = (draw < 40) ? 0 : (draw < 70) ? 5 : (draw < 90) ? 30 : 80;
    draw = random_below(100);
    ready_kind = (draw < 30) ? 0 : (draw < 60) ? 1 : 2;
    ready_percent = random_between(45, 95);
    pattern_left = random_between(500, 2500);
  endfunction

  function automatic void drive_core_inputs();
    if (hold_inputs)
      return;
    if (pattern_left == 0)
      choose_pattern();
    pattern_left--;
    smp_valid = !chance(gap_percent);
    smp_data = {random64(), random64()};
    case (ready_kind)
      0: lag_ready = 1;
      1: lag_ready = chance(ready_percent);
      default: begin
        // Runs of ready and stall, with an occasional stall long enough to overrun
        if (ready_run == 0) begin
          lag_ready = !lag_ready;
          if (lag_ready)
            ready_run = random_between(1, 16);
          else if (chance(8))
            ready_run = random_between(100, 600);
          else
            ready_run = random_between(1, 8);
        end
        ready_run--;
      end
    endcase
  endfunction

  function automatic void count_word();
    bit [63:0] word;
    word = $sampled(ref_lag_data);
    words++;
    if (word[63]) begin
      headers++;
      for (int flag = 0; flag < FLAGS; flag++)
        if (word[48 + flag])
          flag_counts[flag]++;
      ratio_counts[word[55:54] > 2 ? 2 : word[55:54]]++;
      words_in_frame = 1;
    end else if (words_in_frame > 0) begin
      words_in_frame++;
    end
    if (words_in_frame == 1 + 2 * LAGS) begin
      frames++;
      words_in_frame = 0;
    end
  endfunction

  function automatic void core_edge();
    if (rst_core_n && !hold_inputs) begin
      if (source)
        realtime_cycles++;
      else
        playback_cycles++;
    end
    if (rst_core_n && $sampled(ref_lag_valid) === 1'b1 && $sampled(lag_ready) === 1'b1)
      count_word();
    ->core_tick;
  endfunction

  always @(posedge clk_a)
    if (!source)
      core_edge();

  always @(posedge clk_b)
    if (source)
      core_edge();

  always @(negedge clk_a)
    if (!source)
      drive_core_inputs();

  always @(negedge clk_b)
    if (source)
      drive_core_inputs();

  always @(negedge rst_core_n)
    words_in_frame = 0;

  task automatic wait_core(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_mode_cycles(bit mode, longint target);
    while ((mode ? realtime_cycles : playback_cycles) < target)
      @(core_tick);
  endtask

  // REGISTER HOST
  // The host follows the reference's acknowledge. A port of the copy under test that
  // acts otherwise shows in the compare.
  job_t job = JOB_NONE;
  bit needs_set = 0;
  bit traffic_stop = 0;
  bit traffic_idle = 0;
  int lags_read = 0;

  task automatic begin_access(bit write, bit [15:0] address, bit [31:0] data);
    @(negedge clk_cfg);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic end_access(output bit [31:0] read_data);
    int cycles;
    cycles = 0;
    while (ref_reg_ack !== 1'b1) begin
      @(negedge clk_cfg);
      if (++cycles > 40) begin
        problem($sformatf("no acknowledge for address %h", reg_addr));
        break;
      end
    end
    read_data = ref_reg_rdata;
    reg_req = 0;
    reg_we = random64();
    reg_addr = random64();
    reg_wdata = random64();
    cycles = 0;
    while (ref_reg_ack !== 1'b0) begin
      @(negedge clk_cfg);
      if (++cycles > 40) begin
        problem("acknowledge does not fall");
        break;
      end
    end
    accesses++;
  endtask

  task automatic reg_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
    begin_access(write, address, data);
    end_access(read_data);
  endtask

  task automatic reg_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1, address, data, unused);
    if (address == ADDRESS_COMMIT)
      commit_writes++;
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] data);
    reg_access(0, address, random64(), data);
  endtask

  task automatic idle_cfg(int count);
    repeat (count) @(negedge clk_cfg);
  endtask

  task automatic wait_not_busy();
    bit [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(ADDRESS_STATUS, status);
      if (!status[0])
        return;
      idle_cfg(random_below(8));
    end
    problem("STATUS.BUSY stays 1");
  endtask

  // Integrations stay short, and unused bits are set at random.
  function automatic bit [31:0] staged_value(bit [15:0] address, bit enable);
    int draw;
    int length;
    case (address)
      ADDRESS_CONTROL: return {30'(random64()), 1'(chance(10)), 1'(enable || chance(95))};
      ADDRESS_RATIO: return random64();
      ADDRESS_INT_LEN: begin
        draw = random_below(100);
        length = (draw < 10) ? 0 : (draw < 40) ? 1 : (draw < 70) ? 2 : (draw < 92) ? 3 : random_between(4, 8);
        return {16'(random64()), 16'(length)};
      end
      default: return {23'(random64()), 9'(random_below(chance(50) ? 64 : 512))};
    endcase
  endfunction

  task automatic commit_random_set(bit enable);
    bit [31:0] status;
    for (bit [15:0] address = ADDRESS_CONTROL; address <= ADDRESS_DELAY_WIDE_Y; address++)
      reg_write(address, staged_value(address, enable));
    reg_write(ADDRESS_COMMIT, random64());
    sets_committed++;
    if (chance(30)) begin
      reg_write(ADDRESS_COMMIT, random64());
      reg_read(ADDRESS_STATUS, status);
      if (status[1])
        refused_commits++;
      if (chance(50))
        reg_write(ADDRESS_STATUS, 32'h2 | 32'(random64()));
    end
  endtask

  // With request_across a read of ID is raised before the release, which the port
  // must then serve as a new request.
  task automatic cfg_reset(bit request_across);
    bit [31:0] unused;
    @(negedge clk_cfg);
    rst_cfg_n = 0;
    cfg_resets++;
    repeat (random_between(8, 14)) @(posedge clk_cfg);
    if (request_across) begin
      begin_access(0, ADDRESS_ID, 0);
      @(negedge clk_cfg);
      rst_cfg_n = 1;
      end_access(unused);
    end else begin
      @(negedge clk_cfg);
      rst_cfg_n = 1;
    end
    idle_cfg(random_below(4));
  endtask

  task automatic do_job();
    case (job)
      JOB_COMMIT: commit_random_set(1);
      JOB_CFG_RESET: cfg_reset(0);
      JOB_CFG_RESET_PENDING: begin
        commit_random_set(1);
        cfg_reset(0);
      end
      JOB_CFG_RESET_REQUEST: cfg_reset(1);
      default: ;
    endcase
  endtask

  task automatic random_access();
    bit [31:0] data;
    bit [15:0] address;
    int draw;
    draw = random_below(100);
    if (draw < 45)
      reg_read(16'(random_below(ADDRESS_LAST + 1)), data);
    else if (draw < 52)
      reg_read(16'(random_between(ADDRESS_LAST + 1, 16'hffff)), data);
    else if (draw < 60) begin
      address = 16'(random_between(ADDRESS_CONTROL, ADDRESS_DELAY_WIDE_Y));
      reg_write(address, staged_value(address, 0));
    end
    else if (draw < 64)
      reg_write(chance(50) ? 16'(random_between(ADDRESS_LAST + 1, 16'hffff)) : ADDRESS_ID, random64());
    else if (draw < 68)
      reg_write(ADDRESS_STATUS, random64());
    else if (draw < 71)
      reg_write(ADDRESS_COMMIT, random64());
    else if (draw < 74)
      commit_random_set(0);
    else
      reg_read(ADDRESS_STATUS, data);
  endtask

  task automatic traffic();
    bit [31:0] id;
    reg_read(ADDRESS_ID, id);
    lags_read = id[7:0];
    if (id[31:16] != 16'h4743 || lags_read != LAGS)
      problem($sformatf("ID of the reference reads %h", id));
    commit_random_set(1);
    while (!traffic_stop) begin
      if (job != JOB_NONE) begin
        do_job();
        job = JOB_NONE;
      end else if (needs_set) begin
        needs_set = 0;
        wait_not_busy();
        commit_random_set(1);
      end else begin
        idle_cfg(random_below(12));
        random_access();
      end
    end
    traffic_idle = 1;
  endtask

  task automatic run_job(job_t next);
    job = next;
    wait (job == JOB_NONE);
  endtask

  // RESETS AND SOURCE CHANGES
  task automatic core_reset(core_reset_t kind);
    if (kind == CORE_RESET_PENDING)
      run_job(JOB_COMMIT);
    @(core_tick);
    #(quarter_period());
    rst_core_n = 0;
    core_resets++;
    #(random_between(10, 40));
    if (kind == CORE_RESET_COMMIT_INSIDE) begin
      // COMMIT while clk_core is stopped
      run_job(JOB_COMMIT);
      #20;
    end
    if (kind == CORE_RESET_SWITCH) begin
      mode_sel = !mode_sel;
      source = mode_sel;
      source_changes++;
      #20;
    end
    @(core_tick);
    #(quarter_period());
    rst_core_n = 1;
    if (kind != CORE_RESET_COMMIT_INSIDE)
      needs_set = 1;
  endtask

  // The old source lets go 24 of its cycles after its synchronizer sees mode_sel, so
  // the host's view of the source moves on after 30. The new source's first 16 cycles
  // are quiet, which covers the few before the host drives on its edges.
  task automatic switch_source();
    @(core_tick);
    hold_inputs = 1;
    #(quarter_period());
    mode_sel = !source;
    wait_core(30);
    source = mode_sel;
    source_changes++;
    wait_core(6);
    hold_inputs = 0;
  endtask

  // Back before the mux lets go
  task automatic return_mode_sel();
    @(core_tick);
    hold_inputs = 1;
    #(quarter_period());
    mode_sel = !source;
    wait_core(random_between(3, 12));
    #(quarter_period());
    mode_sel = source;
    returned_selects++;
    wait_core(60);
    hold_inputs = 0;
  endtask

  // END OF THE RUN
  function automatic void finish_run();
    string failures;
    if (finished)
      return;
    finished = 1;
    failures = "";
    if (mismatches > 0)
      failures = {failures, $sformatf(", first: %s", first_mismatch)};
    if (problems > 0)
      failures = {failures, $sformatf(", %0d stimulus problems", problems)};
    if (playback_cycles < cycles_per_mode || realtime_cycles < cycles_per_mode)
      failures = {failures, $sformatf(", fewer than %0d cycles in a mode", cycles_per_mode)};
    if (frames < min_frames)
      failures = {failures, $sformatf(", %0d frames where at least %0d are needed", frames, min_frames)};
    if (source_changes == 0)
      failures = {failures, ", no source change"};
    $display("LOCKSTEP SUMMARY: seed %0d, compared from the end of the first reset at %.3f ns to %.3f ns",
             seed, compare_from, $realtime);
    $display("LOCKSTEP SUMMARY: clk_core cycles out of reset, source changes left out: PLAYBACK %0d, REALTIME %0d; %0d source changes, %0d mode_sel returns",
             playback_cycles, realtime_cycles, source_changes, returned_selects);
    $display("LOCKSTEP SUMMARY: %0d compare edges (every edge of clk_a, clk_b, clk_cfg and clk_scan), %0d port compares, %0d mismatches, %0d reported",
             compare_edges, port_compares, mismatches, reports);
    $display("LOCKSTEP SUMMARY: %0d frames, %0d headers, %0d words; ratio codes 0/1/2 in %0d/%0d/%0d headers",
             frames, headers, words, ratio_counts[0], ratio_counts[1], ratio_counts[2]);
    $display("LOCKSTEP SUMMARY: flags RESET %0d, COMMIT %0d, SOURCE %0d, ABORT %0d, OVERRUN %0d, DROPPED %0d",
             flag_counts[0], flag_counts[1], flag_counts[2], flag_counts[3], flag_counts[4], flag_counts[5]);
    $display("LOCKSTEP SUMMARY: %0d register accesses, %0d sets, %0d COMMIT writes, %0d refusals seen, %0d core resets, %0d register resets",
             accesses, sets_committed, commit_writes, refused_commits, core_resets, cfg_resets);
    if (failures != "") begin
      $error("lockstep run failed");
      $display("LOCKSTEP FAIL: %0d mismatches%s", mismatches, failures);
    end else begin
      $display("LOCKSTEP PASS");
    end
    $finish;
  endfunction

  // DISTURBANCES
  int disturbances = 0;

  task automatic disturb();
    case (disturbances++ % 6)
      0: run_job(JOB_CFG_RESET_PENDING);
      1: core_reset(CORE_RESET_PLAIN);
      2: core_reset(CORE_RESET_COMMIT_INSIDE);
      3: run_job(JOB_CFG_RESET_REQUEST);
      4: core_reset(CORE_RESET_PENDING);
      default: begin
        fork
          run_job(JOB_CFG_RESET);
          core_reset(CORE_RESET_PLAIN);
        join
      end
    endcase
  endtask

  task automatic run_part(bit mode, longint target, bit with_return);
    longint start;
    start = mode ? realtime_cycles : playback_cycles;
    wait_mode_cycles(mode, start + (target - start) * 3 / 10);
    disturb();
    wait_mode_cycles(mode, start + (target - start) * 6 / 10);
    disturb();
    if (with_return) begin
      wait_mode_cycles(mode, start + (target - start) * 17 / 20);
      return_mode_sel();
    end
    wait_mode_cycles(mode, target);
  endtask

  // Every third one through a core reset
  task automatic change_source();
    if (source_changes % 3 == 2)
      core_reset(CORE_RESET_SWITCH);
    else
      switch_source();
  endtask

  // RUN
  localparam longint ROUND_CYCLES = 8000;  // of each mode

  initial begin : run
    int rounds;
    longint target;
    realtime limit;
    #0;
    rounds = int'((cycles_per_mode + ROUND_CYCLES - 1) / ROUND_CYCLES);
    limit = 3.0 * cycles_per_mode * (1.0 + 1.953125) + 20000.0;
    fork
      begin
        #(limit);
        problem("watchdog: the run did not reach its end");
        finish_run();
      end
    join_none

    // START-UP
    #1;
    rst_core_n = 0;
    rst_cfg_n = 0;
    repeat (12) @(posedge clk_cfg);
    @(negedge clk_cfg);
    rst_cfg_n = 1;
    #20;
    @(core_tick);
    #(quarter_period());
    rst_core_n = 1;
    compare_from = $realtime;
    comparing = 1;
    hold_inputs = 0;
    fork
      traffic();
    join_none

    // ROUNDS
    for (int round = 0; round < rounds; round++) begin
      target = cycles_per_mode * (round + 1) / rounds;
      run_part(0, target, round % 2 == 0);
      change_source();
      run_part(1, target, round % 2 == 1);
      if (round < rounds - 1)
        change_source();
    end

    // END
    traffic_stop = 1;
    wait (traffic_idle);
    wait_core(400);
    finish_run();
  end

endmodule
