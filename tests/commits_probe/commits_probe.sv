`timescale 1ns / 1ps

// COMMIT TIMELINE PROBE
// A second top beside the bench (corr_slice_tb) that writes one line per event of the
// commit handshake, the register port, the resets and the integration boundaries, so
// that scripts/commits_probe.py can tell which of them set the time at which a commit
// reaches the core, and scripts/leads_probe.py how far the bench's other runs keep their
// register traffic from a boundary. It reads the bench and the slice and drives nothing.
//
//   PROBE period T           clk_core period, measured between two rising edges
//   PROBE access T W ADDR    reg_req rises (W 1 for a write)
//   PROBE ack T W ADDR DATA  reg_ack rises (DATA is reg_rdata, 0 for a write)
//   PROBE request T          the commit request rises on the clk_cfg side
//   PROBE busy_fall T        STATUS.BUSY falls on the clk_cfg side
//   PROBE seen T             the core's synchronizer passes the request on
//   PROBE take T             the core takes the set
//   PROBE boundary T         the core's dump boundary pulse
//   PROBE reset T KIND       rst_core_n (KIND core) or rst_cfg_n (KIND cfg) falls
module commits_probe;

  realtime last_core_edge = 0;
  int core_edges = 0;
  bit period_written = 0;
  bit access_write = 0;
  bit [15:0] access_address = 0;

  always @(posedge corr_slice_tb.dut.u_cfg_cross.clk) begin
    core_edges++;
    // Both resets end within the first microsecond; the period is taken after them.
    if (!period_written && $realtime > 1000.0 && core_edges > 2) begin
      $display("PROBE period %0.4f", $realtime - last_core_edge);
      period_written = 1;
    end
    last_core_edge = $realtime;
    if (corr_slice_tb.dut.u_cfg_cross.commit_take === 1'b1)
      $display("PROBE take %0.3f", $realtime);
    if (corr_slice_tb.dut.u_int.boundary === 1'b1)
      $display("PROBE boundary %0.3f", $realtime);
  end

  always @(posedge corr_slice_tb.reg_req) begin
    access_write = corr_slice_tb.reg_we;
    access_address = corr_slice_tb.reg_addr;
    $display("PROBE access %0.3f %0d %h", $realtime, access_write, access_address);
  end

  // reg_rdata is taken 1 ns after the rise, since it changes at the same clk_cfg edge and
  // holds while reg_ack is high (two or more 10 ns cycles).
  always @(posedge corr_slice_tb.reg_ack) begin : ack_event
    realtime rise;
    rise = $realtime;
    #1;
    $display("PROBE ack %0.3f %0d %h %h", rise, access_write, access_address,
             corr_slice_tb.reg_rdata);
  end

  always @(posedge corr_slice_tb.dut.u_cfg_cross.commit_request)
    $display("PROBE request %0.3f", $realtime);

  always @(negedge corr_slice_tb.dut.u_cfg_cross.busy)
    $display("PROBE busy_fall %0.3f", $realtime);

  always @(posedge corr_slice_tb.dut.u_cfg_cross.commit_request_seen)
    $display("PROBE seen %0.3f", $realtime);

  always @(negedge corr_slice_tb.rst_core_n)
    $display("PROBE reset %0.3f core", $realtime);

  always @(negedge corr_slice_tb.rst_cfg_n)
    $display("PROBE reset %0.3f cfg", $realtime);

endmodule
