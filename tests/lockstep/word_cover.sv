module word_cover (
  input logic clk,
  input logic clear,
  input logic [3:0] read_request,
  input logic write_request,
  input logic [1:0] write_macro,
  input logic write_lost,
  input logic first_beat_end
);

  longint phases [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint held_at_end = 0;
  logic [3:0] since_read [4] = '{4'd15, 4'd15, 4'd15, 4'd15};
  logic [3:0] distance [4];

  // cycles from each macro's last output read, 0 when the read is in this cycle
  always_comb begin
    for (int m = 0; m < 4; m++)
      distance[m] = read_request[m] ? 4'd0 : (since_read[m] == 4'd15 ? 4'd15 : since_read[m] + 4'd1);
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) since_read[m] <= clear ? 4'd15 : distance[m];
    if (!clear && write_request && distance[write_macro] < 4'd8)
      phases[distance[write_macro]]++;
    if (!clear && first_beat_end && write_lost) begin
      held_at_end++;
      $display("cover bench word: a line ends in a word's first beat as the word before loses its cycle, at %0.1f ns",
               $realtime);
    end
  end

  final begin
    $display("cover bench word: forward writes 0 to 7 cycles after an output read on their macro: %0d %0d %0d %0d %0d %0d %0d %0d",
             phases[0], phases[1], phases[2], phases[3], phases[4], phases[5], phases[6], phases[7]);
    $display("cover bench word: lines ending in a word's first beat while the word before waits in the holding register %0d",
             held_at_end);
  end

endmodule

bind dru_line_buffer word_cover u_word_cover (
  .clk            (clk),
  .clear          (clear),
  .read_request   (high_request),
  .write_request  (write_pending),
  .write_macro    (write_macro),
  .write_lost     (write_pending & ~mid_grant[write_macro]),
  .first_beat_end (cls_valid & cls_eol & (slot == '0))
);
