module dru_tap #(
  parameter logic [31:0] IDCODE = 32'h0D4A_7001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_req,
  output logic [9:0]  bist_mask,
  input  logic        bist_ack,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_macro,
  input  logic [7:0]  bist_fail_address,
  input  logic [2:0]  bist_fail_element,
  input  logic [11:0] bist_fail_count,
  input  logic        core_reset
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_SETUP = 4'b1010;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_next;
  logic [9:0]  test_setup;
  logic        select_idcode;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_test_setup;
  logic        request_waiting;
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        core_reset_sync;
  logic [29:0] status_word;
  logic        start_bist;

  // synchronizers from the core
  dru_sync u_sync_ack (
    .clk (tck),
    .d   (bist_ack),
    .q   (ack_sync)
  );

  dru_sync u_sync_busy (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_sync)
  );

  dru_sync u_sync_done (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  dru_sync u_sync_core_reset (
    .clk (tck),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_CAPTURE;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction and the data registers' outputs update at the falling
  // edge in Update-IR and Update-DR, so that tck may stop there.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // every other code selects bypass
  assign select_idcode = ir == IR_IDCODE;
  assign select_bist_ctrl = ir == IR_BIST_CTRL;
  assign select_bist_status = ir == IR_BIST_STATUS;
  assign select_test_setup = ir == IR_TEST_SETUP;

  // Result fields are qualified by the synchronized done, which stays high
  // while they hold.
  assign status_word = done_sync ? {bist_fail_count, bist_fail_element, bist_fail_address, bist_fail_macro, bist_fail, 1'b1, busy_sync}
                                 : {28'd0, 1'b0, busy_sync};

  // data registers share one shift register, entered at the selected length
  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr_next = IDCODE;
      else if (select_bist_status)
        dr_next = {2'd0, status_word};
      else if (select_test_setup)
        dr_next = {22'd0, test_setup};
      else
        dr_next = 32'd0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        dr_next = {tdi, dr_shift[31:1]};
      else if (select_bist_status)
        dr_next[29:0] = {tdi, dr_shift[29:1]};
      else if (select_test_setup)
        dr_next[9:0] = {tdi, dr_shift[9:1]};
      else
        dr_next[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= 32'd0;
    else
      dr_shift <= dr_next;
  end

  // test setup
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      test_setup <= 10'h3FF;
    else if (state == TEST_LOGIC_RESET)
      test_setup <= 10'h3FF;
    else if (state == UPDATE_DR && select_test_setup)
      test_setup <= dr_shift[9:0];
  end

  // bist start handshake
  assign start_bist = state == UPDATE_DR && select_bist_ctrl && dr_shift[0] && !busy_sync && !core_reset_sync &&
                      !bist_req && !(request_waiting && ack_sync);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_req <= 1'b0;
      request_waiting <= 1'b1;
    end else if (bist_req) begin
      if (ack_sync || core_reset_sync) begin
        bist_req <= 1'b0;
        request_waiting <= 1'b1;
      end
    end else if (start_bist) begin
      bist_req <= 1'b1;
      request_waiting <= 1'b0;
    end else if (request_waiting && !ack_sync) begin
      request_waiting <= 1'b0;
    end
  end

  // The mask has no reset, so that a tap reset cannot change it under a
  // request.
  always_ff @(negedge tck) begin
    if (start_bist)
      bist_mask <= test_setup;
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
