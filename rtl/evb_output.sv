module evb_output
  import evb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // completion queue
  input  logic                         cq_pop_valid,
  input  logic [CQ_W-1:0]              cq_pop_data,
  output logic                         cq_pop,

  // directory
  output logic                         info_req,
  output logic [DIR_AW-1:0]            info_index,
  input  logic                         info_valid,
  input  logic [TAG_W-1:0]             info_tag,
  input  logic [127:0]                 info_ptr,
  output logic                         rel_req,
  output logic [DIR_AW-1:0]            rel_index,
  input  logic                         rel_ack,

  // bank ports
  output logic [LINKS-1:0]             rd_open,
  output logic [LINKS-1:0][PTR_W-1:0]  rd_open_block,
  output logic [LINKS-1:0][LEN_W-1:0]  rd_open_words,
  output logic [LINKS-1:0]             rd_req,
  input  logic [LINKS-1:0][LEN_W-1:0]  rd_avail,
  input  logic [LINKS-1:0]             rd_complete,
  input  logic [LINKS-1:0]             rd_err,
  input  logic [LINKS-1:0][63:0]       rd_data,

  // event stream
  output logic [63:0]                  out_data,
  output logic                         out_valid,
  output logic                         out_last,
  output logic                         out_err,
  output logic [2:0]                   out_link,
  input  logic                         out_ready,

  output logic                         cnt_event_out
);

endmodule
