`timescale 1ns/1ps

module bist_harness;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam int STATUS_BITS = 30;

  dru_tb bench ();

  // The TAP is followed from the pins alone, so that the same harness reads
  // the RTL and a netlist, and prints each BIST_STATUS that the bench shifts
  // out after a run has ended.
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

  tap_state_t state = TEST_LOGIC_RESET;
  logic [3:0] ir = 4'b0001;
  logic [3:0] ir_shift = '0;
  logic [31:0] dr_in = '0;
  logic [31:0] dr_out = '0;
  int shifted = 0;
  int runs = 0;
  int reads = 0;

  function automatic tap_state_t next_state(input tap_state_t current, input logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   return tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  always @(posedge bench.tck or negedge bench.trst_n) begin
    if (!bench.trst_n) begin
      state <= TEST_LOGIC_RESET;
      ir <= 4'b0001;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= 4'b0001;
        CAPTURE_IR: ir_shift <= '0;
        SHIFT_IR: ir_shift <= {bench.tdi, ir_shift[3:1]};
        UPDATE_IR: ir <= ir_shift;
        CAPTURE_DR: shifted <= 0;
        SHIFT_DR: begin
          dr_in[shifted] <= bench.tdi;
          dr_out[shifted] <= bench.tdo;
          shifted <= shifted + 1;
        end
        UPDATE_DR: report_scan();
        default: ;
      endcase
      state <= next_state(state, bench.tms);
    end
  end

  task automatic report_scan();
    if (ir == IR_BIST_CTRL && shifted == 1 && dr_in[0] === 1'b1) begin
      runs++;
      $display("bist monitor: start %0d at %0.1f ns", runs, $realtime);
    end
    if (ir == IR_BIST_STATUS && shifted == STATUS_BITS && dr_out[1] === 1'b1 && dr_out[0] === 1'b0) begin
      reads++;
      $display("bist monitor: status after start %0d: fail %b macro %0d address %0d element %0d count %0d raw 0x%08h",
               runs, dr_out[2], dr_out[6:3], dr_out[14:7], dr_out[17:15], dr_out[29:18], dr_out[29:0]);
    end
  endtask

  final
    $display("bist monitor: %0d starts, %0d status reads after an end, finished at %0.1f ns", runs, reads, $realtime);

endmodule
