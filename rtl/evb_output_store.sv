module evb_output_store
  import evb_pkg::*;
#(
  parameter int TAG_BITS = 13
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                write_valid,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [63:0]         write_data,

  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic                consume,
  output logic                hit,
  output logic [63:0]         hit_data
);

  localparam int ENTRIES = READ_AHEAD_WORDS;

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][63:0]         entry_data;
  logic [ENTRIES-1:0]               free_next;
  logic [ENTRIES-1:0]               write_select;
  logic [ENTRIES-1:0]               match;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < ENTRIES; k++) begin
      below[k] = below[k-1] | bits[k-1];
    end
    return bits & ~below;
  endfunction

  // the entry for the next word is chosen a cycle ahead among those neither
  // held nor being written, and stays free because a consume only frees entries
  assign write_select = {ENTRIES{write_valid}} & free_next;

  // tag compare and and-or select
  always_comb begin
    hit_data = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      match[k] = entry_valid[k] & (entry_tag[k] == lookup_tag);
      hit_data = hit_data | (entry_data[k] & {64{match[k]}});
    end
  end

  assign hit = |match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      free_next <= '0;
    end else begin
      entry_valid <= (entry_valid & ~({ENTRIES{consume}} & match)) | write_select;
      free_next <= lowest(~entry_valid & ~write_select);
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic                entry_clk;
    logic [TAG_BITS-1:0] tag;
    logic [63:0]         data;

    evb_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_select[k]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag <= '0;
        data <= '0;
      end else begin
        tag <= write_tag;
        data <= write_data;
      end
    end

    assign entry_tag[k] = tag;
    assign entry_data[k] = data;
  end

  // the read engine never issues more reads than there are entries
  a_room : assert property (@(posedge clk) disable iff (!rst_n) !write_valid || (free_next & ~entry_valid) != '0);
  a_unique : assert property (@(posedge clk) disable iff (!rst_n) (match & (match - 1'b1)) == '0);

endmodule
