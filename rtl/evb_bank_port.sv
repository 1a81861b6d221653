module evb_bank_port
  import evb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_rst_n,
  input  logic                scan_en,

  // ingress
  input  logic                wr_valid,
  input  logic [BANK_AW-1:0]  wr_addr,
  input  logic [63:0]         wr_data,
  output logic                wr_taken,
  output logic [BLOCK_AW-1:0] chain_block,
  input  logic [BLOCK_AW-1:0] chain_next,
  output logic                free_valid,
  output logic [BLOCK_AW-1:0] free_block,
  output logic [BLOCK_AW-1:0] status_block,
  input  logic                status_complete,
  input  logic                status_err,
  input  logic [LEN_W-1:0]    status_words,

  // output stage
  input  logic                rd_open,
  input  logic [PTR_W-1:0]    rd_open_block,
  input  logic [LEN_W-1:0]    rd_open_words,
  input  logic                rd_req,
  output logic [LEN_W-1:0]    rd_avail,
  output logic                rd_complete,
  output logic                rd_err,
  output logic [63:0]         rd_data,

  // mbist
  input  mbist_cmd_t          mbist_cmd,
  output logic                bist_fail,

  // macro
  output logic                sram_men,
  output logic                sram_wen,
  output logic                sram_ren,
  output logic [BANK_AW-1:0]  sram_addr,
  output logic [63:0]         sram_din,
  output logic [63:0]         sram_bm,
  input  logic [63:0]         sram_dout,
  output logic                sram_bist_en,
  output logic                sram_bist_men,
  output logic                sram_bist_wen,
  output logic                sram_bist_ren,
  output logic [BANK_AW-1:0]  sram_bist_addr,
  output logic [63:0]         sram_bist_din
);

endmodule
