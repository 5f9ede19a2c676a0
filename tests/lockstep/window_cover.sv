module window_cover #(
  parameter int LANES = 2,
  parameter int POINTER_BITS = 8
) (
  input logic clk,
  input logic rst,
  input logic accept,
  input logic sol,
  input logic eol,
  input logic [10:0] index,
  input logic [LANES*12-1:0] left,
  input logic [POINTER_BITS-1:0] pointer,
  input logic gap
);

  localparam int PAIRS = 129;
  localparam int ENTRIES = LANES * PAIRS;

  bit first = 1'b1;
  bit after_gap = 1'b0;
  longint first_beats = 0;
  longint gap_beats = 0;
  longint top_picks = 0;
  longint wrap_picks = 0;
  longint far_picks [3] = '{0, 0, 0};
  longint gaps = 0;

  // the picks of each accepted beat by the pointer that the window holds
  always @(posedge clk) begin
    int reach;
    int x;
    int entry;
    bit edge_indices;
    if (rst) begin
      first = 1'b1;
    end else begin
      if (gap) begin
        gaps++;
        after_gap = 1'b1;
        $display("cover bench window: gap in mid-line at wp %0d, %0.1f ns", pointer, $realtime);
      end
      if (accept) begin
        edge_indices = pointer == 0;
        for (int lane = 0; lane < LANES; lane++) begin
          reach = (int'(left[lane*12 +: 12]) + 8) >> 4;
          x = LANES * int'(index) + lane;
          entry = (LANES * int'(pointer) + lane - reach + ENTRIES) % ENTRIES;
          if (first || (after_gap && sol)) begin
            $display("cover bench window: first beat after the %s, wp %0d, lane %0d idx %0d entry %0d, %0.1f ns",
                     first ? "core reset" : "gap", pointer, lane, reach, entry, $realtime);
            edge_indices &= reach == lane;
          end else if (reach <= x) begin
            if (pointer == PAIRS - 1 && !eol && entry >= ENTRIES - LANES) top_picks++;
            if (pointer == 0 && !sol && LANES * int'(pointer) + lane < reach) wrap_picks++;
            if (reach == 256) far_picks[x == 256 ? 0 : x == 257 ? 1 : 2]++;
          end
        end
        if (first && edge_indices) first_beats++;
        if (!first && after_gap && sol && edge_indices) gap_beats++;
        first = 1'b0;
        if (sol) after_gap = 1'b0;
      end
    end
  end

  final begin
    $display("cover bench window: first beat after a core reset at wp 0 with idx = lane %0d, after a gap %0d, gaps %0d",
             first_beats, gap_beats, gaps);
    $display("cover bench window: picks of entry 256 or 257 at wp 128 %0d, across the wrap at wp 0 %0d",
             top_picks, wrap_picks);
    $display("cover bench window: idx 256 at x 256 %0d, at x 257 %0d, at x over 257 %0d",
             far_picks[0], far_picks[1], far_picks[2]);
  end

endmodule

bind dru_front window_cover #(.LANES(LANES), .POINTER_BITS(POINTER_BITS)) u_window_cover (
  .clk     (clk),
  .rst     (rst),
  .accept  (beat_accept),
  .sol     (beat_sol),
  .eol     (beat_eol),
  .index   (beat_index),
  .left    (beat_left),
  .pointer (write_pointer),
  .gap     (u_ingress.gap_set)
);
