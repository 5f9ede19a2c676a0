// the RTL of release 1.5 (commit bac87fc), every module and package renamed; written by make lockstep-references
package dru_pkg_release15;

  // a beat taken by the input port registers at edge c is loaded into the
  // cls_* registers at edge c + CLASSIFY_DEPTH
  localparam int CLASSIFY_DEPTH = 4;

  // pixel format
  localparam int DISPARITY_BITS = 12;
  localparam int MAX_LINE_PIXELS = 4096;

  // right window
  localparam int WINDOW_REACH = 256;
  localparam int BANK_SIZE = 16;

  // configuration after reset
  localparam logic [15:0] RESET_LINE_TIME = 16'hFFFF;
  localparam logic [11:0] RESET_TOLERANCE = 12'h010;
  localparam logic [3:0] RESET_ISLAND = 4'd4;

endpackage
module dru_sync_release15 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
module dru_reset_sync_release15 (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_async
);

  logic clear_first_n;
  logic clear_second_n;
  logic plain_first_n;
  logic plain_second_n;

  // asynchronous assertion
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_first_n <= 1'b0;
      clear_second_n <= 1'b0;
    end else begin
      clear_first_n <= 1'b1;
      clear_second_n <= clear_first_n;
    end
  end

  // Two plain stages give every register of the domain the reset at the same
  // edge, on entry as well as on release.
  always_ff @(posedge clk) begin
    plain_first_n <= clear_second_n;
    plain_second_n <= plain_first_n;
  end

  // test mode bypass
  // Kit cells by instance, so that case analysis on test_mode cuts the arc
  // from the test reset in the functional modes.
  logic test_mode_n;
  logic rst_out_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_rst_n),
    .A2 (test_mode),
    .B1 (plain_second_n),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (rst_out_n),
    .Y (rst_out)
  );

  // Asserted at once with the input, for ports that must stop a transfer
  // before the plain stages pass the reset on. Not bypassed in test mode,
  // where the functional reset input is held inactive.
  INVx1_ASAP7_75t_R u_async_inv (
    .A (clear_second_n),
    .Y (rst_async)
  );

