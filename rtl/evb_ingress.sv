module evb_ingress
  import evb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // link
  input  logic [7:0]          link_data,
  input  logic                link_k,
  input  logic                link_err,

  // header to directory
  output logic                hdr_req,
  output logic [23:0]         hdr_id,
  output logic [DIR_AW-1:0]   hdr_index,
  output logic [PTR_W-1:0]    hdr_block,
  output logic [LEN_W-1:0]    hdr_words,
  output logic [7:0]          hdr_flags,
  output logic                hdr_overflow,
  input  logic                hdr_done,
  input  logic                res_valid,
  input  logic                res_drop,

  // bank port
  output logic                wr_valid,
  output logic [BANK_AW-1:0]  wr_addr,
  output logic [63:0]         wr_data,
  input  logic                wr_taken,
  input  logic [BLOCK_AW-1:0] chain_block,
  output logic [BLOCK_AW-1:0] chain_next,
  input  logic                free_valid,
  input  logic [BLOCK_AW-1:0] free_block,
  input  logic [BLOCK_AW-1:0] status_block,
  output logic                status_complete,
  output logic                status_err,
  output logic [LEN_W-1:0]    status_words,

  // counter events
  output logic                cnt_fragment,
  output logic                cnt_overflow,
  output logic                cnt_payload_err,
  output logic                cnt_header_err
);

endmodule
