`timescale 1ns/1ps

module dru_tb;

  localparam int LANES = 2;
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_PRINTED = 20;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;

  localparam logic [31:0] ID_VALUE = 32'h4452_5501;
  localparam logic [31:0] IDCODE_VALUE = 32'h0D4A_7001;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_LINE_TIME = 12'h008;
  localparam logic [11:0] REG_TOLERANCE = 12'h00C;
  localparam logic [11:0] REG_ISLAND_WIDTH = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] REG_ACTIVE_LINE_TIME = 12'h01C;

  localparam logic [31:0] CONTROL_COMMIT = 32'h1;
  localparam logic [31:0] CONTROL_CLEAR = 32'h2;
  localparam logic [31:0] CONTROL_BUSY = 32'h1;
  localparam logic [31:0] CONTROL_CORE_IN_RESET = 32'h2;
  localparam logic [31:0] CONTROL_ABANDONED = 32'h4;

  localparam logic [6:0] STATUS_EARLY_SOL = 7'h01;
  localparam logic [6:0] STATUS_DROPPED = 7'h20;
  localparam logic [31:0] STATUS_PENDING = 32'h100;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_TEST_SETUP = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam int BIST_STATUS_BITS = 30;
  localparam int TEST_SETUP_BITS = 10;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic in_eof = 1'b0;
  logic in_sol = 1'b0;
  logic in_eol = 1'b0;
  logic [LANES*12-1:0] in_left = '0;
  logic [LANES*12-1:0] in_right = '0;
  logic [LANES-1:0] in_boundary = '0;
  wire out_valid;
  wire out_sof;
  wire out_eof;
  wire out_sol;
  wire out_eol;
  wire [LANES*12-1:0] out_disp;
  wire [LANES*2-1:0] out_class;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;

  dru dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .in_valid(in_valid), .in_sof(in_sof), .in_eof(in_eof), .in_sol(in_sol), .in_eol(in_eol),
    .in_left(in_left), .in_right(in_right), .in_boundary(in_boundary),
    .out_valid(out_valid), .out_sof(out_sof), .out_eof(out_eof), .out_sol(out_sol), .out_eol(out_eol),
    .out_disp(out_disp), .out_class(out_class),
    .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite), .pwdata(pwdata),
    .prdata(prdata), .pready(pready), .pslverr(pslverr));

  // clocks
  real clk_period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  bit clk_hold = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    #0.3;
    forever begin
      if (!clk_hold) clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #7.7;
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // core clock edge count: read right after an edge it gives that edge's index
  longint clk_count = 0;
  always @(posedge clk) clk_count <= clk_count + 1;

  task automatic wait_edge(input longint edge_index);
    do @(posedge clk); while (clk_count < edge_index);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // errors and verdict
  int error_count = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected)
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, expected, got));
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog
  realtime watchdog_at = 100000.0;

  task automatic arm_watchdog(input real span_ns);
    watchdog_at = $realtime + span_ns;
  endtask

  initial begin
    forever begin
      #500.0;
      if ($realtime > watchdog_at) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

  // stream input queue and driver
  typedef struct packed {
    longint edge_index;
    logic [79:0] word;
  } in_beat_t;

  typedef struct packed {
    longint edge_index;
    logic [63:0] word;
  } out_beat_t;

  in_beat_t input_queue[$];
  out_beat_t expect_queue[$];
  bit driver_on = 1'b1;
  longint last_sol_edge = -(64'sd1 << 40);
  bit measure_on = 1'b0;
  longint input_sol_edges[$];

  always @(posedge clk) begin
    if (driver_on) begin
      while (input_queue.size() > 0 && input_queue[0].edge_index <= clk_count) begin
        fail($sformatf("stimulus beat for edge %0d came too late", input_queue[0].edge_index));
        void'(input_queue.pop_front());
      end
      if (input_queue.size() > 0 && input_queue[0].edge_index == clk_count + 1) begin
        in_valid <= 1'b1;
        in_sof <= input_queue[0].word[59];
        in_eof <= input_queue[0].word[58];
        in_sol <= input_queue[0].word[57];
        in_eol <= input_queue[0].word[56];
        in_boundary <= input_queue[0].word[49:48];
        in_right <= input_queue[0].word[47:24];
        in_left <= input_queue[0].word[23:0];
        if (input_queue[0].word[57]) begin
          last_sol_edge <= clk_count + 1;
          if (measure_on) input_sol_edges.push_back(clk_count + 1);
        end
        void'(input_queue.pop_front());
      end else begin
        // idle cycles carry markers and changing data, which the core must ignore
        in_valid <= 1'b0;
        in_sof <= 1'b1;
        in_eof <= 1'b1;
        in_sol <= 1'b1;
        in_eol <= 1'b1;
        in_left <= ~in_left;
        in_right <= ~in_right;
        in_boundary <= ~in_boundary;
      end
    end
  end

  // output monitor
  bit monitor_on = 1'b0;
  string case_name = "none";
  longint case_start = 0;
  longint cut_start = -1;
  longint cut_end = -1;
  longint cut_at = 0;
  longint cut_stop_edge = -1;
  bit cut_stopped = 1'b0;
  longint out_line_sol = 0;
  longint out_line_beats = 0;
  longint out_beats_total = 0;
  longint out_span_total = 0;
  longint output_sol_edges[$];

  function automatic logic [43:0] observed_beat();
    return {out_sof, out_eof, out_sol, out_eol, 1'b0, 11'd0, out_class, out_disp};
  endfunction

  function automatic string beat_text(input logic [43:0] beat);
    return $sformatf("sof=%b eof=%b sol=%b eol=%b class=%h disp=%h",
                     beat[43], beat[42], beat[41], beat[40], beat[27:24], beat[23:0]);
  endfunction

  always @(posedge clk) begin
    if (monitor_on) begin
      logic have;
      logic in_cut;
      out_beat_t expected;
      if (cut_end >= 0 && clk_count >= cut_end) begin
        expect_queue.delete();
        cut_start = -1;
        cut_end = -1;
      end
      in_cut = cut_start >= 0 && clk_count >= cut_start;
      while (expect_queue.size() > 0 && expect_queue[0].edge_index < clk_count) begin
        fail($sformatf("expected beat at edge %0d was skipped", expect_queue[0].edge_index));
        void'(expect_queue.pop_front());
      end
      have = expect_queue.size() > 0 && expect_queue[0].edge_index == clk_count;
      if (have) begin
        expected = expect_queue.pop_front();
        if (in_cut) begin
          if (out_valid === 1'b0) begin
            if (!cut_stopped) cut_stop_edge = clk_count;
            cut_stopped = 1'b1;
          end
          else if (cut_stopped || out_valid !== 1'b1 || observed_beat() !== expected.word[43:0])
            fail($sformatf("case %s cycle %0d after the disturbance: out_valid=%b %s, expected nothing or %s",
                           case_name, clk_count - case_start, out_valid, beat_text(observed_beat()),
                           beat_text(expected.word[43:0])));
        end else if (out_valid !== 1'b1 || observed_beat() !== expected.word[43:0]) begin
          fail($sformatf("MISMATCH case %s cycle %0d: expected %s, got out_valid=%b %s",
                         case_name, clk_count - case_start, beat_text(expected.word[43:0]),
                         out_valid, beat_text(observed_beat())));
        end
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("MISMATCH case %s cycle %0d: expected out_valid=0, got out_valid=%b %s",
                       case_name, clk_count - case_start, out_valid, beat_text(observed_beat())));
      end
      if (measure_on && out_valid === 1'b1) begin
        if (out_sol === 1'b1) begin
          out_line_sol = clk_count;
          out_line_beats = 0;
          output_sol_edges.push_back(clk_count);
        end
        out_line_beats++;
        if (out_eol === 1'b1) begin
          out_beats_total += out_line_beats;
          out_span_total += clk_count - out_line_sol + 1;
        end
      end
    end
  end

  // apb master; the first accesses after presetn wait for the domain's reset pipeline
  bit apb_lock = 1'b0;
  realtime apb_ready_at = 0.0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits,
                            output bit completed);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
    if ($realtime < apb_ready_at) #(apb_ready_at - $realtime);
    completed = 1'b0;
    waits = 0;
    read_data = 'x;
    error = 1'bx;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) break;
      if (pready === 1'b1) begin
        completed = 1'b1;
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > 16) break;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    bit completed;
    apb_access(1'b0, address, '0, data, error, waits, completed);
    if (!completed) fail($sformatf("APB read of 0x%03h did not complete", address));
    else if (waits != 0) fail($sformatf("APB read of 0x%03h took %0d wait states", address, waits));
    else if (error !== 1'b0) fail($sformatf("APB read of 0x%03h: unexpected PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit completed;
    apb_access(1'b1, address, data, read_data, error, waits, completed);
    if (!completed) fail($sformatf("APB write of 0x%03h did not complete", address));
    else if (waits != 0) fail($sformatf("APB write of 0x%03h took %0d wait states", address, waits));
    else if (error !== 1'b0) fail($sformatf("APB write of 0x%0h to 0x%03h: unexpected PSLVERR", data, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit completed;
    apb_access(1'b1, address, data, read_data, error, waits, completed);
    if (!completed || waits != 0 || error !== 1'b1)
      fail($sformatf("APB write of 0x%0h to 0x%03h (%s): expected PSLVERR, got completed=%0b waits=%0d pslverr=%b",
                     data, address, why, completed, waits, error));
  endtask

  task automatic apb_read_refused(input logic [11:0] address);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit completed;
    apb_access(1'b0, address, '0, read_data, error, waits, completed);
    if (!completed || waits != 0 || error !== 1'b1 || read_data !== 32'd0)
      fail($sformatf("APB read of unmapped 0x%03h: expected PSLVERR and 0, got completed=%0b pslverr=%b data=0x%0h",
                     address, completed, error, read_data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h expected 0x%0h, got 0x%0h", what, address, expected, data));
  endtask

  // polls until (register & mask) == value
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input real timeout_ns, input string what, output logic [31:0] data);
    realtime limit;
    limit = $realtime + timeout_ns;
    forever begin
      apb_read(address, data);
      if ((data & mask) === value) break;
      if ($realtime > limit) begin
        fail($sformatf("%s: register 0x%03h stayed 0x%0h (waited for 0x%0h under mask 0x%0h)",
                       what, address, data, value, mask));
        break;
      end
    end
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] data;
    apb_poll(REG_CONTROL, CONTROL_BUSY, 32'd0, 2000.0, {what, ": CONTROL.BUSY"}, data);
  endtask

  // configuration: shadows, commit with status clear, wait until applied
  logic [15:0] active_line_time = 16'hFFFF;

  // one-beat frame for a new LINE_TIME that waits for a frame start to drop; an idle core may apply it at once
  task automatic drive_frame_start();
    @(posedge clk);
    input_queue.push_back('{edge_index: clk_count + 4, word: {20'd0, 4'b1111, 56'd0}});
    wait_input_drained();
  endtask

  task automatic apply_config(input logic [15:0] line_time, input logic [11:0] tolerance,
                              input logic [3:0] island, input string what);
    logic [31:0] data;
    logic [31:0] old_line_time;
    wait_not_busy(what);
    apb_read(REG_ACTIVE_LINE_TIME, old_line_time);
    apb_write(REG_LINE_TIME, {16'd0, line_time});
    apb_write(REG_TOLERANCE, {20'd0, tolerance});
    apb_write(REG_ISLAND_WIDTH, {28'd0, island});
    apb_write(REG_CONTROL, CONTROL_COMMIT | CONTROL_CLEAR);
    wait_not_busy(what);
    #200.0;
    apb_read(REG_ACTIVE_LINE_TIME, data);
    if (old_line_time[15:0] != line_time && data[15:0] != line_time) begin
      apb_poll(REG_STATUS, 32'h17F, STATUS_PENDING, 1000.0, {what, ": STATUS with a new LINE_TIME pending"}, data);
      drive_frame_start();
      apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, {16'd0, line_time}, 5000.0, {what, ": ACTIVE_LINE_TIME"}, data);
      apb_poll(REG_STATUS, 32'h17F, {25'd0, STATUS_DROPPED}, 2000.0, {what, ": STATUS after the drain"}, data);
      apb_write(REG_CONTROL, CONTROL_CLEAR);
      wait_not_busy(what);
    end
    apb_poll(REG_STATUS, 32'h07F, 32'd0, 2000.0, {what, ": STATUS after clear"}, data);
    active_line_time = line_time;
  endtask

  // case files
  string cases_dir = "tests/cases";
  logic [31:0] case_config [0:15];
  logic [79:0] case_stim [0:MAX_BEATS-1];
  logic [63:0] case_expect [0:MAX_BEATS-1];
  logic [63:0] case_events [0:MAX_EVENTS-1];
  int stim_count = 0;
  int expect_count = 0;
  int event_count = 0;
  logic [15:0] case_line_time;
  logic [11:0] case_tolerance;
  logic [3:0] case_island;
  longint case_last = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_stim[i]) case_stim[i] = '1;
    foreach (case_expect[i]) case_expect[i] = '1;
    foreach (case_events[i]) case_events[i] = '1;
    if (!file_exists({folder, "/config.hex"}) || !file_exists({folder, "/stim.hex"})
        || !file_exists({folder, "/expect.hex"})) begin
      fail($sformatf("case %s: config.hex, stim.hex or expect.hex missing in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/stim.hex"}, case_stim);
    $readmemh({folder, "/expect.hex"}, case_expect);
    if (file_exists({folder, "/events.hex"}))
      $readmemh({folder, "/events.hex"}, case_events);

    stim_count = 0;
    while (stim_count < MAX_BEATS && case_stim[stim_count] !== '1) stim_count++;
    expect_count = 0;
    while (expect_count < MAX_BEATS && case_expect[expect_count] !== '1) expect_count++;
    event_count = 0;
    while (event_count < MAX_EVENTS && case_events[event_count] !== '1) event_count++;

    case_line_time = case_config[0][15:0];
    case_tolerance = case_config[1][11:0];
    case_island = case_config[2][3:0];
    case_last = case_config[3];
    if (case_config[3] === '1 || case_config[4] === '1 || case_config[5] === '1)
      fail($sformatf("case %s: config.hex lacks the last cycle or the expected STATUS and OVERFLOW_COUNT", name));
    for (int i = 1; i < stim_count; i++)
      if (case_stim[i][79:60] <= case_stim[i-1][79:60])
        fail($sformatf("case %s: stim.hex beat %0d out of cycle order", name, i));
    for (int i = 1; i < expect_count; i++)
      if (case_expect[i][63:44] <= case_expect[i-1][63:44])
        fail($sformatf("case %s: expect.hex beat %0d out of cycle order", name, i));
    if (expect_count > 0 && case_expect[expect_count-1][63:44] > case_last)
      fail($sformatf("case %s: expected beats after the last cycle", name));
    case_name = name;
    $display("case %s: %0d input beats, %0d output beats, %0d events, LINE_TIME %0d, last cycle %0d",
             name, stim_count, expect_count, event_count, case_line_time, case_last);
  endtask

  // start of the loaded case's stream, respecting the line spacing from earlier traffic
  task automatic start_case(output longint start);
    longint spacing;
    longint earliest;
    spacing = (case_line_time > active_line_time) ? case_line_time : active_line_time;
    earliest = last_sol_edge + spacing + 16;
    @(posedge clk);
    start = clk_count + 8;
    if (start < earliest) start = earliest;
    case_start = start;
    for (int i = 0; i < stim_count; i++)
      input_queue.push_back('{edge_index: start + case_stim[i][79:60], word: case_stim[i]});
    for (int i = 0; i < expect_count; i++)
      expect_queue.push_back('{edge_index: start + case_expect[i][63:44], word: case_expect[i]});
    for (int i = 0; i < event_count; i++) begin
      automatic logic [63:0] event_word = case_events[i];
      automatic longint event_edge = start + event_word[63:44];
      fork
        begin
          wait_edge(event_edge);
          case_event(event_word[43:40], event_word[31:0]);
        end
      join_none
    end
    arm_watchdog((case_last + (start - clk_count)) * clk_period_ns + 50000.0);
  endtask

  task automatic case_event(input logic [3:0] kind, input logic [31:0] value);
    case (kind)
      4'd1: begin
        wait_not_busy("case event commit");
        apb_write(REG_LINE_TIME, {16'd0, value[31:16]});
        apb_write(REG_TOLERANCE, {20'd0, value[15:4]});
        apb_write(REG_ISLAND_WIDTH, {28'd0, value[3:0]});
        apb_write(REG_CONTROL, CONTROL_COMMIT);
      end
      4'd2: begin
        wait_not_busy("case event clear");
        apb_write(REG_CONTROL, CONTROL_CLEAR);
      end
      default: fail($sformatf("case %s: unknown event kind %0d", case_name, kind));
    endcase
  endtask

  task automatic finish_case(input longint start);
    wait_edge(start + case_last + 1);
    if (expect_queue.size() != 0) begin
      fail($sformatf("case %s: %0d expected beats never checked", case_name, expect_queue.size()));
      expect_queue.delete();
    end
    if (input_queue.size() != 0) begin
      fail($sformatf("case %s: %0d input beats left after the last cycle", case_name, input_queue.size()));
      input_queue.delete();
    end
  endtask

  task automatic check_case_status();
    logic [31:0] status;
    logic [31:0] overflow;
    #300.0;
    wait_not_busy("case status");
    apb_read(REG_STATUS, status);
    apb_read(REG_OVERFLOW_COUNT, overflow);
    if (status[6:0] !== case_config[4][6:0])
      fail($sformatf("case %s: STATUS sticky bits expected 0x%02h, got 0x%02h",
                     case_name, case_config[4][6:0], status[6:0]));
    if (overflow[15:0] !== case_config[5][15:0])
      fail($sformatf("case %s: OVERFLOW_COUNT expected %0d, got %0d",
                     case_name, case_config[5][15:0], overflow[15:0]));
  endtask

  task automatic run_case(input string name);
    longint start;
    load_case(name);
    apply_config(case_line_time, case_tolerance, case_island, {"setup of ", name});
    start_case(start);
    finish_case(start);
    check_case_status();
    $display("case %s done at %0.1f ns, %0d errors so far", name, $realtime, error_count);
  endtask

  // middle beat of the first output line, as a case cycle
  function automatic longint first_line_middle();
    longint first;
    longint last;
    first = -1;
    last = -1;
    for (int i = 0; i < expect_count; i++) begin
      if (first < 0 && case_expect[i][41]) first = case_expect[i][63:44];
      if (first >= 0 && case_expect[i][40]) begin
        last = case_expect[i][63:44];
        break;
      end
    end
    if (first < 0 || last < 0) begin
      fail($sformatf("case %s has no complete output line to disturb", case_name));
      return case_last / 2;
    end
    return (first + last) / 2;
  endfunction

  // cut: expected beats from edge_index on may stop, and none may come from edge_index + bound on

  task automatic cut_stream(input longint edge_index, input int bound);
    cut_stopped = 1'b0;
    cut_stop_edge = -1;
    cut_at = edge_index;
    cut_start = edge_index;
    cut_end = edge_index + bound;
  endtask

  task automatic report_cut(input string what);
    wait (cut_end < 0);
    $display("%s at case cycle %0d, output stopped at cycle %0d", what, cut_at - case_start,
             cut_stop_edge < 0 ? -1 : cut_stop_edge - case_start);
  endtask

  // input after a disturbance stops at the next frame start
  task automatic truncate_input_at_next_sof(input longint edge_index);
    int keep;
    keep = input_queue.size();
    for (int i = 0; i < input_queue.size(); i++) begin
      if (input_queue[i].edge_index > edge_index && input_queue[i].word[59] && input_queue[i].word[57]) begin
        keep = i;
        break;
      end
    end
    while (input_queue.size() > keep) void'(input_queue.pop_back());
  endtask

  task automatic truncate_input_after(input longint edge_index);
    while (input_queue.size() > 0 && input_queue[input_queue.size()-1].edge_index > edge_index)
      void'(input_queue.pop_back());
  endtask

  task automatic wait_input_drained();
    while (input_queue.size() != 0) @(posedge clk);
    @(posedge clk);
  endtask

  // tap driver: steps start in the low phase of tck; tdo is sampled at the rising edge
  realtime tap_aligned_at = -1.0;
  bit tap_in_reset = 1'b0;

  task automatic tap_align();
    if ($realtime != tap_aligned_at) begin
      @(negedge tck);
      tap_aligned_at = $realtime;
    end
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
    tap_aligned_at = $realtime;
  endtask

  task automatic tap_quiet_step(input logic tms_value);
    logic value;
    tap_step(tms_value, 1'b0, value);
    if (value !== 1'b0) fail("tdo is not 0 outside the shift states");
  endtask

  // scans start in Run-Test/Idle; after trst_n the first step leaves Test-Logic-Reset
  task automatic tap_idle();
    tap_align();
    if (tap_in_reset) begin
      tap_in_reset = 1'b0;
      tap_quiet_step(1'b0);
    end
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    logic value;
    tap_idle();
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], value);
      captured[i] = value;
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP IR capture expected %b, got %b", IR_CAPTURE, captured));
  endtask

  // the update edge is the rising edge that ends the step after the last shift
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic value;
    tap_idle();
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
    tap_quiet_step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_quiet_step(1'b1);
    tap_quiet_step(1'b0);
  endtask

  // time from an aligned start to the update edge of an n-bit DR scan
  function automatic real tap_dr_update_delay(input int length);
    return TCK_PERIOD_NS / 2.0 + TCK_PERIOD_NS * (3 + length);
  endfunction

  task automatic tap_read_idcode(input string what);
    logic [63:0] data;
    tap_dr(32, 64'd0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE expected 0x%08h, got 0x%08h", what, IDCODE_VALUE, data[31:0]));
  endtask

  typedef struct packed {
    logic [11:0] count;
    logic [2:0] element;
    logic [7:0] address;
    logic [3:0] macro;
    logic fail;
    logic done;
    logic busy;
  } bist_status_t;

  task automatic bist_read_status(output bist_status_t status);
    logic [63:0] data;
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    status = data[BIST_STATUS_BITS-1:0];
  endtask

  // the all-macro load for power: a window well inside the first run
  bit bist_window_wanted = 1'b0;

  task automatic bist_start();
    logic [63:0] data;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd1, data);
    if (data[0] !== 1'b0) fail("BIST_CTRL capture is not 0");
    if (bist_window_wanted) begin
      $display("FIGURE bist_start_ns %0.1f", $realtime + 100.0);
      $display("FIGURE bist_end_ns %0.1f", $realtime + 2100.0);
      bist_window_wanted = 1'b0;
    end
  endtask

  task automatic test_setup_scan(input logic [9:0] mask, output logic [9:0] previous);
    logic [63:0] data;
    tap_ir(IR_TEST_SETUP);
    tap_dr(TEST_SETUP_BITS, {54'd0, mask}, data);
    previous = data[9:0];
  endtask

  // polls BIST_STATUS (IR already loaded) until DONE
  task automatic bist_wait_done(input string what, output bist_status_t status);
    logic [63:0] data;
    int polls;
    polls = 0;
    forever begin
      tap_dr(BIST_STATUS_BITS, 64'd0, data);
      status = data[BIST_STATUS_BITS-1:0];
      if (status.busy === 1'b1 && status[29:2] !== '0)
        fail($sformatf("%s: BIST_STATUS fields not 0 while BUSY: 0x%08h", what, status));
      if (status.busy === 1'b0 && status.done === 1'b1) break;
      polls++;
      if (polls > 40) begin
        fail($sformatf("%s: BIST did not finish, status 0x%08h", what, status));
        break;
      end
    end
  endtask

  task automatic bist_run(input string what, output bist_status_t status);
    bist_status_t first;
    logic [63:0] data;
    bist_start();
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    first = data[BIST_STATUS_BITS-1:0];
    if (first.busy !== 1'b1 || first.done !== 1'b0 || first[29:2] !== '0)
      fail($sformatf("%s: BIST_STATUS right after start expected BUSY alone, got 0x%08h", what, first));
    bist_wait_done(what, status);
  endtask

  task automatic bist_expect_pass(input string what);
    bist_status_t status;
    bist_run(what, status);
    if (status.done !== 1'b1 || status.fail !== 1'b0 || status.count !== 12'd0)
      fail($sformatf("%s: BIST expected pass, status 0x%08h", what, status));
  endtask

  // resets
  task automatic reset_all_min_length();
    @(negedge tck);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    tap_aligned_at = $realtime;
    tap_in_reset = 1'b1;
    apb_ready_at = $realtime + 10.0 * PCLK_PERIOD_NS;
    active_line_time = 16'hFFFF;
  endtask

  task automatic check_apb_reset_values(input string what);
    logic [31:0] data;
    apb_expect(REG_ID, ID_VALUE, what);
    apb_expect(REG_CONTROL, 32'd0, what);
    apb_expect(REG_LINE_TIME, 32'h0000_FFFF, what);
    apb_expect(REG_TOLERANCE, 32'h0000_0010, what);
    apb_expect(REG_ISLAND_WIDTH, 32'h0000_0004, what);
    apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, 32'h0000_FFFF, 1000.0, {what, ": ACTIVE_LINE_TIME"}, data);
    apb_expect(REG_STATUS, 32'd0, what);
    apb_expect(REG_OVERFLOW_COUNT, 32'd0, what);
  endtask

  task automatic check_tap_reset_values(input string what);
    logic [9:0] mask;
    bist_status_t status;
    tap_read_idcode(what);
    test_setup_scan(10'h3FF, mask);
    expect_equal({what, ": TEST_SETUP"}, mask, 10'h3FF);
    bist_read_status(status);
    expect_equal({what, ": BIST_STATUS"}, status, 30'd0);
  endtask

  // figures of the workload run
  task automatic report_figures();
    longint extra;
    longint first_extra;
    real pixels_per_cycle;
    if (output_sol_edges.size() != input_sol_edges.size() || output_sol_edges.size() == 0)
      fail($sformatf("workload: %0d input lines but %0d output lines",
                     input_sol_edges.size(), output_sol_edges.size()));
    first_extra = 0;
    for (int i = 0; i < output_sol_edges.size() && i < input_sol_edges.size(); i++) begin
      extra = output_sol_edges[i] - input_sol_edges[i] - 2 * longint'(case_line_time);
      if (i == 0) first_extra = extra;
      else if (extra != first_extra)
        fail($sformatf("workload: line %0d latency extra %0d cycles, line 0 had %0d", i, extra, first_extra));
    end
    pixels_per_cycle = (out_span_total == 0) ? 0.0 : real'(out_beats_total * LANES) / real'(out_span_total);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    $display("FIGURE latency_extra_cycles %0d", first_extra);
  endtask

  // runs
  task automatic test_workload();
    longint start;
    realtime stream_begin;
    load_case("workload");
    apply_config(case_line_time, case_tolerance, case_island, "setup of workload");
    measure_on = 1'b1;
    start_case(start);
    wait_edge(start);
    stream_begin = $realtime;
    finish_case(start);
    measure_on = 1'b0;
    $display("FIGURE workload_start_ns %0.1f", stream_begin);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check_case_status();
    report_figures();
  endtask

  task automatic test_case_run(input string name);
    run_case(name);
  endtask

  // bist
  task automatic test_bypass(input logic [3:0] instruction);
    logic [63:0] data;
    tap_ir(instruction);
    tap_dr(9, 64'h0B5, data);
    if (data[8:0] !== {8'hB5, 1'b0})
      fail($sformatf("instruction %b: bypass expected 0x%03h out, got 0x%03h", instruction, {8'hB5, 1'b0}, data[8:0]));
  endtask

  task automatic bist_in_traffic();
    longint start;
    longint target;
    longint launch;
    logic [63:0] data;
    bist_status_t status;
    load_case("short_a");
    apply_config(case_line_time, case_tolerance, case_island, "setup of short_a");
    tap_ir(IR_BIST_CTRL);
    start_case(start);
    target = start + first_line_middle();
    launch = target - longint'((tap_dr_update_delay(1) + TCK_PERIOD_NS) / clk_period_ns);
    wait_edge(launch);
    tap_align();
    fork
      begin
        #(tap_dr_update_delay(1));
        cut_stream(clk_count + 1, int'(TCK_PERIOD_NS / clk_period_ns) + 16);
        truncate_input_at_next_sof(clk_count);
      end
    join_none
    tap_dr(1, 64'd1, data);
    report_cut("BIST start");

    // tap access while bist runs
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    status = data[BIST_STATUS_BITS-1:0];
    if (status.busy !== 1'b1 || status[29:1] !== '0)
      fail($sformatf("BIST_STATUS read during BIST: expected BUSY alone, got 0x%08h", status));
    apb_expect(REG_ID, ID_VALUE, "APB read during BIST");
    bist_wait_done("BIST in traffic", status);
    if (status.fail !== 1'b0 || status.count !== 12'd0)
      fail($sformatf("BIST in traffic: expected pass, status 0x%08h", status));
    wait_input_drained();
    run_case("short_b");
  endtask

  task automatic test_bist_pass();
    logic [63:0] data;
    logic [9:0] mask;
    bist_status_t status;

    // from the first tck edge after trst_n
    tap_read_idcode("IDCODE from the first tck edge after trst_n");
    bist_window_wanted = 1'b1;
    bist_expect_pass("all-macro BIST after reset");

    // instruction decode
    test_bypass(IR_BYPASS);
    test_bypass(4'b0000);
    test_bypass(4'b0110);
    test_bypass(4'b1011);
    tap_ir(IR_IDCODE);
    tap_read_idcode("IDCODE after loading its instruction");

    // a zero update starts nothing
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd0, data);
    if (data[0] !== 1'b0) fail("BIST_CTRL capture is not 0");
    bist_read_status(status);
    if (status.busy !== 1'b0 || status.done !== 1'b1 || status.fail !== 1'b0)
      fail($sformatf("BIST_CTRL update with 0: expected the earlier pass, got 0x%08h", status));

    // test setup mask
    test_setup_scan(10'h155, mask);
    expect_equal("TEST_SETUP reset value", mask, 10'h3FF);
    test_setup_scan(10'h155, mask);
    expect_equal("TEST_SETUP after update", mask, 10'h155);
    bist_expect_pass("BIST with mask 0x155");
    test_setup_scan(10'h000, mask);
    expect_equal("TEST_SETUP kept through BIST", mask, 10'h155);
    bist_expect_pass("BIST with mask 0");
    test_setup_scan(10'h3FF, mask);
    expect_equal("TEST_SETUP", mask, 10'h000);

    bist_in_traffic();
  endtask

  task automatic test_bist_fault();
    string names[10] = '{"u_sram_lb0_even", "u_sram_lb0_odd", "u_sram_lb1_even", "u_sram_lb1_odd",
                         "u_sram_rt0_even", "u_sram_rt0_odd", "u_sram_rt1_even", "u_sram_rt1_odd",
                         "u_sram_rt2_even", "u_sram_rt2_odd"};
    string instance_name;
    int macro;
    int address;
    int stuck_value;
    logic [2:0] element;
    logic [11:0] count;
    logic [9:0] mask;
    bist_status_t status;

    macro = -1;
    if (!$value$plusargs("sram_fault_inst=%s", instance_name))
      instance_name = "none";
    foreach (names[i]) if (names[i] == instance_name) macro = i;
    if (macro < 0 || !$value$plusargs("sram_fault_addr=%d", address)
        || !$value$plusargs("sram_fault_value=%d", stuck_value)) begin
      fail($sformatf("bist_fault needs +sram_fault_inst (a wrapper name), +sram_fault_addr and +sram_fault_value; got %s", instance_name));
      return;
    end
    // march c-: a bit stuck at 1 fails the r0 of elements 1, 3 and 5; stuck at 0 the r1 of 2 and 4
    element = stuck_value ? 3'd1 : 3'd2;
    count = stuck_value ? 12'd3 : 12'd2;

    tap_read_idcode("IDCODE from the first tck edge after trst_n");

    test_setup_scan(~(10'd1 << macro), mask);
    expect_equal("TEST_SETUP reset value", mask, 10'h3FF);
    bist_expect_pass($sformatf("BIST with macro %0d masked", macro));

    test_setup_scan(10'd1 << macro, mask);
    bist_run($sformatf("BIST of macro %0d alone", macro), status);
    expect_equal("BIST of the faulty macro alone", status,
                 {count, element, address[7:0], macro[3:0], 1'b1, 1'b1, 1'b0});

    test_setup_scan(10'h3FF, mask);
    bist_run("BIST of every macro with one fault", status);
    expect_equal("BIST of every macro with one fault", status,
                 {count, element, address[7:0], macro[3:0], 1'b1, 1'b1, 1'b0});
  endtask

  // resets
  task automatic reset_core_in_traffic();
    longint start;
    longint target;
    logic [31:0] data;
    load_case("short_a");
    apply_config(case_line_time, case_tolerance, case_island, "setup of short_a");
    start_case(start);
    target = start + first_line_middle();
    wait_edge(target);
    #0.2;
    rst_n = 1'b0;
    cut_stream(target + 1, 6);
    fork
      begin
        #100.0;
        apb_poll(REG_CONTROL, CONTROL_CORE_IN_RESET, CONTROL_CORE_IN_RESET, 50.0, "rst_n low: CONTROL.CORE_IN_RESET", data);
        apb_expect(REG_STATUS, 32'd0, "rst_n low: STATUS copy");
        apb_expect(REG_OVERFLOW_COUNT, 32'd0, "rst_n low: OVERFLOW_COUNT copy");
        apb_expect(REG_ACTIVE_LINE_TIME, 32'd0, "rst_n low: ACTIVE_LINE_TIME copy");
        apb_expect(REG_LINE_TIME, {16'd0, case_line_time}, "rst_n low: LINE_TIME shadow");
      end
    join_none
    #(RESET_NS);

    // a frame start in the first cycle after release falls inside the core's reset and is dropped
    rst_n = 1'b1;
    driver_on = 1'b0;
    input_queue.delete();
    in_valid = 1'b1;
    in_sof = 1'b1;
    in_sol = 1'b1;
    in_eol = 1'b0;
    in_eof = 1'b0;
    in_left = '0;
    in_right = '0;
    in_boundary = '0;
    for (int i = 1; i < 8; i++) begin
      @(posedge clk);
      in_sof <= 1'b0;
      in_sol <= 1'b0;
      in_eol <= i == 7;
      in_eof <= i == 7;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    in_sof <= 1'b0;
    in_sol <= 1'b0;
    in_eol <= 1'b0;
    in_eof <= 1'b0;
    driver_on = 1'b1;
    active_line_time = 16'hFFFF;
    report_cut("rst_n");

    #300.0;
    apb_expect(REG_CONTROL, 32'd0, "after rst_n: CONTROL");
    apb_expect(REG_STATUS, {25'd0, STATUS_DROPPED}, "after rst_n and a frame start in its first cycle: STATUS");
    apb_expect(REG_ACTIVE_LINE_TIME, 32'h0000_FFFF, "after rst_n: ACTIVE_LINE_TIME");
    apb_expect(REG_TOLERANCE, {20'd0, case_tolerance}, "after rst_n: TOLERANCE shadow");
    run_case("short_b");
  endtask

  task automatic reset_apb_in_traffic();
    longint start;
    longint target;
    realtime asserted;
    logic [31:0] data;
    int waits;
    load_case("short_a");
    apply_config(case_line_time, case_tolerance, case_island, "setup of short_a");
    start_case(start);
    target = start + first_line_middle();
    wait_edge(target);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    asserted = $realtime;

    // an access presented in reset sees pready, pslverr and prdata low once the reset pipeline has asserted
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = REG_ID;
    repeat (3) @(posedge pclk);
    penable <= 1'b1;
    repeat (37) begin
      @(posedge pclk);
      if (pready !== 1'b0 || pslverr !== 1'b0 || prdata !== 32'd0)
        fail($sformatf("presetn low: pready=%b pslverr=%b prdata=0x%0h", pready, pslverr, prdata));
      penable <= 1'b1;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    #(asserted + RESET_NS - $realtime);

    // read of ID in the first cycle after release
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    paddr = REG_ID;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1 || waits == 8) break;
      if (pslverr !== 1'b0 || prdata !== 32'd0)
        fail($sformatf("first access after presetn, wait state %0d: pslverr=%b prdata=0x%0h", waits, pslverr, prdata));
      waits++;
    end
    if (pready !== 1'b1 || pslverr !== 1'b0 || prdata !== ID_VALUE || waits > 4)
      fail($sformatf("first access after presetn: %0d wait states, pready=%b pslverr=%b prdata=0x%0h",
                     waits, pready, pslverr, prdata));
    psel <= 1'b0;
    penable <= 1'b0;
    apb_lock = 1'b0;

    #100.0;
    wait_not_busy("after presetn");
    apb_expect(REG_CONTROL, 32'd0, "after presetn: CONTROL");
    apb_expect(REG_LINE_TIME, 32'h0000_FFFF, "after presetn: LINE_TIME");
    apb_expect(REG_TOLERANCE, 32'h0000_0010, "after presetn: TOLERANCE");
    apb_expect(REG_ISLAND_WIDTH, 32'h0000_0004, "after presetn: ISLAND_WIDTH");
    apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, {16'd0, case_line_time}, 1000.0,
             "after presetn: ACTIVE_LINE_TIME", data);
    finish_case(start);
    check_case_status();
  endtask

  task automatic reset_tap_in_traffic();
    longint start;
    longint target;
    realtime asserted;
    logic [9:0] mask;
    load_case("short_a");
    apply_config(case_line_time, case_tolerance, case_island, "setup of short_a");
    test_setup_scan(10'h0AA, mask);
    tap_ir(IR_BYPASS);
    start_case(start);
    target = start + first_line_middle();
    wait_edge(target);
    tap_align();
    #1.0;
    trst_n = 1'b0;
    asserted = $realtime;

    fork
      begin
        #50.0;
        apb_expect(REG_ID, ID_VALUE, "trst_n low: ID");
        apb_expect(REG_ACTIVE_LINE_TIME, {16'd0, case_line_time}, "trst_n low: ACTIVE_LINE_TIME");
      end
    join_none

    // an instruction scan while trst_n is low must leave the tap in test-logic-reset
    tap_aligned_at = $realtime;
    tap_in_reset = 1'b0;
    repeat (2) tap_quiet_step(1'b1);
    repeat (2) tap_quiet_step(1'b0);
    repeat (3) tap_quiet_step(1'b1);
    repeat (3) tap_quiet_step(1'b0);
    #(asserted + RESET_NS - $realtime);
    trst_n = 1'b1;
    tap_aligned_at = $realtime;
    tap_in_reset = 1'b1;
    tap_read_idcode("IDCODE from the first tck edge after trst_n in traffic");
    test_setup_scan(10'h3FF, mask);
    expect_equal("TEST_SETUP after trst_n", mask, 10'h3FF);
    finish_case(start);
    check_case_status();
  endtask

  task automatic reset_all_in_traffic();
    longint start;
    longint target;
    load_case("short_a");
    apply_config(case_line_time, case_tolerance, case_island, "setup of short_a");
    start_case(start);
    target = start + first_line_middle();
    wait_edge(target);
    tap_align();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    cut_stream(clk_count + 1, 6);
    truncate_input_after(clk_count + 1);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    tap_aligned_at = $realtime;
    tap_in_reset = 1'b1;
    apb_ready_at = $realtime + 10.0 * PCLK_PERIOD_NS;
    active_line_time = 16'hFFFF;
    report_cut("all resets");
    tap_read_idcode("IDCODE after all resets in traffic");
    check_apb_reset_values("after all resets in traffic");
    check_tap_reset_values("after all resets in traffic");
    run_case("short_b");
  endtask

  task automatic tap_in_core_reset();
    logic [9:0] mask;
    bist_status_t status;
    logic [63:0] data;
    rst_n = 1'b0;
    tap_ir(IR_IDCODE);
    tap_read_idcode("IDCODE with rst_n low");
    test_bypass(IR_BYPASS);
    test_setup_scan(10'h3FF, mask);
    expect_equal("TEST_SETUP with rst_n low", mask, 10'h3FF);
    bist_start();
    bist_read_status(status);
    expect_equal("BIST_STATUS after a start with rst_n low", status, 30'd0);
    rst_n = 1'b1;
    #300.0;
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    expect_equal("BIST_STATUS after a start ignored in rst_n", data, 64'd0);
  endtask

  // test mode and scan enable in and out, then every reset at its minimum length
  task automatic test_mode_excursion();
    monitor_on = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = 16'hA5C3;
    wait_cycles(64);
    scan_en = 1'b0;
    scan_in = 16'h0000;
    wait_cycles(16);
    rst_n = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    wait_cycles(16);
    test_mode = 1'b0;
    wait_cycles(16);
    reset_all_min_length();
    monitor_on = 1'b1;
    #100.0;
    check_apb_reset_values("after test mode");
    check_tap_reset_values("after test mode");
    run_case("short_b");
  endtask

  task automatic test_resets();
    #100.0;
    check_apb_reset_values("after the power-on resets");
    check_tap_reset_values("after the power-on resets");
    tap_in_core_reset();
    reset_core_in_traffic();
    reset_apb_in_traffic();
    reset_tap_in_traffic();
    reset_all_in_traffic();
    test_mode_excursion();
  endtask

  // resets across the clock-crossing handshakes
  // commit written on CONTROL with its access phase ending at done_time
  task automatic commit_at(output realtime done_time, output bit completed);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
    @(posedge pclk);
    done_time = $realtime + 2.0 * PCLK_PERIOD_NS;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= 1'b1;
    paddr <= REG_CONTROL;
    pwdata <= CONTROL_COMMIT;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    completed = pready === 1'b1 && pslverr === 1'b0;
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    apb_lock = 1'b0;
  endtask

  task automatic pulse_reset(input int which, input real delay_ns);
    fork
      begin
        #(delay_ns);
        case (which)
          0: rst_n = 1'b0;
          1: presetn = 1'b0;
          default: trst_n = 1'b0;
        endcase
        #(RESET_NS);
        case (which)
          0: rst_n = 1'b1;
          1: begin
            presetn = 1'b1;
            apb_ready_at = $realtime + 10.0 * PCLK_PERIOD_NS;
          end
          default: begin
            trst_n = 1'b1;
            tap_in_reset = 1'b1;
          end
        endcase
      end
    join_none
  endtask

  task automatic wait_reset_pulse(input int which);
    case (which)
      0: begin wait (rst_n === 1'b0); wait (rst_n === 1'b1); end
      1: begin wait (presetn === 1'b0); wait (presetn === 1'b1); end
      default: begin wait (trst_n === 1'b0); wait (trst_n === 1'b1); end
    endcase
  endtask

  task automatic sweep_commit_core_reset(output real busy_ns);
    realtime done_time;
    bit completed;
    logic [31:0] data;
    int busy_cycles;
    int abandoned_points;

    // handshake length without a reset
    apply_config(16'd2100, 12'h020, 4'd3, "sweep setup");
    apb_write(REG_LINE_TIME, 32'd2200);
    commit_at(done_time, completed);
    forever begin
      apb_read(REG_CONTROL, data);
      if (data[0] === 1'b0 || $realtime > done_time + 2000.0) break;
    end
    busy_ns = $realtime - done_time;
    busy_cycles = int'(busy_ns / clk_period_ns) + 1;
    $display("commit handshake: BUSY cleared within %0.1f ns", busy_ns);

    abandoned_points = 0;
    for (int k = -12; k <= busy_cycles + 4; k += (k < -3) ? 4 : 1) begin
      string point;
      point = $sformatf("rst_n %0d core cycles after a commit", k);
      apb_write(REG_LINE_TIME, 32'd2200 + k + 24);
      @(posedge pclk);
      pulse_reset(0, 3.0 * PCLK_PERIOD_NS + k * clk_period_ns + 0.1);
      commit_at(done_time, completed);
      if (!completed) fail({point, ": commit write not accepted"});
      wait_reset_pulse(0);
      #50.0;
      apb_poll(REG_CONTROL, CONTROL_BUSY | CONTROL_CORE_IN_RESET, 32'd0, 2000.0, point, data);
      apb_read(REG_CONTROL, data);
      if (k <= -2 && data[2] !== 1'b1) fail({point, ": COMMIT_ABANDONED not set"});
      if (k >= busy_cycles + 2 && data[2] !== 1'b0) fail({point, ": COMMIT_ABANDONED set after a finished handshake"});
      abandoned_points += data[2];
      apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, 32'h0000_FFFF, 1000.0, {point, ": ACTIVE_LINE_TIME"}, data);
      #300.0;
      apb_expect(REG_ACTIVE_LINE_TIME, 32'h0000_FFFF, {point, ": configuration loaded after the reset"});
      apb_expect(REG_STATUS, 32'd0, {point, ": STATUS"});
      apb_write(REG_CONTROL, CONTROL_CLEAR);
      wait_not_busy(point);
      apb_expect(REG_CONTROL, 32'd0, {point, ": CONTROL after clear"});
    end
    $display("commit against rst_n: %0d points abandoned", abandoned_points);
    active_line_time = 16'hFFFF;
    apply_config(16'd2300, 12'h020, 4'd3, "commit after the rst_n sweep");
  endtask

  task automatic sweep_commit_apb_reset(input real busy_ns);
    realtime done_time;
    bit completed;
    logic [31:0] data;
    logic [31:0] old_line_time;
    logic [31:0] new_line_time;
    int busy_pclk;
    int loaded_points;
    logic [31:0] active_line;
    bit loaded;

    busy_pclk = int'(busy_ns / PCLK_PERIOD_NS) + 1;
    loaded_points = 0;
    for (int j = -4; j <= 2 * busy_pclk + 4; j++) begin
      string point;
      point = $sformatf("presetn %0.1f pclk cycles after a commit", j / 2.0);
      apb_read(REG_ACTIVE_LINE_TIME, old_line_time);
      new_line_time = (old_line_time == 32'd2100) ? 32'd2200 : 32'd2100;
      apb_write(REG_LINE_TIME, new_line_time);
      apb_write(REG_TOLERANCE, 32'h020);
      apb_write(REG_ISLAND_WIDTH, 32'd3);
      @(posedge pclk);
      pulse_reset(1, 3.0 * PCLK_PERIOD_NS + j * PCLK_PERIOD_NS / 2.0 + 1.0);
      commit_at(done_time, completed);
      if (j >= 0 && !completed) fail({point, ": commit write not accepted"});
      wait_reset_pulse(1);
      #100.0;
      wait_not_busy(point);
      apb_expect(REG_CONTROL, 32'd0, {point, ": CONTROL"});
      apb_expect(REG_LINE_TIME, 32'h0000_FFFF, {point, ": LINE_TIME"});
      apb_expect(REG_TOLERANCE, 32'h0000_0010, {point, ": TOLERANCE"});
      apb_expect(REG_ISLAND_WIDTH, 32'h0000_0004, {point, ": ISLAND_WIDTH"});

      // a loaded commit is applied at once or is pending until a frame start
      #300.0;
      apb_read(REG_STATUS, data);
      apb_read(REG_ACTIVE_LINE_TIME, active_line);
      loaded = data[8] === 1'b1 || active_line === new_line_time;
      if (!completed && loaded) fail({point, ": a refused commit was loaded"});
      if (j >= 2 * busy_pclk + 2 && !loaded) fail({point, ": a finished commit was lost"});
      if (active_line !== old_line_time && active_line !== new_line_time)
        fail($sformatf("%s: ACTIVE_LINE_TIME %0d is neither the old %0d nor the new %0d",
                       point, active_line, old_line_time, new_line_time));
      if (data[8] === 1'b1) begin
        drive_frame_start();
        apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, new_line_time, 2000.0, {point, ": ACTIVE_LINE_TIME"}, data);
      end
      if (loaded) loaded_points++;
      #300.0;
      apb_expect(REG_ACTIVE_LINE_TIME, loaded ? new_line_time : old_line_time, {point, ": configuration changed later"});
      apb_write(REG_CONTROL, CONTROL_CLEAR);
      wait_not_busy(point);
    end
    $display("commit against presetn: %0d points loaded", loaded_points);
    apply_config(16'd2300, 12'h020, 4'd3, "commit after the presetn sweep");
  endtask

  task automatic sweep_bist_core_reset();
    realtime aligned;
    real offset;
    logic [63:0] data;
    bist_status_t status;
    int points;
    points = 0;
    for (int k = -2; k * clk_period_ns <= 6.0 * TCK_PERIOD_NS; k++) begin
      string point;
      offset = k * clk_period_ns;
      point = $sformatf("rst_n %0.2f ns after the BIST_CTRL update", offset);
      tap_ir(IR_BIST_CTRL);
      tap_align();
      aligned = $realtime;
      pulse_reset(0, tap_dr_update_delay(1) + offset);
      tap_dr(1, 64'd1, data);
      wait_reset_pulse(0);
      #50.0;
      bist_read_status(status);
      if (status !== '0) fail($sformatf("%s: BIST_STATUS expected idle, got 0x%08h", point, status));
      points++;
    end
    $display("BIST start against rst_n: %0d points", points);
    bist_expect_pass("BIST after the rst_n sweep");
  endtask

  task automatic sweep_bist_tap_reset();
    real offset;
    logic [63:0] data;
    bist_status_t status;
    int started_points;
    started_points = 0;
    for (int j = -4; j <= 34; j++) begin
      string point;
      offset = j * TCK_PERIOD_NS / 4.0 + 2.0;
      point = $sformatf("trst_n %0.1f ns after the BIST_CTRL update", offset);
      tap_ir(IR_BIST_CTRL);
      tap_align();
      pulse_reset(2, tap_dr_update_delay(1) + offset);
      tap_dr(1, 64'd1, data);
      wait_reset_pulse(2);
      bist_read_status(status);
      if (offset < 0.0 && status.busy !== 1'b0)
        fail($sformatf("%s: BIST started although trst_n came before the update", point));
      if (offset >= 4.5 * TCK_PERIOD_NS && status.busy !== 1'b1)
        fail($sformatf("%s: BIST did not start or did not continue, status 0x%08h", point, status));
      if (status.busy === 1'b1) begin
        started_points++;
        bist_wait_done(point, status);
        if (status.fail !== 1'b0 || status.count !== 12'd0)
          fail($sformatf("%s: BIST failed, status 0x%08h", point, status));
      end
    end
    $display("BIST start against trst_n: %0d points started", started_points);
    bist_expect_pass("BIST after the trst_n sweep");
  endtask

  task automatic test_handshakes();
    real busy_ns;
    arm_watchdog(1.0e6);
    #100.0;
    sweep_commit_core_reset(busy_ns);
    sweep_commit_apb_reset(busy_ns);
    sweep_bist_core_reset();
    sweep_bist_tap_reset();
  endtask

  // apb
  task automatic drive_stray_beat();
    @(posedge clk);
    input_queue.push_back('{edge_index: clk_count + 4, word: 80'd0});
    wait_input_drained();
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unmapped[13] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h208, 12'h400,
                                  12'h808, 12'hFFC, 12'h001, 12'h002, 12'h007, 12'h00B};
    #100.0;
    check_apb_reset_values("after reset");

    // decode and read-only registers
    foreach (unmapped[i]) begin
      apb_read_refused(unmapped[i]);
      apb_write_refused(unmapped[i], 32'h0000_0801, "unmapped");
    end
    apb_write_refused(REG_ID, 32'd0, "read-only");
    apb_write_refused(REG_STATUS, 32'hFFFF_FFFF, "read-only");
    apb_write_refused(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF, "read-only");
    apb_write_refused(REG_ACTIVE_LINE_TIME, 32'h0000_0800, "read-only");
    check_apb_reset_values("after refused writes");

    // shadow fields
    apb_write_refused(REG_LINE_TIME, 32'd2047, "below 2048");
    apb_write_refused(REG_LINE_TIME, 32'd0, "below 2048");
    apb_write_refused(REG_LINE_TIME, 32'd1, "below 2048");
    apb_expect(REG_LINE_TIME, 32'h0000_FFFF, "LINE_TIME after refused writes");
    apb_write(REG_LINE_TIME, 32'd2048);
    apb_expect(REG_LINE_TIME, 32'd2048, "LINE_TIME");
    apb_write(REG_LINE_TIME, 32'd40961);
    apb_expect(REG_LINE_TIME, 32'd40961, "LINE_TIME");
    apb_write(REG_TOLERANCE, 32'h0000_0FFF);
    apb_expect(REG_TOLERANCE, 32'h0000_0FFF, "TOLERANCE");
    apb_write(REG_TOLERANCE, 32'h0000_0A5A);
    apb_expect(REG_TOLERANCE, 32'h0000_0A5A, "TOLERANCE");
    apb_write(REG_ISLAND_WIDTH, 32'h0000_000F);
    apb_expect(REG_ISLAND_WIDTH, 32'h0000_000F, "ISLAND_WIDTH");
    apb_write(REG_ISLAND_WIDTH, 32'h0000_0000);
    apb_expect(REG_ISLAND_WIDTH, 32'h0000_0000, "ISLAND_WIDTH");
    apb_write(REG_CONTROL, 32'd0);
    apb_expect(REG_CONTROL, 32'd0, "CONTROL after writing 0");
    apb_expect(REG_ACTIVE_LINE_TIME, 32'h0000_FFFF, "shadow writes without commit");

    // upper bits ignored
    apb_write(REG_TOLERANCE, 32'hFFFF_F123);
    apb_expect(REG_TOLERANCE, 32'h0000_0123, "TOLERANCE upper bits");
    apb_write(REG_ISLAND_WIDTH, 32'hFFFF_FFF6);
    apb_expect(REG_ISLAND_WIDTH, 32'h0000_0006, "ISLAND_WIDTH upper bits");

    // commit and clear in one write
    drive_stray_beat();
    apb_poll(REG_STATUS, 32'h17F, {25'd0, STATUS_DROPPED}, 1000.0, "stray beat in WAIT_SOF", data);
    apb_write(REG_LINE_TIME, 32'd2048);
    apb_write(REG_TOLERANCE, 32'h020);
    apb_write(REG_ISLAND_WIDTH, 32'd3);
    apb_write(REG_CONTROL, CONTROL_COMMIT | CONTROL_CLEAR);
    apb_expect(REG_CONTROL, CONTROL_BUSY, "CONTROL in the access after a commit");
    wait_not_busy("commit and clear");
    // the core waits for a frame with nothing in flight, so the whole commit applies at once
    apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, 32'd2048, 1000.0, "commit and clear in WAIT_SOF", data);
    apb_poll(REG_STATUS, 32'h17F, 32'd0, 1000.0, "commit and clear in WAIT_SOF: nothing pending", data);
    active_line_time = 16'd2048;

    // a tolerance change alone applies at once too
    apb_write(REG_TOLERANCE, 32'h030);
    apb_write(REG_CONTROL, CONTROL_COMMIT);
    wait_not_busy("tolerance commit");
    apb_poll(REG_STATUS, 32'h17F, 32'd0, 1000.0, "tolerance commit in WAIT_SOF", data);
    apb_expect(REG_ACTIVE_LINE_TIME, 32'd2048, "tolerance commit");

    // clear alone
    drive_stray_beat();
    apb_poll(REG_STATUS, 32'h17F, {25'd0, STATUS_DROPPED}, 1000.0, "stray beat before a clear", data);
    apb_write(REG_CONTROL, CONTROL_CLEAR);
    wait_not_busy("clear");
    apb_poll(REG_STATUS, 32'h17F, 32'd0, 1000.0, "clear alone", data);

    // writes refused while the handshake is open; the core clock is held to keep it open
    apb_write(REG_LINE_TIME, 32'd3000);
    apb_write(REG_TOLERANCE, 32'h040);
    apb_write(REG_ISLAND_WIDTH, 32'd5);
    @(negedge clk);
    clk_hold = 1'b1;
    apb_write(REG_CONTROL, CONTROL_COMMIT);
    apb_expect(REG_CONTROL, CONTROL_BUSY, "CONTROL while the commit is open");
    apb_write_refused(REG_LINE_TIME, 32'd4000, "while BUSY");
    apb_write_refused(REG_TOLERANCE, 32'h050, "while BUSY");
    apb_write_refused(REG_ISLAND_WIDTH, 32'd6, "while BUSY");
    apb_write_refused(REG_CONTROL, CONTROL_COMMIT, "while BUSY");
    apb_write_refused(REG_CONTROL, CONTROL_CLEAR, "while BUSY");
    apb_expect(REG_LINE_TIME, 32'd3000, "LINE_TIME while BUSY");
    apb_expect(REG_TOLERANCE, 32'h040, "TOLERANCE while BUSY");
    apb_expect(REG_ISLAND_WIDTH, 32'd5, "ISLAND_WIDTH while BUSY");
    apb_expect(REG_ID, ID_VALUE, "ID while BUSY");
    #100.0;
    apb_expect(REG_CONTROL, CONTROL_BUSY, "CONTROL while the core clock is held");
    clk_hold = 1'b0;
    wait_not_busy("commit after the held clock");
    #200.0;
    apb_read(REG_ACTIVE_LINE_TIME, data);
    if (data != 32'd3000) begin
      apb_poll(REG_STATUS, 32'h17F, STATUS_PENDING, 1000.0, "commit after the held clock", data);
      drive_frame_start();
      apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, 32'd3000, 2000.0, "commit after the held clock", data);
    end
    active_line_time = 16'd3000;

    // commit and clear while the core is in reset are abandoned
    rst_n = 1'b0;
    #100.0;
    apb_expect(REG_CONTROL, CONTROL_CORE_IN_RESET, "CONTROL with rst_n low");
    apb_expect(REG_STATUS, 32'd0, "STATUS with rst_n low");
    apb_expect(REG_ACTIVE_LINE_TIME, 32'd0, "ACTIVE_LINE_TIME with rst_n low");
    apb_write(REG_LINE_TIME, 32'd2500);
    apb_write(REG_CONTROL, CONTROL_COMMIT);
    apb_poll(REG_CONTROL, CONTROL_BUSY, 32'd0, 2000.0, "commit with the core in reset", data);
    expect_equal("CONTROL after a commit with the core in reset", data,
                 CONTROL_CORE_IN_RESET | CONTROL_ABANDONED);
    apb_write(REG_CONTROL, CONTROL_CLEAR);
    apb_poll(REG_CONTROL, CONTROL_BUSY, 32'd0, 2000.0, "clear with the core in reset", data);
    expect_equal("CONTROL after a clear with the core in reset", data,
                 CONTROL_CORE_IN_RESET | CONTROL_ABANDONED);
    #(RESET_NS);
    rst_n = 1'b1;
    active_line_time = 16'hFFFF;
    apb_poll(REG_CONTROL, CONTROL_CORE_IN_RESET, 32'd0, 1000.0, "rst_n release", data);
    expect_equal("CONTROL after rst_n release", data, CONTROL_ABANDONED);
    apb_poll(REG_ACTIVE_LINE_TIME, 32'hFFFF_FFFF, 32'h0000_FFFF, 1000.0, "abandoned commit", data);
    apb_write(REG_CONTROL, CONTROL_CLEAR);
    wait_not_busy("clear of COMMIT_ABANDONED");
    apb_expect(REG_CONTROL, 32'd0, "CONTROL after clear");
    #300.0;
    apb_expect(REG_STATUS, 32'd0, "abandoned commit pending later");
    apb_expect(REG_ACTIVE_LINE_TIME, 32'h0000_FFFF, "abandoned commit loaded later");
    apb_expect(REG_LINE_TIME, 32'd2500, "LINE_TIME through rst_n");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
    arm_watchdog(200000.0);
    reset_all_min_length();
    monitor_on = 1'b1;
    case (test_name)
      "workload": test_workload();
      "spacing", "line_ends", "limits", "protocol", "lt_change": test_case_run(test_name);
      "bist_pass": test_bist_pass();
      "bist_fault": test_bist_fault();
      "resets": test_resets();
      "handshakes": test_handshakes();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(16);
    finish_run();
  end

endmodule
