module evb_control
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // handshake from the fabric side
  input  logic              hs_req,
  input  logic              hs_write,
  input  logic [11:2]       hs_addr,
  input  logic [31:0]       hs_wdata,
  output logic              hs_ack,
  output logic [31:0]       hs_rdata,

  // configuration
  output logic              age_enable,
  output logic              evict_err,
  output logic [15:0]       age_tick,
  output logic [AGE_W-1:0]  age_limit,

  // counter events
  input  logic [LINKS-1:0]  cnt_fragment,
  input  logic [LINKS-1:0]  cnt_overflow,
  input  logic [LINKS-1:0]  cnt_payload_err,
  input  logic [LINKS-1:0]  cnt_header_err,
  input  logic [LINKS-1:0]  cnt_collision,
  input  logic [LINKS-1:0]  cnt_late,
  input  logic [LINKS-1:0]  cnt_duplicate,
  input  logic              cnt_evicted,
  input  logic              cnt_event_out,

  // mbist status
  input  logic [MACROS-1:0] bist_fail,
  input  logic              mbist_running,
  input  logic              mbist_done,
  input  logic              mbist_fail
);

  // word addresses, haddr[11:2]
  localparam logic [11:2] CTRL_WORD = 10'h040;
  localparam logic [11:2] AGE_TICK_WORD = 10'h041;
  localparam logic [11:2] AGE_LIMIT_WORD = 10'h042;
  localparam logic [11:2] CLEAR_WORD = 10'h043;
  localparam logic [11:2] EVENTS_WORD = 10'h044;
  localparam logic [11:2] FRAGMENTS_WORD = 10'h050;
  localparam logic [11:2] MBIST_WORD = 10'h058;

  // counters 0 to 7 from EVENTS_OUT to HEADER_ERROR, then FRAGMENTS[0..7]
  localparam int CLASSES = 8;
  localparam int COUNTERS = CLASSES + LINKS;
  localparam int EVENTS_OUT = 0;
  localparam int EVENTS_EVICTED = 1;
  localparam int DROP_COLLISION = 2;
  localparam int DROP_LATE = 3;
  localparam int DROP_DUPLICATE = 4;
  localparam int OVERFLOW = 5;
  localparam int PAYLOAD_ERROR = 6;
  localparam int HEADER_ERROR = 7;

  typedef enum logic [2:0] {
    IDLE,
    HELD,
    CONFIRM,
    COMMIT,
    ACKED
  } state_t;

  state_t state;
  logic   in_reset;
  logic   request;
  logic   armed;
  logic   take;
  logic   read;
  logic   commit;
  logic   capture_clk;
  logic   rdata_clk;

  logic        access_write;
  logic [11:2] access_addr;
  logic [15:0] access_wdata;
  logic [31:0] read_value;

  logic write_ctrl;
  logic write_age_tick;
  logic write_age_limit;
  logic clear;
  logic age_tick_clk;
  logic age_limit_clk;

  logic [LINKS-1:0] arrived_fragment;
  logic [LINKS-1:0] arrived_overflow;
  logic [LINKS-1:0] arrived_payload_err;
  logic [LINKS-1:0] arrived_header_err;
  logic [LINKS-1:0] arrived_collision;
  logic [LINKS-1:0] arrived_late;
  logic [LINKS-1:0] arrived_duplicate;
  logic             arrived_evicted;
  logic             arrived_event_out;

  logic [3:0]  sum [DROP_COLLISION:HEADER_ERROR];
  logic [3:0]  increment [COUNTERS];
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clk;
  logic        events_in;
  logic        events_held;
  logic        event_load;
  logic        event_clk;
  logic        drops_held;
  logic        sums_held;
  logic        sum_load;
  logic        sum_clk;

  // no core register takes more than 16 bits of write data, and the fabric side sends no more
  logic unused;
  assign unused = ^hs_wdata[31:16];

  function automatic logic [3:0] count_ones(input logic [LINKS-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int link = 0; link < LINKS; link++) begin
      total = total + 4'(bits[link]);
    end
    return total;
  endfunction

  function automatic logic [11:2] counter_word(input int index);
    if (index < CLASSES) begin
      return EVENTS_WORD + 10'(index);
    end
    return FRAGMENTS_WORD + 10'(index - CLASSES);
  endfunction

  // gated registers other than the read data are clocked during reset too, so that a simulation that starts with
  // the reset already low still loads their reset values
  assign in_reset = !rst_n;

  // the request synchronizer resets high, so that a request left over from before
  // the reset is never taken before it has been seen low
  evb_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (hs_req),
    .q    (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  // access sequence
  assign take = state == IDLE && armed && request;
  assign read = state == HELD && !access_write;
  assign commit = state == COMMIT && request;

  // a write waits two cycles and is applied only if the request is still high then, because a
  // fabric reset clears the held address and data as it drops the request and a write captured
  // in that moment may be torn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hs_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (read) begin
            state <= ACKED;
            hs_ack <= 1'b1;
          end else begin
            state <= CONFIRM;
          end
        end
        CONFIRM: begin
          state <= COMMIT;
        end
        COMMIT: begin
          if (commit) begin
            state <= ACKED;
            hs_ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        ACKED: begin
          if (!request) begin
            state <= IDLE;
            hs_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture from the fabric side
  evb_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (take || in_reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= hs_write;
      access_addr <= hs_addr;
      access_wdata <= hs_wdata[15:0];
    end
  end

  // register writes
  assign write_ctrl = commit && access_addr == CTRL_WORD;
  assign write_age_tick = commit && access_addr == AGE_TICK_WORD;
  assign write_age_limit = commit && access_addr == AGE_LIMIT_WORD;
  assign clear = commit && access_addr == CLEAR_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_enable <= 1'b1;
    end else if (write_ctrl) begin
      age_enable <= access_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_err <= 1'b0;
    end else if (write_ctrl) begin
      evict_err <= access_wdata[1];
    end
  end

  evb_clock_gate u_age_tick_gate (
    .clk        (clk),
    .enable     (write_age_tick || in_reset),
    .test_enable(scan_en),
    .gated_clk  (age_tick_clk)
  );

  always_ff @(posedge age_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_tick <= 16'h03FF;
    end else begin
      age_tick <= access_wdata[15:0];
    end
  end

  evb_clock_gate u_age_limit_gate (
    .clk        (clk),
    .enable     (write_age_limit || in_reset),
    .test_enable(scan_en),
    .gated_clk  (age_limit_clk)
  );

  always_ff @(posedge age_limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit <= AGE_W'(7'h40);
    end else begin
      age_limit <= access_wdata[AGE_W-1:0];
    end
  end

  // counter events, registered where their wires arrive
  // The registers are clocked only while an event arrives or one is still held, since every
  // one of them is zero between events.
  assign events_in = |{cnt_fragment, cnt_overflow, cnt_payload_err, cnt_header_err, cnt_collision, cnt_late,
    cnt_duplicate, cnt_evicted, cnt_event_out};
  assign events_held = |{arrived_fragment, arrived_overflow, arrived_payload_err, arrived_header_err,
    arrived_collision, arrived_late, arrived_duplicate, arrived_evicted, arrived_event_out};
  assign event_load = events_in || events_held;

  evb_clock_gate u_event_gate (
    .clk        (clk),
    .enable     (event_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  // the gate opens only for an event to take or one to clear
  a_event_gate : assert property (@(posedge clk) disable iff (!rst_n) $past(event_load) |-> events_held || $past(events_held));

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived_fragment <= '0;
      arrived_overflow <= '0;
      arrived_payload_err <= '0;
      arrived_header_err <= '0;
      arrived_collision <= '0;
      arrived_late <= '0;
      arrived_duplicate <= '0;
      arrived_evicted <= 1'b0;
      arrived_event_out <= 1'b0;
    end else begin
      arrived_fragment <= cnt_fragment;
      arrived_overflow <= cnt_overflow;
      arrived_payload_err <= cnt_payload_err;
      arrived_header_err <= cnt_header_err;
      arrived_collision <= cnt_collision;
      arrived_late <= cnt_late;
      arrived_duplicate <= cnt_duplicate;
      arrived_evicted <= cnt_evicted;
      arrived_event_out <= cnt_event_out;
    end
  end

  // per-link pulses summed a cycle ahead of the counters, clocked while a drop or error is summed
  assign drops_held = |{arrived_collision, arrived_late, arrived_duplicate, arrived_overflow, arrived_payload_err,
    arrived_header_err};
  assign sums_held = sum[DROP_COLLISION] != '0 || sum[DROP_LATE] != '0 || sum[DROP_DUPLICATE] != '0
    || sum[OVERFLOW] != '0 || sum[PAYLOAD_ERROR] != '0 || sum[HEADER_ERROR] != '0;
  assign sum_load = drops_held || sums_held;

  evb_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_load || in_reset),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  a_sum_gate : assert property (@(posedge clk) disable iff (!rst_n) $past(sum_load) |-> sums_held || $past(sums_held));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = DROP_COLLISION; index <= HEADER_ERROR; index++) begin
        sum[index] <= '0;
      end
    end else begin
      sum[DROP_COLLISION] <= count_ones(arrived_collision);
      sum[DROP_LATE] <= count_ones(arrived_late);
      sum[DROP_DUPLICATE] <= count_ones(arrived_duplicate);
      sum[OVERFLOW] <= count_ones(arrived_overflow);
      sum[PAYLOAD_ERROR] <= count_ones(arrived_payload_err);
      sum[HEADER_ERROR] <= count_ones(arrived_header_err);
    end
  end

  always_comb begin
    increment[EVENTS_OUT] = 4'(arrived_event_out);
    increment[EVENTS_EVICTED] = 4'(arrived_evicted);
    for (int index = DROP_COLLISION; index <= HEADER_ERROR; index++) begin
      increment[index] = sum[index];
    end
    for (int link = 0; link < LINKS; link++) begin
      increment[CLASSES + link] = 4'(arrived_fragment[link]);
    end
  end

  // counters, each clocked only when it changes
  // a clear in the same cycle as an increment leaves the increment
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    evb_clock_gate u_gate (
      .clk        (clk),
      .enable     (clear || increment[index] != '0 || in_reset),
      .test_enable(scan_en),
      .gated_clk  (counter_clk[index])
    );

    logic [31:0] count;

    always_ff @(posedge counter_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= (clear ? 32'd0 : count) + 32'(increment[index]);
      end
    end

    assign counter[index] = count;
  end

  // register reads, unmapped words read 0
  always_comb begin
    read_value = '0;
    case (access_addr)
      CTRL_WORD: read_value = {30'd0, evict_err, age_enable};
      AGE_TICK_WORD: read_value = 32'(age_tick);
      AGE_LIMIT_WORD: read_value = 32'(age_limit);
      MBIST_WORD: read_value = {13'd0, mbist_running, mbist_fail, mbist_done, 4'd0, bist_fail};
      default: read_value = '0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (access_addr == counter_word(index)) begin
        read_value = counter[index];
      end
    end
  end

  // The read data has no reset and is loaded only by a read. The fabric side sees a core reset two
  // fab_clk edges late and may take the data in that time, so the reset must not clear it.
  evb_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (read),
    .test_enable(scan_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    hs_rdata <= read_value;
  end

  // read data changes only in a read, reset or not
  a_rdata_held : assert property (@(posedge clk) disable iff (scan_en)
    !$past(read) |-> $stable(hs_rdata));

  // an access is taken only after the request has been seen low
  a_armed : assert property (@(posedge clk) disable iff (!rst_n)
    state == HELD |-> armed);

endmodule
