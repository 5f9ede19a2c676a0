module dru_fwd_sweep #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,

  input  logic cls_valid,
  input  logic cls_sol,
  input  logic cls_eol,
  input  logic cls_eof,
  input  logic [LANES*12-1:0] cls_left,
  input  logic [LANES-1:0] cls_fail,
  input  logic [LANES-1:0] cls_occl,
  input  logic [LANES-1:0] cls_boundary,
  input  logic [3:0] cls_island,

  output logic [LANES:0] record_valid,
  output logic [(LANES+1)*9-1:0] record_index,
  output logic [(LANES+1)*52-1:0] record_data,

  output logic line_done,
  output logic [11:0] line_beats,
  output logic line_eof,
  output logic [9:0] line_runs,
  output logic line_overflow,
  output logic [11:0] line_column,
  output logic overflow_event,
  output logic busy
);

  logic clear;
  logic beat_clk;
  logic line_clk;
  logic line_end;
  logic [10:0] beat;
  logic [11:0] last_left;

  logic run_open;
  logic [11:0] run_start;
  logic [11:0] run_end;
  logic run_occl;
  logic [8:0] run_index;
  logic run_recorded;
  logic [11:0] run_left;
  logic run_left_valid;
  logic [3:0] pending;
  logic [9:0] runs;
  logic overflow;
  logic [11:0] column;

  logic [10:0] position;
  logic open_next;
  logic [11:0] start_next;
  logic [11:0] end_next;
  logic occl_next;
  logic [8:0] index_next;
  logic recorded_next;
  logic [11:0] left_next;
  logic left_valid_next;
  logic [3:0] pending_next;
  logic [9:0] runs_next;
  logic overflow_next;
  logic [11:0] column_next;
  logic event_next;
  logic [LANES:0] emit;
  logic [8:0] emit_index [LANES+1];
  logic [51:0] emit_data [LANES+1];

  logic [11:0] x;
  logic [11:0] previous_left;
  logic breaks;
  logic [4:0] valid_count;

  assign clear = rst | dp_flush;
  assign position = cls_sol ? 11'd0 : beat;

  // run building, one lane after the other
  always_comb begin
    open_next = run_open & ~cls_sol;
    start_next = run_start;
    end_next = run_end;
    occl_next = run_occl;
    index_next = run_index;
    recorded_next = run_recorded;
    left_next = run_left;
    left_valid_next = run_left_valid;
    pending_next = cls_sol ? 4'd0 : pending;
    runs_next = cls_sol ? 10'd0 : runs;
    overflow_next = overflow & ~cls_sol;
    column_next = column;
    event_next = 1'b0;
    emit = '0;
    x = '0;
    previous_left = '0;
    breaks = 1'b0;
    valid_count = '0;
    for (int slot = 0; slot <= LANES; slot++) begin
      emit_index[slot] = '0;
      emit_data[slot] = '0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      x = 12'(position * LANES + lane);
      previous_left = (lane == 0) ? last_left : cls_left[12*(lane-1) +: 12];
      breaks = cls_boundary[lane] | (x == 12'd0);

      // boundary close
      if (breaks) begin
        if (open_next) begin
          emit[lane] = recorded_next;
          emit_index[lane] = index_next;
          emit_data[lane] = {13'd0, left_valid_next, left_next, occl_next ? 2'd1 : 2'd2, end_next, start_next};
        end
        open_next = 1'b0;
        pending_next = 4'd0;
      end

      if (cls_fail[lane]) begin
        if (!open_next) begin
          // new run
          open_next = 1'b1;
          start_next = x;
          occl_next = cls_occl[lane];
          left_next = previous_left;
          left_valid_next = (x != 12'd0) & ~cls_boundary[lane];
          index_next = runs_next[8:0];
          recorded_next = ~runs_next[9];
          if (runs_next[9] & ~overflow_next) begin
            overflow_next = 1'b1;
            column_next = x;
            event_next = 1'b1;
          end
          if (!runs_next[9]) begin
            runs_next = runs_next + 10'd1;
          end
        end else begin
          occl_next = occl_next | cls_occl[lane];
        end
        end_next = x;
        pending_next = 4'd0;
      end else if (open_next) begin
        // valid pixel inside an open run
        valid_count = {1'b0, pending_next} + 5'd1;
        if (valid_count >= {1'b0, cls_island}) begin
          emit[lane] = recorded_next;
          emit_index[lane] = index_next;
          emit_data[lane] = {13'd0, left_valid_next, left_next, occl_next ? 2'd1 : 2'd2, end_next, start_next};
          open_next = 1'b0;
          pending_next = 4'd0;
        end else begin
          pending_next = valid_count[3:0];
        end
      end
    end

    // line end close
    if (cls_eol & open_next) begin
      emit[LANES] = recorded_next;
      emit_index[LANES] = index_next;
      emit_data[LANES] = {13'd0, left_valid_next, left_next, occl_next ? 2'd1 : 2'd2, end_next, start_next};
      open_next = 1'b0;
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (clear) begin
      run_open <= 1'b0;
      pending <= '0;
      runs <= '0;
      overflow <= 1'b0;
      beat <= '0;
      busy <= 1'b0;
    end else if (cls_valid) begin
      run_open <= open_next;
      pending <= pending_next;
      runs <= runs_next;
      overflow <= overflow_next;
      beat <= position + 11'd1;
      busy <= ~cls_eol;
    end
  end

  dru_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (cls_valid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    run_start <= start_next;
    run_end <= end_next;
    run_occl <= occl_next;
    run_index <= index_next;
    run_recorded <= recorded_next;
    run_left <= left_next;
    run_left_valid <= left_valid_next;
    column <= column_next;
    last_left <= cls_left[12*(LANES-1) +: 12];
  end

  // records and line summary
  always_ff @(posedge clk) begin
    if (clear) begin
      record_valid <= '0;
      line_done <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      record_valid <= cls_valid ? emit : '0;
      line_done <= cls_valid & cls_eol;
      overflow_event <= cls_valid & event_next;
    end
  end

  always_ff @(posedge beat_clk) begin
    for (int slot = 0; slot <= LANES; slot++) begin
      record_index[9*slot +: 9] <= emit_index[slot];
      record_data[52*slot +: 52] <= emit_data[slot];
    end
  end

  assign line_end = cls_valid & cls_eol;

  dru_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_end),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_beats <= 12'(position) + 12'd1;
    line_eof <= cls_eof;
    line_runs <= runs_next;
    line_overflow <= overflow_next;
    line_column <= column_next;
  end

endmodule
