module evb_mbist_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.333;
  localparam real FAB_PERIOD = 10.0;
  localparam int DONE_LIMIT = 52000;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_AGE_LIMIT = 12'h108;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h160;
  localparam logic [7:0] IDLE = 8'hBC;

  `include "evb_harness.svh"

  assign link_data = {8{IDLE}};
  assign link_k = 8'hFF;
  assign link_err = 8'd0;
  assign out_ready = 1'b1;
  assign ahb_hsize = 3'd2;
  assign ahb_hburst = 3'd0;
  assign ahb_hprot = 4'b0011;
  assign ahb_hready = 1'b1;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 16'd0;

  `include "evb_clocks.svh"

  `include "evb_ahb_access.svh"

  longint cycle;
  int errors;

  always @(negedge core_clk) cycle++;

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string when);
    logic [31:0] data;
    access(0, address, '0, data);
    $display("cycle %0d: %03h reads %08h %s", cycle, address, data, when);
    if (data !== expected) begin
      $error("%03h reads %08h %s, expected %08h", address, data, when, expected);
      errors++;
    end
  endtask

  task automatic expect_pins(bit done, bit fail, string when);
    if (mbist_done !== done || mbist_fail !== fail) begin
      $error("mbist_done %b mbist_fail %b %s, expected %b %b", mbist_done, mbist_fail, when, done, fail);
      errors++;
    end
  endtask

  // Run with a cell of bank 1 stuck at 0 (+stuck_macro=u_bank[1] +stuck_address=17 +stuck_bit=5 +stuck_value=0).
  // Bank 1 is tested from about cycle 5,134 to 10,261 after mbist_en rises.
  initial begin
    longint start;
    logic [31:0] data;

    errors = 0;
    cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    mbist_en = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(negedge core_clk);
    access(1, REG_CTRL, 32'h0, data);
    access(1, REG_AGE_LIMIT, 32'h10, data);

    // stopped after bank 1, the bits stay and done and fail are low
    mbist_en = 1'b1;
    start = cycle;
    while (cycle < start + 11000) @(negedge core_clk);
    expect_register(REG_MBIST_STATUS, 32'h0004_0002, "at cycle 11,000 of a test");
    while (cycle < start + 12000) @(negedge core_clk);
    mbist_en = 1'b0;
    repeat (20) @(negedge core_clk);
    expect_register(REG_MBIST_STATUS, 32'h0000_0002, "after the test was stopped at cycle 12,000");
    expect_pins(0, 0, "after the stopped test");

    // a three-cycle pulse starts a test, so it clears the bits although no macro is tested
    @(negedge core_clk);
    mbist_en = 1'b1;
    repeat (3) @(negedge core_clk);
    mbist_en = 1'b0;
    repeat (20) @(negedge core_clk);
    expect_register(REG_MBIST_STATUS, 32'h0000_0000, "after a 3-cycle mbist_en pulse");
    expect_pins(0, 0, "after a 3-cycle mbist_en pulse");

    // a whole test reports bank 1 with done and fail
    mbist_en = 1'b1;
    start = cycle;
    while (cycle < start + 20000) @(negedge core_clk);
    expect_register(REG_MBIST_STATUS, 32'h0004_0002, "at cycle 20,000 of a test");
    while (mbist_done !== 1'b1 && cycle < start + DONE_LIMIT) @(negedge core_clk);
    if (mbist_done !== 1'b1) $fatal(1, "mbist_done not raised within %0d cycles", DONE_LIMIT);
    $display("cycle %0d: mbist_done %0d cycles after mbist_en, mbist_fail %b", cycle, cycle - start, mbist_fail);
    expect_pins(1, 1, "at the end of the test");
    expect_register(REG_MBIST_STATUS, 32'h0003_0002, "after the test");
    mbist_en = 1'b0;
    repeat (100) @(negedge core_clk);
    expect_register(REG_MBIST_STATUS, 32'h0003_0002, "after exit");
    expect_pins(1, 1, "after exit");
    expect_register(REG_CTRL, 32'h0, "after the self-tests");
    expect_register(REG_AGE_LIMIT, 32'h10, "after the self-tests");

    if (errors == 0) $display("mbist status: stop, pulse and stuck cell read as specified");
    $finish;
  end

endmodule
