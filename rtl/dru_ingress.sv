module dru_ingress
  import dru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic in_valid,
  input  logic in_sof,
  input  logic in_eof,
  input  logic in_sol,
  input  logic in_eol,
  input  logic [LANES*DISPARITY_BITS-1:0] in_left,
  input  logic [LANES*DISPARITY_BITS-1:0] in_right,
  input  logic [LANES-1:0] in_boundary,

  input  logic cfg_load,
  input  logic [15:0] cfg_line_time,
  input  logic [11:0] cfg_tolerance,
  input  logic [3:0] cfg_island,
  input  logic status_clear,
  input  logic dp_flush,
  input  logic bist_active,
  input  logic back_idle,
  input  logic front_busy,
  input  logic overflow_event,

  output logic beat_accept,
  output logic beat_sol,
  output logic beat_eol,
  output logic beat_sof,
  output logic beat_eof,
  output logic [$clog2(MAX_LINE_PIXELS/LANES)-1:0] beat_index,
  output logic [LANES*DISPARITY_BITS-1:0] beat_left,
  output logic [LANES*DISPARITY_BITS-1:0] beat_right,
  output logic [LANES-1:0] beat_boundary,

  output logic [11:0] active_tolerance,
  output logic [3:0] active_island,
  output logic [15:0] active_line_time,
  output logic [6:0] status_sticky,
  output logic [15:0] overflow_count,
  output logic cfg_pending
);

  localparam int BEAT_BITS = $clog2(MAX_LINE_PIXELS / LANES);

  typedef enum logic [1:0] {
    WAIT_SOF,
    IDLE,
    LINE,
    DISCARD
  } line_state_t;

  logic port_valid;
  logic port_sof;
  logic port_eof;
  logic port_sol;
  logic port_eol;
  logic [LANES*DISPARITY_BITS-1:0] port_left;
  logic [LANES*DISPARITY_BITS-1:0] port_right;
  logic [LANES-1:0] port_boundary;

  line_state_t state;
  logic draining;
  logic [BEAT_BITS:0] line_beats;
  logic [15:0] spacing_left;
  logic spacing_met;
  logic [15:0] line_time_less;

  logic lt_pending;
  logic soft_pending;
  logic [15:0] pending_line_time;
  logic [11:0] pending_tolerance;
  logic [3:0] pending_island;

  logic blocked;
  logic in_line;
  logic sol_beat;
  logic more_beat;
  logic line_full;
  logic sof_missing;
  logic sol_judged;
  logic sol_early;
  logic sol_held;
  logic sol_taken;
  logic more_taken;

  logic early_set;
  logic missing_set;
  logic gap_set;
  logic overlong_set;
  logic stray_set;
  logic dropped_set;

  logic drain_done;
  logic idle_apply;
  logic apply;
  logic draining_next;
  logic lt_differs;
  logic lt_pending_next;
  logic soft_pending_next;

  logic pending_clk;
  logic active_clk;
  logic overflow_clk;
  logic overflow_load;

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sof <= in_sof;
    port_eof <= in_eof;
    port_sol <= in_sol;
    port_eol <= in_eol;
    port_left <= in_left;
    port_right <= in_right;
    port_boundary <= in_boundary;
  end

  // beat judgement
  assign blocked = dp_flush | bist_active | draining;
  assign in_line = state == LINE;
  assign sol_beat = port_valid & port_sol;
  assign more_beat = port_valid & ~port_sol;
  assign line_full = line_beats[BEAT_BITS];
  assign sof_missing = (state == WAIT_SOF) & ~port_sof;

  // a SOF in WAIT_SOF is not held to the spacing of the line before
  assign sol_judged = sol_beat & ~blocked & ~sof_missing;
  assign sol_early = sol_judged & ~spacing_met & (state != WAIT_SOF);
  assign sol_held = sol_judged & ~sol_early & port_sof & lt_pending;
  assign sol_taken = sol_judged & ~sol_early & ~(port_sof & lt_pending);
  assign more_taken = in_line & more_beat & ~line_full & ~blocked;

  assign beat_accept = sol_taken | more_taken;
  assign beat_sol = port_sol;
  assign beat_eol = port_eol;
  assign beat_sof = port_sol & port_sof;
  assign beat_eof = port_eol & port_eof;
  assign beat_index = port_sol ? '0 : line_beats[BEAT_BITS-1:0];
  assign beat_left = port_left;
  assign beat_right = port_right;
  assign beat_boundary = port_boundary;

  // protocol errors
  assign early_set = sol_early;
  assign missing_set = in_line & sol_beat & ~blocked;
  assign gap_set = in_line & ~port_valid & ~blocked;
  assign overlong_set = in_line & more_beat & line_full & ~blocked;
  assign stray_set = (state == IDLE) & more_beat & ~blocked;
  assign dropped_set = (port_valid & blocked) | (port_valid & ~blocked & (state == WAIT_SOF) & ~(port_sol & port_sof)) | sol_held;

  // line state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_SOF;
    end else if (dp_flush | bist_active | sol_held) begin
      state <= WAIT_SOF;
    end else if (sol_early) begin
      state <= DISCARD;
    end else if (sol_taken) begin
      state <= port_eol ? IDLE : LINE;
    end else if (gap_set | overlong_set) begin
      state <= DISCARD;
    end else if (more_taken & port_eol) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_beats <= '0;
    end else if (sol_taken) begin
      line_beats <= (BEAT_BITS+1)'(1);
    end else if (more_taken) begin
      line_beats <= line_beats + 1'b1;
    end
  end

  // spacing from the last accepted sol
  // the count is loaded at each accepted sol. LINE_TIME changes only on the way
  // to WAIT_SOF, where spacing is not judged, so the loaded value stays valid.
  assign line_time_less = (active_line_time == 16'd0) ? 16'd0 : active_line_time - 1'b1;

  always_ff @(posedge clk) begin
    if (rst | dp_flush) begin
      spacing_left <= '0;
      spacing_met <= 1'b1;
    end else if (sol_taken) begin
      spacing_left <= line_time_less;
      spacing_met <= line_time_less == 16'd0;
    end else if (spacing_left != 16'd0) begin
      spacing_left <= spacing_left - 1'b1;
      spacing_met <= spacing_left == 16'd1;
    end
  end

  // configuration
  assign drain_done = draining & back_idle & ~front_busy;

  // a commit that finds the core idle and waiting for a frame applies at once
  assign idle_apply = (state == WAIT_SOF) & ~draining & (lt_pending | soft_pending) & back_idle & ~front_busy;
  assign apply = drain_done | idle_apply | (sol_taken & port_sof & soft_pending);
  assign draining_next = (draining & ~drain_done) | sol_held;
  assign lt_differs = apply ? (cfg_line_time != pending_line_time) : (cfg_line_time != active_line_time);

  always_comb begin
    lt_pending_next = lt_pending;
    soft_pending_next = soft_pending;
    if (cfg_load) begin
      lt_pending_next = ~draining_next & lt_differs;
      soft_pending_next = ~draining_next & ~lt_differs;
    end else if (apply | sol_held) begin
      lt_pending_next = 1'b0;
      soft_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      lt_pending <= 1'b0;
      soft_pending <= 1'b0;
      cfg_pending <= 1'b0;
    end else begin
      draining <= draining_next;
      lt_pending <= lt_pending_next;
      soft_pending <= soft_pending_next;
      cfg_pending <= draining_next | lt_pending_next | soft_pending_next;
    end
  end

  dru_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rst | cfg_load),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst) begin
      pending_line_time <= RESET_LINE_TIME;
      pending_tolerance <= RESET_TOLERANCE;
      pending_island <= RESET_ISLAND;
    end else begin
      pending_line_time <= cfg_line_time;
      pending_tolerance <= cfg_tolerance;
      pending_island <= cfg_island;
    end
  end

  dru_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (rst | apply),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      active_line_time <= RESET_LINE_TIME;
      active_tolerance <= RESET_TOLERANCE;
      active_island <= RESET_ISLAND;
    end else begin
      active_line_time <= pending_line_time;
      active_tolerance <= pending_tolerance;
      active_island <= pending_island;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_clear ? 7'd0 : status_sticky) | {overflow_event, dropped_set, stray_set, overlong_set, gap_set, missing_set, early_set};
    end
  end

  assign overflow_load = rst | status_clear | (overflow_event & ~&overflow_count);

  dru_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (overflow_load),
    .test_enable (scan_en),
    .gclk        (overflow_clk)
  );

  always_ff @(posedge overflow_clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else if (status_clear) begin
      overflow_count <= {15'd0, overflow_event};
    end else begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

endmodule