endmodule
module dru_clock_gate_release15 (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
module dru_clock_mux_release15 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no clock mux cell. The select is static in every mode, so an
  // and-or gate is glitch free here.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
module dru_cdc_handshake_release15 #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_abandon,
  output logic             src_busy,
  output logic             src_abandoned,
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_clear,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             waiting;
  logic [WIDTH-1:0] payload;
  logic             ack_sync;
  logic             src_idle;
  logic             src_start;
  logic             req_sync;
  logic             ack;
  logic             dst_take;

  // source side
  dru_sync_release15 u_sync_ack (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign src_idle = !req && !(waiting && ack_sync);
  assign src_busy = !src_idle;
  assign src_start = src_idle && src_send && !src_abandon;
  assign src_abandoned = (req && src_abandon) || (src_idle && src_send && src_abandon);

  // A source reset leaves the last acknowledge to drain before a new request.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req <= 1'b0;
      waiting <= 1'b1;
    end else if (req) begin
      if (src_abandon || ack_sync) begin
        req <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (src_start) begin
      req <= 1'b1;
      waiting <= 1'b0;
    end else if (waiting && !ack_sync) begin
      waiting <= 1'b0;
    end
  end

  // The payload has no reset, so a source reset can never change it under a
  // request that the destination is about to take.
  always_ff @(posedge src_clk) begin
    if (src_start && !src_rst)
      payload <= src_data;
  end

  // destination side
  dru_sync_release15 u_sync_req (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign dst_take = req_sync && !ack;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      ack <= 1'b0;
      dst_load <= 1'b0;
    end else begin
      ack <= req_sync;
      dst_load <= dst_take;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_clear)
      dst_data <= '0;
    else if (dst_take && !dst_rst)
      dst_data <= payload;
  end

endmodule
module dru_sram_256x128_release15 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
module dru_sram_256x64_release15 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
module dru_ingress_release15
  import dru_pkg_release15::*;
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

  dru_clock_gate_release15 u_pending_gate (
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

  dru_clock_gate_release15 u_active_gate (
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

  dru_clock_gate_release15 u_overflow_gate (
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
module dru_window_release15
  import dru_pkg_release15::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [LANES*DISPARITY_BITS-1:0] write_right,
  output logic [(WINDOW_REACH+LANES)*DISPARITY_BITS-1:0] window,
  output logic [$clog2((WINDOW_REACH+LANES)/LANES)-1:0] write_pointer
);

  localparam int W = DISPARITY_BITS;
  localparam int ENTRIES = WINDOW_REACH + LANES;
  localparam int PAIRS = ENTRIES / LANES;
  localparam int POINTER_BITS = $clog2(PAIRS);

  // write pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= (write_pointer == POINTER_BITS'(PAIRS - 1)) ? '0 : write_pointer + 1'b1;
    end
  end

  // entry LANES * pair + lane takes that lane of the beat written at the pair
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic pair_clk;
    logic [LANES*W-1:0] entries;

    dru_clock_gate_release15 u_clock_gate (
      .clk         (clk),
      .enable      (write_enable & (write_pointer == POINTER_BITS'(pair))),
      .test_enable (scan_en),
      .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      entries <= write_right;
    end

    assign window[pair*LANES*W +: LANES*W] = entries;
  end

endmodule
module dru_check_release15
  import dru_pkg_release15::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic dp_flush,

  input  logic beat_accept,
  input  logic beat_sol,
  input  logic beat_eol,
  input  logic beat_sof,
  input  logic beat_eof,
  input  logic [$clog2(MAX_LINE_PIXELS/LANES)-1:0] beat_index,
  input  logic [LANES*DISPARITY_BITS-1:0] beat_left,
  input  logic [LANES-1:0] beat_boundary,
  input  logic [11:0] active_tolerance,
  input  logic [(WINDOW_REACH+LANES)*DISPARITY_BITS-1:0] window,
  input  logic [$clog2((WINDOW_REACH+LANES)/LANES)-1:0] write_pointer,

  output logic busy,

  output logic select_valid,
  output logic select_sol,
  output logic [LANES*DISPARITY_BITS-1:0] select_left,

  output logic pick_valid,
  output logic pick_sol,
  output logic pick_eol,
  output logic pick_sof,
  output logic pick_eof,
  output logic [LANES*DISPARITY_BITS-1:0] pick_left,
  output logic [LANES-1:0] pick_boundary,
  output logic [LANES-1:0] pick_fail
);

  localparam int W = DISPARITY_BITS;
  localparam int BEAT_BITS = $clog2(MAX_LINE_PIXELS / LANES);
  localparam int LANE_SHIFT = $clog2(LANES);
  localparam int ENTRIES = WINDOW_REACH + LANES;
  localparam int BANKS = (ENTRIES + BANK_SIZE - 1) / BANK_SIZE;
  localparam int REACH_BITS = $clog2(ENTRIES);
  localparam int ENTRY_BITS = $clog2(BANK_SIZE);
  localparam int POINTER_BITS = $clog2(ENTRIES / LANES);
  localparam int BANK_BITS = REACH_BITS - ENTRY_BITS;

  logic index_valid;
  logic index_sol;
  logic index_eol;
  logic index_sof;
  logic index_eof;
  logic [BEAT_BITS-1:0] index_beat;
  logic [LANES*W-1:0] index_left;
  logic [LANES-1:0] index_boundary;

  logic select_eol;
  logic select_sof;
  logic select_eof;
  logic [LANES-1:0] select_boundary;

  // beat flags
  always_ff @(posedge clk) begin
    if (rst | dp_flush) begin
      index_valid <= 1'b0;
      index_sol <= 1'b0;
      index_eol <= 1'b0;
      index_sof <= 1'b0;
      index_eof <= 1'b0;
      select_valid <= 1'b0;
      select_sol <= 1'b0;
      select_eol <= 1'b0;
      select_sof <= 1'b0;
      select_eof <= 1'b0;
      pick_valid <= 1'b0;
      pick_sol <= 1'b0;
      pick_eol <= 1'b0;
      pick_sof <= 1'b0;
      pick_eof <= 1'b0;
    end else begin
      index_valid <= beat_accept;
      index_sol <= beat_accept & beat_sol;
      index_eol <= beat_accept & beat_eol;
      index_sof <= beat_accept & beat_sof;
      index_eof <= beat_accept & beat_eof;
      select_valid <= index_valid;
      select_sol <= index_sol;
      select_eol <= index_eol;
      select_sof <= index_sof;
      select_eof <= index_eof;
      pick_valid <= select_valid;
      pick_sol <= select_sol;
      pick_eol <= select_eol;
      pick_sof <= select_sof;
      pick_eof <= select_eof;
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    index_beat <= beat_index;
    index_left <= beat_left;
    index_boundary <= beat_boundary;
    select_left <= index_left;
    select_boundary <= index_boundary;
    pick_left <= select_left;
    pick_boundary <= select_boundary;
  end

  assign busy = index_valid | select_valid | pick_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [W:0] reach_sum;
    logic [REACH_BITS-1:0] reach;
    logic [REACH_BITS-LANE_SHIFT-1:0] index_column;
    logic [REACH_BITS:0] head;
    logic [REACH_BITS:0] direct;
    logic [REACH_BITS:0] wrapped;
    logic [REACH_BITS-1:0] entry_index;
    logic [BANK_BITS-1:0] index_bank;
    logic [BANKS*W-1:0] bank_entries;
    logic [BANKS-1:0] select_hot;
    logic select_reject;
    logic [W:0] low_sum;
    logic [W:0] high_sum;
    logic [W-1:0] select_low;
    logic [W:0] select_high;
    logic [W-1:0] bank_pick;
    logic [W-1:0] pick_right;
    logic [W-1:0] pick_low;
    logic [W:0] pick_high;
    logic pick_reject;

    // logical reach, (LANES-1-lane) + round(left), kept for the column test
    assign reach_sum = {1'b0, beat_left[lane*W +: W]} + (W+1)'(8 + 16 * (LANES - 1 - lane));
    assign reach = reach_sum[W:4];

    // Physical entry of the right pixel, (LANES * wp + lane - round(left)) mod
    // ENTRIES. The rounding bit is the subtraction's borrow in, and the wrap
    // is a second subtraction from the head plus ENTRIES that the borrow
    // chooses, so the stage keeps one carry chain.
    assign head = (REACH_BITS+1)'({write_pointer, LANE_SHIFT'(lane)});
    assign direct = head - (REACH_BITS+1)'(beat_left[lane*W+4 +: W-4]) - (REACH_BITS+1)'(beat_left[lane*W+3]);
    assign wrapped = head + (REACH_BITS+1)'(ENTRIES) - (REACH_BITS+1)'(beat_left[lane*W+4 +: W-4])
      - (REACH_BITS+1)'(beat_left[lane*W+3]);
    assign entry_index = direct[REACH_BITS] ? wrapped[REACH_BITS-1:0] : direct[REACH_BITS-1:0];

    always_ff @(posedge clk) begin
      index_column <= reach[REACH_BITS-1:LANE_SHIFT];
      index_bank <= entry_index[REACH_BITS-1:ENTRY_BITS];
    end

    // first stage: every bank picks an entry with its own copy of the low index bits
    // the copies are equal registers, which synthesis must keep so that each drives about 200 loads.
    // they load at the edge that writes this beat into the window, so the first stage
    // reads the window with the beat in it and the second reads registers only.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      localparam int FIRST = bank * BANK_SIZE;
      localparam int SIZE = (ENTRIES - FIRST < BANK_SIZE) ? ENTRIES - FIRST : BANK_SIZE;
      localparam int SELECT_BITS = (SIZE > 1) ? $clog2(SIZE) : 1;

      logic [SELECT_BITS-1:0] entry_select;
      logic [W-1:0] candidates [SIZE];
      logic [W-1:0] entry;

      for (genvar slot = 0; slot < SIZE; slot++) begin : g_slot
        assign candidates[slot] = window[(FIRST+slot)*W +: W];
      end

      always_ff @(posedge clk) begin
        entry_select <= entry_index[SELECT_BITS-1:0];
      end

      always_ff @(posedge clk) begin
        entry <= candidates[entry_select];
      end

      assign bank_entries[bank*W +: W] = entry;
    end

    // bank decode, column test and tolerance bounds
    // idx > x is tested as (reach >> log2(LANES)) > beat, which is the same for every lane
    assign low_sum = {1'b0, index_left[lane*W +: W]} - {1'b0, active_tolerance};
    assign high_sum = {1'b0, index_left[lane*W +: W]} + {1'b0, active_tolerance};

    always_ff @(posedge clk) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select_hot[bank] <= index_bank == BANK_BITS'(bank);
      end
      select_reject <= BEAT_BITS'(index_column) > index_beat;
      select_low <= low_sum[W] ? '0 : low_sum[W-1:0];
      select_high <= high_sum;
    end

    // second stage: one-hot bank pick
    always_comb begin
      bank_pick = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_pick = bank_pick | (bank_entries[bank*W +: W] & {W{select_hot[bank]}});
      end
    end

    always_ff @(posedge clk) begin
      pick_right <= bank_pick;
      pick_low <= select_low;
      pick_high <= select_high;
      pick_reject <= select_reject;
    end

    // tolerance test
    assign pick_fail[lane] = pick_reject | (pick_right < pick_low) | ({1'b0, pick_right} > pick_high);
  end

endmodule
module dru_classify_release15
  import dru_pkg_release15::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic dp_flush,

  input  logic select_valid,
  input  logic select_sol,
  input  logic [LANES*DISPARITY_BITS-1:0] select_left,

  input  logic pick_valid,
  input  logic pick_sol,
  input  logic pick_eol,
  input  logic pick_sof,
  input  logic pick_eof,
  input  logic [LANES*DISPARITY_BITS-1:0] pick_left,
  input  logic [LANES-1:0] pick_boundary,
  input  logic [LANES-1:0] pick_fail,
  input  logic [3:0] active_island,

  output logic cls_valid,
  output logic cls_sol,
  output logic cls_eol,
  output logic cls_sof,
  output logic cls_eof,
  output logic [LANES*DISPARITY_BITS-1:0] cls_left,
  output logic [LANES-1:0] cls_fail,
  output logic [LANES-1:0] cls_occl,
  output logic [LANES-1:0] cls_boundary,
  output logic [3:0] cls_island
);

  localparam int W = DISPARITY_BITS;
  localparam int STEP = 16;

  logic [LANES-2:0] inner_rise;
  logic [W:0] step_limit;
  logic pick_last;
  logic next_rise;
  logic [LANES-1:0] occlusion;

  // rises inside the beat, and the bound for the next beat's lane 0
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES - 1; lane++) begin
      inner_rise[lane] <= {1'b0, select_left[(lane+1)*W +: W]} > {1'b0, select_left[lane*W +: W]} + (W+1)'(STEP);
    end
    step_limit <= {1'b0, select_left[(LANES-1)*W +: W]} + (W+1)'(STEP);
  end

  // the beat one stage behind is the next beat of the line unless it starts another
  assign pick_last = pick_eol | ~select_valid | select_sol;
  assign next_rise = ~pick_last & ({1'b0, select_left[W-1:0]} > step_limit);
  assign occlusion = pick_fail & {next_rise, inner_rise};

  always_ff @(posedge clk) begin
    if (rst | dp_flush) begin
      cls_valid <= 1'b0;
      cls_sol <= 1'b0;
      cls_eol <= 1'b0;
      cls_sof <= 1'b0;
      cls_eof <= 1'b0;
      cls_fail <= '0;
      cls_occl <= '0;
    end else begin
      cls_valid <= pick_valid;
      cls_sol <= pick_sol;
      cls_eol <= pick_valid & pick_last;
      cls_sof <= pick_sof;
      cls_eof <= pick_eof;
      cls_fail <= pick_fail & {LANES{pick_valid}};
      cls_occl <= occlusion & {LANES{pick_valid}};
    end
  end

  always_ff @(posedge clk) begin
    cls_left <= pick_left;
    cls_boundary <= pick_boundary;
  end

  // island width held for the whole line
  always_ff @(posedge clk) begin
    if (rst) begin
      cls_island <= RESET_ISLAND;
    end else if (pick_sol) begin
      cls_island <= active_island;
    end
  end

endmodule
module dru_front_release15 #(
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
  input  logic [LANES*12-1:0] in_left,
  input  logic [LANES*12-1:0] in_right,
  input  logic [LANES-1:0] in_boundary,
  input  logic cfg_load,
  input  logic [15:0] cfg_line_time,
  input  logic [11:0] cfg_tolerance,
  input  logic [3:0] cfg_island,
  input  logic status_clear,
  input  logic dp_flush,
  input  logic bist_active,
  input  logic back_idle,
  input  logic overflow_event,
  output logic cls_valid,
  output logic cls_sol,
  output logic cls_eol,
  output logic cls_sof,
  output logic cls_eof,
  output logic [LANES*12-1:0] cls_left,
  output logic [LANES-1:0] cls_fail,
  output logic [LANES-1:0] cls_occl,
  output logic [LANES-1:0] cls_boundary,
  output logic [3:0] cls_island,
  output logic [15:0] active_line_time,
  output logic [6:0] status_sticky,
  output logic [15:0] overflow_count,
  output logic cfg_pending
);

  localparam int BEAT_BITS = $clog2(dru_pkg_release15::MAX_LINE_PIXELS / LANES);
  localparam int ENTRIES = dru_pkg_release15::WINDOW_REACH + LANES;
  localparam int POINTER_BITS = $clog2(ENTRIES / LANES);

  logic beat_accept;
  logic beat_sol;
  logic beat_eol;
  logic beat_sof;
  logic beat_eof;
  logic [BEAT_BITS-1:0] beat_index;
  logic [LANES*12-1:0] beat_left;
  logic [LANES*12-1:0] beat_right;
  logic [LANES-1:0] beat_boundary;
  logic [11:0] active_tolerance;
  logic [3:0] active_island;
  logic front_busy;
  logic check_busy;

  logic [ENTRIES*12-1:0] window;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [LANES*12-1:0] write_right;

  logic select_valid;
  logic select_sol;
  logic [LANES*12-1:0] select_left;
  logic pick_valid;
  logic pick_sol;
  logic pick_eol;
  logic pick_sof;
  logic pick_eof;
  logic [LANES*12-1:0] pick_left;
  logic [LANES-1:0] pick_boundary;
  logic [LANES-1:0] pick_fail;

  assign front_busy = check_busy | cls_valid;

  dru_ingress_release15 #(
    .LANES (LANES)
  ) u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_eof           (in_eof),
    .in_sol           (in_sol),
    .in_eol           (in_eol),
    .in_left          (in_left),
    .in_right         (in_right),
    .in_boundary      (in_boundary),
    .cfg_load         (cfg_load),
    .cfg_line_time    (cfg_line_time),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_island       (cfg_island),
    .status_clear     (status_clear),
    .dp_flush         (dp_flush),
    .bist_active      (bist_active),
    .back_idle        (back_idle),
    .front_busy       (front_busy),
    .overflow_event   (overflow_event),
    .beat_accept      (beat_accept),
    .beat_sol         (beat_sol),
    .beat_eol         (beat_eol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_index       (beat_index),
    .beat_left        (beat_left),
    .beat_right       (beat_right),
    .beat_boundary    (beat_boundary),
    .active_tolerance (active_tolerance),
    .active_island    (active_island),
    .active_line_time (active_line_time),
    .status_sticky    (status_sticky),
    .overflow_count   (overflow_count),
    .cfg_pending      (cfg_pending)
  );

  // The idle cycles' data would toggle every data pin of the window's 3,096
  // flops, so the window sees the right disparities only with a beat taken.
  assign write_right = beat_right & {LANES*12{beat_accept}};

  dru_window_release15 #(
    .LANES (LANES)
  ) u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_enable  (beat_accept),
    .write_right   (write_right),
    .window        (window),
    .write_pointer (write_pointer)
  );

  dru_check_release15 #(
    .LANES (LANES)
  ) u_check (
    .clk              (clk),
    .rst              (rst),
    .dp_flush         (dp_flush),
    .beat_accept      (beat_accept),
    .beat_sol         (beat_sol),
    .beat_eol         (beat_eol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_index       (beat_index),
    .beat_left        (beat_left),
    .beat_boundary    (beat_boundary),
    .active_tolerance (active_tolerance),
    .window           (window),
    .write_pointer    (write_pointer),
    .busy             (check_busy),
    .select_valid     (select_valid),
    .select_sol       (select_sol),
    .select_left      (select_left),
    .pick_valid       (pick_valid),
    .pick_sol         (pick_sol),
    .pick_eol         (pick_eol),
    .pick_sof         (pick_sof),
    .pick_eof         (pick_eof),
    .pick_left        (pick_left),
    .pick_boundary    (pick_boundary),
    .pick_fail        (pick_fail)
  );

  dru_classify_release15 #(
    .LANES (LANES)
  ) u_classify (
    .clk           (clk),
    .rst           (rst),
    .dp_flush      (dp_flush),
    .select_valid  (select_valid),
    .select_sol    (select_sol),
    .select_left   (select_left),
    .pick_valid    (pick_valid),
    .pick_sol      (pick_sol),
    .pick_eol      (pick_eol),
    .pick_sof      (pick_sof),
    .pick_eof      (pick_eof),
    .pick_left     (pick_left),
    .pick_boundary (pick_boundary),
    .pick_fail     (pick_fail),
    .active_island (active_island),
    .cls_valid     (cls_valid),
    .cls_sol       (cls_sol),
    .cls_eol       (cls_eol),
    .cls_sof       (cls_sof),
    .cls_eof       (cls_eof),
    .cls_left      (cls_left),
    .cls_fail      (cls_fail),
    .cls_occl      (cls_occl),
    .cls_boundary  (cls_boundary),
    .cls_island    (cls_island)
  );

endmodule
module dru_fwd_sweep_release15 #(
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

  dru_clock_gate_release15 u_beat_gate (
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

  dru_clock_gate_release15 u_line_gate (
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
module dru_macro_arbiter_release15 #(
  parameter int DATA_BITS = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic block,

  input  logic first_request,
  input  logic [7:0] first_address,

  input  logic second_request,
  input  logic [7:0] second_address,
  input  logic [DATA_BITS-1:0] second_data,
  output logic second_grant,

  input  logic third_request,
  input  logic third_write,
  input  logic [7:0] third_address,
  input  logic [DATA_BITS-1:0] third_data,
  output logic third_grant,

  output logic macro_enable,
  output logic macro_we,
  output logic [7:0] macro_address,
  output logic [DATA_BITS-1:0] macro_data
);

  logic macro_ce;
  logic request;
  logic ce_next;
  logic we_next;
  logic write_next;
  logic write_request;
  logic [7:0] address_next;
  logic address_clk;
  logic data_clk;

  // fixed priority, output read first
  assign second_grant = second_request & ~first_request;
  assign third_grant = third_request & ~first_request & ~second_request;

  assign request = first_request | second_request | third_request;
  assign ce_next = request & ~block;
  assign we_next = first_request ? 1'b0 : second_request ? 1'b1 : third_write;
  assign address_next = first_request ? first_address : second_request ? second_address : third_address;

  assign write_next = ce_next & we_next;
  assign write_request = request & we_next;

  // macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= ce_next;
      macro_we <= write_next;
    end
  end

  // a request registered in the cycle before bist_active rose must not reach
  // the macro while the test owns it
  assign macro_enable = macro_ce & ~block;

  // The address loads only on a request and the data only on a write
  // request, so these pins keep the last ones while the macro is idle or
  // read. The enables leave out the BIST block, which the bist mode holds
  // constant, so that these registers stay clocked in every mode.
  dru_clock_gate_release15 u_address_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  dru_clock_gate_release15 u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge address_clk) begin
    macro_address <= address_next;
  end

  always_ff @(posedge data_clk) begin
    macro_data <= second_request ? second_data : third_data;
  end

endmodule
module dru_line_buffer_release15 #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,
  input  logic bist_active,

  input  logic cls_valid,
  input  logic cls_sol,
  input  logic cls_eol,
  input  logic [LANES*12-1:0] cls_left,
  input  logic [LANES-1:0] cls_fail,
  input  logic [LANES-1:0] cls_occl,
  input  logic [LANES-1:0] cls_boundary,
  input  logic line_buffer,

  input  logic output_read,
  input  logic output_buffer,
  input  logic [8:0] output_word,

  input  logic sweep_read,
  input  logic sweep_buffer,
  input  logic [8:0] sweep_word,
  output logic sweep_grant,

  output logic [4*128-1:0] read_data,
  output logic write_idle,

  output logic [3:0] lb_ce,
  output logic [3:0] lb_we,
  output logic [4*8-1:0] lb_addr,
  output logic [4*128-1:0] lb_wdata,
  input  logic [4*128-1:0] lb_rdata
);

  localparam int BEATS_PER_WORD = 8 / LANES;
  localparam int SLOT_BITS = (BEATS_PER_WORD > 1) ? $clog2(BEATS_PER_WORD) : 1;

  logic clear;
  logic [10:0] beat;
  logic [10:0] position;
  logic [SLOT_BITS-1:0] slot;
  logic word_end;
  logic partial;
  logic [SLOT_BITS-1:0] tail_wait;
  logic [119:0] word;

  logic write_pending;
  logic write_load;
  logic write_clk;
  logic [8:0] write_word;
  logic write_buffer;
  logic [1:0] write_macro;

  logic hold_valid;
  logic hold_clk;
  logic [1:0] hold_macro;
  logic [7:0] hold_address;
  logic [127:0] hold_data;

  logic [3:0] high_request;
  logic [3:0] mid_request;
  logic [3:0] low_request;
  logic [3:0] mid_grant;
  logic [3:0] low_grant;
  logic [7:0] mid_address [4];
  logic [127:0] mid_data [4];
  logic [127:0] new_data;

  assign clear = rst | dp_flush;

  // word packing
  assign position = cls_sol ? 11'd0 : beat;
  assign slot = position[SLOT_BITS-1:0];
  assign word_end = cls_eol | (slot == SLOT_BITS'(BEATS_PER_WORD - 1));

  always_ff @(posedge clk) begin
    if (clear) begin
      beat <= '0;
    end else if (cls_valid) begin
      beat <= position + 11'd1;
    end
  end

  // one gated register per slot
  for (genvar place = 0; place < BEATS_PER_WORD; place++) begin : g_slot
    logic slot_clk;
    logic [15*LANES-1:0] fields;

    dru_clock_gate_release15 u_clock_gate (
      .clk         (clk),
      .enable      (cls_valid & (slot == SLOT_BITS'(place))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fields[15*lane +: 15] <= {cls_boundary[lane], cls_fail[lane] & ~cls_occl[lane], cls_fail[lane] & cls_occl[lane], cls_left[12*lane +: 12]};
      end
    end

    assign word[15*LANES*place +: 15*LANES] = fields;
  end

  // a line's partial last word is written when a full word would have been,
  // so that it keeps the output read's lead over the forward write
  assign partial = cls_eol & (slot != SLOT_BITS'(BEATS_PER_WORD - 1));

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pending <= 1'b0;
      tail_wait <= '0;
    end else begin
      write_pending <= (cls_valid & word_end & ~partial) | (tail_wait == SLOT_BITS'(1));
      if (cls_valid & partial) begin
        tail_wait <= SLOT_BITS'(BEATS_PER_WORD - 1) - slot;
      end else if (tail_wait != '0) begin
        tail_wait <= tail_wait - 1'b1;
      end
    end
  end

  assign write_load = cls_valid & word_end;

  dru_clock_gate_release15 u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= 9'(position / BEATS_PER_WORD);
  end

  // forward write, held one cycle when it meets an output read
  assign write_buffer = line_buffer;
  assign write_macro = {write_buffer, write_word[0]};
  assign new_data = {8'd0, word};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      high_request[m] = output_read & (output_buffer == m[1]) & (output_word[0] == m[0]);
      low_request[m] = sweep_read & (sweep_buffer == m[1]) & (sweep_word[0] == m[0]);
      if (hold_valid & (hold_macro == m[1:0])) begin
        mid_request[m] = 1'b1;
        mid_address[m] = hold_address;
        mid_data[m] = hold_data;
      end else begin
        mid_request[m] = write_pending & (write_macro == m[1:0]);
        mid_address[m] = write_word[8:1];
        mid_data[m] = new_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_pending & ~mid_grant[write_macro];
    end
  end

  dru_clock_gate_release15 u_hold_gate (
    .clk         (clk),
    .enable      (write_pending),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_macro <= write_macro;
    hold_address <= write_word[8:1];
    hold_data <= new_data;
  end

  assign sweep_grant = |low_grant;
  assign write_idle = ~write_pending & ~hold_valid & (tail_wait == '0);

  // macro arbiters and read registers
  for (genvar m = 0; m < 4; m++) begin : g_macro
    dru_macro_arbiter_release15 #(
      .DATA_BITS (128)
    ) u_arbiter (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .block          (bist_active),
      .first_request  (high_request[m]),
      .first_address  (output_word[8:1]),
      .second_request (mid_request[m]),
      .second_address (mid_address[m]),
      .second_data    (mid_data[m]),
      .second_grant   (mid_grant[m]),
      .third_request  (low_request[m]),
      .third_write    (1'b0),
      .third_address  (sweep_word[8:1]),
      .third_data     ('0),
      .third_grant    (low_grant[m]),
      .macro_enable   (lb_ce[m]),
      .macro_we       (lb_we[m]),
      .macro_address  (lb_addr[8*m +: 8]),
      .macro_data     (lb_wdata[128*m +: 128])
    );

    always_ff @(posedge clk) begin
      read_data[128*m +: 128] <= lb_rdata[128*m +: 128];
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
      assert (!(hold_valid & ~mid_grant[hold_macro]))
        else $error("line buffer: held write lost its second cycle");
      assert (!(hold_valid & write_pending & (hold_macro == write_macro)))
        else $error("line buffer: held and new write on one macro");
    end
  end
`endif

endmodule
module dru_run_tables_release15 #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,
  input  logic bist_active,

  input  logic [LANES:0] record_valid,
  input  logic [(LANES+1)*9-1:0] record_index,
  input  logic [(LANES+1)*52-1:0] record_data,
  input  logic [1:0] line_table,
  output logic queue_empty,

  input  logic [1:0] output_read,
  input  logic [1:0] output_table,
  input  logic [2*8-1:0] output_address,

  input  logic [1:0] sweep_request,
  input  logic [1:0] sweep_write,
  input  logic [1:0] sweep_table,
  input  logic [2*8-1:0] sweep_address,
  input  logic [2*64-1:0] sweep_data,
  output logic [1:0] sweep_grant,

  output logic [6*64-1:0] read_data,

  output logic [5:0] rt_ce,
  output logic [5:0] rt_we,
  output logic [6*8-1:0] rt_addr,
  output logic [6*64-1:0] rt_wdata,
  input  logic [6*64-1:0] rt_rdata
);

  localparam int QUEUE_DEPTH = 2;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic clear;

  logic [QUEUE_DEPTH-1:0] queue_valid [2];
  logic [POINTER_BITS-1:0] queue_head [2];
  logic [POINTER_BITS-1:0] queue_tail [2];
  logic [1:0] queue_table [2][QUEUE_DEPTH];
  logic [7:0] queue_address [2][QUEUE_DEPTH];
  logic [51:0] queue_data [2][QUEUE_DEPTH];

  logic head_valid [2];
  logic [1:0] head_table [2];
  logic [7:0] head_address [2];
  logic [51:0] head_data [2];

  logic [QUEUE_DEPTH-1:0] write [2];
  logic [7:0] write_address [2][QUEUE_DEPTH];
  logic [51:0] write_data [2][QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] next_valid [2];
  logic [1:0] queue_overrun;

  logic [5:0] high_request;
  logic [5:0] mid_request;
  logic [5:0] low_request;
  logic [5:0] mid_grant;
  logic [5:0] low_grant;
  logic [1:0] pop;

  int count;
  int rank;

  assign clear = rst | dp_flush;

  // record write queue, a ring per macro parity
  // New records are written at the tail, which follows from the head and
  // the valid bits alone, so that pop reaches only the valid bits and the
  // head pointer and never the entries.
  always_comb begin
    queue_overrun = '0;
    for (int parity = 0; parity < 2; parity++) begin
      count = 0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        count = count + int'(queue_valid[parity][entry]);
      end
      queue_tail[parity] = queue_head[parity] + POINTER_BITS'(count);

      // append in run order
      write[parity] = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        write_address[parity][entry] = record_index[1 +: 8];
        write_data[parity][entry] = record_data[0 +: 52];
      end
      rank = 0;
      for (int slot = 0; slot <= LANES; slot++) begin
        if (record_valid[slot] && record_index[9*slot] == parity[0]) begin
          if (rank < QUEUE_DEPTH) begin
            for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
              if (queue_tail[parity] + POINTER_BITS'(rank) == POINTER_BITS'(entry)) begin
                write[parity][entry] = 1'b1;
                write_address[parity][entry] = record_index[9*slot+1 +: 8];
                write_data[parity][entry] = record_data[52*slot +: 52];
              end
            end
          end
          rank = rank + 1;
        end
      end
      if (count - int'(pop[parity]) + rank > QUEUE_DEPTH) begin
        queue_overrun[parity] = 1'b1;
      end

      // drop the written head
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        next_valid[parity][entry] = write[parity][entry] |
          (queue_valid[parity][entry] & ~(pop[parity] & queue_head[parity] == POINTER_BITS'(entry)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int parity = 0; parity < 2; parity++) begin
        queue_valid[parity] <= '0;
        queue_head[parity] <= '0;
      end
    end else begin
      queue_valid <= next_valid;
      for (int parity = 0; parity < 2; parity++) begin
        queue_head[parity] <= queue_head[parity] + POINTER_BITS'(pop[parity]);
      end
    end
  end

  // an entry is clocked only when a record is written into it
  for (genvar parity = 0; parity < 2; parity++) begin : g_queue
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
      logic entry_clk;
      logic [1:0] entry_table;
      logic [7:0] entry_address;
      logic [51:0] entry_record;

      dru_clock_gate_release15 u_clock_gate (
        .clk         (clk),
        .enable      (write[parity][entry]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_table <= line_table;
        entry_address <= write_address[parity][entry];
        entry_record <= write_data[parity][entry];
      end

      assign queue_table[parity][entry] = entry_table;
      assign queue_address[parity][entry] = entry_address;
      assign queue_data[parity][entry] = entry_record;
    end

    assign head_valid[parity] = queue_valid[parity][queue_head[parity]];
    assign head_table[parity] = queue_table[parity][queue_head[parity]];
    assign head_address[parity] = queue_address[parity][queue_head[parity]];
    assign head_data[parity] = queue_data[parity][queue_head[parity]];
  end

  assign queue_empty = ~|queue_valid[0] & ~|queue_valid[1] & ~|record_valid;

  // arbitration per macro: output read, queued write, backward sweep
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      high_request[m] = output_read[m%2] & (output_table == 2'(m/2));
      mid_request[m] = head_valid[m%2] & (head_table[m%2] == 2'(m/2));
      low_request[m] = sweep_request[m%2] & (sweep_table == 2'(m/2));
    end
    for (int parity = 0; parity < 2; parity++) begin
      pop[parity] = mid_grant[parity] | mid_grant[2+parity] | mid_grant[4+parity];
      sweep_grant[parity] = low_grant[parity] | low_grant[2+parity] | low_grant[4+parity];
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_macro
    dru_macro_arbiter_release15 #(
      .DATA_BITS (64)
    ) u_arbiter (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .block          (bist_active),
      .first_request  (high_request[m]),
      .first_address  (output_address[8*(m%2) +: 8]),
      .second_request (mid_request[m]),
      .second_address (head_address[m%2]),
      .second_data    ({12'd0, head_data[m%2]}),
      .second_grant   (mid_grant[m]),
      .third_request  (low_request[m]),
      .third_write    (sweep_write[m%2]),
      .third_address  (sweep_address[8*(m%2) +: 8]),
      .third_data     (sweep_data[64*(m%2) +: 64]),
      .third_grant    (low_grant[m]),
      .macro_enable   (rt_ce[m]),
      .macro_we       (rt_we[m]),
      .macro_address  (rt_addr[8*m +: 8]),
      .macro_data     (rt_wdata[64*m +: 64])
    );

    always_ff @(posedge clk) begin
      read_data[64*m +: 64] <= rt_rdata[64*m +: 64];
    end
  end

`ifndef SYNTHESIS
  // the output's last read of a table comes before the next forward write
  // to it, so the two never meet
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
      for (int m = 0; m < 6; m++) begin
        assert (!(high_request[m] & mid_request[m]))
          else $error("run tables: output read and forward write meet on macro %0d", m);
      end
      assert (queue_overrun == 2'b00)
        else $error("run tables: record queue overrun");
      for (int parity = 0; parity < 2; parity++) begin
        for (int step = 1; step < QUEUE_DEPTH; step++) begin
          assert (!queue_valid[parity][queue_head[parity] + POINTER_BITS'(step)] ||
                  queue_valid[parity][queue_head[parity] + POINTER_BITS'(step - 1)])
            else $error("run tables: record queue %0d not contiguous from its head", parity);
        end
      end
    end
  end
`endif

endmodule
module dru_bwd_sweep_release15 #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,

  input  logic job_valid,
  input  logic [1:0] job_table,
  input  logic job_buffer,
  input  logic [9:0] job_runs,
  input  logic [11:0] job_beats,
  output logic job_done,
  output logic busy,

  output logic [1:0] table_request,
  output logic [1:0] table_write,
  output logic [1:0] table_select,
  output logic [2*8-1:0] table_address,
  output logic [2*64-1:0] table_data,
  input  logic [1:0] table_grant,
  input  logic [6*64-1:0] table_read_data,

  output logic line_request,
  output logic line_buffer,
  output logic [8:0] line_word,
  input  logic line_grant,
  input  logic [4*128-1:0] line_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic clear;
  logic [11:0] last_pixel;
  logic [9:0] remaining;
  logic [8:0] read_index;
  logic read_parity;
  logic read_issue;
  logic read_wanted;

  // record read tags
  logic [2:0] fetch_valid;
  logic [8:0] fetch_index [3];

  // records waiting for their right neighbour
  logic [51:0] record_entry [QUEUE_DEPTH];
  logic [8:0] record_entry_index [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] record_head;
  logic [POINTER_BITS-1:0] record_tail;
  logic [POINTER_BITS:0] record_count;
  logic record_push;
  logic record_pop;

  // line buffer read tags
  logic [2:0] neighbour_valid;
  logic [51:0] neighbour_record [3];
  logic [8:0] neighbour_index [3];
  logic [2:0] neighbour_pixel [3];
  logic [2:0] neighbour_parity;
  logic [2:0] neighbour_needed;

  // rewritten records
  logic [51:0] write_entry [QUEUE_DEPTH];
  logic [8:0] write_entry_index [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_head;
  logic [POINTER_BITS-1:0] write_tail;
  logic [POINTER_BITS:0] write_count;
  logic write_push;
  logic write_pop;
  logic write_parity;

  logic [51:0] head_record;
  logic [11:0] fetched_end;
  logic [11:0] fetched_neighbour;
  logic [11:0] record_entry_neighbour [QUEUE_DEPTH];
  logic record_entry_needed [QUEUE_DEPTH];
  logic [11:0] neighbour;
  logic head_needed;
  logic head_go;
  logic [2:0] fetch_in_flight;
  logic [2:0] neighbour_in_flight;
  logic [127:0] neighbour_word;
  logic [14:0] neighbour_field;
  logic right_valid;
  logic [51:0] rewritten;
  logic [63:0] fetched;

  assign clear = rst | dp_flush;

  // job control
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
      job_done <= 1'b0;
      remaining <= '0;
    end else begin
      job_done <= 1'b0;
      if (!busy) begin
        if (job_valid & ~job_done) begin
          busy <= 1'b1;
          remaining <= job_runs;
        end
      end else begin
        if (read_issue) begin
          remaining <= remaining - 10'd1;
        end
        if ((remaining == 10'd0) & (fetch_valid == 3'd0) & (record_count == '0) & (neighbour_valid == 3'd0) & (write_count == '0)) begin
          busy <= 1'b0;
          job_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      table_select <= job_table;
      line_buffer <= job_buffer;
      last_pixel <= 12'(job_beats * LANES - 1);
    end
  end

  // record reads, last run first
  assign read_index = 9'(remaining - 10'd1);
  assign read_parity = read_index[0];
  assign fetch_in_flight = 3'(fetch_valid[0]) + 3'(fetch_valid[1]) + 3'(fetch_valid[2]);
  assign write_parity = write_entry_index[write_head][0];
  assign read_wanted = busy & (remaining != 10'd0) & ((POINTER_BITS+1)'(record_count) + (POINTER_BITS+1)'(fetch_in_flight) < (POINTER_BITS+1)'(QUEUE_DEPTH)) & ~((write_count != '0) & (write_parity == read_parity));
  assign read_issue = read_wanted & table_grant[read_parity];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      table_request[parity] = 1'b0;
      table_write[parity] = 1'b0;
      table_address[8*parity +: 8] = read_index[8:1];
      table_data[64*parity +: 64] = {12'd0, write_entry[write_head]};
      if ((write_count != '0) && (write_parity == parity[0])) begin
        table_request[parity] = 1'b1;
        table_write[parity] = 1'b1;
        table_address[8*parity +: 8] = write_entry_index[write_head][8:1];
      end else if (read_wanted && (read_parity == parity[0])) begin
        table_request[parity] = 1'b1;
      end
    end
  end

  assign write_pop = (write_count != '0) & table_grant[write_parity];

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_index[0] <= read_index;
    fetch_index[1] <= fetch_index[0];
    fetch_index[2] <= fetch_index[1];
  end

  // record queue
  always_comb begin
    case (table_select)
      2'd0: fetched = table_read_data[64*0 + 64*fetch_index[2][0] +: 64];
      2'd1: fetched = table_read_data[64*2 + 64*fetch_index[2][0] +: 64];
      default: fetched = table_read_data[64*4 + 64*fetch_index[2][0] +: 64];
    endcase
  end
  assign record_push = fetch_valid[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + 1'b1;
      end
      if (record_pop) begin
        record_head <= record_head + 1'b1;
      end
      record_count <= record_count + (POINTER_BITS+1)'(record_push) - (POINTER_BITS+1)'(record_pop);
    end
  end

  // right neighbour address, worked out on the way in
  assign fetched_end = fetched[23:12];
  assign fetched_neighbour = fetched_end + 12'd1;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_record
    logic entry_clk;
    logic [51:0] entry_record;
    logic [8:0] entry_index;
    logic [11:0] entry_neighbour;
    logic entry_needed;

    dru_clock_gate_release15 u_clock_gate (
      .clk         (clk),
      .enable      (record_push & (record_tail == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= fetched[51:0];
      entry_index <= fetch_index[2];
      entry_neighbour <= fetched_neighbour;
      entry_needed <= fetched_end < last_pixel;
    end

    assign record_entry[entry] = entry_record;
    assign record_entry_index[entry] = entry_index;
    assign record_entry_neighbour[entry] = entry_neighbour;
    assign record_entry_needed[entry] = entry_needed;
  end

  // right neighbour read
  assign head_record = record_entry[record_head];
  assign neighbour = record_entry_neighbour[record_head];
  assign head_needed = record_entry_needed[record_head];
  assign neighbour_in_flight = 3'(neighbour_valid[0]) + 3'(neighbour_valid[1]) + 3'(neighbour_valid[2]);
  assign line_word = neighbour[11:3];
  assign line_request = (record_count != '0) & head_needed & ((POINTER_BITS+1)'(write_count) + (POINTER_BITS+1)'(neighbour_in_flight) < (POINTER_BITS+1)'(QUEUE_DEPTH));
  assign head_go = (record_count != '0) & ((POINTER_BITS+1)'(write_count) + (POINTER_BITS+1)'(neighbour_in_flight) < (POINTER_BITS+1)'(QUEUE_DEPTH)) & (~head_needed | line_grant);
  assign record_pop = head_go;

  always_ff @(posedge clk) begin
    if (clear) begin
      neighbour_valid <= '0;
    end else begin
      neighbour_valid <= {neighbour_valid[1:0], head_go};
    end
  end

  always_ff @(posedge clk) begin
    neighbour_record[0] <= head_record;
    neighbour_index[0] <= record_entry_index[record_head];
    neighbour_pixel[0] <= neighbour[2:0];
    neighbour_parity[0] <= neighbour[3];
    neighbour_needed[0] <= head_needed;
    for (int stage = 1; stage < 3; stage++) begin
      neighbour_record[stage] <= neighbour_record[stage-1];
      neighbour_index[stage] <= neighbour_index[stage-1];
      neighbour_pixel[stage] <= neighbour_pixel[stage-1];
      neighbour_parity[stage] <= neighbour_parity[stage-1];
      neighbour_needed[stage] <= neighbour_needed[stage-1];
    end
  end

  // right candidate
  assign neighbour_word = line_read_data[128*({line_buffer, neighbour_parity[2]}) +: 128];
  assign neighbour_field = neighbour_word[15*neighbour_pixel[2] +: 15];
  assign right_valid = neighbour_needed[2] & ~neighbour_field[14];
  assign rewritten = {right_valid, neighbour_needed[2] ? neighbour_field[11:0] : 12'd0, neighbour_record[2][38:0]};
  assign write_push = neighbour_valid[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 1'b1;
      end
      if (write_pop) begin
        write_head <= write_head + 1'b1;
      end
      write_count <= write_count + (POINTER_BITS+1)'(write_push) - (POINTER_BITS+1)'(write_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_write
    logic entry_clk;
    logic [51:0] entry_record;
    logic [8:0] entry_index;

    dru_clock_gate_release15 u_clock_gate (
      .clk         (clk),
      .enable      (write_push & (write_tail == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= rewritten;
      entry_index <= neighbour_index[2];
    end

    assign write_entry[entry] = entry_record;
    assign write_entry_index[entry] = entry_index;
  end

endmodule
module dru_output_release15 #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,
  input  logic bist_active,
  input  logic next_bist_active,

  input  logic start,
  input  logic start_buffer,
  input  logic [11:0] start_beats,
  input  logic start_sof,
  input  logic start_eof,
  input  logic [9:0] start_runs,
  input  logic start_overflow,
  input  logic [11:0] start_column,

  input  logic fetch_valid,
  input  logic [1:0] fetch_table,
  input  logic [9:0] fetch_runs,
  output logic fetch_take,

  output logic line_read,
  output logic line_read_buffer,
  output logic [8:0] line_read_word,
  input  logic [4*128-1:0] line_read_data,

  output logic [1:0] table_read,
  output logic [1:0] table_read_select,
  output logic [2*8-1:0] table_read_address,
  input  logic [6*64-1:0] table_read_data,

  output logic out_valid,
  output logic out_sof,
  output logic out_eof,
  output logic out_sol,
  output logic out_eol,
  output logic [LANES*12-1:0] out_disp,
  output logic [LANES*2-1:0] out_class,
  output logic idle
);

  localparam int BEATS_PER_WORD = 8 / LANES;
  localparam int SLOT_BITS = (BEATS_PER_WORD > 1) ? $clog2(BEATS_PER_WORD) : 1;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int DELAY = 4;

  typedef struct packed {
    logic [11:0] run_start;
    logic [11:0] run_end;
    logic [1:0] fill_class;
    logic [11:0] fill;
  } fill_t;

  logic clear;
  logic start_clk;
  logic word_load;
  logic word_clk;
  logic line_load;
  logic line_clk;
  logic waiting_clk;
  logic fetch_clk;

  // read side
  logic read_active;
  logic [10:0] read_beat;
  logic [10:0] read_last;
  logic read_buffer;
  logic read_sof;
  logic read_eof;
  logic [SLOT_BITS-1:0] read_slot;
  logic [8:0] read_word;
  logic read_issue;

  logic [9:0] pending_runs;
  logic pending_overflow;
  logic [11:0] pending_column;

  // beat delay line
  logic stage_valid [DELAY];
  logic stage_sol [DELAY];
  logic stage_eol [DELAY];
  logic stage_sof [DELAY];
  logic stage_eof [DELAY];
  logic stage_load [DELAY];
  logic stage_buffer [DELAY];
  logic stage_parity [DELAY];
  logic [10:0] stage_beat [DELAY];

  logic [119:0] word;
  logic line_overflow;
  logic [11:0] line_column;
  logic next_overflow;
  logic [11:0] next_column;
  logic [LANES-1:0] beyond;

  // record prefetch
  logic fetch_active;
  logic waiting;
  logic [1:0] waiting_select;
  logic [9:0] waiting_count;
  logic [1:0] exhausted;
  logic [1:0] last_issue;
  logic finishing;
  logic advance;
  logic [1:0] fetch_select;
  logic [9:0] fetch_count;
  logic [9:0] next_index [2];
  logic [1:0] issue;
  logic [1:0] request;
  logic [1:0] request_select;
  logic [2*8-1:0] request_address;
  logic [2:0] tag_valid [2];
  logic [1:0] tag_table [3];
  logic [63:0] returned [2];
  fill_t returned_fill [2];

  fill_t bank_entry [2][DEPTH];
  logic [POINTER_BITS-1:0] bank_head [2];
  logic [POINTER_BITS-1:0] bank_tail [2];
  logic [POINTER_BITS:0] bank_count [2];
  logic [1:0] bank_pop;
  logic [2:0] in_flight [2];
  fill_t head_fill [2];
  fill_t head_behind [2];
  logic [1:0] head_refill;

  // pixel stage
  logic cursor_odd;
  logic [9:0] runs_left;
  logic window_valid [LANES];
  logic [LANES-1:0] window_short;
  logic [11:0] x [LANES];
  logic run_begun [LANES][2];
  logic run_ended [LANES][2];
  logic [1:0] pixel_class [LANES];
  logic [11:0] pixel_disp [LANES];
  logic [$clog2(LANES+1)-1:0] consumed;
  logic [1:0] window_class [LANES][LANES];
  logic [11:0] window_disp [LANES][LANES];
  logic window_end [LANES][LANES];
  logic [14:0] field;
  logic [$clog2(LANES+1)-1:0] pick;
  logic window_bank;

  assign clear = rst | dp_flush;

  function automatic fill_t fill_of(input logic [63:0] record);
    logic [11:0] left;
    logic [11:0] right;
    logic left_valid;
    logic right_valid;
    logic [12:0] sum;
    fill_t result;
    left = record[37:26];
    right = record[50:39];
    sum = {1'b0, left} + {1'b0, right};

    // a mismatch run with one candidate is left unfilled
    left_valid = record[38] & (record[51] | ~record[25]);
    right_valid = record[51] & (record[38] | ~record[25]);

    result.run_start = record[11:0];
    result.run_end = record[23:12];
    result.fill_class = record[25:24];
    if (left_valid & right_valid) begin
      if (record[25:24] == 2'd1) begin
        result.fill = (left < right) ? left : right;
      end else begin
        result.fill = sum[12:1];
      end
    end else if (left_valid) begin
      result.fill = left;
    end else if (right_valid) begin
      result.fill = right;
    end else begin
      result.fill_class = 2'd3;
      result.fill = '0;
    end
    return result;
  endfunction

  // read side, four cycles ahead of the pixels
  assign read_slot = read_beat[SLOT_BITS-1:0];
  assign read_word = 9'(read_beat / BEATS_PER_WORD);
  assign read_issue = read_active & (read_slot == '0);
  assign line_read = read_issue;
  assign line_read_buffer = read_buffer;
  assign line_read_word = read_word;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_active <= 1'b0;
    end else if (start) begin
      read_active <= 1'b1;
    end else if (read_active & (read_beat == read_last)) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_beat <= '0;
    end else if (read_active) begin
      read_beat <= read_beat + 11'd1;
    end
  end

  dru_clock_gate_release15 u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    read_last <= 11'(start_beats - 12'd1);
    read_buffer <= start_buffer;
    read_sof <= start_sof;
    read_eof <= start_eof;
    pending_runs <= start_runs;
    pending_overflow <= start_overflow;
    pending_column <= start_column;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int stage = 0; stage < DELAY; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= read_active;
      for (int stage = 1; stage < DELAY; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_sol[0] <= read_beat == 11'd0;
    stage_eol[0] <= read_beat == read_last;
    stage_sof[0] <= read_sof & (read_beat == 11'd0);
    stage_eof[0] <= read_eof & (read_beat == read_last);
    stage_load[0] <= read_issue;
    stage_buffer[0] <= read_buffer;
    stage_parity[0] <= read_word[0];
    stage_beat[0] <= read_beat;
    for (int stage = 1; stage < DELAY; stage++) begin
      stage_sol[stage] <= stage_sol[stage-1];
      stage_eol[stage] <= stage_eol[stage-1];
      stage_sof[stage] <= stage_sof[stage-1];
      stage_eof[stage] <= stage_eof[stage-1];
      stage_load[stage] <= stage_load[stage-1];
      stage_buffer[stage] <= stage_buffer[stage-1];
      stage_parity[stage] <= stage_parity[stage-1];
      stage_beat[stage] <= stage_beat[stage-1];
    end
  end

  // word and line data for the pixel stage
  assign word_load = stage_valid[DELAY-2] & stage_load[DELAY-2];
  assign line_load = stage_valid[DELAY-2] & stage_sol[DELAY-2];

  dru_clock_gate_release15 u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= line_read_data[128*({stage_buffer[DELAY-2], stage_parity[DELAY-2]}) +: 120];
  end

  dru_clock_gate_release15 u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_overflow <= pending_overflow;
    line_column <= pending_column;
  end

  // overflow column compare, a cycle ahead of the pixel stage
  assign next_overflow = line_load ? pending_overflow : line_overflow;
  assign next_column = line_load ? pending_column : line_column;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      beyond[lane] <= next_overflow & (12'(stage_beat[DELAY-2] * LANES + lane) >= next_column);
    end
  end

  // record prefetch, requests registered before the table arbiters
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      in_flight[bank] = 3'(request[bank]) + 3'(tag_valid[bank][0]) + 3'(tag_valid[bank][1]) + 3'(tag_valid[bank][2]);
      issue[bank] = fetch_active & (next_index[bank] < fetch_count) & ((POINTER_BITS+1)'(bank_count[bank]) + (POINTER_BITS+1)'(in_flight[bank]) < (POINTER_BITS+1)'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      request <= '0;
    end else begin
      request <= issue;
    end
  end

  always_ff @(posedge clk) begin
    request_select <= fetch_select;
    for (int bank = 0; bank < 2; bank++) begin
      request_address[8*bank +: 8] <= next_index[bank][8:1];
    end
  end

  assign table_read = request;
  assign table_read_select = request_select;
  assign table_read_address = request_address;

  // one job issuing and one waiting, so that lines follow without a gap
  assign fetch_take = fetch_valid & ~waiting;
  assign finishing = fetch_active & (exhausted[0] | (last_issue[0] & issue[0])) & (exhausted[1] | (last_issue[1] & issue[1]));
  assign advance = ~fetch_active | finishing;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      exhausted[bank] = next_index[bank] >= fetch_count;
      last_issue[bank] = next_index[bank] + 10'd2 >= fetch_count;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      waiting <= 1'b0;
      fetch_active <= 1'b0;
    end else begin
      if (advance) begin
        fetch_active <= waiting;
        waiting <= fetch_take;
      end else if (fetch_take) begin
        waiting <= 1'b1;
      end
    end
  end

  dru_clock_gate_release15 u_waiting_gate (
    .clk         (clk),
    .enable      (fetch_take),
    .test_enable (scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_select <= fetch_table;
    waiting_count <= fetch_runs;
  end

  dru_clock_gate_release15 u_fetch_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_select <= waiting_select;
    fetch_count <= waiting_count;
  end

  // even runs in bank 0, odd runs in bank 1
  for (genvar bank = 0; bank < 2; bank++) begin : g_index
    logic index_clk;
    logic [9:0] index;

    dru_clock_gate_release15 u_clock_gate (
      .clk         (clk),
      .enable      (advance | issue[bank]),
      .test_enable (scan_en),
      .gclk        (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (advance) begin
        index <= 10'(bank);
      end else begin
        index <= index + 10'd2;
      end
    end

    assign next_index[bank] = index;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int bank = 0; bank < 2; bank++) begin
        tag_valid[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        tag_valid[bank] <= {tag_valid[bank][1:0], request[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_table[0] <= request_select;
    tag_table[1] <= tag_table[0];
    tag_table[2] <= tag_table[1];
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      case (tag_table[2])
        2'd0: returned[bank] = table_read_data[64*bank +: 64];
        2'd1: returned[bank] = table_read_data[64*(2+bank) +: 64];
        default: returned[bank] = table_read_data[64*(4+bank) +: 64];
      endcase
      returned_fill[bank] = fill_of(returned[bank]);
    end
  end

  // record banks, even and odd runs
  always_ff @(posedge clk) begin
    if (clear) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_head[bank] <= '0;
        bank_tail[bank] <= '0;
        bank_count[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (tag_valid[bank][2]) begin
          bank_tail[bank] <= bank_tail[bank] + 1'b1;
        end
        bank_head[bank] <= bank_head[bank] + POINTER_BITS'(bank_pop[bank]);
        bank_count[bank] <= bank_count[bank] + (POINTER_BITS+1)'(tag_valid[bank][2]) - (POINTER_BITS+1)'(bank_pop[bank]);
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clk;
      fill_t entry_fill;

      dru_clock_gate_release15 u_clock_gate (
        .clk         (clk),
        .enable      (tag_valid[bank][2] & (bank_tail[bank] == POINTER_BITS'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_fill <= returned_fill[bank];
      end

      assign bank_entry[bank][entry] = entry_fill;
    end
  end

  // head records
  // An empty bank, or one that empties as it pops, takes the record written
  // in the same cycle, because that record lands at its new head.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      head_behind[bank] = bank_entry[bank][bank_head[bank] + POINTER_BITS'(1)];
      head_refill[bank] = (bank_count[bank] == '0) | ((bank_count[bank] == (POINTER_BITS+1)'(1)) & bank_pop[bank]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (head_refill[bank]) begin
        head_fill[bank] <= returned_fill[bank];
      end else if (bank_pop[bank]) begin
        head_fill[bank] <= head_behind[bank];
      end
    end
  end

  // run windows and pixel values
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      window_valid[m] = runs_left > 10'(m);
      window_short[m] = window_valid[m] & (bank_count[cursor_odd ^ m[0]] == '0);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      x[lane] = 12'(stage_beat[DELAY-1] * LANES + lane);
      for (int bank = 0; bank < 2; bank++) begin
        run_begun[lane][bank] = head_fill[bank].run_start <= x[lane];
        run_ended[lane][bank] = head_fill[bank].run_end == x[lane];
      end
    end

    // every lane's pixel for each window, so that the pick only selects
    field = '0;
    window_bank = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      field = word[15*((stage_beat[DELAY-1] % BEATS_PER_WORD) * LANES + lane) +: 15];
      for (int m = 0; m < LANES; m++) begin
        window_bank = cursor_odd ^ m[0];
        if (beyond[lane]) begin
          window_class[lane][m] = 2'd3;
          window_disp[lane][m] = '0;
        end else if (window_valid[m] & run_begun[lane][window_bank]) begin
          window_class[lane][m] = head_fill[window_bank].fill_class;
          window_disp[lane][m] = head_fill[window_bank].fill;
        end else begin
          window_class[lane][m] = 2'd0;
          window_disp[lane][m] = field[11:0];
        end
        window_end[lane][m] = window_valid[m] & run_ended[lane][window_bank];
      end
    end

    pick = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_class[lane] = window_class[lane][pick];
      pixel_disp[lane] = window_disp[lane][pick];
      if (window_end[lane][pick]) begin
        pick = pick + 1'b1;
      end
    end
    consumed = stage_valid[DELAY-1] ? pick : '0;

    bank_pop = '0;
    for (int m = 0; m < LANES; m++) begin
      if (m < consumed) begin
        bank_pop[cursor_odd ^ m[0]] = 1'b1;
      end
    end
  end

  // run cursor, kept as its parity and the runs left in the line
  always_ff @(posedge clk) begin
    if (clear) begin
      cursor_odd <= 1'b0;
      runs_left <= '0;
    end else if (line_load) begin
      cursor_odd <= 1'b0;
      runs_left <= pending_runs;
    end else begin
      cursor_odd <= cursor_odd ^ consumed[0];
      runs_left <= runs_left - 10'(consumed);
    end
  end

  // output registers
  // A beat is dropped if BIST is active in the cycle it is registered or in
  // the next one, when it would be shown. The second term is the BIST flag's
  // own next state, so the port needs no gate behind the register.
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eof <= 1'b0;
      out_sol <= 1'b0;
      out_eol <= 1'b0;
      out_disp <= '0;
      out_class <= '0;
    end else begin
      out_valid <= stage_valid[DELAY-1] & ~bist_active & ~next_bist_active;
      out_sof <= stage_valid[DELAY-1] & stage_sof[DELAY-1] & ~bist_active;
      out_eof <= stage_valid[DELAY-1] & stage_eof[DELAY-1] & ~bist_active;
      out_sol <= stage_valid[DELAY-1] & stage_sol[DELAY-1] & ~bist_active;
      out_eol <= stage_valid[DELAY-1] & stage_eol[DELAY-1] & ~bist_active;
      for (int lane = 0; lane < LANES; lane++) begin
        out_disp[12*lane +: 12] <= pixel_disp[lane];
        out_class[2*lane +: 2] <= pixel_class[lane];
      end
    end
  end

  assign idle = ~read_active & ~stage_valid[0] & ~stage_valid[1] & ~stage_valid[2] & ~stage_valid[3] & ~fetch_active & ~waiting & (request == '0) & (bank_count[0] == '0) & (bank_count[1] == '0) & (tag_valid[0] == '0) & (tag_valid[1] == '0);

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
    if (checks_armed && !clear && stage_valid[DELAY-1]) begin
      assert (window_short == '0)
        else $error("output: run record not fetched in time");
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_count[bank] != '0) begin
          assert (head_fill[bank] == bank_entry[bank][bank_head[bank]])
            else $error("output: head record of bank %0d differs from its entry", bank);
        end
      end
    end
  end

  // the windows reach one record deep into each bank
  initial begin
    assert (LANES == 2)
      else $error("output: the run windows are built for two lanes");
  end
`endif

endmodule
module dru_schedule_release15
  import dru_pkg_release15::*;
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
  // dru_back_release15 sees cls_sol CLASSIFY_DEPTH + 1 edges after the input port, and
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

    dru_clock_gate_release15 u_open_gate (
      .clk         (clk),
      .enable      (accept & (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gclk        (open_clk)
    );

    dru_clock_gate_release15 u_close_gate (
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
module dru_back_release15 #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,
  input  logic bist_active,
  input  logic next_bist_active,
  input  logic cls_valid,
  input  logic cls_sol,
  input  logic cls_eol,
  input  logic cls_sof,
  input  logic cls_eof,
  input  logic [LANES*12-1:0] cls_left,
  input  logic [LANES-1:0] cls_fail,
  input  logic [LANES-1:0] cls_occl,
  input  logic [LANES-1:0] cls_boundary,
  input  logic [3:0] cls_island,
  input  logic [15:0] active_line_time,
  output logic back_idle,
  output logic overflow_event,
  output logic out_valid,
  output logic out_sof,
  output logic out_eof,
  output logic out_sol,
  output logic out_eol,
  output logic [LANES*12-1:0] out_disp,
  output logic [LANES*2-1:0] out_class,
  output logic [3:0] lb_ce,
  output logic [3:0] lb_we,
  output logic [4*8-1:0] lb_addr,
  output logic [4*128-1:0] lb_wdata,
  input  logic [4*128-1:0] lb_rdata,
  output logic [5:0] rt_ce,
  output logic [5:0] rt_we,
  output logic [6*8-1:0] rt_addr,
  output logic [6*64-1:0] rt_wdata,
  input  logic [6*64-1:0] rt_rdata
);

  logic line_buffer;
  logic [1:0] line_table;

  logic [LANES:0] record_valid;
  logic [(LANES+1)*9-1:0] record_index;
  logic [(LANES+1)*52-1:0] record_data;
  logic line_done;
  logic [11:0] line_beats;
  logic line_eof;
  logic [9:0] line_runs;
  logic line_overflow;
  logic [11:0] line_column;
  logic forward_busy;

  logic queue_empty;
  logic write_idle;
  logic [4*128-1:0] line_read_data;
  logic [6*64-1:0] table_read_data;

  logic sweep_valid;
  logic [1:0] sweep_table;
  logic sweep_buffer;
  logic [9:0] sweep_runs;
  logic [11:0] sweep_beats;
  logic sweep_done;
  logic sweep_busy;
  logic [1:0] sweep_table_request;
  logic [1:0] sweep_table_write;
  logic [1:0] sweep_table_select;
  logic [2*8-1:0] sweep_table_address;
  logic [2*64-1:0] sweep_table_data;
  logic [1:0] sweep_table_grant;
  logic sweep_line_request;
  logic sweep_line_buffer;
  logic [8:0] sweep_line_word;
  logic sweep_line_grant;

  logic fetch_valid;
  logic [1:0] fetch_table;
  logic [9:0] fetch_runs;
  logic fetch_take;
  logic start;
  logic start_buffer;
  logic [11:0] start_beats;
  logic start_sof;
  logic start_eof;
  logic [9:0] start_runs;
  logic start_overflow;
  logic [11:0] start_column;
  logic output_idle;
  logic output_line_read;
  logic output_line_buffer;
  logic [8:0] output_line_word;
  logic [1:0] output_table_read;
  logic [1:0] output_table_select;
  logic [2*8-1:0] output_table_address;

  dru_fwd_sweep_release15 #(
    .LANES (LANES)
  ) u_fwd_sweep (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .dp_flush       (dp_flush),
    .cls_valid      (cls_valid),
    .cls_sol        (cls_sol),
    .cls_eol        (cls_eol),
    .cls_eof        (cls_eof),
    .cls_left       (cls_left),
    .cls_fail       (cls_fail),
    .cls_occl       (cls_occl),
    .cls_boundary   (cls_boundary),
    .cls_island     (cls_island),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data),
    .line_done      (line_done),
    .line_beats     (line_beats),
    .line_eof       (line_eof),
    .line_runs      (line_runs),
    .line_overflow  (line_overflow),
    .line_column    (line_column),
    .overflow_event (overflow_event),
    .busy           (forward_busy)
  );

  dru_line_buffer_release15 #(
    .LANES (LANES)
  ) u_line_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dp_flush      (dp_flush),
    .bist_active   (bist_active),
    .cls_valid     (cls_valid),
    .cls_sol       (cls_sol),
    .cls_eol       (cls_eol),
    .cls_left      (cls_left),
    .cls_fail      (cls_fail),
    .cls_occl      (cls_occl),
    .cls_boundary  (cls_boundary),
    .line_buffer   (line_buffer),
    .output_read   (output_line_read),
    .output_buffer (output_line_buffer),
    .output_word   (output_line_word),
    .sweep_read    (sweep_line_request),
    .sweep_buffer  (sweep_line_buffer),
    .sweep_word    (sweep_line_word),
    .sweep_grant   (sweep_line_grant),
    .read_data     (line_read_data),
    .write_idle    (write_idle),
    .lb_ce         (lb_ce),
    .lb_we         (lb_we),
    .lb_addr       (lb_addr),
    .lb_wdata      (lb_wdata),
    .lb_rdata      (lb_rdata)
  );

  dru_run_tables_release15 #(
    .LANES (LANES)
  ) u_run_tables (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .dp_flush       (dp_flush),
    .bist_active    (bist_active),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data),
    .line_table     (line_table),
    .queue_empty    (queue_empty),
    .output_read    (output_table_read),
    .output_table   (output_table_select),
    .output_address (output_table_address),
    .sweep_request  (sweep_table_request),
    .sweep_write    (sweep_table_write),
    .sweep_table    (sweep_table_select),
    .sweep_address  (sweep_table_address),
    .sweep_data     (sweep_table_data),
    .sweep_grant    (sweep_table_grant),
    .read_data      (table_read_data),
    .rt_ce          (rt_ce),
    .rt_we          (rt_we),
    .rt_addr        (rt_addr),
    .rt_wdata       (rt_wdata),
    .rt_rdata       (rt_rdata)
  );

  dru_bwd_sweep_release15 #(
    .LANES (LANES)
  ) u_bwd_sweep (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dp_flush        (dp_flush),
    .job_valid       (sweep_valid),
    .job_table       (sweep_table),
    .job_buffer      (sweep_buffer),
    .job_runs        (sweep_runs),
    .job_beats       (sweep_beats),
    .job_done        (sweep_done),
    .busy            (sweep_busy),
    .table_request   (sweep_table_request),
    .table_write     (sweep_table_write),
    .table_select    (sweep_table_select),
    .table_address   (sweep_table_address),
    .table_data      (sweep_table_data),
    .table_grant     (sweep_table_grant),
    .table_read_data (table_read_data),
    .line_request    (sweep_line_request),
    .line_buffer     (sweep_line_buffer),
    .line_word       (sweep_line_word),
    .line_grant      (sweep_line_grant),
    .line_read_data  (line_read_data)
  );

  dru_output_release15 #(
    .LANES (LANES)
  ) u_output (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .dp_flush           (dp_flush),
    .bist_active        (bist_active),
    .next_bist_active   (next_bist_active),
    .start              (start),
    .start_buffer       (start_buffer),
    .start_beats        (start_beats),
    .start_sof          (start_sof),
    .start_eof          (start_eof),
    .start_runs         (start_runs),
    .start_overflow     (start_overflow),
    .start_column       (start_column),
    .fetch_valid        (fetch_valid),
    .fetch_table        (fetch_table),
    .fetch_runs         (fetch_runs),
    .fetch_take         (fetch_take),
    .line_read          (output_line_read),
    .line_read_buffer   (output_line_buffer),
    .line_read_word     (output_line_word),
    .line_read_data     (line_read_data),
    .table_read         (output_table_read),
    .table_read_select  (output_table_select),
    .table_read_address (output_table_address),
    .table_read_data    (table_read_data),
    .out_valid          (out_valid),
    .out_sof            (out_sof),
    .out_eof            (out_eof),
    .out_sol            (out_sol),
    .out_eol            (out_eol),
    .out_disp           (out_disp),
    .out_class          (out_class),
    .idle               (output_idle)
  );

  dru_schedule_release15 #(
    .LANES (LANES)
  ) u_schedule (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dp_flush         (dp_flush),
    .cls_valid        (cls_valid),
    .cls_sol          (cls_sol),
    .cls_sof          (cls_sof),
    .active_line_time (active_line_time),
    .line_buffer      (line_buffer),
    .line_table       (line_table),
    .line_done        (line_done),
    .line_beats       (line_beats),
    .line_eof         (line_eof),
    .line_runs        (line_runs),
    .line_overflow    (line_overflow),
    .line_column      (line_column),
    .forward_busy     (forward_busy),
    .queue_empty      (queue_empty),
    .write_idle       (write_idle),
    .sweep_valid      (sweep_valid),
    .sweep_table      (sweep_table),
    .sweep_buffer     (sweep_buffer),
    .sweep_runs       (sweep_runs),
    .sweep_beats      (sweep_beats),
    .sweep_done       (sweep_done),
    .sweep_busy       (sweep_busy),
    .fetch_valid      (fetch_valid),
    .fetch_table      (fetch_table),
    .fetch_runs       (fetch_runs),
    .fetch_take       (fetch_take),
    .start            (start),
    .start_buffer     (start_buffer),
    .start_beats      (start_beats),
    .start_sof        (start_sof),
    .start_eof        (start_eof),
    .start_runs       (start_runs),
    .start_overflow   (start_overflow),
    .start_column     (start_column),
    .output_idle      (output_idle),
    .back_idle        (back_idle)
  );

endmodule
module dru_apb_regs_release15 (
  input  logic        pclk,
  input  logic        rst,
  input  logic        rst_async,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_reset,
  output logic        core_in_reset,
  output logic        cfg_send,
  output logic [33:0] cfg_payload,
  input  logic        cfg_busy,
  input  logic        cfg_abandoned,
  input  logic [39:0] status_snapshot
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_LINE_TIME = 12'h008;
  localparam logic [11:0] ADDR_TOLERANCE = 12'h00C;
  localparam logic [11:0] ADDR_ISLAND_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ACTIVE_LINE_TIME = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h4452_5502;
  localparam logic [15:0] LINE_TIME_MIN = 16'd2048;

  logic [15:0] line_time;
  logic [11:0] tolerance;
  logic [3:0]  island_width;
  logic        commit_abandoned;
  logic        write_allowed;
  logic        response_error;
  logic [31:0] response_data;
  logic        respond;
  logic        writes_now;
  logic        read_only;
  logic        read_write;
  logic        refused;
  logic [31:0] read_value;
  logic [39:0] status_view;

  // core reset state
  dru_sync_release15 u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  assign status_view = core_in_reset ? 40'd0 : status_snapshot;

  // decode
  logic ready_after_reset;

  assign respond = psel && !(penable && pready);

  always_comb begin
    read_only = 1'b0;
    read_write = 1'b0;
    read_value = 32'd0;
    case (paddr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_write = 1'b1;
        read_value = {29'd0, commit_abandoned, core_in_reset, cfg_busy};
      end
      ADDR_LINE_TIME: begin
        read_write = 1'b1;
        read_value = {16'd0, line_time};
      end
      ADDR_TOLERANCE: begin
        read_write = 1'b1;
        read_value = {20'd0, tolerance};
      end
      ADDR_ISLAND_WIDTH: begin
        read_write = 1'b1;
        read_value = {28'd0, island_width};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_value = {23'd0, status_view[32], 1'b0, status_view[39:33]};
      end
      ADDR_OVERFLOW_COUNT: begin
        read_only = 1'b1;
        read_value = {16'd0, status_view[31:16]};
      end
      ADDR_ACTIVE_LINE_TIME: begin
        read_only = 1'b1;
        read_value = {16'd0, status_view[15:0]};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    refused = 1'b0;
    if (!read_only && !read_write)
      refused = 1'b1;
    else if (pwrite && read_only)
      refused = 1'b1;
    else if (pwrite && cfg_busy)
      refused = 1'b1;
    else if (pwrite && paddr == ADDR_LINE_TIME && pwdata[15:0] < LINE_TIME_MIN)
      refused = 1'b1;
  end

  // Response registers have no reset and are reloaded in every wait state,
  // so that a transfer that waits out the reset synchronizer completes with
  // the reset values. The outputs are held low from the moment presetn falls
  // until the domain leaves reset.
  always_ff @(posedge pclk) begin
    if (respond) begin
      response_error <= refused;
      response_data <= (pwrite || refused) ? 32'd0 : read_value;
      write_allowed <= pwrite && !refused;
    end else begin
      response_error <= 1'b0;
      response_data <= 32'd0;
      write_allowed <= 1'b0;
    end
  end

  // registered so that no reset reaches the ports in one cycle, and in test
  // mode no port-to-port path runs through the reset bypass
  always_ff @(posedge pclk) begin
    ready_after_reset <= !rst;
  end

  assign pready = ready_after_reset && !rst_async;
  assign pslverr = pready && response_error;
  assign prdata = pready ? response_data : 32'd0;

  assign writes_now = psel && penable && pready && write_allowed;

  // shadows
  always_ff @(posedge pclk) begin
    if (rst) begin
      line_time <= 16'hFFFF;
      tolerance <= 12'h010;
      island_width <= 4'd4;
    end else if (writes_now) begin
      if (paddr == ADDR_LINE_TIME)
        line_time <= pwdata[15:0];
      if (paddr == ADDR_TOLERANCE)
        tolerance <= pwdata[11:0];
      if (paddr == ADDR_ISLAND_WIDTH)
        island_width <= pwdata[3:0];
    end
  end

  // commit and clear
  assign cfg_send = writes_now && paddr == ADDR_CONTROL && (pwdata[0] || pwdata[1]);
  assign cfg_payload = {pwdata[0], pwdata[1], line_time, tolerance, island_width};

  always_ff @(posedge pclk) begin
    if (rst)
      commit_abandoned <= 1'b0;
    else if (cfg_abandoned)
      commit_abandoned <= 1'b1;
    else if (writes_now && paddr == ADDR_CONTROL && pwdata[1])
      commit_abandoned <= 1'b0;
  end

endmodule
module dru_tap_release15 #(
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
  dru_sync_release15 u_sync_ack (
    .clk (tck),
    .d   (bist_ack),
    .q   (ack_sync)
  );

  dru_sync_release15 u_sync_busy (
    .clk (tck),
    .d   (bist_busy),
    .q   (busy_sync)
  );

  dru_sync_release15 u_sync_done (
    .clk (tck),
    .d   (bist_done),
    .q   (done_sync)
  );

  dru_sync_release15 u_sync_core_reset (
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

  always_ff @(posedge tck or negedge trst_n) begin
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
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      test_setup <= 10'h3FF;
    else if (state == TEST_LOGIC_RESET)
      test_setup <= 10'h3FF;
    else if (state == UPDATE_DR && select_test_setup)
      test_setup <= dr_shift[9:0];
  end

  // bist start handshake
  assign start_bist = state == UPDATE_DR && select_bist_ctrl && dr_shift[0] && !busy_sync && !bist_req && !(request_waiting && ack_sync);

  always_ff @(posedge tck or negedge trst_n) begin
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
  always_ff @(posedge tck) begin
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
module dru_mbist_release15 (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start_req,
  input  logic [9:0]   start_mask,
  output logic         start_ack,
  output logic         bist_active,
  output logic         next_bist_active,
  output logic         dp_flush,
  output logic         done,
  output logic         fail,
  output logic [3:0]   fail_macro,
  output logic [7:0]   fail_address,
  output logic [2:0]   fail_element,
  output logic [11:0]  fail_count,
  output logic [9:0]   mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_wdata,
  input  logic [511:0] lb_rdata,
  input  logic [383:0] rt_rdata
);

  logic        req_sync;
  logic        start;
  logic        finish;
  logic [9:0]  mask;
  logic        marching;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [2:0]  drain;
  logic        op_read;
  logic        op_write;
  logic        op_value;
  logic        two_ops;
  logic        descending;
  logic        element_end;
  logic        issue_read;
  logic        issue_expect;
  logic [7:0]  issue_address;
  logic [2:0]  issue_element;
  logic        sample_read;
  logic        sample_expect;
  logic [7:0]  sample_address;
  logic [2:0]  sample_element;
  logic [9:0]  word_bad;
  logic [9:0]  mismatch;
  logic [7:0]  mismatch_address;
  logic [2:0]  mismatch_element;
  logic [3:0]  mismatch_first;
  logic [3:0]  mismatch_total;
  logic [12:0] count_sum;
  logic        march_clk;

  // start handshake from the tap
  dru_sync_release15 u_sync_start (
    .clk (clk),
    .d   (start_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      start_ack <= 1'b0;
    else
      start_ack <= req_sync;
  end

  assign start = req_sync && !start_ack && !bist_active;
  assign finish = bist_active && !marching && drain == 3'd1;
  assign next_bist_active = start || (bist_active && !finish);

  // march c- sequence
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_read = element != 3'd0 && !second_op;
  assign op_write = element == 3'd0 || second_op;
  assign op_value = op_write ? element[0] : !element[0];
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = descending ? address == 8'd0 : address == 8'd255;

  // next state also masks the output valid register
  always_ff @(posedge clk) begin
    if (rst)
      bist_active <= 1'b0;
    else
      bist_active <= next_bist_active;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marching <= 1'b0;
      drain <= 3'd0;
      mask <= 10'd0;
    end else if (start) begin
      marching <= 1'b1;
      mask <= start_mask;
    end else if (marching) begin
      if (!(two_ops && !second_op) && element_end && element == 3'd5) begin
        marching <= 1'b0;
        drain <= 3'd4;
      end
    end else if (finish) begin
      drain <= 3'd0;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // march position
  dru_clock_gate_release15 u_march_gate (
    .clk         (clk),
    .enable      (rst | start | marching),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (rst || start) begin
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!element_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      dp_flush <= 1'b0;
    else
      dp_flush <= start || finish;
  end

  // macro ports
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 10'd0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      mem_wdata <= 1'b0;
    end else begin
      mem_ce <= marching ? mask : 10'd0;
      mem_we <= marching && op_write;
      mem_addr <= address;
      mem_wdata <= op_value;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      sample_read <= 1'b0;
    end else begin
      issue_read <= marching && op_read;
      sample_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_expect <= op_value;
    issue_address <= address;
    issue_element <= element;
    sample_expect <= issue_expect;
    sample_address <= issue_address;
    sample_element <= issue_element;
  end

  // compare
  always_comb begin
    for (int i = 0; i < 4; i++)
      word_bad[i] = sample_expect ? !(&lb_rdata[128*i +: 128]) : |lb_rdata[128*i +: 128];
    for (int j = 0; j < 6; j++)
      word_bad[4+j] = sample_expect ? !(&rt_rdata[64*j +: 64]) : |rt_rdata[64*j +: 64];
  end

  always_ff @(posedge clk) begin
    if (rst)
      mismatch <= 10'd0;
    else
      mismatch <= sample_read ? word_bad & mask : 10'd0;
  end

  always_ff @(posedge clk) begin
    mismatch_address <= sample_address;
    mismatch_element <= sample_element;
  end

  // result
  always_comb begin
    mismatch_first = 4'd0;
    for (int m = 9; m >= 0; m--) begin
      if (mismatch[m])
        mismatch_first = 4'(m);
    end
  end

  always_comb begin
    mismatch_total = 4'd0;
    for (int m = 0; m < 10; m++)
      mismatch_total = mismatch_total + {3'd0, mismatch[m]};
  end

  assign count_sum = {1'b0, fail_count} + {9'd0, mismatch_total};

  always_ff @(posedge clk) begin
    if (rst || start) begin
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_address <= 8'd0;
      fail_element <= 3'd0;
      fail_count <= 12'd0;
    end else begin
      if (!fail && mismatch != 10'd0) begin
        fail <= 1'b1;
        fail_macro <= mismatch_first;
        fail_address <= mismatch_address;
        fail_element <= mismatch_element;
      end
      fail_count <= count_sum[12] ? 12'hFFF : count_sum[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      done <= 1'b0;
    else if (finish)
      done <= 1'b1;
  end

endmodule
module dru_release15 #(
  parameter int          LANES = 2,
  parameter logic [31:0] IDCODE = 32'h1D4A_7001
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                tck,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                trst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic                in_valid,
  input  logic                in_sof,
  input  logic                in_eof,
  input  logic                in_sol,
  input  logic                in_eol,
  input  logic [LANES*12-1:0] in_left,
  input  logic [LANES*12-1:0] in_right,
  input  logic [LANES-1:0]    in_boundary,
  output logic                out_valid,
  output logic                out_sof,
  output logic                out_eof,
  output logic                out_sol,
  output logic                out_eol,
  output logic [LANES*12-1:0] out_disp,
  output logic [LANES*2-1:0]  out_class,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr
);

  logic                rst;
  logic                apb_clk;
  logic                apb_rst;
  logic                apb_rst_async;
  logic                status_copy_clear;
  logic                core_in_reset;

  logic                cls_valid;
  logic                cls_sol;
  logic                cls_eol;
  logic                cls_sof;
  logic                cls_eof;
  logic [LANES*12-1:0] cls_left;
  logic [LANES-1:0]    cls_fail;
  logic [LANES-1:0]    cls_occl;
  logic [LANES-1:0]    cls_boundary;
  logic [3:0]          cls_island;
  logic [15:0]         active_line_time;
  logic [6:0]          status_sticky;
  logic [15:0]         overflow_count;
  logic                cfg_pending;
  logic                back_idle;
  logic                overflow_event;

  logic                cfg_send;
  logic [33:0]         cfg_payload;
  logic                cfg_busy;
  logic                cfg_abandoned;
  logic                cfg_arrived;
  logic [33:0]         cfg_core;
  logic                cfg_load;
  logic                status_clear;
  logic [39:0]         status_core;
  logic [39:0]         status_apb;

  logic                bist_req;
  logic [9:0]          bist_mask;
  logic                bist_ack;
  logic                bist_active;
  logic                next_bist_active;
  logic                dp_flush;
  logic                bist_done;
  logic                bist_fail;
  logic [3:0]          bist_fail_macro;
  logic [7:0]          bist_fail_address;
  logic [2:0]          bist_fail_element;
  logic [11:0]         bist_fail_count;
  logic [9:0]          bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_wdata;

  logic [3:0]          lb_ce;
  logic [3:0]          lb_we;
  logic [4*8-1:0]      lb_addr;
  logic [4*128-1:0]    lb_wdata;
  logic [4*128-1:0]    lb_rdata;
  logic [5:0]          rt_ce;
  logic [5:0]          rt_we;
  logic [6*8-1:0]      rt_addr;
  logic [6*64-1:0]     rt_wdata;
  logic [6*64-1:0]     rt_rdata;
  logic [3:0]          lb_macro_ce;
  logic [3:0]          lb_macro_we;
  logic [4*8-1:0]      lb_macro_addr;
  logic [4*128-1:0]    lb_macro_wdata;
  logic [5:0]          rt_macro_ce;
  logic [5:0]          rt_macro_we;
  logic [6*8-1:0]      rt_macro_addr;
  logic [6*64-1:0]     rt_macro_wdata;

  // scan ports are rewired by scan insertion
  assign scan_out = 16'd0;

  // resets and the register clock
  dru_reset_sync_release15 u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst),
    .rst_async ()
  );

  dru_clock_mux_release15 u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  dru_reset_sync_release15 u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out   (apb_rst),
    .rst_async (apb_rst_async)
  );

  // datapath
  dru_front_release15 #(
    .LANES (LANES)
  ) u_front (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_eof           (in_eof),
    .in_sol           (in_sol),
    .in_eol           (in_eol),
    .in_left          (in_left),
    .in_right         (in_right),
    .in_boundary      (in_boundary),
    .cfg_load         (cfg_load),
    .cfg_line_time    (cfg_core[31:16]),
    .cfg_tolerance    (cfg_core[15:4]),
    .cfg_island       (cfg_core[3:0]),
    .status_clear     (status_clear),
    .dp_flush         (dp_flush),
    .bist_active      (bist_active),
    .back_idle        (back_idle),
    .overflow_event   (overflow_event),
    .cls_valid        (cls_valid),
    .cls_sol          (cls_sol),
    .cls_eol          (cls_eol),
    .cls_sof          (cls_sof),
    .cls_eof          (cls_eof),
    .cls_left         (cls_left),
    .cls_fail         (cls_fail),
    .cls_occl         (cls_occl),
    .cls_boundary     (cls_boundary),
    .cls_island       (cls_island),
    .active_line_time (active_line_time),
    .status_sticky    (status_sticky),
    .overflow_count   (overflow_count),
    .cfg_pending      (cfg_pending)
  );

  dru_back_release15 #(
    .LANES (LANES)
  ) u_back (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dp_flush         (dp_flush),
    .bist_active      (bist_active),
    .next_bist_active (next_bist_active),
    .cls_valid        (cls_valid),
    .cls_sol          (cls_sol),
    .cls_eol          (cls_eol),
    .cls_sof          (cls_sof),
    .cls_eof          (cls_eof),
    .cls_left         (cls_left),
    .cls_fail         (cls_fail),
    .cls_occl         (cls_occl),
    .cls_boundary     (cls_boundary),
    .cls_island       (cls_island),
    .active_line_time (active_line_time),
    .back_idle        (back_idle),
    .overflow_event   (overflow_event),
    .out_valid        (out_valid),
    .out_sof          (out_sof),
    .out_eof          (out_eof),
    .out_sol          (out_sol),
    .out_eol          (out_eol),
    .out_disp         (out_disp),
    .out_class        (out_class),
    .lb_ce            (lb_ce),
    .lb_we            (lb_we),
    .lb_addr          (lb_addr),
    .lb_wdata         (lb_wdata),
    .lb_rdata         (lb_rdata),
    .rt_ce            (rt_ce),
    .rt_we            (rt_we),
    .rt_addr          (rt_addr),
    .rt_wdata         (rt_wdata),
    .rt_rdata         (rt_rdata)
  );

  // registers and their crossings
  dru_apb_regs_release15 u_apb_regs (
    .pclk            (apb_clk),
    .rst             (apb_rst),
    .rst_async       (apb_rst_async),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_reset      (rst),
    .core_in_reset   (core_in_reset),
    .cfg_send        (cfg_send),
    .cfg_payload     (cfg_payload),
    .cfg_busy        (cfg_busy),
    .cfg_abandoned   (cfg_abandoned),
    .status_snapshot (status_apb)
  );

  dru_cdc_handshake_release15 #(
    .WIDTH (34)
  ) u_cdc_config (
    .src_clk       (apb_clk),
    .src_rst       (apb_rst),
    .src_send      (cfg_send),
    .src_data      (cfg_payload),
    .src_abandon   (core_in_reset),
    .src_busy      (cfg_busy),
    .src_abandoned (cfg_abandoned),
    .dst_clk       (clk),
    .dst_rst       (rst),
    .dst_clear     (rst),
    .dst_load      (cfg_arrived),
    .dst_data      (cfg_core)
  );

  assign cfg_load = cfg_arrived && cfg_core[33];
  assign status_clear = cfg_arrived && cfg_core[32];

  // The status is resent as soon as each transfer ends. An APB reset alone
  // keeps the last copy and leaves the transfer in flight to finish, so that
  // the first read after it sees the core's status.
  assign status_core = {status_sticky, cfg_pending, overflow_count, active_line_time};
  assign status_copy_clear = apb_rst && core_in_reset;

  dru_cdc_handshake_release15 #(
    .WIDTH (40)
  ) u_cdc_status (
    .src_clk       (clk),
    .src_rst       (rst),
    .src_send      (1'b1),
    .src_data      (status_core),
    .src_abandon   (1'b0),
    .src_busy      (),
    .src_abandoned (),
    .dst_clk       (apb_clk),
    .dst_rst       (apb_rst),
    .dst_clear     (status_copy_clear),
    .dst_load      (),
    .dst_data      (status_apb)
  );

  // test access and bist
  dru_tap_release15 #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_req          (bist_req),
    .bist_mask         (bist_mask),
    .bist_ack          (bist_ack),
    .bist_busy         (bist_active),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_address (bist_fail_address),
    .bist_fail_element (bist_fail_element),
    .bist_fail_count   (bist_fail_count),
    .core_reset        (rst)
  );

  dru_mbist_release15 u_mbist (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start_req        (bist_req),
    .start_mask       (bist_mask),
    .start_ack        (bist_ack),
    .bist_active      (bist_active),
    .next_bist_active (next_bist_active),
    .dp_flush         (dp_flush),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_macro       (bist_fail_macro),
    .fail_address     (bist_fail_address),
    .fail_element     (bist_fail_element),
    .fail_count       (bist_fail_count),
    .mem_ce           (bist_ce),
    .mem_we           (bist_we),
    .mem_addr         (bist_addr),
    .mem_wdata        (bist_wdata),
    .lb_rdata         (lb_rdata),
    .rt_rdata         (rt_rdata)
  );

  // bist muxes in front of the macros
  assign lb_macro_ce = bist_active ? bist_ce[3:0] : lb_ce;
  assign lb_macro_we = bist_active ? {4{bist_we}} : lb_we;
  assign lb_macro_addr = bist_active ? {4{bist_addr}} : lb_addr;
  assign lb_macro_wdata = bist_active ? {512{bist_wdata}} : lb_wdata;
  assign rt_macro_ce = bist_active ? bist_ce[9:4] : rt_ce;
  assign rt_macro_we = bist_active ? {6{bist_we}} : rt_we;
  assign rt_macro_addr = bist_active ? {6{bist_addr}} : rt_addr;
  assign rt_macro_wdata = bist_active ? {384{bist_wdata}} : rt_wdata;

  // line buffer macros
  dru_sram_256x128_release15 u_sram_lb0_even (
    .clk   (clk),
    .ce    (lb_macro_ce[0]),
    .we    (lb_macro_we[0]),
    .addr  (lb_macro_addr[0*8 +: 8]),
    .wdata (lb_macro_wdata[0*128 +: 128]),
    .rdata (lb_rdata[0*128 +: 128])
  );

  dru_sram_256x128_release15 u_sram_lb0_odd (
    .clk   (clk),
    .ce    (lb_macro_ce[1]),
    .we    (lb_macro_we[1]),
    .addr  (lb_macro_addr[1*8 +: 8]),
    .wdata (lb_macro_wdata[1*128 +: 128]),
    .rdata (lb_rdata[1*128 +: 128])
  );

  dru_sram_256x128_release15 u_sram_lb1_even (
    .clk   (clk),
    .ce    (lb_macro_ce[2]),
    .we    (lb_macro_we[2]),
    .addr  (lb_macro_addr[2*8 +: 8]),
    .wdata (lb_macro_wdata[2*128 +: 128]),
    .rdata (lb_rdata[2*128 +: 128])
  );

  dru_sram_256x128_release15 u_sram_lb1_odd (
    .clk   (clk),
    .ce    (lb_macro_ce[3]),
    .we    (lb_macro_we[3]),
    .addr  (lb_macro_addr[3*8 +: 8]),
    .wdata (lb_macro_wdata[3*128 +: 128]),
    .rdata (lb_rdata[3*128 +: 128])
  );

  // run table macros
  dru_sram_256x64_release15 u_sram_rt0_even (
    .clk   (clk),
    .ce    (rt_macro_ce[0]),
    .we    (rt_macro_we[0]),
    .addr  (rt_macro_addr[0*8 +: 8]),
    .wdata (rt_macro_wdata[0*64 +: 64]),
    .rdata (rt_rdata[0*64 +: 64])
  );

  dru_sram_256x64_release15 u_sram_rt0_odd (
    .clk   (clk),
    .ce    (rt_macro_ce[1]),
    .we    (rt_macro_we[1]),
    .addr  (rt_macro_addr[1*8 +: 8]),
    .wdata (rt_macro_wdata[1*64 +: 64]),
    .rdata (rt_rdata[1*64 +: 64])
  );

  dru_sram_256x64_release15 u_sram_rt1_even (
    .clk   (clk),
    .ce    (rt_macro_ce[2]),
    .we    (rt_macro_we[2]),
    .addr  (rt_macro_addr[2*8 +: 8]),
    .wdata (rt_macro_wdata[2*64 +: 64]),
    .rdata (rt_rdata[2*64 +: 64])
  );

  dru_sram_256x64_release15 u_sram_rt1_odd (
    .clk   (clk),
    .ce    (rt_macro_ce[3]),
    .we    (rt_macro_we[3]),
    .addr  (rt_macro_addr[3*8 +: 8]),
    .wdata (rt_macro_wdata[3*64 +: 64]),
    .rdata (rt_rdata[3*64 +: 64])
  );

  dru_sram_256x64_release15 u_sram_rt2_even (
    .clk   (clk),
    .ce    (rt_macro_ce[4]),
    .we    (rt_macro_we[4]),
    .addr  (rt_macro_addr[4*8 +: 8]),
    .wdata (rt_macro_wdata[4*64 +: 64]),
    .rdata (rt_rdata[4*64 +: 64])
  );

  dru_sram_256x64_release15 u_sram_rt2_odd (
    .clk   (clk),
    .ce    (rt_macro_ce[5]),
    .we    (rt_macro_we[5]),
    .addr  (rt_macro_addr[5*8 +: 8]),
    .wdata (rt_macro_wdata[5*64 +: 64]),
    .rdata (rt_rdata[5*64 +: 64])
  );

endmodule
