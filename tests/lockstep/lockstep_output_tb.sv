`timescale 1ns/1ps

module lockstep_output_tb;

  localparam int LANES = 2;
  localparam int TABLE_RUNS = 512;
  localparam int MIN_LINE_TIME = 2048;
  localparam int PORTS = 15;

  // from a start to beat 0 at the pixel stage, and from a fetch job offered
  // to its first record in a bank
  localparam int PIXEL_STAGE_LEAD = 5;
  localparam int LANDING_LEAD = 6;

  typedef struct packed {
    logic fetch_take;
    logic line_read;
    logic line_read_buffer;
    logic [8:0] line_read_word;
    logic [1:0] table_read;
    logic [1:0] table_read_select;
    logic [15:0] table_read_address;
    logic out_valid;
    logic out_sof;
    logic out_eof;
    logic out_sol;
    logic out_eol;
    logic [LANES*12-1:0] out_disp;
    logic [LANES*2-1:0] out_class;
    logic idle;
  } ports_t;

  typedef enum int {FETCH_EARLY, FETCH_LATE, FETCH_AIMED} fetch_t;

  typedef struct {
    int beats;
    int runs;
    logic overflow;
    int column;
    logic sof;
    logic eof;
    logic buffer;
    int table_number;
    longint start;
    longint release_cycle;
    fetch_t fetch;
    int last_end [2];
  } line_t;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst = 1'b1;
  logic dp_flush = 1'b0;
  logic bist_active = 1'b0;
  logic next_bist_active = 1'b0;
  logic start = 1'b0;
  logic start_buffer = 1'b0;
  logic [11:0] start_beats = '0;
  logic start_sof = 1'b0;
  logic start_eof = 1'b0;
  logic [9:0] start_runs = '0;
  logic start_overflow = 1'b0;
  logic [11:0] start_column = '0;
  logic fetch_valid = 1'b0;
  logic [1:0] fetch_table = '0;
  logic [9:0] fetch_runs = '0;
  logic [4*128-1:0] line_read_data = '0;
  logic [6*64-1:0] table_read_data;

  ports_t reference;
  ports_t current;

  dru_output_reference #(.LANES(LANES)) u_reference (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .dp_flush           (dp_flush),
    .bist_active        (bist_active),
    .start              (start),
    .start_buffer       (start_buffer),
    .start_beats        (start_beats),
    .start_sof          (start_sof),
    .start_eof          (start_eof),
    .start_runs         (start_runs),
    .start_overflow     (start_overflow),
    .start_column       (start_column),
    .fetch_valid        (fetch_valid),
    .fetch_table        (fetch_table),
    .fetch_runs         (fetch_runs),
    .fetch_take         (reference.fetch_take),
    .line_read          (reference.line_read),
    .line_read_buffer   (reference.line_read_buffer),
    .line_read_word     (reference.line_read_word),
    .line_read_data     (line_read_data),
    .table_read         (reference.table_read),
    .table_read_select  (reference.table_read_select),
    .table_read_address (reference.table_read_address),
    .table_read_data    (table_read_data),
    .out_valid          (reference.out_valid),
    .out_sof            (reference.out_sof),
    .out_eof            (reference.out_eof),
    .out_sol            (reference.out_sol),
    .out_eol            (reference.out_eol),
    .out_disp           (reference.out_disp),
    .out_class          (reference.out_class),
    .idle               (reference.idle)
  );

  dru_output #(.LANES(LANES)) u_current (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .dp_flush           (dp_flush),
    .bist_active        (bist_active),
    .next_bist_active   (next_bist_active),
    .start              (start),
    .start_buffer       (start_buffer),
    .start_beats        (start_beats),
    .start_sof          (start_sof),
    .start_eof          (start_eof),
    .start_runs         (start_runs),
    .start_overflow     (start_overflow),
    .start_column       (start_column),
    .fetch_valid        (fetch_valid),
    .fetch_table        (fetch_table),
    .fetch_runs         (fetch_runs),
    .fetch_take         (current.fetch_take),
    .line_read          (current.line_read),
    .line_read_buffer   (current.line_read_buffer),
    .line_read_word     (current.line_read_word),
    .line_read_data     (line_read_data),
    .table_read         (current.table_read),
    .table_read_select  (current.table_read_select),
    .table_read_address (current.table_read_address),
    .table_read_data    (table_read_data),
    .out_valid          (current.out_valid),
    .out_sof            (current.out_sof),
    .out_eof            (current.out_eof),
    .out_sol            (current.out_sol),
    .out_eol            (current.out_eol),
    .out_disp           (current.out_disp),
    .out_class          (current.out_class),
    .idle               (current.idle)
  );

  // run tables: three tables of two banks, read data three cycles after the request
  logic [63:0] table_memory [3][2][256];
  logic [1:0] read_request [3];
  logic [1:0] read_select [3];
  logic [15:0] read_address [3];
  logic [6*64-1:0] table_noise;

  always_comb begin
    table_read_data = table_noise;
    for (int bank = 0; bank < 2; bank++) begin
      if (read_request[2][bank] && read_select[2] < 2'd3) begin
        table_read_data[64*(2*read_select[2]+bank) +: 64] =
          table_memory[read_select[2]][bank][read_address[2][8*bank +: 8]];
      end
    end
  end

  always @(posedge clk) begin
    read_request[0] <= current.table_read;
    read_select[0] <= current.table_read_select;
    read_address[0] <= current.table_read_address;
    for (int stage = 1; stage < 3; stage++) begin
      read_request[stage] <= read_request[stage-1];
      read_select[stage] <= read_select[stage-1];
      read_address[stage] <= read_address[stage-1];
    end
  end

  // stimulus state
  longint cycle = 0;
  longint cycles = 400000;
  line_t lines [4];
  int created = 0;
  int started = 0;
  int taken = 0;
  longint next_start = 0;
  longint bist_from = -1;
  longint bist_to = -1;
  longint reset_to = 8;
  longint next_bist = 0;
  bit quiet;

  // counts
  longint compares = 0;
  longint unqualified = 0;
  longint lines_started = 0;
  longint lines_overflowed = 0;
  longint records = 0;
  longint beats_out = 0;
  longint bist_runs = 0;
  longint resets = 1;
  longint land_at_one [2];
  longint land_at_one_by [3];
  longint land_empty = 0;
  longint double_pop = 0;
  longint fetch_modes [3];

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [63:0] record_of(input int run_start, input int run_end);
    logic [63:0] record;
    record = {$urandom, $urandom};
    record[11:0] = 12'(run_start);
    record[23:12] = 12'(run_end);
    record[25:24] = chance(50) ? 2'd1 : 2'd2;
    return record;
  endfunction

  // A line's runs in one of several patterns; run k goes to bank k & 1 at
  // address k >> 1 of the line's table.
  task automatic create_line();
    int slot;
    int pixels;
    int pattern;
    int density;
    int longest;
    int x;
    int length;
    int count;
    line_t line;
    slot = created % 4;
    line.beats = chance(40) ? 2048 : chance(50) ? pick(1, 2048) : pick(1, 64);
    line.table_number = created % 3;
    line.buffer = created[0];
    line.sof = chance(20);
    line.eof = chance(20);
    line.overflow = 1'b0;
    line.column = pick(0, 4095);
    line.last_end[0] = -1;
    line.last_end[1] = -1;
    pixels = 2 * line.beats;
    pattern = pick(0, 5);
    case (pattern)
      0: begin density = 0; longest = 1; end
      1: begin density = 2; longest = 200; end
      2: begin density = 10; longest = 40; end
      3: begin density = 40; longest = 4; end
      4: begin density = 100; longest = 1; end
      default: begin density = 30; longest = 3; end
    endcase
    x = pattern == 5 ? pixels - pick(2, 96) : 0;
    if (x < 0) x = 0;
    count = 0;
    while (x < pixels) begin
      if (pick(0, 99) < density) begin
        length = pick(1, longest);
        if (x + length > pixels) length = pixels - x;
        if (count == TABLE_RUNS) begin
          line.overflow = 1'b1;
          line.column = x;
          break;
        end
        table_memory[line.table_number][count % 2][count / 2] = record_of(x, x + length - 1);
        line.last_end[count % 2] = x + length - 1;
        count++;
        x += length;
        if (!chance(30)) x += pick(1, 6);
      end else begin
        x++;
      end
    end
    line.runs = count;
    records += count;

    if (started == 0 && created == 0) begin
      line.start = cycle + pick(20, 400);
    end else begin
      line.start = next_start;
    end
    next_start = line.start + MIN_LINE_TIME + (chance(70) ? pick(0, 7) : chance(70) ? pick(8, 200) : pick(200, 3000));

    // the record fetch: as soon as the previous job is taken, a few cycles
    // before the start, or aimed so that the first record lands in the cycle
    // in which the previous line pops the last record of a bank
    line.release_cycle = cycle;
    line.fetch = FETCH_EARLY;
    if (created > 0 && chance(60)) begin
      line_t previous;
      int bank;
      previous = lines[(created - 1) % 4];
      bank = pick(0, 1);
      if (previous.last_end[bank] < 0) bank = 1 - bank;
      if (previous.last_end[bank] >= 0) begin
        line.fetch = FETCH_AIMED;
        line.release_cycle = previous.start + PIXEL_STAGE_LEAD + previous.last_end[bank] / 2 - LANDING_LEAD
                             + (chance(70) ? 0 : pick(-2, 2));
      end
    end else if (chance(30)) begin
      line.fetch = FETCH_LATE;
      line.release_cycle = line.start - pick(8, 64);
    end
    if (line.release_cycle > line.start - 8) line.release_cycle = line.start - 8;
    fetch_modes[line.fetch]++;
    lines[slot] = line;
    created++;
  endtask

  task automatic clear_lines();
    created = 0;
    started = 0;
    taken = 0;
    next_start = 0;
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    land_at_one = '{0, 0};
    land_at_one_by = '{0, 0, 0};
    fetch_modes = '{0, 0, 0};
    next_bist = pick(20000, 60000);
  end

  // Stimulus, as the scheduler, the BIST engine, the line buffers and the
  // run tables would give it. The harness reacts to the stage's outputs as
  // sampled at the edge, as registers would.
  always @(posedge clk) begin
    cycle++;
    start <= 1'b0;
    dp_flush <= 1'b0;
    line_read_data <= {16{$urandom}};
    table_noise <= {12{$urandom}};

    // reset and BIST, each of which clears the lines in flight
    if (cycle == reset_to) begin
      rst <= 1'b0;
    end
    if (cycle == next_bist) begin
      if (chance(25)) begin
        rst <= 1'b1;
        reset_to = cycle + pick(1, 4);
        resets++;
        clear_lines();
      end else begin
        bist_from = cycle + 2;
        bist_to = bist_from + pick(20, 3000);
        bist_runs++;
      end
      next_bist = cycle + pick(20000, 80000);
    end
    next_bist_active <= (cycle + 1 >= bist_from) && (cycle + 1 < bist_to);
    bist_active <= next_bist_active;
    if (cycle == bist_from || cycle == bist_to) begin
      dp_flush <= 1'b1;
    end
    if (cycle == bist_from - 1) begin
      clear_lines();
    end
    quiet = cycle <= reset_to || (cycle >= bist_from - 1 && cycle <= bist_to + 1);

    if (!quiet) begin
      if (created == 0) begin
        create_line();
      end

      // fetch jobs in line order, each offered until taken
      if (fetch_valid && reference.fetch_take) begin
        taken++;
      end
      if (taken < created && cycle >= lines[taken % 4].release_cycle) begin
        fetch_valid <= 1'b1;
        fetch_table <= 2'(lines[taken % 4].table_number);
        fetch_runs <= 10'(lines[taken % 4].runs);
      end else begin
        fetch_valid <= 1'b0;
      end

      // line starts, with the next line created at each
      if (started < created && cycle == lines[started % 4].start) begin
        line_t line;
        line = lines[started % 4];
        if (taken <= started) begin
          $error("lockstep harness: line %0d started before its fetch job was taken", started);
        end
        start <= 1'b1;
        start_buffer <= line.buffer;
        start_beats <= 12'(line.beats);
        start_sof <= line.sof;
        start_eof <= line.eof;
        start_runs <= 10'(line.runs);
        start_overflow <= line.overflow;
        start_column <= 12'(line.column);
        started++;
        lines_started++;
        lines_overflowed += line.overflow;
        create_line();
      end
    end else begin
      fetch_valid <= 1'b0;
    end
  end

  // covers of the head copies
  always @(posedge clk) begin
    if (!rst && !dp_flush) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (u_current.bank_count[bank] == 1 && u_current.bank_pop[bank] && u_current.tag_valid[bank][2]) begin
          land_at_one[bank]++;
          land_at_one_by[lines[(taken == 0 ? 0 : taken - 1) % 4].fetch]++;
        end
        if (u_current.bank_count[bank] == 0 && u_current.tag_valid[bank][2]) begin
          land_empty++;
        end
      end
      if (u_current.bank_pop == 2'b11) begin
        double_pop++;
      end
    end
  end

  // Every port of both stages in every cycle, but the disparities and
  // classes only with out_valid high: they are qualified by it, and after a
  // flush in mid-line the earlier stage forms its windows from a stale
  // run count while the stage is empty.
  always @(negedge clk) begin
    ports_t seen;
    ports_t expected;
    if (cycle > 0) begin
      seen = current;
      expected = reference;
      if (reference.out_valid !== 1'b1) begin
        unqualified += (reference.out_disp !== current.out_disp) || (reference.out_class !== current.out_class);
        seen.out_disp = '0;
        seen.out_class = '0;
        expected.out_disp = '0;
        expected.out_class = '0;
        compares += PORTS - 2;
      end else begin
        compares += PORTS;
        beats_out++;
      end
      if (expected !== seen) begin
        report_mismatch();
        $finish;
      end
    end
    if (cycle == cycles) begin
      $display("lockstep output: %0d cycles, %0d ports compared in each valid beat and %0d in other cycles, %0d compares, %0d output beats",
               cycle, PORTS, PORTS - 2, compares, beats_out);
      $display("lockstep output: out_disp or out_class differed in %0d cycles with out_valid low, where they are not compared",
               unqualified);
      $display("lockstep output: %0d lines (%0d with overflow), %0d records, %0d BIST runs, %0d resets",
               lines_started, lines_overflowed, records, bist_runs, resets);
      $display("lockstep output: fetch jobs early %0d, late %0d, aimed at a last pop %0d",
               fetch_modes[FETCH_EARLY], fetch_modes[FETCH_LATE], fetch_modes[FETCH_AIMED]);
      $display("cover output: one record left, pop and a record landing in one cycle: bank 0 %0d, bank 1 %0d",
               land_at_one[0], land_at_one[1]);
      $display("cover output: the same by the landing job's fetch: early %0d, late %0d, aimed %0d",
               land_at_one_by[FETCH_EARLY], land_at_one_by[FETCH_LATE], land_at_one_by[FETCH_AIMED]);
      $display("cover output: records landing in an empty bank %0d, cycles popping both banks %0d",
               land_empty, double_pop);
      if (land_at_one[0] == 0 || land_at_one[1] == 0) begin
        $error("lockstep output: the head copies never saw a pop and a landing with one record left in each bank");
      end else begin
        $display("LOCKSTEP PASS output");
      end
      $finish;
    end
  end

  task automatic report_mismatch();
    $display("LOCKSTEP MISMATCH output at cycle %0d", cycle);
    if (reference.fetch_take !== current.fetch_take) $display("  fetch_take: %b against %b", reference.fetch_take, current.fetch_take);
    if (reference.line_read !== current.line_read) $display("  line_read: %b against %b", reference.line_read, current.line_read);
    if (reference.line_read_buffer !== current.line_read_buffer) $display("  line_read_buffer: %b against %b", reference.line_read_buffer, current.line_read_buffer);
    if (reference.line_read_word !== current.line_read_word) $display("  line_read_word: %h against %h", reference.line_read_word, current.line_read_word);
    if (reference.table_read !== current.table_read) $display("  table_read: %b against %b", reference.table_read, current.table_read);
    if (reference.table_read_select !== current.table_read_select) $display("  table_read_select: %h against %h", reference.table_read_select, current.table_read_select);
    if (reference.table_read_address !== current.table_read_address) $display("  table_read_address: %h against %h", reference.table_read_address, current.table_read_address);
    if (reference.out_valid !== current.out_valid) $display("  out_valid: %b against %b", reference.out_valid, current.out_valid);
    if (reference.out_sof !== current.out_sof) $display("  out_sof: %b against %b", reference.out_sof, current.out_sof);
    if (reference.out_eof !== current.out_eof) $display("  out_eof: %b against %b", reference.out_eof, current.out_eof);
    if (reference.out_sol !== current.out_sol) $display("  out_sol: %b against %b", reference.out_sol, current.out_sol);
    if (reference.out_eol !== current.out_eol) $display("  out_eol: %b against %b", reference.out_eol, current.out_eol);
    if (reference.out_disp !== current.out_disp) $display("  out_disp: %h against %h", reference.out_disp, current.out_disp);
    if (reference.out_class !== current.out_class) $display("  out_class: %h against %h", reference.out_class, current.out_class);
    if (reference.idle !== current.idle) $display("  idle: %b against %b", reference.idle, current.idle);
    $error("lockstep output: the stages differ at cycle %0d", cycle);
  endtask

endmodule
