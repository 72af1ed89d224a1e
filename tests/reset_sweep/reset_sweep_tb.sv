`timescale 1ns / 1ps

module reset_sweep_tb;

  // MINIMUM RESET LENGTHS
  localparam real CORE_RESET_NS = 10.0;
  localparam int CFG_RESET_CYCLES = 8;

  // Status snapshot period and the snapshots whose transfer is swept. Snapshot N is the one
  // that leaves at clk_core edge 256 (N - 1) + snapshot_phase after the core reset. Release
  // 1.0's toggle falls with snapshot 11 and rises with snapshot 12, and a core reset clears
  // it, so the sweep covers both.
  localparam int SNAPSHOT_PERIOD = 256;
  localparam int SNAPSHOT_SWEPT[2] = '{11, 12};

  // A held word must stay still this long before and after the clk_cfg edge that loads it:
  // the 1 ns bound on its paths into clk_cfg and the insertion of both clock trees.
  localparam real LOAD_GUARD_NS = 2.0;

  // Reads of STATUS before a handshake counts as stuck
  localparam int BUSY_POLLS = 20;
  // No frame can end sooner after a core reset: one dump to settle, one to integrate,
  // then the frame itself
  localparam int FIRST_FRAME_EDGES = 600;
  localparam int FRAME_TIMEOUT_EDGES = 4000;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_COMMIT_ERROR = 1;
  localparam int STATUS_SOURCE = 2;
  localparam int STATUS_ACTIVE = 4;
  localparam int STATUS_SNAPSHOT = 5;
  localparam int FLAG_RESET = 48;
  localparam int FLAG_COMMIT = 49;
  localparam int FLAG_ABORT = 51;
  localparam int FLAG_DROPPED = 53;

  // PORT START VALUES
  // The design runs from its random start state until the first reset.
  localparam bit LAG_READY_START = 1;
  localparam bit RESET_N_START = 1;

  `include "slice_ports.svh"

  // CLOCK MUX OUTPUT
`ifdef NETLIST
  wire clk_core = dut.\u_clock_mux.u_combine.u_cell .Y;
`else
  wire clk_core = dut.u_clock_mux.clk_core;
`endif

  // HANDSHAKE PROBES
  // The netlist keeps the RTL register names, and its flip-flops give QN.
`ifdef NETLIST
  wire probe_request = !dut.\u_cfg_cross.commit_request$_DFFE_PN0P_ .QN;
  wire probe_ack = !dut.\u_cfg_cross.commit_ack$_SDFFE_PP0P_ .QN;
  wire probe_commit_error = !dut.\u_reg_file.commit_error$_DFFE_PP_ .QN;
  wire probe_snapshot_valid = !dut.\u_cfg_cross.snapshot_valid$_DFFE_PP_ .QN;
  wire probe_snapshot_active = !dut.\u_cfg_cross.snapshot_active$_DFFE_PP_ .QN;
  wire [45:0] probe_in_force = ~{
    dut.\u_cfg_cross.delay_wide_y[8]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_y[7]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_y[6]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_y[5]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_y[4]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_y[3]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_y[2]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_y[1]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_y[0]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_x[8]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_x[7]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_x[6]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_x[5]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_x[4]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_x[3]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_x[2]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_wide_x[1]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_wide_x[0]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_narrow[8]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_narrow[7]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_narrow[6]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_narrow[5]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_narrow[4]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_narrow[3]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_narrow[2]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.delay_narrow[1]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.delay_narrow[0]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[15]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[14]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[13]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[12]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[11]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[10]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[9]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[8]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[7]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[6]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[5]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[4]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[3]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[2]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.int_len[1]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.int_len[0]$_SDFFE_PP1P_ .QN,
    dut.\u_cfg_cross.ratio[1]$_SDFFE_PP0P_ .QN, dut.\u_cfg_cross.ratio[0]$_SDFFE_PP0P_ .QN,
    dut.\u_cfg_cross.enable$_SDFFE_PP0P_ .QN};
`else
  wire probe_request = dut.u_cfg_cross.commit_request;
  wire probe_ack = dut.u_cfg_cross.commit_ack;
  wire probe_commit_error = dut.u_reg_file.commit_error;
  wire probe_snapshot_valid = dut.u_cfg_cross.snapshot_valid;
  wire probe_snapshot_active = dut.u_cfg_cross.snapshot_active;
  wire [45:0] probe_in_force = {dut.u_cfg_cross.delay_wide_y, dut.u_cfg_cross.delay_wide_x,
                                dut.u_cfg_cross.delay_narrow, dut.u_cfg_cross.int_len, dut.u_cfg_cross.ratio,
                                dut.u_cfg_cross.enable};
`endif

  // SNAPSHOT AND HOLD REGISTER PROBES
  // With SNAPSHOT_HANDSHAKE the core sends a snapshot by raising snapshot_request, which
  // stays high until the acknowledge returns. Otherwise it flips snapshot_toggle. The status
  // word is what the core copies into snapshot_held when it sends, in the held word's order.
