  // one AHB-Lite transfer
  task automatic access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    int waits = 0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 400) $fatal(1, "no AHB response from %03h", address);
      @(negedge fab_clk);
    end
    if (ahb_hresp !== 1'b0) $error("access to %03h answered ERROR", address);
    rdata = ahb_hrdata;
  endtask
