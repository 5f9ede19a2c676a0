// rtl/dru_window.sv at commit e8b88b4, module renamed; written by make lockstep-references
module dru_window_reference
  import dru_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic scan_en,
  input  logic shift,
  input  logic [LANES*DISPARITY_BITS-1:0] shift_right,
  output logic [(WINDOW_REACH+LANES)*DISPARITY_BITS-1:0] window
);

  localparam int W = DISPARITY_BITS;
  localparam int ENTRIES = WINDOW_REACH + LANES;
  localparam int BANKS = (ENTRIES + BANK_SIZE - 1) / BANK_SIZE;

  logic window_clk;
  logic [LANES*W-1:0] newest;
  logic [ENTRIES*W-1:0] shifted;

  dru_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  // entry 0 holds the newest pixel, the last lane of the latest beat
  for (genvar lane = 0; lane < LANES; lane++) begin : g_newest
    assign newest[(LANES-1-lane)*W +: W] = shift_right[lane*W +: W];
  end

  assign shifted = {window[(ENTRIES-LANES)*W-1:0], newest};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int FIRST = bank * BANK_SIZE;
    localparam int SIZE = (ENTRIES - FIRST < BANK_SIZE) ? ENTRIES - FIRST : BANK_SIZE;

    logic [SIZE*W-1:0] entries;

    always_ff @(posedge window_clk) begin
      entries <= shifted[FIRST*W +: SIZE*W];
    end

    assign window[FIRST*W +: SIZE*W] = entries;
  end

endmodule
