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

  // PORTS
  logic clk_a = 0;
  logic clk_b = 0;
  logic clk_scan = 0;
  logic clk_cfg = 0;
  logic [79:0] smp_data = 0;
  logic smp_valid = 0;
  wire [63:0] lag_data;
  wire lag_valid;
  logic lag_ready = LAG_READY_START;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire [31:0] reg_rdata;
  wire reg_ack;
  logic rst_core_n = RESET_N_START;
  logic rst_cfg_n = RESET_N_START;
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

  // SAMPLE CLOCKS
  // clk_b has 977 and 976 ps halves. +clk_a_half_ns sets clk_a's half period, 0.416 ns
  // for the 1.2 GHz grade.
  real clk_a_half_ns = 0.5;

  initial begin
    void'($value$plusargs("clk_a_half_ns=%f", clk_a_half_ns));
    forever #(clk_a_half_ns) clk_a = ~clk_a;
  end

  task automatic drive_clk_b(real phase);
    #(phase);
    forever begin
      clk_b = 1;
      #0.977;
      clk_b = 0;
      #0.976;
    end
  endtask
