module evb_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ahb-lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // core side
  input  logic        core_rst_n,
  output logic        core_ready,
  output logic        hs_req,
  output logic        hs_write,
  output logic [11:2] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic [31:0] hs_rdata
);

endmodule
