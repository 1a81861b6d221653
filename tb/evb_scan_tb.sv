module evb_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int FAB_CHAIN = 15;
  localparam real PERIOD = 40.0;
  localparam int TAIL_BITS = 64;

  logic        core_clk;
  logic        fab_clk;
  logic        core_rst_n;
  logic        fab_rst_n;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire  [63:0] out_data;
  wire         out_valid;
  wire         out_last;
  wire         out_err;
  wire  [2:0]  out_link;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         mbist_done;
  wire         mbist_fail;

  evb dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .link_data    (64'd0),
    .link_k       (8'd0),
    .link_err     (8'd0),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_err      (out_err),
    .out_link     (out_link),
    .out_ready    (1'b0),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'd0),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'd0),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hresp    (ahb_hresp),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  int length[CHAINS];
  int errors;
  int faults[CHAINS];
  logic [31:0] state[CHAINS];
  bit history[CHAINS][$];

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

  // Shifts the chains of one clock. Before its pattern arrives a chain must still show the reset value
  // of its last flop, and afterwards each bit exactly length cycles after it entered. The chains of the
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
