`timescale 1ns/1ps

module lockstep_window_tb;

  localparam int LANES = 2;
  localparam int W = 12;
  localparam int ENTRIES = 258;
  localparam int PAIRS = ENTRIES / LANES;
  localparam int POINTER_BITS = $clog2(PAIRS);
  localparam int MAX_BEATS = 2048;
  localparam int PORTS = 12;

  typedef enum int {WAIT_SOF, IDLE, LINE, DISCARD} line_state_t;
  typedef enum int {END_EOL, END_GAP, END_MISSING_EOL, END_OVERLONG} line_end_t;

  typedef struct packed {
    logic busy;
    logic select_valid;
    logic select_sol;
    logic [LANES*W-1:0] select_left;
    logic pick_valid;
    logic pick_sol;
    logic pick_eol;
    logic pick_sof;
    logic pick_eof;
    logic [LANES*W-1:0] pick_left;
    logic [LANES-1:0] pick_boundary;
    logic [LANES-1:0] pick_fail;
  } ports_t;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst = 1'b1;
  logic dp_flush = 1'b0;
  logic beat_accept = 1'b0;
  logic beat_sol = 1'b0;
  logic beat_eol = 1'b0;
  logic beat_sof = 1'b0;
  logic beat_eof = 1'b0;
  logic [10:0] beat_index = '0;
  logic [LANES*W-1:0] beat_left = '0;
  logic [LANES*W-1:0] beat_right = '0;
  logic [LANES-1:0] beat_boundary = '0;
  logic [11:0] active_tolerance = 12'h010;

  logic [ENTRIES*W-1:0] reference_window;
  logic [ENTRIES*W-1:0] current_window;
  logic [POINTER_BITS-1:0] write_pointer;

  ports_t reference;
  ports_t current;

  // release 1.4's pair
  dru_window_reference #(.LANES(LANES)) u_reference_window (
    .clk         (clk),
    .scan_en     (1'b0),
    .shift       (beat_accept),
    .shift_right (beat_right),
    .window      (reference_window)
  );

  dru_check_reference #(.LANES(LANES)) u_reference (
    .clk              (clk),
    .rst              (rst),
    .dp_flush         (dp_flush),
    .beat_accept      (beat_accept),
    .beat_sol         (beat_sol),
    .beat_eol         (beat_eol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_index       (beat_index),
    .beat_left        (beat_left),
    .beat_boundary    (beat_boundary),
    .active_tolerance (active_tolerance),
    .window           (reference_window),
    .busy             (reference.busy),
    .select_valid     (reference.select_valid),
    .select_sol       (reference.select_sol),
    .select_left      (reference.select_left),
    .pick_valid       (reference.pick_valid),
    .pick_sol         (reference.pick_sol),
    .pick_eol         (reference.pick_eol),
    .pick_sof         (reference.pick_sof),
    .pick_eof         (reference.pick_eof),
    .pick_left        (reference.pick_left),
    .pick_boundary    (reference.pick_boundary),
    .pick_fail        (reference.pick_fail)
  );

  // the pair as dru_front wires it
  dru_window #(.LANES(LANES)) u_current_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .write_enable  (beat_accept),
    .write_right   (beat_right & {LANES*W{beat_accept}}),
    .window        (current_window),
    .write_pointer (write_pointer)
  );

  dru_check #(.LANES(LANES)) u_current (
    .clk              (clk),
    .rst              (rst),
    .dp_flush         (dp_flush),
    .beat_accept      (beat_accept),
    .beat_sol         (beat_sol),
    .beat_eol         (beat_eol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_index       (beat_index),
    .beat_left        (beat_left),
    .beat_boundary    (beat_boundary),
    .active_tolerance (active_tolerance),
    .window           (current_window),
    .write_pointer    (write_pointer),
    .busy             (current.busy),
    .select_valid     (current.select_valid),
    .select_sol       (current.select_sol),
    .select_left      (current.select_left),
    .pick_valid       (current.pick_valid),
    .pick_sol         (current.pick_sol),
    .pick_eol         (current.pick_eol),
    .pick_sof         (current.pick_sof),
    .pick_eof         (current.pick_eof),
    .pick_left        (current.pick_left),
    .pick_boundary    (current.pick_boundary),
    .pick_fail        (current.pick_fail)
  );

  // stimulus state, as the input stage would hold it after each edge
  longint cycle = 0;
  longint cycles = 400000;
  line_state_t line_state = WAIT_SOF;
  int line_beats = 0;
  int pointer = 0;
  longint since_reset = 0;
  int plan_beats = 0;
  line_end_t plan_end = END_EOL;
  int idle_left = 0;
  int reset_left = 4;
  bit reset_first = 1'b0;
  longint next_reset = 0;
  longint next_bist = 0;
  longint bist_from = -1;
  longint bist_to = -1;
  longint next_flush = 0;
  int expected_pointer = 0;
  bit pointer_known = 1'b0;

  // counts
  longint compares = 0;
  longint unqualified = 0;
  longint mismatches = 0;
  longint pointer_mismatches = 0;
  longint undefined = 0;
  longint accepted = 0;
  longint lines = 0;
  longint long_lines = 0;
  longint full_lines = 0;
  longint line_ends [4];
  longint resets = 0;
  longint bist_runs = 0;
  longint flushes = 0;
  longint flush_in_line = 0;
  longint reset_in_line = 0;
  longint accept_in_reset = 0;
  longint picks = 0;
  longint rejects = 0;

  // covers
  longint first_index [LANES][2];
  longint wrap_128 = 0;
  longint wrap_0 = 0;
  longint top_pick_at_128 = 0;
  longint across_wrap = 0;
  longint across_wrap_at_0 = 0;
  longint reach_256 = 0;
  longint reach_256_at_256 = 0;
  longint reach_256_at_255 = 0;
  longint reach_255 = 0;
  longint index_at_column = 0;
  longint index_past_column = 0;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic int clamp_index(input int index);
    return index < 0 ? 0 : index > 256 ? 256 : index;
  endfunction

  // a left disparity that rounds to the index
  function automatic logic [W-1:0] left_of(input int index);
    int value;
    value = 16 * index + pick(-8, 7);
    if (value < 0) value = pick(0, 7);
    if (value > 4095) value = pick(4088, 4095);
    return W'(value);
  endfunction

  // index of a lane, weighted to the edges of the range, the column and the wrap
  function automatic int index_for(input int lane, input int x, input bit first);
    int choice;
    choice = pick(0, 99);
    if (first && choice < 40) return lane;
    if (first && choice < 70) return choice & 1;
    choice = pick(0, 99);
    if (choice < 12) return 0;
    if (choice < 20) return 1;
    if (choice < 28) return 255;
    if (choice < 40) return 256;
    if (choice < 48) return clamp_index(x);
    if (choice < 54) return clamp_index(x + 1);
    if (choice < 58) return clamp_index(x - 1);
    if (choice < 68) return clamp_index(LANES * pointer + lane + pick(0, 3));
    if (choice < 72) return pick(2, 4);
    if (choice < 76) return pick(252, 254);
    return pick(0, 256);
  endfunction

  task automatic plan_line();
    int choice;
    choice = pick(0, 99);
    if (choice < 30) plan_beats = pick(130, 400);
    else if (choice < 42) plan_beats = MAX_BEATS;
    else if (choice < 62) plan_beats = pick(1, 16);
    else plan_beats = pick(1, MAX_BEATS);
    choice = pick(0, 99);
    if (choice < 70) plan_end = END_EOL;
    else if (choice < 82) plan_end = END_GAP;
    else if (choice < 94) plan_end = END_MISSING_EOL;
    else begin
      plan_end = END_OVERLONG;
      plan_beats = MAX_BEATS;
    end
  endtask

  task automatic plan_idle();
    int choice;
    choice = pick(0, 99);
    if (choice < 40) idle_left = pick(0, 3);
    else if (choice < 85) idle_left = pick(4, 40);
    else idle_left = pick(41, 2000);
  endtask

  // an accepted beat: the indices, the covers, and the pointer and the line count after it
  task automatic accept_beat(input bit sol, input bit sof, input bit eol, input bit eof);
    int index [LANES];
    int x;
    bit first;
    first = since_reset == 0;
    beat_accept <= 1'b1;
    beat_sol <= sol;
    beat_eol <= eol;
    beat_sof <= sof;
    beat_eof <= eol & eof;
    beat_index <= 11'(sol ? 0 : line_beats);
    line_beats = sol ? 1 : line_beats + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      x = LANES * (line_beats - 1) + lane;
      index[lane] = index_for(lane, x, first);
      beat_left[lane*W +: W] <= left_of(index[lane]);
      picks++;
      if (index[lane] > x) begin
        rejects++;
        if (index[lane] == x + 1) index_past_column++;
        if (index[lane] == 256 && x == 255) reach_256_at_255++;
      end else begin
        if (index[lane] == x) index_at_column++;
        if (index[lane] == 256) reach_256++;
        if (index[lane] == 256 && x == 256) reach_256_at_256++;
        if (index[lane] == 255) reach_255++;
        if (pointer == PAIRS - 1 && LANES * pointer + lane - index[lane] >= ENTRIES - LANES) top_pick_at_128++;
        if (LANES * pointer + lane - index[lane] < 0) begin
          across_wrap++;
          if (pointer == 0) across_wrap_at_0++;
        end
      end
      if (first && index[lane] <= 1) first_index[lane][index[lane]]++;
    end
    if (pointer == PAIRS - 1 && !eol) wrap_128++;
    if (pointer == 0 && !sol) wrap_0++;
    pointer = (pointer + 1) % PAIRS;
    since_reset++;
    accepted++;
  endtask

  task automatic start_line(input bit sof);
    plan_line();
    lines++;
    if (plan_beats > PAIRS) long_lines++;
    if (plan_beats == MAX_BEATS) full_lines++;
    line_ends[plan_end]++;
    accept_beat(1'b1, sof, plan_beats == 1 && plan_end == END_EOL, chance(20));
    line_state = (plan_beats == 1 && plan_end == END_EOL) ? IDLE : LINE;
    if (line_state == IDLE) plan_idle();
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    line_ends = '{0, 0, 0, 0};
    first_index = '{'{0, 0}, '{0, 0}};
    next_reset = pick(4000, 16000);
    next_bist = pick(20000, 60000);
    next_flush = pick(2000, 9000);
  end

  // Stimulus as the input stage gives it: a line's beats in consecutive
  // cycles from its sol with beat_index counting them, a gap, an over-long
  // beat or the next sol ending it, flushes and BIST blocking beats, and the
  // core reset clearing the count. Unaccepted cycles carry random flags and
  // data, with beat_index as the input stage forms it.
  always @(posedge clk) begin
    bit blocked;
    bit flush;
    cycle++;
    expected_pointer = pointer;
    if (rst) pointer_known = 1'b1;

    beat_accept <= 1'b0;
    beat_left <= {$urandom, $urandom};
    beat_right <= {$urandom, $urandom};
    beat_boundary <= LANES'($urandom);
    begin
      bit sol;
      bit eol;
      sol = chance(20);
      eol = chance(20);
      beat_sol <= sol;
      beat_eol <= eol;
      beat_sof <= sol & chance(50);
      beat_eof <= eol & chance(50);
      beat_index <= 11'(sol ? 0 : line_beats);
    end

    // core reset, held one to four cycles; the cycle that raises it still
    // sees the input stage's state from before
    if (cycle == next_reset) begin
      reset_left = pick(1, 4);
      reset_first = 1'b1;
      resets++;
      next_reset = cycle + pick(4000, 16000);
    end
    if (reset_left > 0) begin
      rst <= 1'b1;
      dp_flush <= 1'b0;
      if (reset_first && line_state == LINE) begin
        reset_in_line++;
        if (chance(50) && line_beats < plan_beats) begin
          accept_beat(1'b0, 1'b0, 1'b0, 1'b0);
          accept_in_reset++;
        end
      end
      reset_first = 1'b0;
      reset_left--;
      line_state = WAIT_SOF;
      line_beats = 0;
      pointer = 0;
      since_reset = 0;
      active_tolerance <= 12'h010;
      idle_left = pick(0, 20);
    end else begin
      rst <= 1'b0;

      // BIST runs with a flush at each end, and lone flushes
      if (cycle == next_bist) begin
        bist_from = cycle + 2;
        bist_to = bist_from + pick(20, 3000);
        bist_runs++;
        next_bist = cycle + pick(20000, 80000);
      end
      flush = cycle == bist_from || cycle == bist_to || cycle == next_flush;
      if (cycle == next_flush) next_flush = cycle + pick(2000, 20000);
      blocked = flush || (cycle >= bist_from && cycle <= bist_to);
      dp_flush <= flush;
      if (flush) begin
        flushes++;
        if (line_state == LINE) flush_in_line++;
      end

      if (blocked) begin
        line_state = WAIT_SOF;
        if (idle_left == 0) idle_left = pick(0, 8);
      end else if (line_state == LINE) begin
        if (plan_end == END_GAP && line_beats == plan_beats) begin
          beat_sol <= 1'b0;
          beat_index <= 11'(line_beats);
          line_state = DISCARD;
          plan_idle();
        end else if (plan_end == END_MISSING_EOL && line_beats == plan_beats) begin
          start_line(1'b0);
        end else if (line_beats == MAX_BEATS) begin
          beat_sol <= 1'b0;
          beat_index <= 11'(line_beats);
          line_state = DISCARD;
          plan_idle();
        end else begin
          accept_beat(1'b0, 1'b0, line_beats + 1 == plan_beats && plan_end == END_EOL, chance(20));
          if (line_beats == plan_beats && plan_end == END_EOL) begin
            line_state = IDLE;
            plan_idle();
          end
        end
      end else if (idle_left > 0) begin
        idle_left--;
      end else begin
        if (line_state == WAIT_SOF && chance(30)) active_tolerance <= chance(40) ? 12'(pick(0, 32)) : 12'(pick(256, 4095));
        start_line(line_state == WAIT_SOF || chance(20));
      end
    end
  end

  // Every output of both checks in every cycle, each bit that the reference
  // defines. pick_fail is compared with pick_valid high only: in other
  // cycles the reference selects against the last beat written and the
  // pointer against the next, and the classifier masks it there.
  always @(negedge clk) begin
    ports_t seen;
    ports_t expected;
    ports_t defined;
    if (cycle > 0) begin
      seen = current;
      expected = reference;
      for (int bit_number = 0; bit_number < $bits(ports_t); bit_number++) begin
        defined[bit_number] = !$isunknown(expected[bit_number]);
      end
      if (reference.pick_valid !== 1'b1) begin
        unqualified += (reference.pick_fail !== current.pick_fail);
        defined.pick_fail = '0;
        compares += PORTS - 1;
      end else begin
        compares += PORTS;
      end
      if (pointer_known && (defined | (reference.pick_valid !== 1'b1 ? ports_t'(LANES'('1)) : ports_t'(0))) !== '1) begin
        undefined++;
      end
      if (((expected ^ seen) & defined) !== '0) begin
        report_mismatch(defined);
      end

      // the pointer against the count of beats since the core reset
      if (pointer_known && write_pointer !== POINTER_BITS'(expected_pointer)) begin
        if (pointer_mismatches == 0) begin
          $display("LOCKSTEP MISMATCH window write_pointer at cycle %0d: %0d, expected %0d", cycle, write_pointer, expected_pointer);
          $error("lockstep window: the write pointer differs from the count at cycle %0d", cycle);
        end
        pointer_mismatches++;
      end
    end
    if (cycle == cycles) begin
      finish_run();
    end
  end

  task automatic report_mismatch(input ports_t defined);
    mismatches++;
    $display("LOCKSTEP MISMATCH window at cycle %0d", cycle);
    if (defined.busy && reference.busy !== current.busy) $display("  busy: %b against %b", reference.busy, current.busy);
    if (defined.select_valid && reference.select_valid !== current.select_valid) $display("  select_valid: %b against %b", reference.select_valid, current.select_valid);
    if (defined.select_sol && reference.select_sol !== current.select_sol) $display("  select_sol: %b against %b", reference.select_sol, current.select_sol);
    if ((defined.select_left & (reference.select_left ^ current.select_left)) !== '0) $display("  select_left: %h against %h", reference.select_left, current.select_left);
    if (defined.pick_valid && reference.pick_valid !== current.pick_valid) $display("  pick_valid: %b against %b", reference.pick_valid, current.pick_valid);
    if (defined.pick_sol && reference.pick_sol !== current.pick_sol) $display("  pick_sol: %b against %b", reference.pick_sol, current.pick_sol);
    if (defined.pick_eol && reference.pick_eol !== current.pick_eol) $display("  pick_eol: %b against %b", reference.pick_eol, current.pick_eol);
    if (defined.pick_sof && reference.pick_sof !== current.pick_sof) $display("  pick_sof: %b against %b", reference.pick_sof, current.pick_sof);
    if (defined.pick_eof && reference.pick_eof !== current.pick_eof) $display("  pick_eof: %b against %b", reference.pick_eof, current.pick_eof);
    if ((defined.pick_left & (reference.pick_left ^ current.pick_left)) !== '0) $display("  pick_left: %h against %h", reference.pick_left, current.pick_left);
    if ((defined.pick_boundary & (reference.pick_boundary ^ current.pick_boundary)) !== '0) $display("  pick_boundary: %b against %b", reference.pick_boundary, current.pick_boundary);
    if ((defined.pick_fail & (reference.pick_fail ^ current.pick_fail)) !== '0) $display("  pick_fail: %b against %b", reference.pick_fail, current.pick_fail);
    $error("lockstep window: the pairs differ at cycle %0d", cycle);
    if (mismatches == 10) finish_run();
  endtask

  task automatic finish_run();
    bit covered;
    $display("lockstep window: %0d cycles, %0d ports compared with pick_valid high and %0d in other cycles, %0d compares, %0d mismatching cycles",
             cycle, PORTS, PORTS - 1, compares, mismatches);
    $display("lockstep window: write_pointer compared with the beats accepted since the core reset, modulo %0d, in every cycle after the first reset, %0d differing",
             PAIRS, pointer_mismatches);
    $display("lockstep window: %0d cycles after the first reset with a reference output bit unknown, not compared there", undefined);
    $display("lockstep window: pick_fail differed in %0d cycles with pick_valid low, where it is not compared", unqualified);
    $display("lockstep window: %0d beats accepted in %0d lines (%0d over 258 pixels, %0d of 2048 beats), %0d lane picks, %0d rejected by idx > x",
             accepted, lines, long_lines, full_lines, picks, rejects);
    $display("lockstep window: line ends eol %0d, gap %0d, missing eol %0d, over-long %0d",
             line_ends[END_EOL], line_ends[END_GAP], line_ends[END_MISSING_EOL], line_ends[END_OVERLONG]);
    $display("lockstep window: %0d core resets (%0d in a line, %0d with a beat accepted in the first cycle), %0d BIST runs, %0d flushes (%0d in a line)",
             resets, reset_in_line, accept_in_reset, bist_runs, flushes, flush_in_line);
    $display("cover window: first beat after a core reset: lane 0 idx 0 %0d, lane 0 idx 1 %0d, lane 1 idx 0 %0d, lane 1 idx 1 %0d",
             first_index[0][0], first_index[0][1], first_index[1][0], first_index[1][1]);
    $display("cover window: beats at wp 128 within a line %0d, at wp 0 within a line %0d, picks of entry 256 or 257 at wp 128 %0d",
             wrap_128, wrap_0, top_pick_at_128);
    $display("cover window: picks across the wrap %0d, of them at wp 0 %0d",
             across_wrap, across_wrap_at_0);
    $display("cover window: idx 256 at x >= 256 %0d, at x = 256 %0d, rejected at x = 255 %0d, idx 255 %0d",
             reach_256, reach_256_at_256, reach_256_at_255, reach_255);
    $display("cover window: idx = x %0d, idx = x + 1 rejected %0d", index_at_column, index_past_column);
    covered = first_index[0][0] > 0 && first_index[0][1] > 0 && first_index[1][0] > 0 && first_index[1][1] > 0
              && wrap_128 > 0 && wrap_0 > 0 && top_pick_at_128 > 0 && across_wrap > 0 && across_wrap_at_0 > 0
              && reach_256 > 0 && reach_256_at_256 > 0 && reach_256_at_255 > 0 && reach_255 > 0
              && index_at_column > 0 && index_past_column > 0 && long_lines > 0 && full_lines > 0
              && line_ends[END_GAP] > 0 && line_ends[END_MISSING_EOL] > 0 && line_ends[END_OVERLONG] > 0
              && reset_in_line > 0 && accept_in_reset > 0 && flush_in_line > 0;
    if (mismatches > 0 || pointer_mismatches > 0) begin
      $error("lockstep window: %0d cycles differ at the ports, %0d at the pointer", mismatches, pointer_mismatches);
    end else if (!covered) begin
      $error("lockstep window: a cover count is zero");
    end else begin
      $display("LOCKSTEP PASS window");
    end
    $finish;
  endtask

endmodule
