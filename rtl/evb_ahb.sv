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

  localparam logic [31:0] BLOCK_ID = 32'h4556_4201;

  typedef enum logic [1:0] {
    IDLE,
    START,
    REQUEST,
    ERROR
  } state_t;

  state_t state;
  logic   in_reset;
  logic   core_released;
  logic   acknowledged;
  logic   transfer;
  logic   core_access;
  logic   accept;
  logic   raise;
  logic   complete;
  logic   fabric_read;
  logic   load_rdata;
  logic [31:0] rdata_next;
  logic   address_clk;
  logic   wdata_clk;
  logic   rdata_clk;

  // ignored: size, burst, protection, byte address and upper write data
  logic unused;
  assign unused = ^{ahb_hsize, ahb_hburst, ahb_hprot, ahb_htrans[0], ahb_haddr[1:0], ahb_hwdata[31:16]};

  // gated registers are clocked during reset too, so that a simulation that starts with
  // the reset already low still loads their reset values
  assign in_reset = !rst_n;

  // core reset seen from the fabric
  // the first pair is cleared at once by core_rst_n to catch even a short core reset, and the second
  // pair holds core_ready back until the core control is out of reset and has seen the request low
  evb_sync u_core_reset_sync (
    .clk  (clk),
    .rst_n(core_rst_n),
    .d    (1'b1),
    .q    (core_released)
  );

  // The second pair has no reset, so that core_ready follows the core through a fabric reset. A
  // transfer right after the fabric reset is then taken while the core runs and refused while it is
  // in reset. The fabric reset's synchronizer holds the slave for the two edges that fill the pair.
  evb_sync u_core_ready_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (core_released),
    .q    (core_ready)
  );

  // the acknowledge counts as high until it is seen low, so that after a fabric reset
  // no request is raised while an abandoned crossing drains
  evb_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_ack),
    .q    (acknowledged)
  );

  // address phase
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign core_access = ahb_haddr[11:8] != '0;
  assign accept = state == IDLE && transfer && core_access && core_ready;
  assign fabric_read = transfer && !core_access && !ahb_hwrite;

  // handshake steps
  assign raise = state == START && core_ready && !acknowledged;
  assign complete = state == REQUEST && core_ready && acknowledged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hs_req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer && core_access) begin
            state <= core_ready ? START : ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= !core_ready;
          end
        end
        START: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (raise) begin
            state <= REQUEST;
            hs_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_ready) begin
            state <= ERROR;
            hs_req <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (complete) begin
            state <= IDLE;
            hs_req <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address and write flag, held while the request is high
  evb_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (accept || in_reset),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_addr <= '0;
      hs_write <= 1'b0;
    end else begin
      hs_addr <= ahb_haddr[11:2];
      hs_write <= ahb_hwrite;
    end
  end

  // write data from the data phase
  evb_clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     ((raise && hs_write) || in_reset),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  // no core register is wider than 16 bits
  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      hs_wdata[15:0] <= '0;
    end else begin
      hs_wdata[15:0] <= ahb_hwdata[15:0];
    end
  end

  assign hs_wdata[31:16] = '0;

  // read data: fabric registers at once, core registers from the crossing
  assign load_rdata = (state == IDLE && fabric_read) || (complete && !hs_write);

  always_comb begin
    rdata_next = '0;
    if (state == REQUEST) begin
      rdata_next = hs_rdata;
    end else if (ahb_haddr[11:2] == 10'h000) begin
      rdata_next = BLOCK_ID;
    end else if (ahb_haddr[11:2] == 10'h001) begin
      rdata_next = {31'd0, core_ready};
    end
  end

  evb_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (load_rdata || in_reset),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= rdata_next;
    end
  end

  // address, flag and data do not move while the request is high
  a_request_stable : assert property (@(posedge clk) disable iff (!rst_n)
    hs_req && $past(hs_req) |-> $stable(hs_addr) && $stable(hs_write) && $stable(hs_wdata));

endmodule
