module dru_schedule
  import dru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,

  input  logic cls_valid,
  input  logic cls_sol,
  input  logic cls_sof,
  input  logic [15:0] active_line_time,
  output logic line_buffer,
  output logic [1:0] line_table,

  input  logic line_done,
  input  logic [11:0] line_beats,
  input  logic line_eof,
  input  logic [9:0] line_runs,
  input  logic line_overflow,
  input  logic [11:0] line_column,

  input  logic forward_busy,
  input  logic queue_empty,
  input  logic write_idle,

  output logic sweep_valid,
  output logic [1:0] sweep_table,
  output logic sweep_buffer,
  output logic [9:0] sweep_runs,
  output logic [11:0] sweep_beats,
  input  logic sweep_done,
  input  logic sweep_busy,

  output logic fetch_valid,
  output logic [1:0] fetch_table,
  output logic [9:0] fetch_runs,
  input  logic fetch_take,

  output logic start,
  output logic start_buffer,
  output logic [11:0] start_beats,
  output logic start_sof,
  output logic start_eof,
  output logic [9:0] start_runs,
  output logic start_overflow,
  output logic [11:0] start_column,
  input  logic output_idle,

  output logic back_idle
);

  // fixed delay from the input port to the output port, less two line times
  localparam int EXTRA_DELAY = 10;
  // dru_back sees cls_sol CLASSIFY_DEPTH + 1 edges after the input port, and
  // the read side is armed five edges before the output registers load beat 0
  localparam int START_OFFSET = EXTRA_DELAY - CLASSIFY_DEPTH - 7;
  localparam int SLOTS = 4;
  localparam int TIME_BITS = 18;

  logic clear;
  logic [TIME_BITS-1:0] now;
  logic buffer_select;
  logic [1:0] table_select;

  logic slot_valid [SLOTS];
  logic slot_forward [SLOTS];
  logic slot_swept [SLOTS];
  logic slot_fetched [SLOTS];
  logic slot_started [SLOTS];
  logic [TIME_BITS-1:0] slot_time [SLOTS];
  logic [11:0] slot_beats [SLOTS];
  logic slot_sof [SLOTS];
  logic slot_eof [SLOTS];
  logic slot_buffer [SLOTS];
  logic [1:0] slot_table [SLOTS];
  logic [9:0] slot_runs [SLOTS];
  logic slot_overflow [SLOTS];
  logic [11:0] slot_column [SLOTS];

  logic [1:0] write_pointer;
  logic [1:0] line_slot;
  logic [1:0] sweep_pointer;
  logic [1:0] fetch_pointer;
  logic [1:0] start_pointer;

  logic accept;
  logic [TIME_BITS-1:0] start_time;
  logic any_valid;

  assign clear = rst | dp_flush;
  assign accept = cls_valid & cls_sol;
  assign start_time = now + TIME_BITS'({active_line_time, 1'b0}) + TIME_BITS'(START_OFFSET);

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // selectors, advanced at every accepted line
  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_select <= 1'b0;
      table_select <= 2'd0;
      line_buffer <= 1'b0;
      line_table <= 2'd0;
    end else if (accept) begin
      buffer_select <= ~buffer_select;
      table_select <= (table_select == 2'd2) ? 2'd0 : table_select + 2'd1;
      line_buffer <= buffer_select;
      line_table <= table_select;
    end
  end

  // line descriptors
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      line_slot <= '0;
      sweep_pointer <= '0;
      fetch_pointer <= '0;
      start_pointer <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_valid[slot] <= 1'b0;
      end
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 1'b1;
        line_slot <= write_pointer;
        slot_valid[write_pointer] <= 1'b1;
        slot_forward[write_pointer] <= 1'b0;
        slot_swept[write_pointer] <= 1'b0;
        slot_fetched[write_pointer] <= 1'b0;
        slot_started[write_pointer] <= 1'b0;
      end
      if (line_done) begin
        slot_forward[line_slot] <= 1'b1;
      end
      if (sweep_done) begin
        slot_swept[sweep_pointer] <= 1'b1;
        sweep_pointer <= sweep_pointer + 1'b1;
      end
      if (fetch_take) begin
        slot_fetched[fetch_pointer] <= 1'b1;
        fetch_pointer <= fetch_pointer + 1'b1;
      end
      if (start) begin
        slot_started[start_pointer] <= 1'b1;
        start_pointer <= start_pointer + 1'b1;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] & slot_started[slot] & slot_fetched[slot]) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // each descriptor is written when its line is accepted and when it ends
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic open_clk;
    logic close_clk;
    logic [TIME_BITS-1:0] time_value;
    logic sof_value;
    logic buffer_value;
    logic [1:0] table_value;
    logic [11:0] beats_value;
    logic eof_value;
    logic [9:0] runs_value;
    logic overflow_value;
    logic [11:0] column_value;

    dru_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gclk        (open_clk)
    );

    dru_clock_gate u_close_gate (
      .clk         (clk),
      .enable      (line_done & (line_slot == 2'(slot))),
      .test_enable (scan_en),
      .gclk        (close_clk)
    );

    always_ff @(posedge open_clk) begin
      time_value <= start_time;
      sof_value <= cls_sof;
      buffer_value <= buffer_select;
      table_value <= table_select;
    end

    always_ff @(posedge close_clk) begin
      beats_value <= line_beats;
      eof_value <= line_eof;
      runs_value <= line_runs;
      overflow_value <= line_overflow;
      column_value <= line_column;
    end

    assign slot_time[slot] = time_value;
    assign slot_sof[slot] = sof_value;
    assign slot_buffer[slot] = buffer_value;
    assign slot_table[slot] = table_value;
    assign slot_beats[slot] = beats_value;
    assign slot_eof[slot] = eof_value;
    assign slot_runs[slot] = runs_value;
    assign slot_overflow[slot] = overflow_value;
    assign slot_column[slot] = column_value;
  end

  // backward sweep job, once the line's records are all written
  assign sweep_valid = slot_valid[sweep_pointer] & slot_forward[sweep_pointer] & ~slot_swept[sweep_pointer] & queue_empty & write_idle;
  assign sweep_table = slot_table[sweep_pointer];
  assign sweep_buffer = slot_buffer[sweep_pointer];
  assign sweep_runs = slot_runs[sweep_pointer];
  assign sweep_beats = slot_beats[sweep_pointer];

  // record prefetch job
  assign fetch_valid = slot_valid[fetch_pointer] & slot_swept[fetch_pointer] & ~slot_fetched[fetch_pointer];
  assign fetch_table = slot_table[fetch_pointer];
  assign fetch_runs = slot_runs[fetch_pointer];

  // output start at the fixed time
  assign start = slot_valid[start_pointer] & ~slot_started[start_pointer] & (now == slot_time[start_pointer]);
  assign start_buffer = slot_buffer[start_pointer];
  assign start_beats = slot_beats[start_pointer];
  assign start_sof = slot_sof[start_pointer];
  assign start_eof = slot_eof[start_pointer];
  assign start_runs = slot_runs[start_pointer];
  assign start_overflow = slot_overflow[start_pointer];
  assign start_column = slot_column[start_pointer];

  always_comb begin
    any_valid = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      any_valid = any_valid | slot_valid[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      back_idle <= 1'b1;
    end else begin
      back_idle <= ~any_valid & ~forward_busy & ~line_done & queue_empty & write_idle & ~sweep_busy & output_idle;
    end
  end

`ifndef SYNTHESIS
  // checks start once the domain has been through a reset, so that a
  // random power-up state is not judged
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      assert (!(accept & slot_valid[write_pointer]))
        else $error("schedule: no free line descriptor");
      assert (!(start & ~(slot_forward[start_pointer] & slot_swept[start_pointer])))
        else $error("schedule: output start before the backward sweep ended");
    end
  end
`endif

endmodule
