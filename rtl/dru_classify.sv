module dru_classify
  import dru_pkg::*;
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
