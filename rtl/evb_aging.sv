module evb_aging
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              age_enable,
  input  logic [15:0]       age_tick,
  input  logic [AGE_W-1:0]  age_limit,

  output logic              age_req,
  output logic [DIR_AW-1:0] age_index,
  input  logic              age_ack,
  output logic [AGE_W-1:0]  age_now,
  output logic [AGE_W-1:0]  age_timeout
);

  logic [15:0] tick_count;
  logic        advance;

  // a lowered tick ends the current period at once
  assign advance = (tick_count >= age_tick);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      age_req <= 1'b0;
      age_timeout <= '0;
    end else begin
      tick_count <= advance ? '0 : tick_count + 1'b1;
      age_req <= age_enable;
      age_timeout <= age_limit;
    end
  end

  // age counter
  logic age_clk;

  evb_clock_gate u_age_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_now <= '0;
    end else begin
      age_now <= age_now + 1'b1;
    end
  end

  // scan index
  logic scan_clk;

  evb_clock_gate u_scan_gate (
    .clk        (clk),
    .enable     (age_ack),
    .test_enable(scan_en),
    .gated_clk  (scan_clk)
  );

  always_ff @(posedge scan_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_index <= '0;
    end else begin
      age_index <= age_index + 1'b1;
    end
  end

endmodule
