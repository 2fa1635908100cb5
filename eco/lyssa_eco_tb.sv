`timescale 1ns/1ps
// ---------------------------------------------------------------------------
// lyssa_eco_tb.sv: testbench of the sticky error flag in CONFIG
// ---------------------------------------------------------------------------

module lyssa_eco_tb;

  localparam logic [12:0] ADDR_ID     = 13'h0000;
  localparam logic [12:0] ADDR_CONFIG = 13'h0004;
  localparam logic [12:0] ADDR_STATUS = 13'h0008;

  localparam logic [31:0] ID_VALUE     = 32'h4C59_4341;
  localparam logic [31:0] CONFIG_VALUE = 32'd2;
  localparam logic [31:0] ERROR_SEEN   = 32'h8000_0000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TIMEOUT = 256;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic axil_clk  = 1'b0;
  real  period_ns = 13.333;

  // axil_clk is clk divided by two, rising with it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog at %0.3f ns", $realtime);
    $error("watchdog");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic        rst_n      = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        awvalid    = 1'b0;
  logic [12:0] awaddr     = '0;
  logic        wvalid     = 1'b0;
  logic [31:0] wdata      = '0;
  logic        bready     = 1'b0;
  logic        arvalid    = 1'b0;
  logic [12:0] araddr     = '0;
  logic        rready     = 1'b0;
  wire         awready;
  wire         wready;
  wire         bvalid;
  wire  [1:0]  bresp;
  wire         arready;
  wire         rvalid;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         syn_ready;
  wire         m_axis_tvalid;
  wire  [31:0] m_axis_tdata;
  wire  [3:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire  [7:0]  scan_out;

  lyssa_cabac dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .syn_valid      (1'b0),
    .syn_ready      (syn_ready),
    .syn_data       (64'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endtask

  // Inputs change at the falling edge of clk while axil_clk is low, half a
  // cycle away from every edge that the design samples.
  task automatic axil_step();
    do
      @(negedge clk);
    while (axil_clk);
  endtask

  logic        aw_taken;
  logic        w_taken;
  logic        b_taken;
  logic        ar_taken;
  logic        r_taken;
  logic [1:0]  b_resp;
  logic [1:0]  r_resp;
  logic [31:0] r_data;

  always @(posedge axil_clk) begin
    aw_taken <= awvalid & awready;
    w_taken  <= wvalid & wready;
    b_taken  <= bvalid & bready;
    ar_taken <= arvalid & arready;
    r_taken  <= rvalid & rready;
    if (bvalid & bready)
      b_resp <= bresp;
    if (rvalid & rready) begin
      r_resp <= rresp;
      r_data <= rdata;
    end
  end

  task automatic read_register(input logic [12:0] addr, output logic [31:0] data,
                               output logic [1:0] resp);
    int waited;

    axil_step();
    araddr  = addr;
    arvalid = 1'b1;
    rready  = 1'b1;
    waited  = 0;
    do begin
      axil_step();
      if (ar_taken)
        arvalid = 1'b0;
      waited++;
    end while (!r_taken && waited < TIMEOUT);
    arvalid = 1'b0;
    rready  = 1'b0;
    data    = r_data;
    resp    = r_resp;
    if (!r_taken)
      fail($sformatf("read at %h timed out", addr));
  endtask

  task automatic write_register(input logic [12:0] addr, input logic [31:0] data,
                                output logic [1:0] resp);
    int waited;

    axil_step();
    awaddr  = addr;
    awvalid = 1'b1;
    wdata   = data;
    wvalid  = 1'b1;
    bready  = 1'b1;
    waited  = 0;
    do begin
      axil_step();
      if (aw_taken)
        awvalid = 1'b0;
      if (w_taken)
        wvalid = 1'b0;
      waited++;
    end while (!b_taken && waited < TIMEOUT);
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    resp    = b_resp;
    if (!b_taken)
      fail($sformatf("write at %h timed out", addr));
  endtask

  task automatic expect_read(input logic [12:0] addr, input logic [31:0] expected,
                             input logic [31:0] mask, input logic [1:0] expected_resp,
                             input string what);
    logic [31:0] data;
    logic [1:0]  resp;

    read_register(addr, data, resp);
    if ((data & mask) !== (expected & mask) || resp !== expected_resp)
      fail($sformatf("%s: read at %h gave %h (resp %b), expected %h (resp %b)",
                     what, addr, data, resp, expected, expected_resp));
  endtask

  task automatic expect_write(input logic [12:0] addr, input logic [1:0] expected_resp,
                              input string what);
    logic [1:0] resp;

    write_register(addr, 32'hFFFF_FFFF, resp);
    if (resp !== expected_resp)
      fail($sformatf("%s: write at %h answered %b, expected %b", what, addr, resp, expected_resp));
  endtask

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  task automatic reset_registers();
    axil_step();
    axil_rst_n = 1'b0;
    repeat (4) axil_step();
    axil_rst_n = 1'b1;
    repeat (4) axil_step();
  endtask

  // The core half answers SLVERR while its reset is held.
  task automatic hold_core_reset(input logic held);
    axil_step();
    rst_n = ~held;
    repeat (8) axil_step();
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    repeat (8) axil_step();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) axil_step();

    // clear after reset, and OKAY responses leave it clear
    expect_read(ADDR_CONFIG, CONFIG_VALUE, '1, OKAY, "CONFIG after reset");
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID");
    expect_read(ADDR_STATUS, 32'd0, 32'd0, OKAY, "STATUS with the core running");
    expect_write(ADDR_CONFIG, OKAY, "CONFIG write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, '1, OKAY, "CONFIG after OKAY responses");

    // set by a refused read, and held through later OKAY responses
    hold_core_reset(1'b1);
    expect_read(ADDR_STATUS, 32'd0, '1, SLVERR, "STATUS with the core in reset");
    hold_core_reset(1'b0);
    expect_read(ADDR_CONFIG, CONFIG_VALUE | ERROR_SEEN, '1, OKAY, "CONFIG after a refused read");
    expect_read(ADDR_ID, ID_VALUE, '1, OKAY, "ID with the flag set");
    expect_read(ADDR_CONFIG, CONFIG_VALUE | ERROR_SEEN, '1, OKAY, "CONFIG read again");

    // cleared by the register reset alone
    hold_core_reset(1'b1);
    hold_core_reset(1'b0);
    expect_read(ADDR_CONFIG, CONFIG_VALUE | ERROR_SEEN, '1, OKAY, "CONFIG after a core reset");
    reset_registers();
    expect_read(ADDR_CONFIG, CONFIG_VALUE, '1, OKAY, "CONFIG after the register reset");

    // set by a refused write
    hold_core_reset(1'b1);
    expect_write(ADDR_STATUS, SLVERR, "STATUS write with the core in reset");
    hold_core_reset(1'b0);
    expect_read(ADDR_CONFIG, CONFIG_VALUE | ERROR_SEEN, '1, OKAY, "CONFIG after a refused write");
    reset_registers();
    expect_read(ADDR_CONFIG, CONFIG_VALUE, '1, OKAY, "CONFIG after a second register reset");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
