`timescale 1ns / 1ps

module reset_sweep_tb;

  // MINIMUM RESET LENGTHS
  localparam real CORE_RESET_NS = 10.0;
  localparam int CFG_RESET_CYCLES = 8;

  // Status snapshot period and the snapshot whose transfer is swept
  localparam int SNAPSHOT_PERIOD = 256;
  localparam int SNAPSHOT_SWEPT = 11;

  // Reads of STATUS before a handshake counts as stuck
  localparam int BUSY_POLLS = 20;
  // No frame can end sooner after a core reset: one dump to settle, one to integrate,
  // then the frame itself
  localparam int FIRST_FRAME_EDGES = 600;
  localparam int FRAME_TIMEOUT_EDGES = 4000;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_COMMIT_ERROR = 1;
  localparam int STATUS_ACTIVE = 4;
  localparam int STATUS_SNAPSHOT = 5;
  localparam int FLAG_RESET = 48;
  localparam int FLAG_COMMIT = 49;

  // PORT START VALUES
  // The design runs from its random start state until the first reset.
  localparam bit LAG_READY_START = 1;
  localparam bit RESET_N_START = 1;

  `include "slice_ports.svh"

  // CLOCK MUX OUTPUT AND SNAPSHOT TOGGLE
  // The toggle only places the snapshot window. It flips when the core sends a snapshot.
`ifdef NETLIST
  wire clk_core = dut.\u_clock_mux.u_combine.u_cell .Y;
  wire snapshot_toggle = dut.\u_cfg_cross.snapshot_toggle$_SDFFE_PP0P_ .QN;
`else
  wire clk_core = dut.u_clock_mux.clk_core;
  wire snapshot_toggle = dut.u_cfg_cross.snapshot_toggle;
