`timescale 1ns / 1ps

// PULSE METER
// Keeps every phase of one clock pin with its end time and window: 0 before the first
// switch, 1 from clk_a to clk_b, 2 from clk_b back to clk_a.
module switch_pulse_meter (
  input wire clock,
  input wire active,
  input wire [1:0] window,
  input wire source_clock
);

  realtime ends[$];
  real widths_ps[$];
  bit highs[$];
  bit [1:0] windows[$];
  int unknown = 0;
  real insertion_ps = 0.0;

  bit edge_seen = 0;
  realtime last_edge = 0;
  realtime last_source_rise = 0;

  always @(posedge source_clock)
    last_source_rise = $realtime;

  always @(clock) begin
    if (active) begin
      if (clock !== 1'b0 && clock !== 1'b1) begin
        unknown++;
        edge_seen = 0;
      end else begin
        if (edge_seen) begin
          ends.push_back($realtime);
          widths_ps.push_back(($realtime - last_edge) * 1000.0);
          highs.push_back(clock === 1'b0);
          windows.push_back(window);
        end
        // clk_a's insertion to this pin, taken before the first switch. A rise of clk_a
        // in the same time step may not be recorded yet, which leaves a stale time a
        // period back.
        if (clock === 1'b1 && window == 0) begin
          insertion_ps = ($realtime - last_source_rise) * 1000.0;
          if (source_clock === 1'b1 && insertion_ps >= 500.0)
            insertion_ps = 0.0;
        end
        edge_seen = 1;
        last_edge = $realtime;
      end
    end
  end

  // Shortest high and low phase of a window, or of the phases that end between two times
  function automatic void shortest(input int window_index, input realtime from, input realtime to,
                                   output real high_ps, output real low_ps, output int count);
    high_ps = 1.0e9;
    low_ps = 1.0e9;
    count = 0;
    foreach (widths_ps[i]) begin
      if (window_index >= 0 && windows[i] != window_index)
        continue;
      if (window_index < 0 && (ends[i] < from || ends[i] > to))
        continue;
      count++;
      if (highs[i] && widths_ps[i] < high_ps)
        high_ps = widths_ps[i];
      if (!highs[i] && widths_ps[i] < low_ps)
        low_ps = widths_ps[i];
    end
  endfunction

endmodule

// SWITCH WITH DELAYS
// A second top beside switch_tb: it annotates the routed netlist with the delays of its
// layout and measures clk_core at the mux output and at one register in each quadrant.
module switch_sdf_probe;

  `include "leaves.svh"

  localparam int POINTS = 5;
  localparam string POINT_NAMES[POINTS] = '{"mux", "xw", "xe", "yw", "ye"};
  localparam string WINDOW_NAMES[3] = '{"steady_a", "a_to_b", "b_to_a"};

  string sdf_file = "";
  string corner = "";
  // The shorter half period of the two sources. The cells and wires of a path make its
  // high and low phases differ by a few ps, so a pin is held to the shorter of this and
  // the shortest phase that it sees from steady clk_a, unless +strict_limit is given.
  real half_period_ps = 500.0;
  bit strict_limit = 0;
  // With +phase_floor_ps, a pin's own steady phases must not be shorter than this either.
  real phase_floor_ps = 0.0;
  // Rounding of the delays to the time step
  real tolerance_ps = 0.1;
  // An annotated netlist puts the mux output at least this far behind clk_a.
  real min_mux_delay_ps = 5.0;
  // The handover spans from the old enable's fall to the new enable's rise, widened by
  // this on each side to take in the leaves' insertion and the first phases after it.
  realtime handover_margin = 6.0;

  bit [1:0] window = 0;
  realtime enable_fall[3] = '{0.0, 0.0, 0.0};
  realtime enable_rise[3] = '{0.0, 0.0, 0.0};

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file))
      $fatal(1, "switch_sdf_probe: no +sdf=FILE");
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("half_period_ps=%f", half_period_ps));
    strict_limit = $test$plusargs("strict_limit");
    void'($value$plusargs("phase_floor_ps=%f", phase_floor_ps));
    $sdf_annotate(sdf_file, switch_tb.dut);
  end

  // VERDICT
  int failures = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == 1)
      first_failure = message;
  endfunction

  // A run without delays is slow and judges nothing, so it stops once clk_a has run a
  // while after the reset.
  initial begin
    #300;
    if (u_mux.insertion_ps < min_mux_delay_ps) begin
      fail($sformatf("clk_a reaches the mux output in %0.2f ps, so no delays were annotated", u_mux.insertion_ps));
      $finish;
    end
  end

  always @(switch_tb.mode_sel)
    if (switch_tb.measuring && window < 2)
      window++;

  // HANDOVER
  wire enable_a = switch_tb.dut.\u_clock_mux.u_enable_a.u_flop .QN;
  wire enable_b = switch_tb.dut.\u_clock_mux.u_enable_b.u_flop .QN;

  always @(negedge enable_a)
    if (window == 1 && enable_fall[1] == 0)
      enable_fall[1] = $realtime;
  always @(posedge enable_b)
    if (window == 1 && enable_rise[1] == 0)
      enable_rise[1] = $realtime;
  always @(negedge enable_b)
    if (window == 2 && enable_fall[2] == 0)
      enable_fall[2] = $realtime;
  always @(posedge enable_a)
    if (window == 2 && enable_rise[2] == 0)
      enable_rise[2] = $realtime;

  // METERS
  switch_pulse_meter u_mux (.clock(switch_tb.dut.`CLOCK_MUX_CELL .Y), .active(switch_tb.measuring),
                            .window(window), .source_clock(switch_tb.clk_a));
  switch_pulse_meter u_xw (.clock(switch_tb.dut.`LEAF_XW .CLK), .active(switch_tb.measuring),
                           .window(window), .source_clock(switch_tb.clk_a));
  switch_pulse_meter u_xe (.clock(switch_tb.dut.`LEAF_XE .CLK), .active(switch_tb.measuring),
                           .window(window), .source_clock(switch_tb.clk_a));
  switch_pulse_meter u_yw (.clock(switch_tb.dut.`LEAF_YW .CLK), .active(switch_tb.measuring),
                           .window(window), .source_clock(switch_tb.clk_a));
  switch_pulse_meter u_ye (.clock(switch_tb.dut.`LEAF_YE .CLK), .active(switch_tb.measuring),
                           .window(window), .source_clock(switch_tb.clk_a));

  function automatic void measure(input int point, input int window_index, input realtime from, input realtime to,
                                  output real high_ps, output real low_ps, output int count);
    case (point)
      0: u_mux.shortest(window_index, from, to, high_ps, low_ps, count);
      1: u_xw.shortest(window_index, from, to, high_ps, low_ps, count);
      2: u_xe.shortest(window_index, from, to, high_ps, low_ps, count);
      3: u_yw.shortest(window_index, from, to, high_ps, low_ps, count);
      default: u_ye.shortest(window_index, from, to, high_ps, low_ps, count);
    endcase
  endfunction

  // switch_tb ends the run. The verdict here takes in its errors as well.
  final begin
    real high;
    real low;
    real insertion;
    real limit;
    int count;
    int unknown;

    if (switch_tb.errors > 0)
      fail($sformatf("the switch bench found %0d errors: %s", switch_tb.errors, switch_tb.first_error));
    if (window != 2)
      fail($sformatf("the run ended in window %0d, before the switch back", window));
    for (int w = 1; w < 3; w++)
      if (enable_fall[w] == 0 || enable_rise[w] == 0)
        fail($sformatf("no handover seen from %s", w == 1 ? "clk_a to clk_b" : "clk_b to clk_a"));

    for (int point = 0; point < POINTS; point++) begin
      case (point)
        0: begin insertion = u_mux.insertion_ps; unknown = u_mux.unknown; end
        1: begin insertion = u_xw.insertion_ps; unknown = u_xw.unknown; end
        2: begin insertion = u_xe.insertion_ps; unknown = u_xe.unknown; end
        3: begin insertion = u_yw.insertion_ps; unknown = u_yw.unknown; end
        default: begin insertion = u_ye.insertion_ps; unknown = u_ye.unknown; end
      endcase
      $display("FIGURE insertion %s %s %0.2f", corner, POINT_NAMES[point], insertion);
      if (unknown > 0)
        fail($sformatf("clk_core at %s went unknown %0d times", POINT_NAMES[point], unknown));

      limit = half_period_ps;
      for (int w = 0; w < 3; w++) begin
        measure(point, w, 0, 0, high, low, count);
        if (w == 0 && !strict_limit && count > 0)
          limit = (high < limit) ? high : limit;
        if (w == 0 && !strict_limit && count > 0)
          limit = (low < limit) ? low : limit;
        $display("FIGURE pulse %s %s %s high %0.2f low %0.2f phases %0d", corner, POINT_NAMES[point],
                 WINDOW_NAMES[w], high, low, count);
        if (count == 0)
          fail($sformatf("no clk_core phase at %s in window %s", POINT_NAMES[point], WINDOW_NAMES[w]));
        else if ((w > 0 || strict_limit) && (high < limit - tolerance_ps || low < limit - tolerance_ps))
          fail($sformatf("clk_core at %s in window %s: high %0.2f ps, low %0.2f ps, limit %0.2f ps",
                         POINT_NAMES[point], WINDOW_NAMES[w], high, low, limit));
      end
      $display("FIGURE limit %s %s %0.2f", corner, POINT_NAMES[point], limit);
      if (phase_floor_ps > 0.0 && limit < phase_floor_ps - tolerance_ps)
        fail($sformatf("steady clk_a at %s has a %0.2f ps phase, under the floor of %0.2f ps",
                       POINT_NAMES[point], limit, phase_floor_ps));

      for (int w = 1; w < 3; w++) begin
        measure(point, -1, enable_fall[w] - handover_margin, enable_rise[w] + handover_margin, high, low, count);
        $display("FIGURE handover %s %s %s high %0.2f low %0.2f phases %0d", corner, POINT_NAMES[point],
                 WINDOW_NAMES[w], high, low, count);
      end
    end

    for (int w = 1; w < 3; w++)
      $display("FIGURE still %s %s %0.3f", corner, WINDOW_NAMES[w], enable_rise[w] - enable_fall[w]);
    $display("FIGURE clk_b_phase_ns %0.3f", switch_tb.phase_b);
    if (failures == 0)
      $display("SWITCH SDF PASS");
    else
      $display("SWITCH SDF FAIL: %s (%0d failures)", first_failure, failures);
  end

endmodule
