`timescale 1ns/1ps

module lockstep_block_tb;

  localparam int LANES = 2;
  localparam int MAX_BEATS = 2048;
  localparam int WORD_BEATS = 8;
  localparam logic [31:0] ID_RELEASE = 32'h4452_5502;
  localparam logic [31:0] ID_DERIVATIVE = 32'h4452_5512;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LINE_TIME = 12'h008;
  localparam logic [11:0] REG_TOLERANCE = 12'h00C;
  localparam logic [11:0] REG_ISLAND_WIDTH = 12'h010;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_SETUP = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // fitted macros of the derivative, and the two numbers that it leaves out
  localparam logic [9:0] FITTED = 10'h3F5;
  localparam logic [9:0] NOT_FITTED = 10'h00A;

  typedef struct packed {
    logic tdo;
    logic [15:0] scan_out;
    logic out_valid;
    logic out_sof;
    logic out_eof;
    logic out_sol;
    logic out_eol;
    logic [LANES*12-1:0] out_disp;
    logic [LANES*2-1:0] out_class;
    logic [31:0] prdata;
    logic pready;
    logic pslverr;
  } ports_t;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic in_eof = 1'b0;
  logic in_sol = 1'b0;
  logic in_eol = 1'b0;
  logic [LANES*12-1:0] in_left = '0;
  logic [LANES*12-1:0] in_right = '0;
  logic [LANES-1:0] in_boundary = '0;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;

  ports_t reference;
  ports_t current;

  dru_release15 u_reference (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(reference.tdo), .trst_n(trst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(reference.scan_out),
    .in_valid(in_valid), .in_sof(in_sof), .in_eof(in_eof), .in_sol(in_sol), .in_eol(in_eol),
    .in_left(in_left), .in_right(in_right), .in_boundary(in_boundary),
    .out_valid(reference.out_valid), .out_sof(reference.out_sof), .out_eof(reference.out_eof),
    .out_sol(reference.out_sol), .out_eol(reference.out_eol),
    .out_disp(reference.out_disp), .out_class(reference.out_class),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(reference.prdata), .pready(reference.pready), .pslverr(reference.pslverr));

  dru #(.LINE_WORD_PIXELS(16)) u_current (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(current.tdo), .trst_n(trst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(current.scan_out),
    .in_valid(in_valid), .in_sof(in_sof), .in_eof(in_eof), .in_sol(in_sol), .in_eol(in_eol),
    .in_left(in_left), .in_right(in_right), .in_boundary(in_boundary),
    .out_valid(current.out_valid), .out_sof(current.out_sof), .out_eof(current.out_eof),
    .out_sol(current.out_sol), .out_eol(current.out_eol),
    .out_disp(current.out_disp), .out_class(current.out_class),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(current.prdata), .pready(current.pready), .pslverr(current.pslverr));

  // clocks as the testbench runs them, so that no edge of one meets an edge of another
  initial begin
    #0.3;
    forever begin
      clk = 1'b1;
      #0.4;
      clk = 1'b0;
      #0.4;
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #2.0;
      pclk = 1'b0;
      #2.0;
    end
  end

  initial begin
    #7.7;
    forever begin
      tck = 1'b1;
      #10.0;
      tck = 1'b0;
      #10.0;
    end
  end

  longint cycle = 0;
  longint cycles = 400000;
  bit running = 1'b1;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int per_mille);
    return ($urandom % 1000) < per_mille;
  endfunction

  // counts
  longint compares = 0;
  longint id_reads = 0;
  longint lines = 0;
  longint full_lines = 0;
  longint short_after_long = 0;
  longint ends [WORD_BEATS];
  longint spacings [8];
  longint gaps = 0;
  longint stray_beats = 0;
  longint frames = 0;
  longint core_resets = 0;
  longint apb_resets = 0;
  longint tap_resets = 0;
  longint commits = 0;
  longint line_time_commits = 0;
  longint bist_starts = 0;
  longint bist_runs = 0;
  longint held_writes = 0;
  longint output_beats = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    foreach (ends[i]) ends[i] = 0;
    foreach (spacings[i]) spacings[i] = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (current.out_valid === 1'b1) output_beats++;
  end

  // Stream: lines of every length in whole beats, many of them shorter than
  // the line two before and many ending in a word's first beat, spaced
  // LINE_TIME to LINE_TIME + 7 after the last SOL and most often exactly
  // LINE_TIME, in frames of one to eight lines. A few lines stop in
  // mid-line or go on past the eol slot, a few come after a long pause, and
  // stray beats come in the blanking.
  int line_beats = 0;
  int beat_index = 0;
  int lengths [2] = '{0, 0};
  int base = 0;
  int frame_left = 0;
  int gap_at = -1;
  longint next_sol = 200;
  longint last_sol = 0;
  bit in_line = 1'b0;
  bit frames_open = 1'b0;

  // the core's line time, or the longest that the run programs while the core has none
  function automatic int line_time();
    int value;
    value = int'(u_reference.active_line_time);
    return (value >= 2048 && value <= 2063) ? value : 2063;
  endfunction

  function automatic logic [11:0] disparity(input int value);
    if (value < 0) return 12'd0;
    if (value > 4095) return 12'hFFF;
    return 12'(value);
  endfunction

  always @(posedge clk) begin
    int extra;
    int spacing;
    bit last;
    in_valid <= 1'b0;
    in_sof <= 1'b0;
    in_eof <= 1'b0;
    in_sol <= 1'b0;
    in_eol <= 1'b0;
    in_left <= 24'($urandom);
    in_right <= 24'($urandom);
    in_boundary <= 2'($urandom);
    if (!in_line && cycle + 1 >= next_sol) begin
      in_line = 1'b1;
      beat_index = 0;
      if (chance(250)) line_beats = MAX_BEATS;
      else if (chance(270) && lengths[0] > 40) line_beats = pick(1, lengths[0] - 8);
      else if (chance(500)) line_beats = pick(1, 80);
      else line_beats = pick(1, MAX_BEATS);
      if (line_beats < MAX_BEATS && chance(350)) line_beats = line_beats / WORD_BEATS * WORD_BEATS + 1;
      if (line_beats < lengths[0] - 8) short_after_long++;
      if (line_beats == MAX_BEATS) full_lines++;
      ends[(line_beats - 1) % WORD_BEATS]++;
      lengths[0] = lengths[1];
      lengths[1] = line_beats;
      gap_at = chance(40) ? pick(1, line_beats) : -1;
      base = pick(0, 1400);
      if (frame_left == 0) frame_left = pick(1, 8);
      spacing = int'(cycle + 1 - last_sol) - int'(line_time());
      if (spacing >= 0 && spacing < 8) spacings[spacing]++;
      last_sol = cycle + 1;
      lines++;
    end
    if (in_line) begin
      last = beat_index == line_beats - 1;
      if (beat_index == gap_at) begin
        gaps++;
        in_line = 1'b0;
        frame_left = frame_left > 0 ? frame_left - 1 : 0;
      end else begin
        in_valid <= 1'b1;
        in_sol <= beat_index == 0;
        in_sof <= beat_index == 0 && frame_left > 0 && frames_open == 1'b0;
        in_eol <= last && !chance(10);
        in_eof <= last && frame_left == 1;
        for (int lane = 0; lane < LANES; lane++) begin
          in_left[12*lane +: 12] <= chance(40) ? 12'($urandom) : disparity(base + pick(-4, 4));
          in_right[12*lane +: 12] <= chance(15) ? 12'($urandom) : disparity(base + pick(-4, 4));
          in_boundary[lane] <= chance(8);
        end
        if (beat_index == 0 && frames_open == 1'b0) begin
          frames_open = 1'b1;
          frames++;
        end
        if (last) begin
          in_line = 1'b0;
          frame_left--;
          if (frame_left == 0) frames_open = 1'b0;
        end
        beat_index++;
      end
      if (!in_line) begin
        extra = chance(400) ? 0 : chance(750) ? pick(0, 7) : pick(8, 3000);
        next_sol = last_sol + longint'(line_time()) + extra;
      end
    end else if (chance(1) && cycle + 4 < next_sol) begin
      in_valid <= 1'b1;
      stray_beats++;
    end
  end

  // apb master: register reads, shadow writes, commits and clears
  logic [31:0] read_data;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    for (int waits = 0; waits < 16; waits++) begin
      @(posedge pclk);
      if (presetn !== 1'b1 || reference.pready === 1'b1) break;
    end
    if (!write && paddr == REG_ID && reference.pready === 1'b1) id_reads++;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  // After a reset of either side the line time is set again, since
  // LINE_TIME resets to 65,535 and lines that far apart would leave the
  // run nearly empty. Written values other than 2,048 to 2,063 lie below
  // the range and are refused.
  bit reprogram = 1'b1;

  initial begin : apb_traffic
    int choice;
    static logic [11:0] read_only [4] = '{12'h000, 12'h014, 12'h018, 12'h01C};
    forever begin
      repeat (pick(4, 400)) @(posedge pclk);
      if (presetn !== 1'b1 || rst_n !== 1'b1) continue;
      if (reprogram) begin
        reprogram = 1'b0;
        repeat (40) @(posedge pclk);
        apb_access(1'b1, REG_LINE_TIME, 32'(pick(2048, 2055)));
        apb_access(1'b1, REG_CONTROL, 32'd1);
        commits++;
        continue;
      end
      choice = pick(0, 99);
      if (choice < 50) begin
        apb_access(1'b0, chance(900) ? 12'(4 * pick(0, 7)) : 12'($urandom), '0);
      end else if (choice < 58) begin
        apb_access(1'b1, REG_LINE_TIME, chance(900) ? 32'(pick(2048, 2063)) : 32'($urandom % 2048));
      end else if (choice < 70) begin
        apb_access(1'b1, REG_TOLERANCE, chance(800) ? 32'(pick(8, 32)) : $urandom);
      end else if (choice < 80) begin
        apb_access(1'b1, REG_ISLAND_WIDTH, $urandom);
      end else if (choice < 86) begin
        apb_access(1'b1, REG_CONTROL, 32'(pick(0, 3)));
        commits++;
      end else begin
        apb_access(1'b1, chance(700) ? read_only[pick(0, 3)] : 12'($urandom | 32'h20), $urandom);
      end
    end
  end

  // tap: BIST runs with masks holding bits 1 and 3 beside fitted macros,
  // status and identification scans, and now and then a random walk
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
  endtask

  task automatic tap_to_idle();
    repeat (6) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data[i]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  initial begin : tap_traffic
    int choice;
    logic [9:0] mask;
    wait (trst_n === 1'b1);
    tap_to_idle();
    forever begin
      repeat (pick(20, 600)) tap_step(1'b0, 1'b0);
      if (trst_n !== 1'b1) begin
        wait (trst_n === 1'b1);
        tap_to_idle();
      end
      choice = pick(0, 99);
      if (choice < 14) begin
        mask = NOT_FITTED | (10'($urandom) & FITTED);
        if ((mask & FITTED) == '0) mask |= 10'h001;
        tap_ir(IR_TEST_SETUP);
        tap_dr(10, {54'd0, mask});
        tap_ir(IR_BIST_CTRL);
        tap_dr(1, 64'd1);
        bist_starts++;
      end else if (choice < 50) begin
        tap_ir(IR_BIST_STATUS);
        repeat (pick(1, 3)) tap_dr(30, 64'($urandom));
      end else if (choice < 60) begin
        tap_ir(IR_IDCODE);
        tap_dr(32, 64'($urandom));
      end else if (choice < 70) begin
        tap_ir(IR_TEST_SETUP);
        tap_dr(10, {54'd0, NOT_FITTED | (10'($urandom) & FITTED)});
      end else if (choice < 80) begin
        tap_ir(chance(500) ? IR_BYPASS : 4'($urandom));
        tap_dr(pick(1, 40), {$urandom, $urandom});
      end else if (choice < 85) begin
        repeat (pick(1, 30)) tap_step(1'($urandom), 1'($urandom));
        tap_to_idle();
      end
    end
  end

  longint flushes = 0;

  always @(posedge clk) begin
    if (u_reference.u_mbist.start) bist_runs++;
    if (u_reference.dp_flush === 1'b1) flushes++;
  end

  // resets: core, APB and TAP, each at least its minimum length
  initial begin : reset_traffic
    int which;
    #200.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    forever begin
      #(1.0 * pick(15000, 40000));
      which = pick(0, 2);
      case (which)
        0: begin
          rst_n = 1'b0;
          core_resets++;
        end
        1: begin
          presetn = 1'b0;
          apb_resets++;
        end
        default: begin
          trst_n = 1'b0;
          tap_resets++;
        end
      endcase
      #(1.0 * pick(200, 600));
      rst_n = 1'b1;
      presetn = 1'b1;
      trst_n = 1'b1;
      if (which < 2) reprogram = 1'b1;
    end
  end

  // The derivative's holding register, from its line buffer's own signals:
  // cycles with a held word, and lines ending in a word's first beat as the
  // word before loses its cycle to an output read.
  longint held_at_end = 0;

  always @(posedge clk) begin
    if (u_current.u_back.u_line_buffer.hold_valid === 1'b1) held_writes++;
    if (u_current.u_back.u_line_buffer.cls_valid === 1'b1 && u_current.u_back.u_line_buffer.cls_eol === 1'b1
        && u_current.u_back.u_line_buffer.slot === '0 && u_current.u_back.u_line_buffer.write_pending === 1'b1
        && u_current.u_back.u_line_buffer.mid_grant[u_current.u_back.u_line_buffer.write_macro] === 1'b0)
      held_at_end++;
  end

  // Every port is compared between all clock edges, but for two values
  // that may differ. The ID register holds each part's own value. The
  // disparities and classes that the output registers load while out_valid
  // is low come from whatever word the line-buffer macros last returned,
  // which the interface leaves undefined and the two macro arrangements
  // make different, so they are counted and not compared.
  longint unqualified_differences = 0;

  function automatic bit differs();
    ports_t masked;
    masked = current;
    if (paddr == REG_ID && psel === 1'b1 && reference.prdata === ID_RELEASE && current.prdata === ID_DERIVATIVE)
      masked.prdata = ID_RELEASE;
    if (reference.out_valid === 1'b0 && current.out_valid === 1'b0
        && {masked.out_disp, masked.out_class} !== {reference.out_disp, reference.out_class}) begin
      unqualified_differences++;
      masked.out_disp = reference.out_disp;
      masked.out_class = reference.out_class;
    end
    return masked !== reference;
  endfunction

  initial begin : compare
    #200.65;
    forever begin
      compares++;
      if (differs()) begin
        report_mismatch();
        $finish;
      end
      if (cycle >= cycles) begin
        report_counts();
        $finish;
      end
      #0.8;
    end
  end

  task automatic report_mismatch();
    $display("LOCKSTEP MISMATCH block at cycle %0d, %0.2f ns, out_valid %b", cycle, $realtime, reference.out_valid);
    if (reference.tdo !== current.tdo) $display("  tdo: %b against %b", reference.tdo, current.tdo);
    if (reference.scan_out !== current.scan_out) $display("  scan_out: %h against %h", reference.scan_out, current.scan_out);
    if (reference.out_valid !== current.out_valid) $display("  out_valid: %b against %b", reference.out_valid, current.out_valid);
    if (reference.out_sof !== current.out_sof || reference.out_eof !== current.out_eof
        || reference.out_sol !== current.out_sol || reference.out_eol !== current.out_eol)
      $display("  out markers sof eof sol eol: %b%b%b%b against %b%b%b%b", reference.out_sof, reference.out_eof,
               reference.out_sol, reference.out_eol, current.out_sof, current.out_eof, current.out_sol, current.out_eol);
    if (reference.out_disp !== current.out_disp) $display("  out_disp: %h against %h", reference.out_disp, current.out_disp);
    if (reference.out_class !== current.out_class) $display("  out_class: %b against %b", reference.out_class, current.out_class);
    if (reference.prdata !== current.prdata) $display("  prdata: %h against %h (paddr %h)", reference.prdata, current.prdata, paddr);
    if (reference.pready !== current.pready) $display("  pready: %b against %b", reference.pready, current.pready);
    if (reference.pslverr !== current.pslverr) $display("  pslverr: %b against %b", reference.pslverr, current.pslverr);
    $error("lockstep block: release 1.5 and the derivative differ at cycle %0d", cycle);
  endtask

  task automatic report_counts();
    bit reached;
    $display("lockstep block: %0d core cycles, %0d comparisons of every port, %0d ID reads with the ID value set aside",
             cycle, compares, id_reads);
    $display("lockstep block: %0d comparisons with out_valid low in which out_disp or out_class differed and were set aside",
             unqualified_differences);
    $display("lockstep block: %0d lines (%0d full, %0d shorter than the line two before), %0d frames, %0d output beats",
             lines, full_lines, short_after_long, frames, output_beats);
    $display("lockstep block: lines ending in beats 0 to 7 of a word %0d %0d %0d %0d %0d %0d %0d %0d",
             ends[0], ends[1], ends[2], ends[3], ends[4], ends[5], ends[6], ends[7]);
    $display("lockstep block: spacings LINE_TIME + 0 to 7 %0d %0d %0d %0d %0d %0d %0d %0d",
             spacings[0], spacings[1], spacings[2], spacings[3], spacings[4], spacings[5], spacings[6], spacings[7]);
    $display("lockstep block: %0d gaps in mid-line, %0d stray beats, %0d control writes, %0d BIST starts scanned, %0d BIST runs",
             gaps, stray_beats, commits, bist_starts, bist_runs);
    $display("lockstep block: resets core %0d, APB %0d, TAP %0d, datapath flushes %0d", core_resets, apb_resets, tap_resets,
             flushes);
    $display("cover block: cycles with a word in the derivative's holding register %0d, lines ending in a word's first beat as the word before is held %0d",
             held_writes, held_at_end);
    reached = full_lines > 0 && short_after_long > 0 && gaps > 0 && stray_beats > 0 && bist_runs > 0
              && core_resets > 0 && apb_resets > 0 && tap_resets > 0 && flushes > 0 && id_reads > 0 && held_writes > 0
              && held_at_end > 0;
    foreach (ends[i]) reached &= ends[i] > 0;
    foreach (spacings[i]) reached &= spacings[i] > 0;
    if (!reached) $error("lockstep block: a traffic case was never reached");
    else $display("LOCKSTEP PASS block");
  endtask

endmodule