`endif

  // CONFIGURATION SETS
  typedef struct {
    bit [1:0] control;
    bit [1:0] ratio;
    bit [15:0] int_len;
    bit [8:0] delay_narrow;
    bit [8:0] delay_wide_x;
    bit [8:0] delay_wide_y;
  } set_t;

  localparam set_t RESET_SET = '{control: 0, ratio: 0, int_len: 1, delay_narrow: 0, delay_wide_x: 0,
                                 delay_wide_y: 0};
  // Set committed by the swept transfer, and the set of the commit that follows each reset
  localparam set_t SWEPT_SET = '{control: 1, ratio: 1, int_len: 1, delay_narrow: 3, delay_wide_x: 5,
                                 delay_wide_y: 7};
  localparam set_t NEXT_SET = '{control: 1, ratio: 2, int_len: 1, delay_narrow: 2, delay_wide_x: 4,
                                delay_wide_y: 6};

  typedef enum {RESET_NONE, RESET_CORE, RESET_CFG, RESET_BOTH} reset_kind_t;
  typedef enum {TRANSFER_COMMIT, TRANSFER_SNAPSHOT} transfer_t;

  function automatic string kind_name(reset_kind_t kind);
    case (kind)
      RESET_CORE: return "rst_core_n";
      RESET_CFG: return "rst_cfg_n";
      RESET_BOTH: return "both";
      default: return "none";
    endcase
  endfunction

  function automatic bit has_core(reset_kind_t kind);
    return kind == RESET_CORE || kind == RESET_BOTH;
  endfunction

  function automatic bit has_cfg(reset_kind_t kind);
    return kind == RESET_CFG || kind == RESET_BOTH;
  endfunction

  // RUN STATE
  int errors = 0;
  int failed_cases = 0;
  int case_errors = 0;
  string case_label = "";
  string first_error = "";
  int commit_outcomes[reset_kind_t][2];  // swept commit dropped or in force, by reset

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (errors == 1)
      first_error = $sformatf("%s: %s", case_label, message);
    if (errors <= 40)
      $display("[%0t] error: %s: %s", $time, case_label, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CLOCKS
  bit source_b = 0;
  real core_period = 1.0;
  real phase_b = 0.3;
  real phase_cfg = 2.7;

  initial begin
    if ($test$plusargs("source_b")) begin
      source_b = 1;
      core_period = 1.953;
    end
    mode_sel = source_b;
    phase_b = 0.001 * $urandom_range(50, 1950);
    phase_cfg = 0.01 * $urandom_range(5, 995);
    fork
      drive_clk_b(phase_b);
      begin
        #(phase_cfg);
        forever #5.0 clk_cfg = ~clk_cfg;
      end
      begin
        #1.1;
        forever #5.0 clk_scan = ~clk_scan;
      end
    join
  end

  // EDGE COUNTS
  longint core_count = 0;
  longint cfg_count = 0;
  int core_edges = 0;  // since rst_core_n last rose

  always @(posedge clk_core) begin
    core_count++;
    if (rst_core_n)
      core_edges++;
  end

  always @(negedge rst_core_n)
    core_edges = 0;

  always @(posedge clk_cfg)
    cfg_count++;

  int toggle_edge = -1;  // core_edges at the last snapshot sent
  realtime toggle_time = 0;
  realtime cfg_release_time = 0;

  always @(snapshot_toggle) begin
    toggle_time = $realtime;
    if (rst_core_n)
      toggle_edge = core_edges;
  end

  always @(posedge rst_cfg_n)
    cfg_release_time = $realtime;

  // SAMPLE TRAFFIC
  always @(negedge clk_core) begin
    smp_valid = 1;
    smp_data = {$urandom(), $urandom(), $urandom()};
  end

  // PORT CHECKS
  // Checks start with the first reset, because the random start state may offer anything.
  bit checking = 0;
  int cfg_edges_in_reset = 0;
  int cfg_edges_released = 100;

  always @(negedge clk_a)
    if (checking && !rst_core_n && lag_valid !== 1'b0)
      fail($sformatf("lag_valid is %b while rst_core_n is low", lag_valid));

  always @(negedge clk_core)
    if (checking && rst_core_n && core_edges <= 2 && lag_valid !== 1'b0)
      fail($sformatf("lag_valid is %b at clk_core edge %0d after the core reset", lag_valid, core_edges));

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_in_reset++;
      cfg_edges_released = 0;
    end else begin
      cfg_edges_in_reset = 0;
      if (cfg_edges_released < 100)
        cfg_edges_released++;
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      if (cfg_edges_in_reset > 0 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b while rst_cfg_n is low", reg_ack));
      if (rst_cfg_n && cfg_edges_released <= 2 && reg_ack !== 1'b0)
        fail($sformatf("reg_ack is %b at clk_cfg edge %0d after the register reset", reg_ack, cfg_edges_released));
      if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata is %h without an acknowledge", reg_rdata));
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
    end
  end

  // A COMMIT write that overlaps a register reset may be served again after it.
  bit commit_write_in_reset = 0;

  always @(negedge clk_cfg)
    if (reg_req && reg_we && reg_addr == ADDR_COMMIT && (!rst_cfg_n || cfg_edges_released <= 3))
      commit_write_in_reset = 1;

  // FRAME HEADERS
  bit [63:0] headers[$];

  always @(negedge clk_core)
    if (checking && rst_core_n && lag_valid === 1'b1 && lag_ready && lag_data[63] === 1'b1)
      headers.push_back(lag_data);

  `include "register_access.svh"

  // RESETS
  // rst_core_n is low for its minimum time. rst_cfg_n is low over its minimum count of
  // rising clk_cfg edges and released at the next falling edge.
  task automatic apply_reset(reset_kind_t kind);
    fork
      if (has_core(kind)) begin
        rst_core_n = 0;
        #(CORE_RESET_NS);
        rst_core_n = 1;
      end
      if (has_cfg(kind)) begin
        rst_cfg_n = 0;
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1;
      end
    join
  endtask

  // REGISTER HELPERS
  task automatic write_set(set_t set);
    reg_write(ADDR_CONTROL, set.control);
    reg_write(ADDR_RATIO, set.ratio);
    reg_write(ADDR_INT_LEN, set.int_len);
    reg_write(ADDR_DELAY_NARROW, set.delay_narrow);
    reg_write(ADDR_DELAY_WIDE_X, set.delay_wide_x);
    reg_write(ADDR_DELAY_WIDE_Y, set.delay_wide_y);
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] expected, string name);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_set(set_t set, string what);
    expect_register(ADDR_CONTROL, set.control, {"CONTROL ", what});
    expect_register(ADDR_RATIO, set.ratio, {"RATIO ", what});
    expect_register(ADDR_INT_LEN, set.int_len, {"INT_LEN ", what});
    expect_register(ADDR_DELAY_NARROW, set.delay_narrow, {"DELAY_NARROW ", what});
    expect_register(ADDR_DELAY_WIDE_X, set.delay_wide_x, {"DELAY_WIDE_X ", what});
    expect_register(ADDR_DELAY_WIDE_Y, set.delay_wide_y, {"DELAY_WIDE_Y ", what});
  endtask

  // Reads STATUS until BUSY is 0 and returns the last value and the number of reads
  task automatic wait_not_busy(output bit [31:0] status, output int reads);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while (status[STATUS_BUSY] !== 1'b0 && reads < BUSY_POLLS);
    if (status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY still reads 1 after %0d reads of STATUS", reads));
  endtask

  task automatic commit_set(set_t set, string what);
    bit [31:0] status;
    int reads;
    write_set(set);
    reg_write(ADDR_COMMIT, 1);
    wait_not_busy(status, reads);
    if (status[STATUS_COMMIT_ERROR] !== 1'b0)
      fail($sformatf("COMMIT_ERROR set by the commit of the %s", what));
  endtask

  // Waits for a snapshot that the core sent after clk_core edge `start`
  task automatic wait_snapshot(longint start);
    while (core_count < start + SNAPSHOT_PERIOD + 2)
      @(posedge clk_core);
    repeat (5) @(posedge clk_cfg);
  endtask

  // POWER-ON RESET
  // Both resets together from the random start state, then every register's reset value
  task automatic power_on();
    bit [31:0] data;
    @(negedge clk_cfg);
    checking = 1;
    apply_reset(RESET_BOTH);
    repeat (3) @(negedge clk_cfg);
    reg_read(ADDR_STATUS, data);
    if (core_edges >= SNAPSHOT_PERIOD)
      data[STATUS_SNAPSHOT] = 0;
    if (data !== 32'd0)
      fail($sformatf("STATUS reads %h after the power-on reset", data));
    expect_set(RESET_SET, "after the power-on reset");
    expect_register(ADDR_SEQUENCE, 0, "SEQUENCE after the power-on reset");
    expect_register(ADDR_FRAMES, 0, "FRAMES after the power-on reset");
    expect_register(ADDR_OVERRUN, 0, "OVERRUN after the power-on reset");
  endtask

  // SWEPT RESET
  // The reset starts 0.3 of a period after rising edge `index` of the chosen clock,
  // counted from the start of the window.
  task automatic inject_reset(reset_kind_t kind, bit on_cfg, int index);
    if (kind == RESET_NONE)
      return;
    if (on_cfg) begin
      repeat (index) @(posedge clk_cfg);
      #(0.3 * 10.0);
    end else begin
      repeat (index) @(posedge clk_core);
      #(0.3 * core_period);
    end
    apply_reset(kind);
  endtask

  // Host side of the commit transfer. A swept reset may hold BUSY longer, so a stuck
  // handshake is judged after the reset instead.
  task automatic commit_host();
    bit [31:0] status;
    int reads;
    reg_write(ADDR_COMMIT, 1);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      reads++;
    end while (status[STATUS_BUSY] !== 1'b0 && reads < BUSY_POLLS);
  endtask

  // CASE
  int snapshot_phase = 0;
  int window_core[transfer_t];
  int window_cfg[transfer_t];

  task automatic run_case(int number, transfer_t transfer, reset_kind_t kind, bit on_cfg, int index);
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] frames_before;
    bit [31:0] sequence_after;
    bit [31:0] frames_after;
    bit [31:0] overrun_after;
    int reads;
    bit active;
    bit [63:0] header;
    bit first;
    bit found;
    longint start_core;
    longint start_cfg;
    longint limit;
    longint mark;

    if (kind == RESET_NONE)
      case_label = "reference commit";
    else
      case_label = $sformatf("case %0d (%s, %s from %s edge %0d)", number,
                             transfer == TRANSFER_COMMIT ? "commit" : "snapshot", kind_name(kind),
                             on_cfg ? "clk_cfg" : "clk_core", index);
    case_errors = 0;

    // Start state
    @(negedge clk_cfg);
    #0.1;
`ifdef REDRAW_STATE
    `REDRAW_STATE(number + 1);
    #0.01;
    if (reg_rdata !== 32'd0)
      redrawn++;
`endif
    repeat (2) @(negedge clk_cfg);
    power_on();

    if (transfer == TRANSFER_COMMIT) begin
      write_set(SWEPT_SET);
    end else begin
      commit_set(SWEPT_SET, "set under test");
      while (core_edges < SNAPSHOT_PERIOD * (SNAPSHOT_SWEPT - 1) + snapshot_phase - 150)
        @(posedge clk_core);
      reg_read(ADDR_FRAMES, frames_before);
      if (frames_before == 0)
        fail("no frame was sent before the snapshot window");
      while (core_edges < SNAPSHOT_PERIOD * (SNAPSHOT_SWEPT - 1) + snapshot_phase - 16)
        @(posedge clk_core);
    end

    // Transfer and reset
    // The commit window runs from the clk_cfg falling edge before the COMMIT write to the
    // read of STATUS that shows BUSY at 0 again.
    headers.delete();
    commit_write_in_reset = 0;
    @(negedge clk_cfg);
    start_core = core_count;
    start_cfg = cfg_count;
    fork
      if (transfer == TRANSFER_COMMIT)
        commit_host();
      inject_reset(kind, on_cfg, index);
    join
    if (kind == RESET_NONE && transfer == TRANSFER_COMMIT) begin
      window_core[transfer] = core_count - start_core;
      window_cfg[transfer] = cfg_count - start_cfg;
    end
    headers.delete();
    repeat (3) @(negedge clk_cfg);

    // Handshake settles
    wait_not_busy(status, reads);
    if (has_cfg(kind) && !commit_write_in_reset && reads != 1)
      fail("BUSY read 1 at the first read after the register reset");
    if (status[STATUS_COMMIT_ERROR] !== 1'b0)
      fail("COMMIT_ERROR is set");

    // Staged registers
    mark = core_count;
    if (has_cfg(kind))
      expect_set(RESET_SET, "after rst_cfg_n");
    else
      expect_set(SWEPT_SET, "kept through rst_core_n");

    // Snapshot fields after the register reset
    // SNAPSHOT must read 0 if no snapshot left the core from three clk_cfg cycles
    // before the release to the end of the read.
    if (has_cfg(kind)) begin
      reg_read(ADDR_STATUS, data);
      if (toggle_time < cfg_release_time - 30.0 && data[STATUS_SNAPSHOT] !== 1'b0)
        fail($sformatf("SNAPSHOT reads 1 after the register reset with no snapshot since, STATUS %h", data));
      reg_read(ADDR_SEQUENCE, sequence_after);
      reg_read(ADDR_FRAMES, frames_after);
      reg_read(ADDR_OVERRUN, overrun_after);
      reg_read(ADDR_STATUS, data);
      if (data[STATUS_SNAPSHOT] === 1'b0
          && (sequence_after !== 0 || frames_after !== 0 || overrun_after !== 0 || data[4:2] !== 0))
        fail($sformatf("snapshot fields read SEQUENCE %h FRAMES %h OVERRUN %h STATUS %h before a snapshot",
                       sequence_after, frames_after, overrun_after, data));
    end

    // Set in force, from a snapshot sent after the reset
    wait_snapshot(mark);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_FRAMES, frames_after);
    reg_read(ADDR_OVERRUN, overrun_after);
    reg_read(ADDR_SEQUENCE, sequence_after);
    active = status[STATUS_ACTIVE];
    if (status[STATUS_SNAPSHOT] !== 1'b1)
      fail($sformatf("no snapshot arrived after the reset, STATUS %h", status));
    if (kind == RESET_BOTH && active !== 1'b0)
      fail("ACTIVE reads 1 after both resets");
    if (transfer == TRANSFER_SNAPSHOT && kind == RESET_CORE && active !== 1'b0)
      fail("ACTIVE reads 1 after rst_core_n with no commit pending");
    if (transfer == TRANSFER_SNAPSHOT && kind == RESET_CFG && active !== 1'b1)
      fail("ACTIVE reads 0, rst_cfg_n changed the set in force");
    if (kind == RESET_NONE && active !== 1'b1)
      fail("ACTIVE reads 0 after the commit");
    if (has_core(kind)) begin
      if (core_edges < FIRST_FRAME_EDGES && frames_after !== 0)
        fail($sformatf("FRAMES reads %0d before a frame can end after the core reset", frames_after));
      if (overrun_after !== 0)
        fail($sformatf("OVERRUN reads %0d after the core reset", overrun_after));
      if (sequence_after > core_edges / SNAPSHOT_PERIOD + 1)
        fail($sformatf("SEQUENCE reads %0d at clk_core edge %0d after the core reset", sequence_after, core_edges));
    end else if (transfer == TRANSFER_SNAPSHOT && frames_after < frames_before) begin
      fail($sformatf("FRAMES fell from %0d to %0d without a core reset", frames_before, frames_after));
    end

    // Following commit
    // The first frame after a core reset carries RESET and sequence number 0.
    reg_write(ADDR_CONTROL, NEXT_SET.control);
    reg_write(ADDR_RATIO, NEXT_SET.ratio);
    reg_write(ADDR_COMMIT, 1);
    wait_not_busy(status, reads);
    if (status[STATUS_COMMIT_ERROR] !== 1'b0)
      fail("COMMIT_ERROR set by the commit after the reset");
    limit = core_count + FRAME_TIMEOUT_EDGES;
    first = has_core(kind);
    found = 0;
    while (core_count < limit && !found) begin
      @(posedge clk_core);
      while (headers.size() > 0 && !found) begin
        header = headers.pop_front();
        if (first && (!header[FLAG_RESET] || header[47:32] != 0))
          fail($sformatf("first frame after the core reset has header %h", header));
        first = 0;
        found = header[55:54] == NEXT_SET.ratio;
      end
    end
    if (!found)
      fail($sformatf("no frame under the following commit within %0d clk_core cycles", FRAME_TIMEOUT_EDGES));
    else if (!header[FLAG_COMMIT])
      fail($sformatf("first frame under the following commit has no COMMIT flag, header %h", header));

    if (transfer == TRANSFER_COMMIT && kind != RESET_NONE)
      commit_outcomes[kind][active]++;
    if (case_errors > 0)
      failed_cases++;
  endtask

  // WATCHDOG
  initial begin
    #50ms;
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // SWEEP
  int cases = 0;
  int redrawn = 0;
  int cases_by_transfer[transfer_t];
  string transfer_only = "";
  string kind_only = "";

  task automatic sweep(transfer_t transfer, reset_kind_t kind);
    int core_steps;
    int cfg_steps;
    if (kind_only != "" && kind_only != (kind == RESET_CORE ? "core" : kind == RESET_CFG ? "cfg" : "both"))
      return;
    if (transfer == TRANSFER_COMMIT) begin
      core_steps = window_core[transfer];
      cfg_steps = window_cfg[transfer];
    end else begin
      // The window opens 6 to 16 edges before the snapshot leaves, which takes three
      // clk_cfg cycles to arrive, and closes two clk_cfg cycles later.
      core_steps = 20 + $rtoi($ceil(5 * 10.0 / core_period));
      cfg_steps = 6;
    end
    for (int index = 1; index <= core_steps; index++) begin
      run_case(cases, transfer, kind, 0, index);
      cases++;
      cases_by_transfer[transfer]++;
    end
    for (int index = 1; index <= cfg_steps; index++) begin
      run_case(cases, transfer, kind, 1, index);
      cases++;
      cases_by_transfer[transfer]++;
    end
  endtask

  function automatic void finish_run();
`ifdef REDRAW_STATE
    note($sformatf("reg_rdata read nonzero straight after %0d of %0d redraws", redrawn, cases + 1));
`endif
    foreach (commit_outcomes[kind])
      note($sformatf("swept commit after %s: in force in %0d cases, dropped in %0d", kind_name(kind),
                     commit_outcomes[kind][1], commit_outcomes[kind][0]));
    $display("RESET_SWEEP cases %0d (commit %0d, snapshot %0d) and the reference, failed %0d", cases,
             cases_by_transfer[TRANSFER_COMMIT], cases_by_transfer[TRANSFER_SNAPSHOT], failed_cases);
    if (errors == 0)
      $display("RESET_SWEEP PASS");
    else
      $display("RESET_SWEEP FAIL: %s (%0d errors)", first_error, errors);
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("transfer=%s", transfer_only));
    void'($value$plusargs("reset=%s", kind_only));
    cases_by_transfer[TRANSFER_COMMIT] = 0;
    cases_by_transfer[TRANSFER_SNAPSHOT] = 0;
    #1;
    note($sformatf("clk_core from %s, clk_b phase %0.3f ns, clk_cfg phase %0.3f ns", source_b ? "clk_b" : "clk_a",
                   phase_b, phase_cfg));
    note($sformatf("start state: reg_rdata %h, reg_ack %b, lag_valid %b", reg_rdata, reg_ack, lag_valid));

    // The reference commit measures the window that the commit sweep covers.
    run_case(-1, TRANSFER_COMMIT, RESET_NONE, 0, 0);
    snapshot_phase = toggle_edge % SNAPSHOT_PERIOD;
    note($sformatf("commit window %0d clk_core and %0d clk_cfg rising edges", window_core[TRANSFER_COMMIT],
                   window_cfg[TRANSFER_COMMIT]));
    note($sformatf("snapshots leave at clk_core edge %0d after the core reset, and every %0d edges",
                   snapshot_phase, SNAPSHOT_PERIOD));
    if (toggle_edge < 0)
      fail("no snapshot seen in the reference case");
    for (int transfer = TRANSFER_COMMIT; transfer <= TRANSFER_SNAPSHOT; transfer++)
      if (transfer_only == "" || transfer_only == (transfer == TRANSFER_COMMIT ? "commit" : "snapshot"))
        for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
          sweep(transfer_t'(transfer), reset_kind_t'(kind));
    finish_run();
  end

endmodule
