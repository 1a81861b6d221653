module evb_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int FAB_CHAIN = 15;
  localparam real PERIOD = 40.0;
  localparam int TAIL_BITS = 64;

  `include "evb_harness.svh"

  assign link_data = 64'd0;
  assign link_k = 8'd0;
  assign link_err = 8'd0;
  assign out_ready = 1'b0;
  assign ahb_hsel = 1'b0;
  assign ahb_haddr = 12'd0;
  assign ahb_htrans = 2'd0;
  assign ahb_hwrite = 1'b0;
  assign ahb_hsize = 3'd2;
  assign ahb_hburst = 3'd0;
  assign ahb_hprot = 4'd0;
  assign ahb_hwdata = 32'd0;
  assign ahb_hready = 1'b1;
  assign test_mode = 1'b1;
  assign scan_en = 1'b1;
  assign mbist_en = 1'b0;

  int length[CHAINS];
  int errors;
  int faults[CHAINS];
  logic [31:0] state[CHAINS];
  bit history[CHAINS][$];
  bit unknown_at[CHAINS][int];

  // one pseudo-random stream a chain, so that swapped chains differ
  function automatic bit next_bit(int chain);
    logic [31:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state[chain] = x;
    return x[0];
  endfunction

  function automatic void fault(int chain, string text);
    if (faults[chain] < 5) $error("chain %0d: %s", chain, text);
    faults[chain]++;
    errors++;
  endfunction

  // Shifts the chains of one clock. Before its pattern arrives a chain must still show the reset values
  // of its flops, and afterwards each bit exactly length cycles after it entered. The chains of the
  // other clock must not move.
  task automatic shift(bit fab, int cycles);
    logic [15:0] held = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == FAB_CHAIN) == fab) begin
          scan_in[chain] = next_bit(chain);
          history[chain].push_back(scan_in[chain]);
        end
      end
      #(PERIOD / 2);
      if (fab) fab_clk = 1'b1;
      else core_clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if ((chain == FAB_CHAIN) != fab) begin
          expected = held[chain];
        end else if (cycle < length[chain] - 1 && unknown_at[chain].exists(cycle)) begin
          continue;
        end else if (cycle >= length[chain] - 1) begin
          expected = history[chain][cycle - length[chain] + 1];
        end else begin
          expected = 1'b0;
        end
        if (scan_out[chain] !== expected) begin
          fault(chain, $sformatf("%s shift cycle %0d: scan_out %b, expected %b",
                                 fab ? "fab_clk" : "core_clk", cycle, scan_out[chain], expected));
        end
      end
      #(PERIOD / 4);
      fab_clk = 1'b0;
      core_clk = 1'b0;
    end
  endtask

  // Registers without a reset hold an unknown value, so their bits may read anything before the pattern
  // arrives. +unreset_N lists their positions in chain N counted from scan_out, where position p leaves at
  // shift cycle p - 1.
  function automatic void read_unreset(int chain);
    string list;
    int position = 0;
    if (!$value$plusargs($sformatf("unreset_%0d=%%s", chain), list)) return;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        unknown_at[chain][position - 1] = 1;
        position = 0;
      end else begin
        position = position * 10 + (list[i] - "0");
      end
    end
  endfunction

  initial begin
    int longest = 0;

    foreach (length[chain]) begin
      string option = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(option, length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (chain != FAB_CHAIN && length[chain] > longest) longest = length[chain];
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0A0B);
      faults[chain] = 0;
      read_unreset(chain);
    end
    errors = 0;

    // test mode takes the resets straight from the pins
    core_clk = 1'b0;
    fab_clk = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(PERIOD);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(PERIOD);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    #(PERIOD);

    shift(1'b0, longest + TAIL_BITS);
    shift(1'b1, length[FAB_CHAIN] + TAIL_BITS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %s  length %4d  %4d bits  %s", chain, chain == FAB_CHAIN ? "fab_clk " : "core_clk",
               length[chain], history[chain].size(), faults[chain] ? $sformatf("%0d faults", faults[chain]) : "ok");
    end
    if (errors == 0) $display("scan shift: all %0d chains pass", CHAINS);
    else $display("scan shift: %0d faults", errors);
    $finish;
  end

endmodule