`ifdef NETLIST
  `include "netlist_probes.svh"
  wire [66:0] probe_status = {probe_status_source,
                              probe_in_force[0] && (probe_settle_pending || probe_source_state != 2'd0),
                              probe_in_force[0], probe_next_sequence, probe_frames_sent, probe_overrun_count};
  wire [66:0] probe_snapshot = {probe_snapshot_source, probe_snapshot_settling, probe_snapshot_active,
                                probe_snapshot_sequence, probe_snapshot_frames, probe_snapshot_overrun};
`else
`ifdef SNAPSHOT_HANDSHAKE
  wire snapshot_line = dut.u_cfg_cross.snapshot_request;
`else
  wire snapshot_line = dut.u_cfg_cross.snapshot_toggle;
`endif
  wire [66:0] probe_status = {dut.u_cfg_cross.status_source, dut.u_cfg_cross.status_settling,
                              dut.u_cfg_cross.status_active, dut.u_cfg_cross.status_sequence,
                              dut.u_cfg_cross.status_frames, dut.u_cfg_cross.status_overrun};
  wire [66:0] probe_held = dut.u_cfg_cross.snapshot_held;
  wire [66:0] probe_snapshot = {dut.u_cfg_cross.snapshot_source, dut.u_cfg_cross.snapshot_settling,
                                dut.u_cfg_cross.snapshot_active, dut.u_cfg_cross.snapshot_sequence,
                                dut.u_cfg_cross.snapshot_frames, dut.u_cfg_cross.snapshot_overrun};
  wire [46:0] probe_hold = dut.u_cfg_cross.hold_set;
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
  // Sets of the waiting cases: the set whose integration is open, the commit that waits for
  // its end, and the set staged for the COMMIT write at the register reset
  localparam set_t OPEN_SET = '{control: 1, ratio: 0, int_len: 16, delay_narrow: 0, delay_wide_x: 0,
                                delay_wide_y: 0};
  localparam set_t WAITING_SET = '{control: 1, ratio: 0, int_len: 16, delay_narrow: 5, delay_wide_x: 0,
                                   delay_wide_y: 0};
  localparam set_t ABORT_SET = '{control: 3, ratio: 0, int_len: 16, delay_narrow: 77, delay_wide_x: 0,
                                 delay_wide_y: 0};

  typedef enum {RESET_NONE, RESET_CORE, RESET_CFG, RESET_BOTH} reset_kind_t;
  typedef enum {TRANSFER_COMMIT, TRANSFER_SNAPSHOT, TRANSFER_WAITING} transfer_t;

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
  string case_first_errors[$];
  string last_message = "";
  int printed = 0;
  int print_limit = 40;  // error lines printed, +print_limit to change
  int commit_outcomes[reset_kind_t][2];  // swept commit dropped or in force, by reset
  int check_cases[string];  // failed cases by check, a check being a message up to its first figure
  bit case_checks[string];

  function automatic string check_name(string message);
    for (int index = 0; index < message.len(); index++)
      if (message[index] >= "0" && message[index] <= "9")
        return message.substr(0, index - 1);
    return message;
  endfunction

  // A per-edge check that keeps failing in one case prints once.
  function automatic void fail(string message);
    string check;
    errors++;
    if (case_errors == 0)
      case_first_errors.push_back($sformatf("%s: %s", case_label, message));
    case_errors++;
    check = check_name(message);
    if (!case_checks.exists(check)) begin
      case_checks[check] = 1;
      if (check_cases.exists(check))
        check_cases[check]++;
      else
        check_cases[check] = 1;
    end
    if (errors == 1)
      first_error = $sformatf("%s: %s", case_label, message);
    if (printed < print_limit && message != last_message) begin
      $display("[%0t] error: %s: %s", $time, case_label, message);
      printed++;
    end
    last_message = message;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CLOCKS
  bit source_b = 0;
  real core_period = 1.0;
  real phase_b = 0.3;
  real phase_cfg = 2.7;
  bit scan_loading = 0;  // the bench drives clk_scan itself

  initial begin
    real half;
    half = 0.5;
    void'($value$plusargs("clk_a_half_ns=%f", half));
    core_period = 2.0 * half;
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
        forever #5.0 if (!scan_loading) clk_scan = ~clk_scan;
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

  int send_edge = -1;  // core_edges at the last snapshot sent
  realtime send_time = 0;
  realtime cfg_release_time = 0;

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

  // A core reset that falls at the instant of the edge clears lag_valid a few zero-delay
  // steps later, so the port is judged 1 ps after the edge.
  always @(negedge clk_a)
    if (checking && !rst_core_n) begin
      #0.001;
      if (checking && !rst_core_n && lag_valid !== 1'b0)
        fail($sformatf("lag_valid is %b while rst_core_n is low", lag_valid));
    end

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

  // COMMIT HANDSHAKE AND SNAPSHOT MODEL
  // From each power-on reset on, a model of the commit handshake follows the rules of the
  // interface specification (Register port, Commit, Resets) at every edge of clk_cfg and
  // clk_core and is compared with the request, acknowledge, COMMIT_ERROR, hold register, set in
  // force and snapshot registers. A synchronizer stage holds a mask of the values it may have
  // (bit 0 for 0, bit 1 for 1), because an edge of the other clock at the same instant may or
  // may not be seen. Every word that clk_cfg loads must be one that the core sent, field by
  // field, and the held word must stay still around the load.
  localparam bit [1:0] MAY_0 = 2'b01;
  localparam bit [1:0] MAY_1 = 2'b10;
  localparam bit [1:0] MAY_EITHER = 2'b11;

  function automatic bit [1:0] value_mask(logic value);
    return value === 1'b1 ? MAY_1 : value === 1'b0 ? MAY_0 : MAY_EITHER;
  endfunction

  function automatic bit [45:0] in_force_bits(set_t set);
    return {set.delay_wide_y, set.delay_wide_x, set.delay_narrow, set.int_len, set.ratio, set.control[0]};
  endfunction

  function automatic bit [46:0] hold_bits(set_t set);
    return {set.delay_wide_y, set.delay_wide_x, set.delay_narrow, set.int_len, set.ratio, set.control};
  endfunction

  function automatic string word_text(bit [66:0] word);
    return $sformatf("SOURCE %b SETTLING %b ACTIVE %b SEQUENCE %0d FRAMES %0d OVERRUN %0d", word[66], word[65],
                     word[64], word[63:48], word[47:16], word[15:0]);
  endfunction

  bit model_on = 0;
  bit swept_reset = 0;  // the reset under way is the swept one
  int revision = 0;  // ID[15:8], read after the reference commit; 0 allows either rule

  // clk_cfg side
  bit cfg_release_1;
  bit cfg_release_2;
  bit model_request;
  bit request_before_change;
  realtime request_change_time = -1;
  realtime cfg_reset_time = -1;
  bit [1:0] ack_stage_1;
  bit [1:0] ack_stage_2;
  bit model_commit_error;
  bit last_reg_ack;
  set_t staged;
  set_t hold;
  bit hold_known;

  // clk_core side
  bit [1:0] request_stage_1;
  bit [1:0] request_stage_2;
  bit core_known;
  bit [45:0] in_force;
  bit integration_possible;
  int takes;  // sets taken, and of them sets with ABORT, since the bench last cleared them
  int abort_takes;
  int commit_accepts;  // COMMIT writes performed since the bench last cleared them
  int commit_refusals;
  realtime core_edge_time = -1;
  logic ack_before_edge;

  // Snapshot transfer
  bit [66:0] sent_words[$];  // the word held at the last load, then every word sent since
  bit [66:0] held_word;
  realtime held_change_time = -1;
  realtime load_time = -1;
  bit loaded_valid;
  bit [66:0] loaded_word;
  logic line_before_edge;
  bit [66:0] status_before_edge;

  task automatic start_model();
    model_on = 1;
    cfg_release_1 = 0;
    cfg_release_2 = 0;
    model_request = 0;
    request_change_time = -1;
    ack_stage_1 = MAY_EITHER;
    ack_stage_2 = MAY_EITHER;
    model_commit_error = 0;
    last_reg_ack = 0;
    staged = RESET_SET;
    hold_known = 0;
    request_stage_1 = MAY_EITHER;
    request_stage_2 = MAY_EITHER;
    core_known = 0;
    in_force = in_force_bits(RESET_SET);
    integration_possible = 0;
    takes = 0;
    abort_takes = 0;
    sent_words.delete();
    held_word = probe_held;
    held_change_time = -1;
    load_time = -1;
    loaded_valid = 0;
    loaded_word = 0;
  endtask

  // From here on a load may take the newest word sent and those sent later.
  function automatic void snapshot_check_point();
    if (sent_words.size() > 1)
      sent_words = sent_words[$:$];
  endfunction

  task automatic set_model_request(bit value, realtime when);
    if (value != model_request) begin
      request_before_change = model_request;
      request_change_time = when;
      model_request = value;
    end
  endtask

  // Register reset
  // The reset is asserted at once and clears the commit request with it.
  always @(negedge rst_cfg_n) begin
    if (model_on) begin
      cfg_release_1 = 0;
      cfg_release_2 = 0;
      cfg_reset_time = $realtime;
      set_model_request(0, $realtime);
      snapshot_check_point();
      #0.001;
      if (model_on && probe_request !== 1'b0)
        fail($sformatf("the commit request reads %b after rst_cfg_n fell (%s)", probe_request,
                       swept_reset ? "swept reset" : "power-on reset"));
    end
  end

  always @(posedge clk_core) begin
    core_edge_time = $realtime;
    ack_before_edge = probe_ack;
    line_before_edge = snapshot_line;
    status_before_edge = probe_status;
  end

  // clk_cfg edge
  // The edge is judged 1 ps after it, when the zero-delay design has settled.
  always @(posedge clk_cfg) begin
    realtime edge_time;
    bit in_reset;
    bit [1:0] ack_seen;
    bit [1:0] ack_sample;
    bit performed;
    bit write;
    bit commit;
    bit matched;
    bit accepted;
    bit [1:0] busy_read;
    bit next_request;
    bit next_error;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] read_expected;
    bit found;
    edge_time = $realtime;
    if (model_on) begin
      in_reset = !cfg_release_2;
      #0.001;
      if (!rst_cfg_n)
        in_reset = 1;
    end
    // A new start state may have been drawn in the meantime.
    if (model_on) begin
      // Synchronizers
      ack_seen = ack_stage_2;
      ack_sample = value_mask(probe_ack);
      if (core_edge_time >= edge_time)
        ack_sample |= value_mask(ack_before_edge);
      ack_stage_2 = ack_stage_1;
      ack_stage_1 = ack_sample;
      cfg_release_2 = rst_cfg_n && cfg_release_1;
      cfg_release_1 = rst_cfg_n;

      // Access performed at this edge
      performed = !in_reset && !last_reg_ack && reg_ack === 1'b1;
      last_reg_ack = reg_ack === 1'b1;
      write = performed && reg_we;
      address = reg_addr;
      data = reg_wdata;
      commit = write && address == ADDR_COMMIT;

      // Request and COMMIT_ERROR, for each value that the acknowledge synchronizer may hold
      matched = 0;
      accepted = 0;
      busy_read = 0;
      for (int option = 0; option < 4; option++) begin
        bit busy;
        bit seen;
        int rule;
        seen = option[0];
        rule = option[1] ? 2 : 1;
        if (!ack_seen[seen] || (revision != 0 && rule != revision))
          continue;
        busy = model_request || seen;
        busy_read |= value_mask(busy);
        next_request = model_request;
        next_error = model_commit_error;
        if (in_reset) begin
          next_request = 0;
          next_error = 0;
        end else begin
          if (commit && !busy)
            next_request = 1;
          else if (seen)
            next_request = 0;
          if (commit && busy)
            next_error = 1;
          else if (commit && rule == 2)
            next_error = 0;
          else if (write && address == ADDR_STATUS && data[STATUS_COMMIT_ERROR])
            next_error = 0;
        end
        if (!matched && probe_request === next_request && probe_commit_error === next_error) begin
          matched = 1;
          accepted = commit && !busy;
        end
      end
      if (!matched)
        fail($sformatf("clk_cfg edge: request %b and COMMIT_ERROR %b, expected %b and %b%s", probe_request,
                       probe_commit_error, next_request, next_error,
                       ack_seen == MAY_EITHER ? " or the outcome of the other acknowledge value" : ""));

      // STATUS as read at this edge
      if (performed && !reg_we && address == ADDR_STATUS) begin
        if (reg_rdata[STATUS_BUSY] === 1'b1 ? !busy_read[1] : reg_rdata[STATUS_BUSY] === 1'b0 ? !busy_read[0] : 1)
          fail($sformatf("STATUS read gives BUSY %b, expected %s", reg_rdata[STATUS_BUSY],
                         busy_read == MAY_1 ? "1" : "0"));
        if (reg_rdata[STATUS_COMMIT_ERROR] !== model_commit_error)
          fail($sformatf("STATUS read gives COMMIT_ERROR %b, expected %b", reg_rdata[STATUS_COMMIT_ERROR],
                         model_commit_error));
      end

      // Snapshot fields as read at this edge
      if (performed && !reg_we) begin
        read_expected = reg_rdata;
        case (address)
          ADDR_STATUS: read_expected[5:2] = {loaded_valid, loaded_word[64], loaded_word[65], loaded_word[66]};
          ADDR_SEQUENCE: read_expected = loaded_word[63:48];
          ADDR_FRAMES: read_expected = loaded_word[47:16];
          ADDR_OVERRUN: read_expected = loaded_word[15:0];
          default: ;
        endcase
        if (reg_rdata !== read_expected)
          fail($sformatf("read of a snapshot field differs from the loaded word: address %h gives %h, expected %h",
                         address, reg_rdata, read_expected));
        // The source never changes in the sweep.
        if (address == ADDR_STATUS && reg_rdata[STATUS_SNAPSHOT] === 1'b1 && reg_rdata[STATUS_SOURCE] !== source_b)
          fail($sformatf("STATUS reads SOURCE %b with clk_core on %s, STATUS %h", reg_rdata[STATUS_SOURCE],
                         source_b ? "clk_b" : "clk_a", reg_rdata));
      end

      if (commit && accepted)
        commit_accepts++;
      else if (commit)
        commit_refusals++;

      // Hold register
      if (accepted) begin
        hold = staged;
        hold_known = 1;
      end
      if (hold_known && probe_hold !== hold_bits(hold))
        fail($sformatf("hold register %s: %h, expected %h", accepted ? "not written by the commit accepted at this edge"
                       : "changed with no commit accepted", probe_hold, hold_bits(hold)));
      set_model_request(probe_request === 1'b1, edge_time);
      model_commit_error = probe_commit_error === 1'b1;

      // Staged set
      if (in_reset)
        staged = RESET_SET;
      else if (write)
        case (address)
          ADDR_CONTROL: staged.control = data[1:0];
          ADDR_RATIO: staged.ratio = data[1:0];
          ADDR_INT_LEN: staged.int_len = data[15:0];
          ADDR_DELAY_NARROW: staged.delay_narrow = data[8:0];
          ADDR_DELAY_WIDE_X: staged.delay_wide_x = data[8:0];
          ADDR_DELAY_WIDE_Y: staged.delay_wide_y = data[8:0];
          default: ;
        endcase

      // Snapshot registers
      // A load that repeats the word before it cannot be seen and changes nothing.
      if (in_reset) begin
        if (probe_snapshot_valid !== 1'b0 || probe_snapshot !== 67'd0)
          fail($sformatf("snapshot registers not cleared at a clk_cfg edge in the register reset: SNAPSHOT %b %s",
                         probe_snapshot_valid, word_text(probe_snapshot)));
        loaded_valid = 0;
        loaded_word = 0;
      end else if (probe_snapshot_valid !== loaded_valid || probe_snapshot !== loaded_word) begin
        found = 0;
        foreach (sent_words[index])
          if (probe_snapshot === sent_words[index])
            found = 1;
        if (probe_snapshot_valid !== 1'b1)
          fail($sformatf("SNAPSHOT reads %b outside the register reset", probe_snapshot_valid));
        else if (!found)
          fail($sformatf("clk_cfg loads a word that the core did not send: %s%s", word_text(probe_snapshot),
                         sent_words.size() == 0 ? "" : $sformatf("; it sent %s last", word_text(sent_words[$]))));
        if (edge_time - held_change_time < LOAD_GUARD_NS)
          fail($sformatf("the held word changed before the clk_cfg edge that loads it, by %0.3f ns",
                         edge_time - held_change_time));
        load_time = edge_time;
        snapshot_check_point();
        loaded_valid = probe_snapshot_valid === 1'b1;
        loaded_word = probe_snapshot;
      end
    end
  end

  // clk_core edge
  always @(posedge clk_core) begin
    realtime edge_time;
    bit reset_edge;
    bit [1:0] request_seen;
    bit [1:0] request_sample;
    bit ack_now;
    bit took;
    bit sent;
    bit [45:0] expected;
    edge_time = $realtime;
    if (model_on)
      #0.002;
    if (model_on) begin
      reset_edge = core_edges <= 2;
      request_sample = value_mask(model_request);
      if (request_change_time >= edge_time)
        request_sample |= value_mask(request_before_change);
      request_seen = request_stage_2;
      request_stage_2 = request_stage_1;
      request_stage_1 = request_sample;
      ack_now = probe_ack === 1'b1;
      if ($isunknown(probe_ack))
        fail("the commit acknowledge is unknown");

      // Snapshot sent at this edge
`ifdef SNAPSHOT_HANDSHAKE
      sent = line_before_edge === 1'b0 && snapshot_line === 1'b1;
`else
      sent = snapshot_line !== line_before_edge;
`endif
      if (rst_core_n && !reset_edge && sent) begin
        sent_words.push_back(status_before_edge);
        send_time = edge_time;
        send_edge = core_edges;
        if (probe_held !== status_before_edge)
          fail($sformatf("the core holds another word than it sends: %s, sent %s", word_text(probe_held),
                         word_text(status_before_edge)));
      end

      // Held word
      if (probe_held !== held_word) begin
        if (edge_time - load_time < LOAD_GUARD_NS)
          fail($sformatf("the held word changed after the clk_cfg edge that loaded it, by %0.3f ns",
                         edge_time - load_time));
        held_word = probe_held;
        held_change_time = edge_time;
      end

      if (!rst_core_n) begin
        // An edge at the instant of the core reset: start again from the next reset edge
        core_known = 0;
        request_stage_1 = MAY_EITHER;
        request_stage_2 = MAY_EITHER;
      end else if (reset_edge) begin
        if (ack_now)
          fail($sformatf("the commit acknowledge reads 1 at clk_core edge %0d of the core reset", core_edges));
        if (probe_in_force !== in_force_bits(RESET_SET))
          fail($sformatf("set in force %h at clk_core edge %0d of the core reset, expected the reset set",
                         probe_in_force, core_edges));
        in_force = in_force_bits(RESET_SET);
        integration_possible = 0;
        core_known = 1;
      end else if (core_known) begin
        took = !ack_before_edge && ack_now;
        if (took && !request_seen[1])
          fail($sformatf("the core took a commit that it could not see: the request was low two clk_core edges before%s",
                         cfg_reset_time >= 0 && $realtime - cfg_reset_time < 100.0 ?
                         $sformatf(", %0.3f ns after rst_cfg_n fell", $realtime - cfg_reset_time) : ""));
        if (!ack_before_edge && !ack_now && request_seen == MAY_1 && !integration_possible)
          fail("the core saw the commit request with no integration open and did not take it");
        if (ack_before_edge && ack_now && request_seen == MAY_0)
          fail("the commit acknowledge stays high two clk_core edges after the request fell");
        if (ack_before_edge && !ack_now && !request_seen[0])
          fail("the commit acknowledge fell while the core still saw the request");
        expected = took && hold_known ? in_force_bits(hold) : took ? probe_in_force : in_force;
        if (probe_in_force !== expected)
          fail($sformatf("set in force %s: %h, expected %h", took ? "not the held set after the take at this edge"
                         : "changed with no take", probe_in_force, expected));
        in_force = probe_in_force;
        if (in_force[0])
          integration_possible = 1;
        if (took) begin
          takes++;
          if (hold_known && hold.control[1])
            abort_takes++;
        end
      end
    end
  end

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

  // REVISION
  // Revision 2 clears COMMIT_ERROR on an accepted commit, revision 1 keeps it.
  task automatic read_revision();
    bit [31:0] data;
    reg_read(ADDR_ID, data);
    revision = data[15:8];
    note($sformatf("ID reads %h, revision %0d", data, revision));
    if (revision != 1 && revision != 2) begin
      fail($sformatf("ID reads %h, which names no known revision", data));
      revision = 0;
    end
  endtask

  // POWER-ON RESET
  // Both resets together from the random start state, then every register's reset value
  task automatic power_on();
    bit [31:0] data;
    @(negedge clk_cfg);
    checking = 1;
    swept_reset = 0;
    start_model();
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
  // The reset starts 0.3 of a period after rising edge `index` of the chosen clock, or the
  // given fraction of a period on clk_core, counted from the start of the window.
  task automatic inject_reset(reset_kind_t kind, bit on_cfg, int index, real fraction);
    if (kind == RESET_NONE)
      return;
    swept_reset = 1;
    if (on_cfg) begin
      repeat (index) @(posedge clk_cfg);
      #(0.3 * 10.0);
    end else begin
      repeat (index) @(posedge clk_core);
      #(fraction * core_period);
      if (has_cfg(kind))
        step_off_clk_cfg_edge();
    end
    apply_reset(kind);
  endtask

  // A reset at the instant of a rising clk_cfg edge may or may not be seen by it, so it
  // moves 4 ps later.
  task automatic step_off_clk_cfg_edge();
    if (clk_cfg_edge_near())
      #0.004;
  endtask

  function automatic bit clk_cfg_edge_near();
    real since;
    since = $realtime - phase_cfg - 5.0;
    since = since - 10.0 * $floor(since / 10.0);
    return since < 0.002 || since > 9.998;
  endfunction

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

  // NETLIST START STATE
  // Before each case every flip-flop of the netlist takes a random bit, and the
  // register-file macros take random words. Test mode routes clk_scan to both domains and
  // scan_en opens the clock gates: the scan flip-flops take their bits through their
  // chains, and the others from their data nets, forced while the chains shift, with the
  // clock mux's gates of clk_a and clk_b held off. The latches are not drawn; they follow
  // their inputs within a cycle.
  int start_draws = 0;
  int draw_seed = 1;  // a stream of its own, so that the clock phases stay those of --seed
  // A new start state before every draw_every-th case, the reference first; the cases
  // between start from the state that the case before left. Loading the chains takes
  // about 25 s of simulation time a draw on the netlist, against about 1 s a case.
  int draw_every = 1;
  int cases_started = 0;

`ifdef NETLIST
  `include "start_state.svh"

  task automatic draw_start_state();
    int missed;
    for (int index = 0; index < START_FLOPS; index += 32)
      start_bits[index+:32] = $random(draw_seed);
    scan_loading = 1;
    clk_scan = 0;
    mode_test = 1;
    scan_en = 1;
    hold_start_bits();

    // The shift edges and the wait also let every other flip-flop whose drawn reset is off
    // take its bit, including those on clk_a and clk_b.
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      for (int chain = 0; chain < LOAD_CHAINS; chain++)
        scan_in[chain] = LOAD_INDEX[chain][cycle] < 0 ? 1'b0
                       : start_bits[LOAD_INDEX[chain][cycle]] ^ LOAD_INVERT[chain][cycle];
      #0.5 clk_scan = 1;
      #0.5 clk_scan = 0;
    end
    #2.0;
    missed = missed_start_bits();
    release_start_bits();
    scan_in = 0;
    scan_en = 0;
    mode_test = 0;
    scan_loading = 0;
    if (missed != 0)
      fail($sformatf("%0d of %0d flip-flops did not take their drawn bit", missed, START_FLOPS));
    for (int word = 0; word < 64; word++) begin
      dut.\u_bank_xw.u_memory.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
      dut.\u_bank_xe.u_memory.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
      dut.\u_bank_yw.u_memory.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
      dut.\u_bank_ye.u_memory.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
    end
    for (int word = 0; word < 128; word++) begin
      dut.\u_corr.u_hist_nx.u_sram.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
      dut.\u_corr.u_hist_wx.u_sram.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
      dut.\u_corr.u_hist_wy.u_sram.u_macro .memory[word] = {$random(draw_seed), $random(draw_seed)};
    end
    start_draws++;
  endtask
`endif

  // CASE
  int snapshot_phase = 0;
  int window_core[transfer_t];
  int window_cfg[transfer_t];

  // Start state, then the power-on reset. Nothing is judged from the new start state until
  // that reset.
  task automatic start_case(int number);
    case_errors = 0;
    case_checks.delete();
    last_message = "";
    @(negedge clk_cfg);
    #0.1;
    checking = 0;
    model_on = 0;
`ifdef REDRAW_STATE
    `REDRAW_STATE(number + 1);
    #0.01;
    if (reg_rdata !== 32'd0)
      redrawn++;
    start_draws++;
`endif
`ifdef NETLIST
    if (cases_started % draw_every == 0)
      draw_start_state();
`endif
    cases_started++;
    repeat (2) @(negedge clk_cfg);
    power_on();
  endtask

  task automatic run_case(int number, transfer_t transfer, reset_kind_t kind, bit on_cfg, int index,
                          int snapshot = SNAPSHOT_SWEPT[0], real fraction = 0.3);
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
    else if (transfer == TRANSFER_COMMIT)
      case_label = $sformatf("case %0d (commit, %s from %s edge %0d)", number, kind_name(kind),
                             on_cfg ? "clk_cfg" : "clk_core", index);
    else
      case_label = $sformatf("case %0d (snapshot %0d, %s from %s edge %0d%s)", number, snapshot, kind_name(kind),
                             on_cfg ? "clk_cfg" : "clk_core", index,
                             on_cfg ? "" : $sformatf(" + %0.1f", fraction));
    start_case(number);

    if (transfer == TRANSFER_COMMIT) begin
      write_set(SWEPT_SET);
    end else begin
      commit_set(SWEPT_SET, "set under test");
      while (core_edges < SNAPSHOT_PERIOD * (snapshot - 1) + snapshot_phase - 150)
        @(posedge clk_core);
      reg_read(ADDR_FRAMES, frames_before);
      if (frames_before == 0)
        fail("no frame was sent before the snapshot window");
      while (core_edges < SNAPSHOT_PERIOD * (snapshot - 1) + snapshot_phase - 16)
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
      inject_reset(kind, on_cfg, index, fraction);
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
      if (send_time < cfg_release_time - 30.0 && data[STATUS_SNAPSHOT] !== 1'b0)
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
    if (active !== in_force[0])
      fail($sformatf("ACTIVE reads %b with ENABLE %b in force", active, in_force[0]));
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

  // COMMIT WRITE AT A REGISTER RESET
  // The integration of OPEN_SET is open and, if `waiting`, commit B of WAITING_SET waits for
  // its end with BUSY at 1. ABORT_SET is staged and COMMIT written, and rst_cfg_n falls
  // `offset` ns from the clk_cfg edge at which that write's acknowledge would rise. Without B
  // the write is one that BUSY lets in. Only B or an accepted write may be taken, so the open
  // integration ends in frame 0 unless an accepted ABORT_SET drops it.
  localparam int OPEN_WAIT_EDGES = 600;  // settle window and the first dump boundary
  localparam real ACK_AFTER_REQUEST_NS = 25.0;  // falling edge with reg_req to the third rising edge
  int waiting_outcomes[2][3];  // by B waiting, the write: not performed before the reset, refused, accepted
  int abort_taken_cases = 0;

  task automatic run_waiting_case(int number, bit waiting, real offset);
    bit [31:0] status;
    bit [63:0] header;
    longint limit;
    int accepts_before;
    int refusals_before;

    case_label = $sformatf("case %0d (COMMIT %s, rst_cfg_n at %0.2f ns from its acknowledge edge)", number,
                           waiting ? "while B waits" : "with BUSY 0", offset);
    start_case(number);

    // Open integration and waiting commit
    commit_set(OPEN_SET, "open set");
    repeat (OPEN_WAIT_EDGES) @(posedge clk_core);
    headers.delete();
    takes = 0;
    abort_takes = 0;
    if (waiting) begin
      reg_write(ADDR_DELAY_NARROW, WAITING_SET.delay_narrow);
      reg_write(ADDR_COMMIT, 1);
      reg_read(ADDR_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b1 || takes != 0)
        fail($sformatf("commit B does not wait for the end of the integration, STATUS %h", status));
    end
    reg_write(ADDR_CONTROL, ABORT_SET.control);
    reg_write(ADDR_DELAY_NARROW, ABORT_SET.delay_narrow);

    // COMMIT write and register reset
    commit_write_in_reset = 0;
    commit_accepts = 0;
    commit_refusals = 0;
    fork
      reg_write(ADDR_COMMIT, 1);
      begin
        @(posedge reg_req);
        #(ACK_AFTER_REQUEST_NS + offset);
        step_off_clk_cfg_edge();
        accepts_before = commit_accepts;
        refusals_before = commit_refusals;
        swept_reset = 1;
        apply_reset(RESET_CFG);
      end
    join
    repeat (3) @(negedge clk_cfg);
    waiting_outcomes[waiting][accepts_before > 0 ? 2 : refusals_before > 0 ? 1 : 0]++;

    // A write still pending at the release is served as a new one, which may wait for the boundary.
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_COMMIT_ERROR] !== 1'b0)
      fail($sformatf("COMMIT_ERROR reads 1 after the register reset, STATUS %h", status));
    if (!commit_write_in_reset && status[STATUS_BUSY] !== 1'b0)
      fail($sformatf("BUSY reads 1 after the register reset, STATUS %h", status));

    // Frame that ends the open integration
    limit = core_count + OPEN_SET.int_len * 256 + FRAME_TIMEOUT_EDGES;
    while (headers.size() == 0 && core_count < limit)
      @(posedge clk_core);
    if (headers.size() == 0) begin
      fail("no frame after the register reset");
    end else begin
      header = headers.pop_front();
      if (abort_takes > 0) begin
        abort_taken_cases++;
        if (header[47:32] != 1 || !header[FLAG_COMMIT] || !header[FLAG_ABORT] || !header[FLAG_DROPPED])
          fail($sformatf("first frame after the accepted abort has header %h, expected sequence 1 with COMMIT, ABORT and DROPPED",
                         header));
      end else if (header[47:32] != 0 || header[FLAG_ABORT] || header[FLAG_DROPPED]) begin
        fail($sformatf("the open integration ends in a frame with header %h, expected sequence 0 without ABORT or DROPPED",
                       header));
      end
    end
    if (takes == 0 && probe_in_force !== in_force_bits(OPEN_SET))
      fail($sformatf("set in force %h with no set taken, expected the open set's %h", probe_in_force,
                     in_force_bits(OPEN_SET)));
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
  // Steps of a clk_core period at which a reset starts in the snapshot sweep, and the step
  // of the waiting cases' reset offsets. The netlist takes coarser steps to stay within its
  // time-out.
`ifdef NETLIST
  int snapshot_fractions = 1;
  int waiting_step_ps = 1000;
`else
  int snapshot_fractions = 5;
  int waiting_step_ps = 100;
`endif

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
    if (transfer == TRANSFER_COMMIT) begin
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
      return;
    end
    foreach (SNAPSHOT_SWEPT[swept]) begin
      for (int index = 1; index <= core_steps; index++)
        for (int step = 0; step < snapshot_fractions; step++) begin
          run_case(cases, transfer, kind, 0, index, SNAPSHOT_SWEPT[swept],
                   snapshot_fractions == 1 ? 0.3 : (step + 0.5) / snapshot_fractions);
          cases++;
          cases_by_transfer[transfer]++;
        end
      for (int index = 1; index <= cfg_steps; index++) begin
        run_case(cases, transfer, kind, 1, index, SNAPSHOT_SWEPT[swept]);
        cases++;
        cases_by_transfer[transfer]++;
      end
    end
  endtask

  // Offsets run from 21 ns before the write's acknowledge edge, ahead of the first edge that
  // sees reg_req, to 11 ns after it. The default steps keep them half a step off every
  // clk_cfg edge, and an offset that still falls on a rising edge moves 4 ps later.
  task automatic sweep_waiting();
    int steps;
    steps = 32000 / waiting_step_ps;
    for (int waiting = 1; waiting >= 0; waiting--)
      for (int step = 0; step < steps; step++) begin
        run_waiting_case(cases, waiting, -21.0 + 0.001 * waiting_step_ps * (step + 0.5));
        cases++;
        cases_by_transfer[TRANSFER_WAITING]++;
      end
  endtask

  function automatic void finish_run();
`ifdef REDRAW_STATE
    note($sformatf("reg_rdata read nonzero straight after %0d of %0d redraws", redrawn, cases + 1));
`endif
    note($sformatf("start states drawn: %0d", start_draws));
    foreach (commit_outcomes[kind])
      note($sformatf("swept commit after %s: in force in %0d cases, dropped in %0d", kind_name(kind),
                     commit_outcomes[kind][1], commit_outcomes[kind][0]));
    if (cases_by_transfer[TRANSFER_WAITING] > 0) begin
      note($sformatf("COMMIT while B waits: refused before the reset in %0d cases, not performed before it in %0d",
                     waiting_outcomes[1][1], waiting_outcomes[1][0]));
      note($sformatf("COMMIT with BUSY 0: accepted before the reset in %0d cases, not performed before it in %0d",
                     waiting_outcomes[0][2], waiting_outcomes[0][0]));
      note($sformatf("accepted abort taken in %0d cases", abort_taken_cases));
    end
    foreach (check_cases[check])
      note($sformatf("failed in %0d cases: %s...", check_cases[check], check));
    foreach (case_first_errors[index])
      if (index < 30)
        note($sformatf("failed %s", case_first_errors[index]));
    $display("RESET_SWEEP cases %0d (commit %0d, snapshot %0d, waiting commit %0d) and the reference, failed %0d",
             cases, cases_by_transfer[TRANSFER_COMMIT], cases_by_transfer[TRANSFER_SNAPSHOT],
             cases_by_transfer[TRANSFER_WAITING], failed_cases);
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
    void'($value$plusargs("draw_seed=%d", draw_seed));
    void'($value$plusargs("draw_every=%d", draw_every));
    void'($value$plusargs("snapshot_fractions=%d", snapshot_fractions));
    void'($value$plusargs("waiting_step_ps=%d", waiting_step_ps));
    void'($value$plusargs("print_limit=%d", print_limit));
    if (draw_every < 1)
      fail($sformatf("draw_every is %0d; it counts cases from 1", draw_every));
    if (snapshot_fractions < 1 || waiting_step_ps < 10)
      fail($sformatf("snapshot_fractions %0d and waiting_step_ps %0d leave no cases", snapshot_fractions,
                     waiting_step_ps));
    cases_by_transfer[TRANSFER_COMMIT] = 0;
    cases_by_transfer[TRANSFER_SNAPSHOT] = 0;
    cases_by_transfer[TRANSFER_WAITING] = 0;
    #1;
    note($sformatf("clk_core from %s, clk_b phase %0.3f ns, clk_cfg phase %0.3f ns", source_b ? "clk_b" : "clk_a",
                   phase_b, phase_cfg));
    note($sformatf("start state: reg_rdata %h, reg_ack %b, lag_valid %b", reg_rdata, reg_ack, lag_valid));
`ifdef NETLIST
    note($sformatf("start states: %0d flip-flops and 7 macros drawn before every %0d cases, %0d latches left",
                   START_FLOPS, draw_every, START_OTHERS));
`endif

    // The reference commit measures the window that the commit sweep covers.
    run_case(-1, TRANSFER_COMMIT, RESET_NONE, 0, 0);
    read_revision();
    snapshot_phase = send_edge % SNAPSHOT_PERIOD;
    note($sformatf("commit window %0d clk_core and %0d clk_cfg rising edges", window_core[TRANSFER_COMMIT],
                   window_cfg[TRANSFER_COMMIT]));
    note($sformatf("snapshots leave at clk_core edge %0d after the core reset, and every %0d edges",
                   snapshot_phase, SNAPSHOT_PERIOD));
    if (send_edge < 0)
      fail("no snapshot seen in the reference case");
    for (int transfer = TRANSFER_COMMIT; transfer <= TRANSFER_SNAPSHOT; transfer++)
      if (transfer_only == "" || transfer_only == (transfer == TRANSFER_COMMIT ? "commit" : "snapshot"))
        for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++)
          sweep(transfer_t'(transfer), reset_kind_t'(kind));

    // The waiting cases run with the commit sweep's register reset.
    if ((transfer_only == "" || transfer_only == "commit") && (kind_only == "" || kind_only == "cfg"))
      sweep_waiting();
    finish_run();
  end

endmodule
