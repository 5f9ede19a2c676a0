module dru_bwd_sweep #(
  parameter int LANES = 2,
  parameter int LINE_WORD_PIXELS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,

  input  logic job_valid,
  input  logic [1:0] job_table,
  input  logic job_buffer,
  input  logic [9:0] job_runs,
  input  logic [11:0] job_beats,
  output logic job_done,
  output logic busy,

  output logic [1:0] table_request,
  output logic [1:0] table_write,
  output logic [1:0] table_select,
  output logic [2*8-1:0] table_address,
  output logic [2*64-1:0] table_data,
  input  logic [1:0] table_grant,
  input  logic [6*64-1:0] table_read_data,

  output logic line_request,
  output logic line_buffer,
  output logic [8:0] line_word,
  input  logic line_grant,
  input  logic [4*128-1:0] line_read_data
);

  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int PIXEL_SELECT_BITS = $clog2(LINE_WORD_PIXELS);

  // at sixteen pixels a word no word number is odd, and the parity is masked
  // so that no power-up state selects past the read data
  localparam logic ODD_WORDS = LINE_WORD_PIXELS == 8;

  logic clear;
  logic [11:0] last_pixel;
  logic [9:0] remaining;
  logic [8:0] read_index;
  logic read_parity;
  logic read_issue;
  logic read_wanted;

  // record read tags
  logic [2:0] fetch_valid;
  logic [8:0] fetch_index [3];

  // records waiting for their right neighbour
  logic [51:0] record_entry [QUEUE_DEPTH];
  logic [8:0] record_entry_index [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] record_head;
  logic [POINTER_BITS-1:0] record_tail;
  logic [POINTER_BITS:0] record_count;
  logic record_push;
  logic record_pop;

  // line buffer read tags
  logic [2:0] neighbour_valid;
  logic [51:0] neighbour_record [3];
  logic [8:0] neighbour_index [3];
  logic [PIXEL_SELECT_BITS-1:0] neighbour_pixel [3];
  logic [2:0] neighbour_parity;
  logic [2:0] neighbour_needed;

  // rewritten records
  logic [51:0] write_entry [QUEUE_DEPTH];
  logic [8:0] write_entry_index [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_head;
  logic [POINTER_BITS-1:0] write_tail;
  logic [POINTER_BITS:0] write_count;
  logic write_push;
  logic write_pop;
  logic write_parity;

  logic [51:0] head_record;
  logic [11:0] fetched_end;
  logic [11:0] fetched_neighbour;
  logic [11:0] record_entry_neighbour [QUEUE_DEPTH];
  logic record_entry_needed [QUEUE_DEPTH];
  logic [11:0] neighbour;
  logic head_needed;
  logic head_go;
  logic [2:0] fetch_in_flight;
  logic [2:0] neighbour_in_flight;
  logic [16*LINE_WORD_PIXELS-1:0] neighbour_word;
  logic [14:0] neighbour_field;
  logic right_valid;
  logic [51:0] rewritten;
  logic [63:0] fetched;

  assign clear = rst | dp_flush;

  // job control
  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= 1'b0;
      job_done <= 1'b0;
      remaining <= '0;
    end else begin
      job_done <= 1'b0;
      if (!busy) begin
        if (job_valid & ~job_done) begin
          busy <= 1'b1;
          remaining <= job_runs;
        end
      end else begin
        if (read_issue) begin
          remaining <= remaining - 10'd1;
        end
        if ((remaining == 10'd0) & (fetch_valid == 3'd0) & (record_count == '0) & (neighbour_valid == 3'd0) & (write_count == '0)) begin
          busy <= 1'b0;
          job_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      table_select <= job_table;
      line_buffer <= job_buffer;
      last_pixel <= 12'(job_beats * LANES - 1);
    end
  end

  // record reads, last run first
  assign read_index = 9'(remaining - 10'd1);
  assign read_parity = read_index[0];
  assign fetch_in_flight = 3'(fetch_valid[0]) + 3'(fetch_valid[1]) + 3'(fetch_valid[2]);
  assign write_parity = write_entry_index[write_head][0];
  assign read_wanted = busy & (remaining != 10'd0) & ((POINTER_BITS+1)'(record_count) + (POINTER_BITS+1)'(fetch_in_flight) < (POINTER_BITS+1)'(QUEUE_DEPTH)) & ~((write_count != '0) & (write_parity == read_parity));
  assign read_issue = read_wanted & table_grant[read_parity];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      table_request[parity] = 1'b0;
      table_write[parity] = 1'b0;
      table_address[8*parity +: 8] = read_index[8:1];
      table_data[64*parity +: 64] = {12'd0, write_entry[write_head]};
      if ((write_count != '0) && (write_parity == parity[0])) begin
        table_request[parity] = 1'b1;
        table_write[parity] = 1'b1;
        table_address[8*parity +: 8] = write_entry_index[write_head][8:1];
      end else if (read_wanted && (read_parity == parity[0])) begin
        table_request[parity] = 1'b1;
      end
    end
  end

  assign write_pop = (write_count != '0) & table_grant[write_parity];

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    fetch_index[0] <= read_index;
    fetch_index[1] <= fetch_index[0];
    fetch_index[2] <= fetch_index[1];
  end

  // record queue
  always_comb begin
    case (table_select)
      2'd0: fetched = table_read_data[64*0 + 64*fetch_index[2][0] +: 64];
      2'd1: fetched = table_read_data[64*2 + 64*fetch_index[2][0] +: 64];
      default: fetched = table_read_data[64*4 + 64*fetch_index[2][0] +: 64];
    endcase
  end
  assign record_push = fetch_valid[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
    end else begin
      if (record_push) begin
        record_tail <= record_tail + 1'b1;
      end
      if (record_pop) begin
        record_head <= record_head + 1'b1;
      end
      record_count <= record_count + (POINTER_BITS+1)'(record_push) - (POINTER_BITS+1)'(record_pop);
    end
  end

  // right neighbour address, worked out on the way in
  assign fetched_end = fetched[23:12];
  assign fetched_neighbour = fetched_end + 12'd1;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_record
    logic entry_clk;
    logic [51:0] entry_record;
    logic [8:0] entry_index;
    logic [11:0] entry_neighbour;
    logic entry_needed;

    dru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (record_push & (record_tail == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= fetched[51:0];
      entry_index <= fetch_index[2];
      entry_neighbour <= fetched_neighbour;
      entry_needed <= fetched_end < last_pixel;
    end

    assign record_entry[entry] = entry_record;
    assign record_entry_index[entry] = entry_index;
    assign record_entry_neighbour[entry] = entry_neighbour;
    assign record_entry_needed[entry] = entry_needed;
  end

  // right neighbour read
  assign head_record = record_entry[record_head];
  assign neighbour = record_entry_neighbour[record_head];
  assign head_needed = record_entry_needed[record_head];
  assign neighbour_in_flight = 3'(neighbour_valid[0]) + 3'(neighbour_valid[1]) + 3'(neighbour_valid[2]);
  // the number of the neighbour's eight-pixel word, even at sixteen pixels
  // a word
  assign line_word = 9'(neighbour[11:PIXEL_SELECT_BITS]) << (PIXEL_SELECT_BITS - 3);
  assign line_request = (record_count != '0) & head_needed & ((POINTER_BITS+1)'(write_count) + (POINTER_BITS+1)'(neighbour_in_flight) < (POINTER_BITS+1)'(QUEUE_DEPTH));
  assign head_go = (record_count != '0) & ((POINTER_BITS+1)'(write_count) + (POINTER_BITS+1)'(neighbour_in_flight) < (POINTER_BITS+1)'(QUEUE_DEPTH)) & (~head_needed | line_grant);
  assign record_pop = head_go;

  always_ff @(posedge clk) begin
    if (clear) begin
      neighbour_valid <= '0;
    end else begin
      neighbour_valid <= {neighbour_valid[1:0], head_go};
    end
  end

  always_ff @(posedge clk) begin
    neighbour_record[0] <= head_record;
    neighbour_index[0] <= record_entry_index[record_head];
    neighbour_pixel[0] <= neighbour[PIXEL_SELECT_BITS-1:0];
    neighbour_parity[0] <= line_word[0];
    neighbour_needed[0] <= head_needed;
    for (int stage = 1; stage < 3; stage++) begin
      neighbour_record[stage] <= neighbour_record[stage-1];
      neighbour_index[stage] <= neighbour_index[stage-1];
      neighbour_pixel[stage] <= neighbour_pixel[stage-1];
      neighbour_parity[stage] <= neighbour_parity[stage-1];
      neighbour_needed[stage] <= neighbour_needed[stage-1];
    end
  end

  // right candidate
  assign neighbour_word = line_read_data[128*({line_buffer, neighbour_parity[2] & ODD_WORDS}) +: 16*LINE_WORD_PIXELS];
  assign neighbour_field = neighbour_word[15*neighbour_pixel[2] +: 15];
  assign right_valid = neighbour_needed[2] & ~neighbour_field[14];
  assign rewritten = {right_valid, neighbour_needed[2] ? neighbour_field[11:0] : 12'd0, neighbour_record[2][38:0]};
  assign write_push = neighbour_valid[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      write_head <= '0;
      write_tail <= '0;
      write_count <= '0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 1'b1;
      end
      if (write_pop) begin
        write_head <= write_head + 1'b1;
      end
      write_count <= write_count + (POINTER_BITS+1)'(write_push) - (POINTER_BITS+1)'(write_pop);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_write
    logic entry_clk;
    logic [51:0] entry_record;
    logic [8:0] entry_index;

    dru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_push & (write_tail == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_record <= rewritten;
      entry_index <= neighbour_index[2];
    end

    assign write_entry[entry] = entry_record;
    assign write_entry_index[entry] = entry_index;
  end

endmodule
