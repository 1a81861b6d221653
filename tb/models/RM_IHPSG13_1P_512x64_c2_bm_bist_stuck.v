module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] stored;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (stored),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  reg        stuck;
  reg [8:0]  stuck_address;
  reg [63:0] stuck_mask;
  reg        stuck_value;
  reg [8:0]  read_address;
  reg [8*64-1:0]  wanted;
  reg [8*256-1:0] instance_path;
  integer address;
  integer bit_index;
  integer value;

  // stuck cell of the instance named by +stuck_macro
  initial begin
    stuck = 1'b0;
    $sformat(instance_path, "%m");
    if ($value$plusargs("stuck_macro=%s", wanted)) stuck = ends_with(instance_path, {wanted, ".u_macro"});
    if (!$value$plusargs("stuck_address=%d", address)) address = 421;
    if (!$value$plusargs("stuck_bit=%d", bit_index)) bit_index = 37;
    if (!$value$plusargs("stuck_value=%d", value)) value = 1;
    stuck_address = address;
    stuck_mask = 64'd1 << bit_index;
    stuck_value = value;
    if (stuck) $display("%m: bit %0d of word %0d stuck at %0d", bit_index, address, value);
  end

  // the address of the word now on A_DOUT
  wire       bist = A_BIST_EN === 1'b1;
  wire       port_clk = bist ? A_BIST_CLK : A_CLK;
  always @(posedge port_clk) begin
    if (bist ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN)) read_address <= bist ? A_BIST_ADDR : A_ADDR;
  end

  assign A_DOUT = (stuck && read_address === stuck_address)
                ? (stuck_value ? stored | stuck_mask : stored & ~stuck_mask) : stored;

  function ends_with(input [8*256-1:0] text, input [8*128-1:0] tail);
    integer i;
    begin
      ends_with = 1'b1;
      for (i = 0; i < 128; i = i + 1) begin
        if (tail[8*i +: 8] != 8'd0 && tail[8*i +: 8] != text[8*i +: 8]) ends_with = 1'b0;
      end
    end
  endfunction

endmodule
