module evb_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 8.333;
  localparam real FAB_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam logic [7:0] IDLE = 8'hBC;

  `include "evb_harness.svh"

  assign link_data = {8{IDLE}};
  assign link_k = 8'hFF;
  assign link_err = 8'd0;
  assign out_ready = 1'b1;
  assign ahb_hsel = 1'b0;
  assign ahb_haddr = 12'd0;
  assign ahb_htrans = 2'd0;
  assign ahb_hwrite = 1'b0;
  assign ahb_hsize = 3'd2;
  assign ahb_hburst = 3'd0;
  assign ahb_hprot = 4'd0;
  assign ahb_hwdata = 32'd0;
  assign ahb_hready = 1'b1;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign mbist_en = 1'b0;

  `include "evb_clocks.svh"

  bit checking;
  int unknown;
  string first_seen[string];

  function automatic void look(string name, logic [63:0] value, string phase);
    if ($isunknown(value)) begin
      unknown++;
      if (!first_seen.exists(name)) begin
        first_seen[name] = phase;
        $error("%s is unknown %s (%0t)", name, phase, $time);
      end
    end
  endfunction

  function automatic void look_all(string phase);
    look("out_valid", 64'(out_valid), phase);
    look("out_last", 64'(out_last), phase);
    look("out_err", 64'(out_err), phase);
    look("out_link", 64'(out_link), phase);
    look("ahb_hreadyout", 64'(ahb_hreadyout), phase);
    look("ahb_hresp", 64'(ahb_hresp), phase);
    look("mbist_done", 64'(mbist_done), phase);
    look("mbist_fail", 64'(mbist_fail), phase);
    look("scan_out", 64'(scan_out), phase);
  endfunction

  string phase;

  always @(negedge core_clk) if (checking) look_all(phase);
  always @(negedge fab_clk) if (checking) look_all(phase);

  // Both resets fall shortly after time zero, so that every asynchronous reset sees an edge, and clocks
  // run throughout. Outputs are judged from a few cycles into the reset on.
  initial begin
    checking = 0;
    unknown = 0;
    scan_in = '0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge fab_clk);
    phase = "during reset";
    checking = 1;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    phase = "after reset";
    repeat (RUN_CYCLES) @(posedge core_clk);
    checking = 0;

    if (unknown == 0) $display("reset check: no control output unknown");
    else $display("reset check: %0d unknown samples on %0d outputs", unknown, first_seen.size());
    $finish;
  end

endmodule
