module dru_line_buffer #(
  parameter int LANES = 2,
  parameter int LINE_WORD_PIXELS = 8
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

  localparam int BEATS_PER_WORD = LINE_WORD_PIXELS / LANES;
  localparam int SLOT_BITS = (BEATS_PER_WORD > 1) ? $clog2(BEATS_PER_WORD) : 1;
  localparam int WORD_BITS = 16 * LINE_WORD_PIXELS;

  // Word numbers count eight pixels at every port. A sixteen-pixel word
  // therefore has an even number, and its buffer's one macro stands in the
  // even place of the four.
  localparam int WORD_STEP = LINE_WORD_PIXELS / 8;

  logic clear;
  logic [10:0] beat;
  logic [10:0] position;
  logic [SLOT_BITS-1:0] slot;
  logic word_end;
  logic partial;
  logic [SLOT_BITS-1:0] tail_wait;
  logic [15*LINE_WORD_PIXELS-1:0] word;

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
  logic [WORD_BITS-1:0] hold_data;

  logic [3:0] high_request;
  logic [3:0] mid_request;
  logic [3:0] low_request;
  logic [3:0] mid_grant;
  logic [3:0] low_grant;
  logic [7:0] mid_address [4];
  logic [WORD_BITS-1:0] mid_data [4];
  logic [WORD_BITS-1:0] new_data;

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

    dru_clock_gate u_clock_gate (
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

  dru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= 9'(position / BEATS_PER_WORD * WORD_STEP);
  end

  // forward write, held one cycle when it meets an output read
  assign write_buffer = line_buffer;
  assign write_macro = {write_buffer, write_word[0]};
  assign new_data = WORD_BITS'(word);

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

  dru_clock_gate u_hold_gate (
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
  for (genvar m = 0; m < 4; m += WORD_STEP) begin : g_macro
    dru_macro_arbiter #(
      .DATA_BITS (WORD_BITS)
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
      .macro_data     (lb_wdata[128*m +: WORD_BITS])
    );

    always_ff @(posedge clk) begin
      read_data[128*m +: WORD_BITS] <= lb_rdata[128*m +: WORD_BITS];
    end
  end

  // the odd places hold no macro at sixteen pixels a word
  if (WORD_STEP == 2) begin : g_unfitted
    for (genvar m = 1; m < 4; m += 2) begin : g_place
      assign mid_grant[m] = 1'b0;
      assign low_grant[m] = 1'b0;
      assign lb_ce[m] = 1'b0;
      assign lb_we[m] = 1'b0;
      assign lb_addr[8*m +: 8] = '0;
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

  // cycles since each macro's last forward write, saturating at eight
  logic [3:0] since_write [4];

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (clear) begin
        since_write[m] <= 4'd8;
      end else if (write_pending && write_macro == m[1:0]) begin
        since_write[m] <= 4'd0;
      end else if (since_write[m] != 4'd8) begin
        since_write[m] <= since_write[m] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      assert (!(hold_valid & ~mid_grant[hold_macro]))
        else $error("line buffer: held write lost its second cycle");
      assert (!(hold_valid & write_pending & (hold_macro == write_macro)))
        else $error("line buffer: held and new write on one macro");
      assert (!(hold_valid & write_pending))
        else $error("line buffer: new write while the holding register is full");
      assert (!(write_pending & (since_write[write_macro] < 4'd7)))
        else $error("line buffer: two writes on macro %0d less than eight cycles apart", write_macro);
    end
  end

  // the derivative's macros stand in the even places alone
  always_ff @(posedge clk) begin
    if (checks_armed && !clear && WORD_STEP == 2) begin
      assert (!(write_pending & write_word[0]) && !(output_read & output_word[0]) && !(sweep_read & sweep_word[0]))
        else $error("line buffer: access to an odd place, which holds no macro");
    end
  end

  initial begin
    assert (LINE_WORD_PIXELS == 8 || LINE_WORD_PIXELS == 16)
      else $error("line buffer: words of 8 or 16 pixels only");
  end
`endif

endmodule
