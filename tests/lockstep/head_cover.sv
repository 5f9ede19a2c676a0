module head_cover (
  input logic clk,
  input logic clear,
  input logic [1:0] one_left,
  input logic [1:0] pop,
  input logic [1:0] landing
);

  longint hits [2] = '{0, 0};

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!clear && one_left[bank] && pop[bank] && landing[bank]) begin
        hits[bank]++;
        $display("cover bench: one record left, pop and a record landing in bank %0d at %0.1f ns", bank, $realtime);
      end
    end
  end

  final begin
    $display("cover bench: one record left, pop and a record landing in one cycle: bank 0 %0d, bank 1 %0d",
             hits[0], hits[1]);
  end

endmodule

bind dru_output head_cover u_head_cover (
  .clk      (clk),
  .clear    (clear),
  .one_left ({bank_count[1] == 4'd1, bank_count[0] == 4'd1}),
  .pop      (bank_pop),
  .landing  ({tag_valid[1][2], tag_valid[0][2]})
);
