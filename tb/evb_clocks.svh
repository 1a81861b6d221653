  // functional clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #1.3;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end
