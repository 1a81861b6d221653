module evb_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.333;
  localparam real FAB_PERIOD = 10.0;
  localparam int DONE_LIMIT = 52000;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h160;
  localparam logic [31:0] STATUS_PASSED = 32'h0001_0000;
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

  string macro_names[12] = '{"u_bank[0]", "u_bank[1]", "u_bank[2]", "u_bank[3]", "u_bank[4]", "u_bank[5]",
                             "u_bank[6]", "u_bank[7]", "u_dir_tag", "u_dir_ptr[0]", "u_dir_ptr[1]", "u_cq"};

  // macro windows, in the order of the status bits
  // The hierarchical names are those of the flat netlist.
  wire [11:0] macro_enable = {dut.\u_cq.u_macro .A_BIST_EN, dut.\u_dir_ptr[1].u_macro .A_BIST_EN,
                              dut.\u_dir_ptr[0].u_macro .A_BIST_EN, dut.\u_dir_tag.u_macro .A_BIST_EN,
                              dut.\u_bank[7].u_macro .A_BIST_EN, dut.\u_bank[6].u_macro .A_BIST_EN,
                              dut.\u_bank[5].u_macro .A_BIST_EN, dut.\u_bank[4].u_macro .A_BIST_EN,
                              dut.\u_bank[3].u_macro .A_BIST_EN, dut.\u_bank[2].u_macro .A_BIST_EN,
                              dut.\u_bank[1].u_macro .A_BIST_EN, dut.\u_bank[0].u_macro .A_BIST_EN};
  longint window_start[12];
  int windows_seen;
  int power_macro;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  for (genvar m = 0; m < 12; m++) begin : g_window
    always @(posedge macro_enable[m]) begin
      window_start[m] = now_ps();
      if (m != windows_seen) $error("%s enabled after %0d windows", macro_names[m], windows_seen);
    end
    always @(negedge macro_enable[m]) if (window_start[m] > 0) begin
      $display("window %0d %s %0d %0d ps", m, macro_names[m], window_start[m], now_ps());
      windows_seen++;
      if (power_macro == m) $finish;
    end
  end

  // The power of a window holds only if no other macro runs in it.
  always @(negedge core_clk) if ($countones(macro_enable) > 1) $error("macros enabled together: %b", macro_enable);

  initial begin
    int cycles;
    logic [31:0] status;
    string failing;

    if (!$value$plusargs("power_macro=%d", power_macro)) power_macro = -1;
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

    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (mbist_done !== 1'b1) $fatal(1, "mbist_done not raised within %0d cycles", DONE_LIMIT);
    $display("mbist_done %0d cycles after mbist_en, mbist_fail %b", cycles, mbist_fail);

    access(0, REG_MBIST_STATUS, 32'd0, status);
    failing = "";
    foreach (macro_names[i]) if (status[i]) failing = {failing, " ", macro_names[i]};
    $display("MBIST_STATUS %08h, failing macros:%s", status, failing == "" ? " none" : failing);

    if (windows_seen != 12) $error("%0d of 12 macro windows seen", windows_seen);
    if (mbist_fail !== 1'b0) $error("mbist_fail is %b", mbist_fail);
    if (status !== STATUS_PASSED) $error("MBIST_STATUS %08h, expected %08h", status, STATUS_PASSED);
    if (windows_seen == 12 && mbist_fail === 1'b0 && status === STATUS_PASSED) $display("mbist: self-test passes");
    $finish;
  end

endmodule
