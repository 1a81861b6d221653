module evb_mbist
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              mbist_en,
  output logic              core_hold,
  output mbist_cmd_t        mbist_cmd,
  input  logic [MACROS-1:0] bist_fail,
  output logic              mbist_running,
  output logic              mbist_done,
  output logic              mbist_fail,
  output logic [MACROS-1:0] mbist_fail_bits
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    DRAIN,
    DONE,
    EXIT
  } phase_t;

  // waiting phases, counted down to zero, the drain covering the local ports' compare delay
  localparam logic [2:0] SETUP_CYCLES = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;
  localparam logic [2:0] EXIT_CYCLES = 3'd2;

  localparam int ELEMENTS = 6;
  localparam logic [BANK_AW-1:0] LAST_BANK_WORD = BANK_AW'(BANK_WORDS - 1);
  localparam logic [BANK_AW-1:0] LAST_DIR_WORD = BANK_AW'(DIR_ENTRIES - 1);

  logic   in_reset;
  logic   enable;
  phase_t phase;
  phase_t phase_next;
  logic [2:0] wait_count;
  logic [2:0] wait_count_next;
  logic   sequence_clk;

  logic [MACRO_W-1:0] macro;
  logic [2:0]         element;
  logic               step;
  logic [BANK_AW-1:0] address;
  logic [MACRO_W-1:0] macro_next;
  logic [2:0]         element_next;
  logic               step_next;
  logic [BANK_AW-1:0] address_next;

  logic               descending;
  logic               write_op;
  logic               last_step;
  logic               last_address;
  logic [BANK_AW-1:0] last_word;
  logic [BANK_AW-1:0] first_word;
  logic               op_data;

  // gated registers are clocked during reset too, so that a simulation that starts with
  // the reset already low still loads their reset values
  assign in_reset = !rst_n;

  // mbist_en into core_clk
  evb_sync u_enable_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (mbist_en),
    .q    (enable)
  );

  // march c- element decode
  assign descending = element >= 3'd3;
  assign write_op = (element == 3'd0) || step;
  assign last_step = (element == 3'd0) || (element == 3'd5) || step;
  assign last_word = (macro < MACRO_W'(MACRO_DIR_TAG)) ? LAST_BANK_WORD : LAST_DIR_WORD;
  assign last_address = descending ? (address == '0) : (address == last_word);

  // writes of elements 1 and 3 store ones, reads of elements 2 and 4 expect ones
  assign op_data = write_op ? element[0] : !element[0];

  // next operation of march c-
  assign first_word = (element >= 3'd2) ? last_word : '0;

  always_comb begin
    macro_next = macro;
    element_next = element;
    step_next = step;
    address_next = address;

    if (phase != RUN && phase_next == RUN) begin
      macro_next = (phase == SETUP) ? '0 : macro + 1'b1;
      element_next = '0;
      step_next = 1'b0;
      address_next = '0;
    end else if (phase == RUN) begin
      if (!last_step) begin
        step_next = 1'b1;
      end else if (!last_address) begin
        step_next = 1'b0;
        address_next = descending ? address - 1'b1 : address + 1'b1;
      end else begin
        step_next = 1'b0;
        element_next = element + 3'd1;
        address_next = first_word;
      end
    end
  end

  // phase sequence
  always_comb begin
    phase_next = phase;
    wait_count_next = (wait_count == '0) ? '0 : wait_count - 3'd1;

    case (phase)
      IDLE: begin
        if (enable) begin
          phase_next = SETUP;
          wait_count_next = SETUP_CYCLES;
        end
      end
      SETUP: begin
        if (!enable) begin
          phase_next = EXIT;
          wait_count_next = EXIT_CYCLES;
        end else if (wait_count == '0) begin
          phase_next = RUN;
        end
      end
      RUN: begin
        if (!enable) begin
          phase_next = EXIT;
          wait_count_next = EXIT_CYCLES;
        end else if (last_step && last_address && element == 3'(ELEMENTS - 1)) begin
          phase_next = DRAIN;
          wait_count_next = DRAIN_CYCLES;
        end
      end
      DRAIN: begin
        if (!enable) begin
          phase_next = EXIT;
          wait_count_next = EXIT_CYCLES;
        end else if (wait_count == '0) begin
          phase_next = (macro == MACRO_W'(MACROS - 1)) ? DONE : RUN;
        end
      end
      DONE: begin
        if (!enable) begin
          phase_next = EXIT;
          wait_count_next = EXIT_CYCLES;
        end
      end
      EXIT: begin
        if (wait_count == '0) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
    end else begin
      phase <= phase_next;
      wait_count <= wait_count_next;
    end
  end

  // sequence and command, clocked only during a test
  evb_clock_gate u_sequence_gate (
    .clk        (clk),
    .enable     (phase != IDLE || in_reset),
    .test_enable(scan_en),
    .gated_clk  (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro <= '0;
      element <= '0;
      step <= 1'b0;
      address <= '0;
    end else begin
      macro <= macro_next;
      element <= element_next;
      step <= step_next;
      address <= address_next;
    end
  end

  // broadcast register, one cycle behind the sequence
  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_cmd <= '0;
    end else begin
      mbist_cmd.run <= phase == RUN || phase == DRAIN;
      mbist_cmd.macro <= macro;
      mbist_cmd.men <= phase == RUN;
      mbist_cmd.wen <= phase == RUN && write_op;
      mbist_cmd.ren <= phase == RUN && !write_op;
      mbist_cmd.addr <= address;
      mbist_cmd.data <= op_data;
    end
  end

  // hold, status and result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hold <= 1'b0;
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      core_hold <= phase != IDLE;
      mbist_running <= phase == SETUP || phase == RUN || phase == DRAIN;
      if (phase == IDLE && enable) begin
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (phase == DRAIN && phase_next == DONE) begin
        mbist_done <= 1'b1;
        mbist_fail <= |bist_fail;
      end
    end
  end

  // The bank ports clear their fail bits only when run rises, so the bits read as zero from a test start
  // until then, also when mbist_en falls first.
  logic fail_masked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_masked <= 1'b0;
    end else if (phase == IDLE && enable) begin
      fail_masked <= 1'b1;
    end else if (mbist_cmd.run) begin
      fail_masked <= 1'b0;
    end
  end

  assign mbist_fail_bits = bist_fail & {MACROS{!fail_masked}};

  // run never rises except at the start of a test
  a_run_start : assert property (@(posedge clk) disable iff (!rst_n)
    !$past(mbist_cmd.run) && mbist_cmd.run |-> $past(phase) == RUN && $past(macro) == '0);

  // the datapath is held whenever a macro is under test
  a_run_held : assert property (@(posedge clk) disable iff (!rst_n)
    mbist_cmd.run |-> core_hold && $past(core_hold));

  // one macro at a time, in order
  a_macro_order : assert property (@(posedge clk) disable iff (!rst_n)
    $past(mbist_cmd.run) && mbist_cmd.run && mbist_cmd.macro != $past(mbist_cmd.macro)
    |-> mbist_cmd.macro == $past(mbist_cmd.macro) + 1'b1 && mbist_cmd.macro < MACRO_W'(MACROS));

endmodule
