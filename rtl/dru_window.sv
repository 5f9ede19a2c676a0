module dru_window
  import dru_pkg::*;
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

    dru_clock_gate u_clock_gate (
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
