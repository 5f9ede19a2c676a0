// The clock gate as a latch and an and gate, so that the proof flow can fold
// each gated register into a register with a load enable on clk.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg enable_latch;

  always @*
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

module AND2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A & B;

endmodule

// cells and macros that only the cut instances use
(* blackbox *)
module INVx1_ASAP7_75t_R (output Y, input A);
endmodule

(* blackbox *)
module AO22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
endmodule

(* blackbox *)
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
endmodule

(* blackbox *)
module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule

(* blackbox *)
module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule
