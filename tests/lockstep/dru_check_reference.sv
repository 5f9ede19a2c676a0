// rtl/dru_check.sv at commit e8b88b4, module renamed; written by make lockstep-references
module dru_check_reference
  import dru_pkg::*;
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
    logic [REACH_BITS-1:0] index_reach;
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

    // window entry of the right pixel, (LANES-1-lane) + round(left)
    assign reach_sum = {1'b0, beat_left[lane*W +: W]} + (W+1)'(8 + 16 * (LANES - 1 - lane));
    assign reach = reach_sum[W:4];

    always_ff @(posedge clk) begin
      index_reach <= reach;
    end

    // first stage: every bank picks an entry with its own copy of the low index bits
    // the copies are equal registers, which synthesis must keep so that each drives about 200 loads.
    // they load at the edge that shifts this beat into the window, so the first stage
    // reads the window as it stood for this beat and the second reads registers only.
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
        entry_select <= reach[SELECT_BITS-1:0];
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
        select_hot[bank] <= index_reach[REACH_BITS-1:ENTRY_BITS] == (REACH_BITS-ENTRY_BITS)'(bank);
      end
      select_reject <= BEAT_BITS'(index_reach[REACH_BITS-1:LANE_SHIFT]) > index_beat;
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
