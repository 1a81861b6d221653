module evb_completion
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_rst_n,
  input  logic              scan_en,

  input  logic              push,
  input  logic [CQ_W-1:0]   push_data,
  output logic              pop_valid,
  output logic [CQ_W-1:0]   pop_data,
  input  logic              pop,

  input  mbist_cmd_t        mbist_cmd,
  output logic              bist_fail,

  output logic              sram_men,
  output logic              sram_wen,
  output logic              sram_ren,
  output logic [DIR_AW-1:0] sram_addr,
  output logic [CQ_W-1:0]   sram_din,
  input  logic [CQ_W-1:0]   sram_dout,
  output logic              sram_bist_en,
  output logic              sram_bist_men,
  output logic              sram_bist_wen,
  output logic              sram_bist_ren,
  output logic [DIR_AW-1:0] sram_bist_addr,
  output logic [CQ_W-1:0]   sram_bist_din
);

endmodule
