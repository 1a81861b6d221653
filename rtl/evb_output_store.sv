module evb_output_store
  import evb_pkg::*;
#(
  parameter int TAG_BITS = 13,
  parameter int GROUPS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // a word arriving now is written into an entry in the next cycle
  input  logic                arrive_valid,
  input  logic [TAG_BITS-1:0] arrive_tag,
  input  logic [63:0]         arrive_data,
  input  logic                write_valid,

  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic                consume,
  output logic                hit,
  output logic [63:0]         hit_data
);

  localparam int ENTRIES = READ_AHEAD_WORDS;
  localparam int GROUP_ENTRIES = ENTRIES / GROUPS;

  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][63:0]         entry_data;
  logic [ENTRIES-1:0]               free_next;
  logic [ENTRIES-1:0]               write_select;
  logic [ENTRIES-1:0]               match;
  logic [ENTRIES-1:0]               available;
  logic [GROUPS-1:0]                group_available;
  logic [GROUPS-1:0]                group_next;
  logic [GROUPS-1:0]                group_load;
  logic [GROUPS-1:0]                group_written;
  logic [GROUPS-1:0][TAG_BITS-1:0]  group_tag;
  logic [GROUPS-1:0][63:0]          group_data;

  function automatic logic [ENTRIES-1:0] lowest(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int k = 1; k < ENTRIES; k++) begin
      below[k] = below[k-1] | bits[k-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] below;
    below[0] = 1'b0;
    for (int g = 1; g < GROUPS; g++) begin
      below[g] = below[g-1] | bits[g-1];
    end
    return bits & ~below;
  endfunction

  // the entry for the next word is chosen a cycle ahead among those neither
  // held nor being written, and stays free because a consume only frees entries
  assign write_select = {ENTRIES{write_valid}} & free_next;
  assign available = ~entry_valid & ~write_select;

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
      free_next <= lowest(available);
    end
  end

  // write data and tag, held per group of entries
  // The group of the next write is that of the lowest available entry, which free_next takes at the
  // same edge, so a group's copy changes only in the cycle before one of its entries is written.
  assign group_next = lowest_group(group_available);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    assign group_available[g] = |available[g*GROUP_ENTRIES +: GROUP_ENTRIES];
    assign group_written[g] = |write_select[g*GROUP_ENTRIES +: GROUP_ENTRIES];
    assign group_load[g] = arrive_valid && group_next[g];

    evb_clock_gate u_gate (
      .clk        (clk),
      .enable     (group_load[g] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_tag[g] <= '0;
        group_data[g] <= '0;
      end else begin
        group_tag[g] <= arrive_tag;
        group_data[g] <= arrive_data;
      end
    end

    // the copy stays still unless one of its entries is written
    a_group_held : assert property (@(posedge clk) disable iff (!rst_n)
      !group_written[g] |-> $stable(group_data[g]) && $stable(group_tag[g]));
    // and then holds the word that arrived
    a_group_word : assert property (@(posedge clk) disable iff (!rst_n)
      group_written[g] |-> group_data[g] == $past(arrive_data) && group_tag[g] == $past(arrive_tag));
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
        tag <= group_tag[k / GROUP_ENTRIES];
        data <= group_data[k / GROUP_ENTRIES];
      end
    end

    assign entry_tag[k] = tag;
    assign entry_data[k] = data;
  end

  // a copy's gate opens only for a word that one of its entries takes next
  a_group_load : assert property (@(posedge clk) disable iff (!rst_n) ($past(group_load) & ~group_written) == '0);

  // the read engine never issues more reads than there are entries
  a_room : assert property (@(posedge clk) disable iff (!rst_n) !write_valid || (free_next & ~entry_valid) != '0);
  a_unique : assert property (@(posedge clk) disable iff (!rst_n) (match & (match - 1'b1)) == '0);

endmodule
