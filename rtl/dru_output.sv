module dru_output #(
  parameter int LANES = 2,
  parameter int LINE_WORD_PIXELS = 8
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

  localparam int BEATS_PER_WORD = LINE_WORD_PIXELS / LANES;
  localparam int SLOT_BITS = (BEATS_PER_WORD > 1) ? $clog2(BEATS_PER_WORD) : 1;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int DELAY = 4;

  // Word numbers count eight pixels, as at the line buffer's ports. At
  // sixteen pixels a word none is odd, and the parity is masked so that no
  // power-up state selects past the read data.
  localparam int WORD_STEP = LINE_WORD_PIXELS / 8;
  localparam logic ODD_WORDS = WORD_STEP == 1;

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

  logic [15*LINE_WORD_PIXELS-1:0] word;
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
  assign read_word = 9'(read_beat / BEATS_PER_WORD * WORD_STEP);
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

  dru_clock_gate u_start_gate (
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

  dru_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= line_read_data[128*({stage_buffer[DELAY-2], stage_parity[DELAY-2] & ODD_WORDS}) +: 15*LINE_WORD_PIXELS];
  end

  dru_clock_gate u_line_gate (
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

  dru_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (fetch_take),
    .test_enable (scan_en),
    .gclk        (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_select <= fetch_table;
    waiting_count <= fetch_runs;
  end

  dru_clock_gate u_fetch_gate (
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

    dru_clock_gate u_clock_gate (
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

      dru_clock_gate u_clock_gate (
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
