`timescale 1ns/1ps

module dru_tb;

  localparam int LANES = 2;
  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_PRINTED = 20;
  localparam real PCLK_PERIOD_NS = 4.0;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real RESET_NS = 200.0;

  // the line-buffer derivative, as the design's description defines it
`ifdef DRU_LINE_WORD_PIXELS
  localparam int LINE_WORD_PIXELS = `DRU_LINE_WORD_PIXELS;
`else
  localparam int LINE_WORD_PIXELS = 8;
`endif

  localparam logic [31:0] ID_VALUE = (LINE_WORD_PIXELS == 16) ? 32'h4452_5512 : 32'h4452_5502;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D4A_7001;

  // wrapper of each macro number; the derivative fits no macro 1 or 3
  localparam string MACRO_WRAPPERS_8 [10] = '{"u_sram_lb0_even", "u_sram_lb0_odd", "u_sram_lb1_even", "u_sram_lb1_odd",
                                              "u_sram_rt0_even", "u_sram_rt0_odd", "u_sram_rt1_even", "u_sram_rt1_odd",
                                              "u_sram_rt2_even", "u_sram_rt2_odd"};
  localparam string MACRO_WRAPPERS_16 [10] = '{"u_sram_lb0", "", "u_sram_lb1", "",
                                               "u_sram_rt0_even", "u_sram_rt0_odd", "u_sram_rt1_even", "u_sram_rt1_odd",
                                               "u_sram_rt2_even", "u_sram_rt2_odd"};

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

  // The APB domain runs on a clock derived from pclk inside the design, so
  // its outputs are read as they stand before each rising edge, not at it.
  logic [31:0] prdata_sampled;
  logic pready_sampled;
  logic pslverr_sampled;

  always @(negedge pclk) begin
    prdata_sampled <= prdata;
    pready_sampled <= pready;
    pslverr_sampled <= pslverr;
  end

  // clocks
  real clk_period_ns = 0.889;
  real clk_high_ns = 0.444;
  real clk_low_ns = 0.445;
  bit clk_hold = 1'b0;
  bit pclk_hold_high = 1'b0;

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
      if (!pclk_hold_high) pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // tck can stop at 0, and a slower tck keeps the high phase and leaves out rising edges
  bit tck_hold = 1'b0;
  int tck_divider = 1;
  longint tck_slot = 0;

  initial begin
    #7.7;
    forever begin
      if (!tck_hold && tck_slot % tck_divider == 0) tck = 1'b1;
      tck_slot++;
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

  // Tasks are inlined at every call when the bench is verilated, so the bus drivers and
  // the longer procedures run in processes of their own. A caller queues a request and
  // waits for its reply, which takes no simulated time.

  // A procedure starts a delta after its call, when a clock edge of the same instant
  // may have passed, so its first bus request uses the clock levels seen at the call.
  bit procedure_running = 1'b0;
  realtime procedure_called_at = -1.0;
  logic procedure_pclk = 1'b0;
  logic procedure_tck = 1'b0;

  function automatic logic pclk_at_call();
    return (procedure_running && $realtime == procedure_called_at) ? procedure_pclk : pclk;
  endfunction

  function automatic logic tck_at_call();
    return (procedure_running && $realtime == procedure_called_at) ? procedure_tck : tck;
  endfunction

  // apb master
  realtime apb_ready_at = 0.0;

  typedef enum int {
    APB_READ, APB_WRITE, APB_WRITE_REFUSED, APB_READ_REFUSED, APB_EXPECT, APB_POLL, APB_COMMIT,
    APB_PRESETN_ACCESS, APB_WATCH, APB_WATCH_FROM_RELEASE
  } apb_kind_t;

  typedef struct {
    apb_kind_t kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    real timeout_ns;
    string what;
    realtime queued_at;
    logic pclk_at_queue;
  } apb_request_t;

  typedef struct {
    logic [31:0] data;
    bit completed;
    realtime done_time;
  } apb_reply_t;

  apb_request_t apb_requests[$];
  apb_reply_t apb_replies[int];
  int apb_issued = 0;
  int apb_served = 0;
  event apb_answered;

  // back-to-back reads, each stamped with the edge of its setup phase, after
  // which the register is sampled
  typedef struct {
    realtime at;
    longint edge_index;
    logic [31:0] value;
  } watch_sample_t;

  watch_sample_t watch_samples[$];

  task automatic apb_call(input apb_kind_t kind, input logic [11:0] address, input logic [31:0] data,
                          input logic [31:0] mask, input real timeout_ns, input string what,
                          output apb_reply_t reply);
    int ticket;
    ticket = apb_issued;
    apb_requests.push_back('{kind, address, data, mask, timeout_ns, what, $realtime, pclk_at_call()});
    apb_issued++;
    while (apb_served <= ticket) @(apb_answered);
    reply = apb_replies[ticket];
    apb_replies.delete(ticket);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_reply_t reply;
    apb_call(APB_READ, address, '0, '0, 0.0, "", reply);
    data = reply.data;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_reply_t reply;
    apb_call(APB_WRITE, address, data, '0, 0.0, "", reply);
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    apb_reply_t reply;
    apb_call(APB_WRITE_REFUSED, address, data, '0, 0.0, why, reply);
  endtask

  task automatic apb_read_refused(input logic [11:0] address);
    apb_reply_t reply;
    apb_call(APB_READ_REFUSED, address, '0, '0, 0.0, "", reply);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    apb_reply_t reply;
    apb_call(APB_EXPECT, address, expected, '0, 0.0, what, reply);
  endtask

  // polls until (register & mask) == value
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input real timeout_ns, input string what, output logic [31:0] data);
    apb_reply_t reply;
    apb_call(APB_POLL, address, value, mask, timeout_ns, what, reply);
    data = reply.data;
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] data;
    apb_poll(REG_CONTROL, CONTROL_BUSY, 32'd0, 2000.0, {what, ": CONTROL.BUSY"}, data);
  endtask

  // commit written on CONTROL with its access phase ending at done_time
  task automatic commit_at(output realtime done_time, output bit completed);
    apb_reply_t reply;
    apb_call(APB_COMMIT, REG_CONTROL, CONTROL_COMMIT, '0, 0.0, "", reply);
    done_time = reply.done_time;
    completed = reply.completed;
  endtask

  // bus side of the apb master
  task automatic apb_access(input bit at_edge, input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data, output logic error,
                            output int waits, output bit completed);
    if (!at_edge) begin
      if ($realtime < apb_ready_at) #(apb_ready_at - $realtime);
      @(posedge pclk);
    end
    completed = 1'b0;
    waits = 0;
    read_data = 'x;
    error = 1'bx;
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
      if (pready_sampled === 1'b1) begin
        completed = 1'b1;
        read_data = prdata_sampled;
        error = pslverr_sampled;
        break;
      end
      waits++;
      if (waits > 16) break;
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
  endtask

  task automatic apb_checked_read(input bit at_edge, input logic [11:0] address, output logic [31:0] data);
    logic error;
    int waits;
    bit completed;
    apb_access(at_edge, 1'b0, address, '0, data, error, waits, completed);
    if (!completed) fail($sformatf("APB read of 0x%03h did not complete", address));
    else if (waits != 0) fail($sformatf("APB read of 0x%03h took %0d wait states", address, waits));
    else if (error !== 1'b0) fail($sformatf("APB read of 0x%03h: unexpected PSLVERR", address));
  endtask

  task automatic apb_serve(input apb_request_t request, output apb_reply_t reply);
    logic [31:0] read_data;
    logic error;
    int waits;
    bit completed;
    realtime limit;
    bit at_edge;
    reply.data = 'x;
    reply.completed = 1'b0;
    reply.done_time = 0.0;
    case (request.kind)
      APB_READ: apb_checked_read(1'b1, request.address, reply.data);
      APB_WRITE: begin
        apb_access(1'b1, 1'b1, request.address, request.data, read_data, error, waits, completed);
        if (!completed) fail($sformatf("APB write of 0x%03h did not complete", request.address));
        else if (waits != 0) fail($sformatf("APB write of 0x%03h took %0d wait states", request.address, waits));
        else if (error !== 1'b0)
          fail($sformatf("APB write of 0x%0h to 0x%03h: unexpected PSLVERR", request.data, request.address));
      end
      APB_WRITE_REFUSED: begin
        apb_access(1'b1, 1'b1, request.address, request.data, read_data, error, waits, completed);
        if (!completed || waits != 0 || error !== 1'b1)
          fail($sformatf("APB write of 0x%0h to 0x%03h (%s): expected PSLVERR, got completed=%0b waits=%0d pslverr=%b",
                         request.data, request.address, request.what, completed, waits, error));
      end
      APB_READ_REFUSED: begin
        apb_access(1'b1, 1'b0, request.address, '0, read_data, error, waits, completed);
        if (!completed || waits != 0 || error !== 1'b1 || read_data !== 32'd0)
          fail($sformatf("APB read of unmapped 0x%03h: expected PSLVERR and 0, got completed=%0b pslverr=%b data=0x%0h",
                         request.address, completed, error, read_data));
      end
      APB_EXPECT: begin
        apb_checked_read(1'b1, request.address, reply.data);
        if (reply.data !== request.data)
          fail($sformatf("%s: register 0x%03h expected 0x%0h, got 0x%0h", request.what, request.address,
                         request.data, reply.data));
      end
      APB_POLL: begin
        limit = $realtime + request.timeout_ns;
        at_edge = 1'b1;
        forever begin
          apb_checked_read(at_edge, request.address, reply.data);
          at_edge = 1'b0;
          if ((reply.data & request.mask) === request.data) break;
          if ($realtime > limit) begin
            fail($sformatf("%s: register 0x%03h stayed 0x%0h (waited for 0x%0h under mask 0x%0h)",
                           request.what, request.address, reply.data, request.data, request.mask));
            break;
          end
        end
      end
      APB_COMMIT: begin
        reply.done_time = $realtime + 2.0 * PCLK_PERIOD_NS;
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= 1'b1;
        paddr <= request.address;
        pwdata <= request.data;
        @(posedge pclk);
        penable <= 1'b1;
        @(posedge pclk);
        reply.completed = pready_sampled === 1'b1 && pslverr_sampled === 1'b0;
        psel <= 1'b0;
        penable <= 1'b0;
        pwrite <= 1'b0;
      end
      APB_PRESETN_ACCESS: apb_presetn_access();
      APB_WATCH: begin
        limit = $realtime + request.timeout_ns;
        watch_samples.delete();
        psel <= 1'b1;
        pwrite <= 1'b0;
        paddr <= request.address;
        forever begin
          realtime setup_at;
          longint setup_edge;
          penable <= 1'b0;
          setup_at = $realtime;
          setup_edge = clk_count;
          @(posedge pclk);
          penable <= 1'b1;
          @(posedge pclk);
          if (pready_sampled !== 1'b1 || pslverr_sampled !== 1'b0)
            fail($sformatf("back-to-back read of 0x%03h: pready=%b pslverr=%b", request.address,
                           pready_sampled, pslverr_sampled));
          watch_samples.push_back('{setup_at, setup_edge, prdata_sampled});
          if ($realtime >= limit) break;
        end
        psel <= 1'b0;
        penable <= 1'b0;
      end
      // back-to-back reads that wait out the reset pipeline after presetn
      APB_WATCH_FROM_RELEASE: begin
        limit = $realtime + request.timeout_ns;
        watch_samples.delete();
        psel <= 1'b1;
        pwrite <= 1'b0;
        paddr <= request.address;
        forever begin
          penable <= 1'b0;
          @(posedge pclk);
          penable <= 1'b1;
          waits = 0;
          forever begin
            @(posedge pclk);
            if (pready_sampled === 1'b1 || waits == 16) break;
            waits++;
          end
          if (pready_sampled !== 1'b1 || pslverr_sampled !== 1'b0) begin
            fail($sformatf("back-to-back read of 0x%03h after presetn: pready=%b pslverr=%b", request.address,
                           pready_sampled, pslverr_sampled));
            break;
          end
          watch_samples.push_back('{$realtime - 2.0 * PCLK_PERIOD_NS, clk_count, prdata_sampled});
          if ($realtime >= limit) break;
        end
        psel <= 1'b0;
        penable <= 1'b0;
      end
      default: fail($sformatf("unknown APB request %0d", request.kind));
    endcase
  endtask

  // A request starts at the first pclk edge after it was queued. One queued at the
  // instant of an edge takes that edge only if pclk had not yet risen, as a direct call
  // would. After presetn the domain's reset pipeline must let go first.
  function automatic bit apb_request_due();
    if (apb_served == apb_issued) return 1'b0;
    if (apb_requests[0].queued_at == $realtime && apb_requests[0].pclk_at_queue !== 1'b0) return 1'b0;
    if (apb_requests[0].kind == APB_COMMIT || apb_requests[0].kind == APB_PRESETN_ACCESS
        || apb_requests[0].kind == APB_WATCH_FROM_RELEASE) return 1'b1;
    return $realtime > apb_ready_at;
  endfunction

  always begin : apb_service
    apb_request_t request;
    apb_reply_t reply;
    @(posedge pclk);
    if (apb_request_due()) begin
      request = apb_requests.pop_front();
      apb_serve(request, reply);
      apb_replies[apb_served] = reply;
      apb_served++;
      -> apb_answered;
    end
  end

  // presetn asserted one pclk edge after the request, with an access held through the reset
  task automatic apb_presetn_access();
    realtime asserted;
    int waits;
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
      if (pready_sampled !== 1'b0 || pslverr_sampled !== 1'b0 || prdata_sampled !== 32'd0)
        fail($sformatf("presetn low: pready=%b pslverr=%b prdata=0x%0h", pready_sampled, pslverr_sampled, prdata_sampled));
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
      if (pready_sampled === 1'b1 || waits == 8) break;
      if (pslverr_sampled !== 1'b0 || prdata_sampled !== 32'd0)
        fail($sformatf("first access after presetn, wait state %0d: pslverr=%b prdata=0x%0h", waits, pslverr_sampled, prdata_sampled));
      waits++;
    end
    if (pready_sampled !== 1'b1 || pslverr_sampled !== 1'b0 || prdata_sampled !== ID_VALUE || waits > 4)
      fail($sformatf("first access after presetn: %0d wait states, pready=%b pslverr=%b prdata=0x%0h",
                     waits, pready_sampled, pslverr_sampled, prdata_sampled));
    psel <= 1'b0;
    penable <= 1'b0;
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

  typedef enum int {TAP_IR, TAP_DR, TAP_QUIET_STEP, TAP_STEP} tap_kind_t;

  typedef struct {
    tap_kind_t kind;
    int length;
    logic [63:0] data;
    realtime queued_at;
    logic tck_at_queue;
    bit aligned;
  } tap_request_t;

  tap_request_t tap_requests[$];
  logic [63:0] tap_replies[int];
  int tap_issued = 0;
  int tap_served = 0;
  event tap_requested;
  event tap_answered;

  task automatic tap_call(input tap_kind_t kind, input int length, input logic [63:0] data,
                          output logic [63:0] reply);
    int ticket;
    ticket = tap_issued;
    tap_requests.push_back('{kind, length, data, $realtime, tck_at_call(), $realtime == tap_aligned_at});
    tap_issued++;
    -> tap_requested;
    while (tap_served <= ticket) @(tap_answered);
    reply = tap_replies[ticket];
    tap_replies.delete(ticket);
  endtask

  task automatic tap_ir(input logic [3:0] instruction);
    logic [63:0] reply;
    tap_call(TAP_IR, 4, {60'd0, instruction}, reply);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_call(TAP_DR, length, data_in, data_out);
  endtask

  task automatic tap_quiet_step(input logic tms_value);
    logic [63:0] reply;
    tap_call(TAP_QUIET_STEP, 1, {63'd0, tms_value}, reply);
  endtask

  // one state step with tdi driven, starting where the last step ended
  task automatic tap_single_step(input logic tms_value, input logic tdi_value);
    logic [63:0] reply;
    tap_call(TAP_STEP, 1, {62'd0, tdi_value, tms_value}, reply);
  endtask

  // bus side of the tap driver
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
    tap_aligned_at = $realtime;
  endtask

  task automatic tap_checked_step(input logic tms_value);
    logic value;
    tap_step(tms_value, 1'b0, value);
    if (value !== 1'b0) fail("tdo is not 0 outside the shift states");
  endtask

  // scans start in Run-Test/Idle; after trst_n the first step leaves Test-Logic-Reset
  task automatic tap_idle();
    tap_align();
    if (tap_in_reset) begin
      tap_in_reset = 1'b0;
      tap_checked_step(1'b0);
    end
  endtask

  task automatic tap_ir_scan(input logic [3:0] instruction);
    logic [3:0] captured;
    logic value;
    tap_idle();
    tap_checked_step(1'b1);
    tap_checked_step(1'b1);
    tap_checked_step(1'b0);
    tap_checked_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], value);
      captured[i] = value;
    end
    tap_checked_step(1'b1);
    tap_checked_step(1'b0);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP IR capture expected %b, got %b", IR_CAPTURE, captured));
  endtask

  // the update edge is the rising edge that ends the step after the last shift
  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic value;
    tap_idle();
    tap_checked_step(1'b1);
    tap_checked_step(1'b0);
    tap_checked_step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    tap_checked_step(1'b1);
    tap_checked_step(1'b0);
  endtask

  // A scan starts at once where the last step left tck aligned, else at the next falling
  // edge of tck, with the apb master's rule for a request at the instant of an edge.
  logic tck_before = 1'b0;
  bit tck_fell = 1'b0;

  function automatic bit tap_request_due();
    if (tap_served == tap_issued) return 1'b0;
    if (tap_requests[0].kind == TAP_QUIET_STEP || tap_requests[0].aligned) return 1'b1;
    return tck_fell && (tap_requests[0].queued_at != $realtime || tap_requests[0].tck_at_queue === 1'b1);
  endfunction

  always begin : tap_service
    tap_request_t request;
    logic [63:0] reply;
    logic value;
    tck_before = tck;
    @(tck or tap_requested);
    tck_fell = tck_before === 1'b1 && tck === 1'b0;
    if (tap_request_due()) begin
      if (tck_fell) tap_aligned_at = $realtime;
      request = tap_requests.pop_front();
      reply = '0;
      case (request.kind)
        TAP_IR: tap_ir_scan(request.data[3:0]);
        TAP_DR: tap_dr_scan(request.length, request.data, reply);
        TAP_QUIET_STEP: tap_checked_step(request.data[0]);
        TAP_STEP: begin
          tap_step(request.data[0], request.data[1], value);
          reply = {63'd0, value};
        end
        default: fail($sformatf("unknown TAP request %0d", request.kind));
      endcase
      tap_replies[tap_served] = reply;
      tap_served++;
      -> tap_answered;
    end
  end

  // time from an aligned start to the update edge of an n-bit DR scan
  function automatic real tap_dr_update_delay(input int length);
    return TCK_PERIOD_NS / 2.0 + TCK_PERIOD_NS * (3 + length);
  endfunction

  typedef struct packed {
    logic [11:0] count;
    logic [2:0] element;
    logic [7:0] address;
    logic [3:0] macro;
    logic fail;
    logic done;
    logic busy;
  } bist_status_t;

  // configuration: shadows, commit with status clear, wait until applied
  logic [15:0] active_line_time = 16'hFFFF;

  // one-beat frame for a new LINE_TIME that waits for a frame start to drop; an idle core may apply it at once
  task automatic drive_frame_start();
    @(posedge clk);
    input_queue.push_back('{edge_index: clk_count + 4, word: {20'd0, 4'b1111, 56'd0}});
    wait_input_drained();
  endtask

  task automatic wait_input_drained();
    while (input_queue.size() != 0) @(posedge clk);
    @(posedge clk);
  endtask

  // case files
  string cases_dir = "tests/cases";
  logic [31:0] case_config [0:15];
  logic [79:0] case_stim [0:MAX_BEATS-1];
  logic [63:0] case_expect [0:MAX_BEATS-1];
  logic [63:0] case_events [0:MAX_EVENTS-1];
  logic [63:0] case_status [0:MAX_EVENTS-1];
  int status_count = 0;
  int watches_open = 0;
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

  // longer procedures, each run by the procedure service
  typedef enum int {
    DO_APPLY_CONFIG, DO_LOAD_CASE, DO_START_CASE, DO_FINISH_CASE, DO_CHECK_CASE_STATUS, DO_RUN_CASE,
    DO_READ_IDCODE, DO_BIST_READ_STATUS, DO_BIST_START, DO_TEST_SETUP_SCAN, DO_BIST_WAIT_DONE,
    DO_BIST_RUN, DO_BIST_EXPECT_PASS, DO_CHECK_APB_RESET_VALUES, DO_CHECK_TAP_RESET_VALUES, DO_TEST_BYPASS
  } procedure_kind_t;

  typedef struct {
    procedure_kind_t kind;
    logic [63:0] value;
    string text;
    realtime called_at;
    logic pclk_at_call;
    logic tck_at_call;
  } procedure_request_t;

  procedure_request_t procedure_requests[$];
  logic [63:0] procedure_replies[int];
  int procedure_issued = 0;
  int procedure_served = 0;
  event procedure_requested;
  event procedure_answered;

  task automatic procedure_call(input procedure_kind_t kind, input logic [63:0] value, input string text,
                                output logic [63:0] reply);
    int ticket;
    ticket = procedure_issued;
    procedure_requests.push_back('{kind, value, text, $realtime, pclk, tck});
    procedure_issued++;
    -> procedure_requested;
    while (procedure_served <= ticket) @(procedure_answered);
    reply = procedure_replies[ticket];
    procedure_replies.delete(ticket);
  endtask

  task automatic apply_config(input logic [15:0] line_time, input logic [11:0] tolerance,
                              input logic [3:0] island, input string what);
    logic [63:0] reply;
    procedure_call(DO_APPLY_CONFIG, {32'd0, line_time, tolerance, island}, what, reply);
  endtask

  task automatic load_case(input string name);
    logic [63:0] reply;
    procedure_call(DO_LOAD_CASE, '0, name, reply);
  endtask

  task automatic start_case(output longint start);
    logic [63:0] reply;
    procedure_call(DO_START_CASE, '0, "", reply);
    start = reply;
  endtask

  task automatic finish_case(input longint start);
    logic [63:0] reply;
    procedure_call(DO_FINISH_CASE, start, "", reply);
  endtask

  task automatic check_case_status();
    logic [63:0] reply;
    procedure_call(DO_CHECK_CASE_STATUS, '0, "", reply);
  endtask

  task automatic run_case(input string name);
    logic [63:0] reply;
    procedure_call(DO_RUN_CASE, '0, name, reply);
  endtask

  task automatic tap_read_idcode(input string what);
    logic [63:0] reply;
    procedure_call(DO_READ_IDCODE, '0, what, reply);
  endtask

  task automatic bist_read_status(output bist_status_t status);
    logic [63:0] reply;
    procedure_call(DO_BIST_READ_STATUS, '0, "", reply);
    status = reply[BIST_STATUS_BITS-1:0];
  endtask

  task automatic bist_start();
    logic [63:0] reply;
    procedure_call(DO_BIST_START, '0, "", reply);
  endtask

  task automatic test_setup_scan(input logic [9:0] mask, output logic [9:0] previous);
    logic [63:0] reply;
    procedure_call(DO_TEST_SETUP_SCAN, {54'd0, mask}, "", reply);
    previous = reply[9:0];
  endtask

  task automatic bist_wait_done(input string what, output bist_status_t status);
    logic [63:0] reply;
    procedure_call(DO_BIST_WAIT_DONE, '0, what, reply);
    status = reply[BIST_STATUS_BITS-1:0];
  endtask

  task automatic bist_run(input string what, output bist_status_t status);
    logic [63:0] reply;
    procedure_call(DO_BIST_RUN, '0, what, reply);
    status = reply[BIST_STATUS_BITS-1:0];
  endtask

  task automatic bist_expect_pass(input string what);
    logic [63:0] reply;
    procedure_call(DO_BIST_EXPECT_PASS, '0, what, reply);
  endtask

  task automatic check_apb_reset_values(input string what);
    logic [63:0] reply;
    procedure_call(DO_CHECK_APB_RESET_VALUES, '0, what, reply);
  endtask

  task automatic check_tap_reset_values(input string what);
    logic [63:0] reply;
    procedure_call(DO_CHECK_TAP_RESET_VALUES, '0, what, reply);
  endtask

  task automatic test_bypass(input logic [3:0] instruction);
    logic [63:0] reply;
    procedure_call(DO_TEST_BYPASS, {60'd0, instruction}, "", reply);
  endtask

  // procedure bodies, called only from the procedure service
  task automatic apply_config_steps(input logic [15:0] line_time, input logic [11:0] tolerance,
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

  task automatic load_case_steps(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_stim[i]) case_stim[i] = '1;
    foreach (case_expect[i]) case_expect[i] = '1;
    foreach (case_events[i]) case_events[i] = '1;
    foreach (case_status[i]) case_status[i] = '1;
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
    if (file_exists({folder, "/status.hex"}))
      $readmemh({folder, "/status.hex"}, case_status);

    stim_count = 0;
    while (stim_count < MAX_BEATS && case_stim[stim_count] !== '1) stim_count++;
    expect_count = 0;
    while (expect_count < MAX_BEATS && case_expect[expect_count] !== '1) expect_count++;
    event_count = 0;
    while (event_count < MAX_EVENTS && case_events[event_count] !== '1) event_count++;
    status_count = 0;
    while (status_count < MAX_EVENTS && case_status[status_count] !== '1) status_count++;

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
  task automatic start_case_steps(output longint start);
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
    for (int i = 0; i < status_count; i++) begin
      if (case_status[i][43:40] == 4'd1) begin
        automatic int opening = i;
        automatic longint watch_edge = start + case_status[i][63:44];
        watches_open++;
        fork
          begin
            wait_edge(watch_edge);
            watch_status(opening);
            watches_open--;
          end
        join_none
      end
    end
    arm_watchdog((case_last + (start - clk_count)) * clk_period_ns + 50000.0);
  endtask

  // STATUS read in every other pclk cycle through a window of the case, against
  // each state that the core's status register takes there (status.hex)
  task automatic watch_status(input int opening);
    longint change_edge [$];
    logic [31:0] change_value [$];
    longint closing_edge;
    apb_reply_t reply;
    int shown;
    int previous;
    int last_change;
    realtime change_at;
    closing_edge = case_start;
    change_edge.push_back(-(64'sd1 << 40));
    change_value.push_back({23'd0, case_status[opening][8:0]});
    for (int i = opening + 1; i < status_count; i++) begin
      if (case_status[i][43:40] == 4'd3) begin
        closing_edge = case_start + case_status[i][63:44];
        break;
      end
      change_edge.push_back(case_start + case_status[i][63:44] + 1);
      change_value.push_back({23'd0, case_status[i][8:0]});
    end
    apb_call(APB_WATCH, REG_STATUS, '0, '0, (closing_edge - clk_count) * clk_period_ns, "", reply);

    previous = 0;
    last_change = -1;
    foreach (watch_samples[k]) begin
      shown = -1;
      foreach (change_value[i]) if (change_value[i] === watch_samples[k].value) shown = i;
      if (shown < 0) begin
        fail($sformatf("case %s: STATUS read 0x%0h at %0.1f ns is no state the core held",
                       case_name, watch_samples[k].value, watch_samples[k].at));
        continue;
      end
      if (shown < previous)
        fail($sformatf("case %s: STATUS read 0x%0h at %0.1f ns is older than the read before",
                       case_name, watch_samples[k].value, watch_samples[k].at));
      if (change_edge[shown] > watch_samples[k].edge_index + 1)
        fail($sformatf("case %s: STATUS read 0x%0h at %0.1f ns before the core set it",
                       case_name, watch_samples[k].value, watch_samples[k].at));
      foreach (change_edge[i]) begin
        change_at = watch_samples[k].at - (watch_samples[k].edge_index - change_edge[i]) * clk_period_ns;
        if (i > shown && i > 0 && watch_samples[k].at - change_at >= 32.0 * PCLK_PERIOD_NS + clk_period_ns)
          fail($sformatf("case %s: STATUS 0x%0h, set at case cycle %0d, still unread at %0.1f ns",
                         case_name, change_value[i], change_edge[i] - 1 - case_start, watch_samples[k].at));
      end
      if (k > 0 && shown != previous) begin
        if (last_change > 0 && watch_samples[k].at - watch_samples[last_change-1].at <= 6.0 * PCLK_PERIOD_NS + 0.01)
          fail($sformatf("case %s: STATUS copy changed twice within six pclk cycles, to 0x%0h and to 0x%0h by %0.1f ns",
                         case_name, watch_samples[last_change].value, watch_samples[k].value, watch_samples[k].at));
        last_change = k;
      end
      previous = shown;
    end
    $display("case %s: STATUS watched from case cycle %0d, %0d reads", case_name,
             case_status[opening][63:44], watch_samples.size());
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

  task automatic finish_case_steps(input longint start);
    wait_edge(start + case_last + 1);
    wait (watches_open == 0);
    if (expect_queue.size() != 0) begin
      fail($sformatf("case %s: %0d expected beats never checked", case_name, expect_queue.size()));
      expect_queue.delete();
    end
    if (input_queue.size() != 0) begin
      fail($sformatf("case %s: %0d input beats left after the last cycle", case_name, input_queue.size()));
      input_queue.delete();
    end
  endtask

  task automatic check_case_status_steps();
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

  task automatic run_case_steps(input string name);
    longint start;
    load_case_steps(name);
    apply_config_steps(case_line_time, case_tolerance, case_island, {"setup of ", name});
    start_case_steps(start);
    finish_case_steps(start);
    check_case_status_steps();
    $display("case %s done at %0.1f ns, %0d errors so far", name, $realtime, error_count);
  endtask

  task automatic tap_read_idcode_steps(input string what);
    logic [63:0] data;
    tap_dr(32, 64'd0, data);
    if (data[31:0] !== IDCODE_VALUE)
      fail($sformatf("%s: IDCODE expected 0x%08h, got 0x%08h", what, IDCODE_VALUE, data[31:0]));
  endtask

  task automatic bist_read_status_steps(output bist_status_t status);
    logic [63:0] data;
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    status = data[BIST_STATUS_BITS-1:0];
  endtask

  // the all-macro load for power: a window well inside the first run
  bit bist_window_wanted = 1'b0;

  task automatic bist_start_steps();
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

  task automatic test_setup_scan_steps(input logic [9:0] mask, output logic [9:0] previous);
    logic [63:0] data;
    tap_ir(IR_TEST_SETUP);
    tap_dr(TEST_SETUP_BITS, {54'd0, mask}, data);
    previous = data[9:0];
  endtask

  // polls BIST_STATUS (IR already loaded) until DONE
  task automatic bist_wait_done_steps(input string what, output bist_status_t status);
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

  task automatic bist_run_steps(input string what, output bist_status_t status);
    bist_status_t first;
    logic [63:0] data;
    bist_start_steps();
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    first = data[BIST_STATUS_BITS-1:0];
    if (first.busy !== 1'b1 || first.done !== 1'b0 || first[29:2] !== '0)
      fail($sformatf("%s: BIST_STATUS right after start expected BUSY alone, got 0x%08h", what, first));
    bist_wait_done_steps(what, status);
  endtask

  task automatic bist_expect_pass_steps(input string what);
    bist_status_t status;
    bist_run_steps(what, status);
    if (status.done !== 1'b1 || status.fail !== 1'b0 || status.count !== 12'd0)
      fail($sformatf("%s: BIST expected pass, status 0x%08h", what, status));
  endtask

  task automatic check_apb_reset_values_steps(input string what);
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

  task automatic check_tap_reset_values_steps(input string what);
    logic [9:0] mask;
    bist_status_t status;
    tap_read_idcode_steps(what);
    test_setup_scan_steps(10'h3FF, mask);
    expect_equal({what, ": TEST_SETUP"}, mask, 10'h3FF);
    bist_read_status_steps(status);
    expect_equal({what, ": BIST_STATUS"}, status, 30'd0);
  endtask

  task automatic test_bypass_steps(input logic [3:0] instruction);
    logic [63:0] data;
    tap_ir(instruction);
    tap_dr(9, 64'h0B5, data);
    if (data[8:0] !== {8'hB5, 1'b0})
      fail($sformatf("instruction %b: bypass expected 0x%03h out, got 0x%03h", instruction, {8'hB5, 1'b0}, data[8:0]));
  endtask

  initial forever begin : procedure_service
    procedure_request_t request;
    logic [63:0] reply;
    longint start;
    logic [9:0] previous;
    bist_status_t status;
    while (procedure_served == procedure_issued) @(procedure_requested);
    request = procedure_requests.pop_front();
    procedure_running = 1'b1;
    procedure_called_at = request.called_at;
    procedure_pclk = request.pclk_at_call;
    procedure_tck = request.tck_at_call;
    reply = '0;
    case (request.kind)
      DO_APPLY_CONFIG: apply_config_steps(request.value[31:16], request.value[15:4], request.value[3:0], request.text);
      DO_LOAD_CASE: load_case_steps(request.text);
      DO_START_CASE: begin
        start_case_steps(start);
        reply = start;
      end
      DO_FINISH_CASE: finish_case_steps(request.value);
      DO_CHECK_CASE_STATUS: check_case_status_steps();
      DO_RUN_CASE: run_case_steps(request.text);
      DO_READ_IDCODE: tap_read_idcode_steps(request.text);
      DO_BIST_READ_STATUS: begin
        bist_read_status_steps(status);
        reply = {34'd0, status};
      end
      DO_BIST_START: bist_start_steps();
      DO_TEST_SETUP_SCAN: begin
        test_setup_scan_steps(request.value[9:0], previous);
        reply = {54'd0, previous};
      end
      DO_BIST_WAIT_DONE: begin
        bist_wait_done_steps(request.text, status);
        reply = {34'd0, status};
      end
      DO_BIST_RUN: begin
        bist_run_steps(request.text, status);
        reply = {34'd0, status};
      end
      DO_BIST_EXPECT_PASS: bist_expect_pass_steps(request.text);
      DO_CHECK_APB_RESET_VALUES: check_apb_reset_values_steps(request.text);
      DO_CHECK_TAP_RESET_VALUES: check_tap_reset_values_steps(request.text);
      DO_TEST_BYPASS: test_bypass_steps(request.value[3:0]);
      default: fail($sformatf("unknown procedure %0d", request.kind));
    endcase
    procedure_running = 1'b0;
    procedure_replies[procedure_served] = reply;
    procedure_served++;
    -> procedure_answered;
  end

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
    if (name == "line_ends") run_case("one_sided");
    if (name == "line_ends") run_case("word_ends");
  endtask

  // bist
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

    // a start that meets a stopped core clock waits for the core to take it
    @(negedge clk);
    clk_hold = 1'b1;
    bist_start();
    #(20.0 * TCK_PERIOD_NS);
    clk_hold = 1'b0;
    tap_ir(IR_BIST_STATUS);
    tap_dr(BIST_STATUS_BITS, 64'd0, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("BIST start over a stopped core clock: expected BUSY once the clock resumed, got 0x%08h", data[31:0]));
    bist_wait_done("BIST start over a stopped core clock", status);
    if (status.fail !== 1'b0)
      fail($sformatf("BIST start over a stopped core clock: expected pass, got 0x%08h", status));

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

  // true if text occurs in name
  function automatic bit holds_text(input string name, input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i + text.len() <= name.len(); i++)
      if (name.substr(i, i + text.len() - 1) == text) return 1'b1;
    return 1'b0;
  endfunction

  // The fault text picks every fitted macro whose wrapper name holds it and
  // whose word holds the bit, as the models pick themselves from their own
  // paths, so one text can fault several macros at one address. Each fitted
  // macro is then run alone and must be named by its number where it is
  // faulty and pass where it is not.
  task automatic test_bist_fault();
    string names[10] = (LINE_WORD_PIXELS == 16) ? MACRO_WRAPPERS_16 : MACRO_WRAPPERS_8;
    string instance_name;
    int first;
    int faulty_count;
    int address;
    int fault_bit;
    int stuck_value;
    int total;
    logic [9:0] faulty;
    logic [2:0] element;
    logic [11:0] count;
    logic [9:0] mask;
    bist_status_t status;
    bist_status_t idle_status;
    bist_status_t every_macro;

    if (!$value$plusargs("sram_fault_inst=%s", instance_name))
      instance_name = "none";
    if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
      fault_bit = 0;
    faulty = '0;
    first = -1;
    faulty_count = 0;
    foreach (names[i]) begin
      if (names[i] != "" && holds_text(names[i], instance_name) && fault_bit < (i < 4 ? 16 * LINE_WORD_PIXELS : 64)) begin
        faulty[i] = 1'b1;
        faulty_count++;
        if (first < 0) first = i;
      end
    end
    if (first < 0 || !$value$plusargs("sram_fault_addr=%d", address)
        || !$value$plusargs("sram_fault_value=%d", stuck_value)) begin
      fail($sformatf("bist_fault needs +sram_fault_inst (text of a wrapper name), +sram_fault_addr and +sram_fault_value; got %s", instance_name));
      return;
    end
    // march c-: a bit stuck at 1 fails the r0 of elements 1, 3 and 5; stuck at 0 the r1 of 2 and 4
    element = stuck_value ? 3'd1 : 3'd2;
    count = stuck_value ? 12'd3 : 12'd2;
    total = int'(count) * faulty_count;
    $display("bist_fault: %s faults macros 0x%03h at address %0d, bit %0d stuck at %0d", instance_name, faulty,
             address, fault_bit, stuck_value);

    tap_read_idcode("IDCODE from the first tck edge after trst_n");

    test_setup_scan(~faulty, mask);
    expect_equal("TEST_SETUP reset value", mask, 10'h3FF);
    bist_expect_pass($sformatf("BIST with macros 0x%03h masked", faulty));

    foreach (names[i]) begin
      if (names[i] == "") continue;
      test_setup_scan(10'd1 << i, mask);
      if (faulty[i]) begin
        bist_run($sformatf("BIST of faulty macro %0d alone", i), status);
        expect_equal($sformatf("BIST of faulty macro %0d alone", i), status,
                     {count, element, address[7:0], 4'(i), 1'b1, 1'b1, 1'b0});
      end else begin
        bist_expect_pass($sformatf("BIST of sound macro %0d alone", i));
      end
    end

    test_setup_scan(10'h3FF, mask);
    bist_run("BIST of every macro", status);
    every_macro = {total > 12'hFFF ? 12'hFFF : 12'(total), element, address[7:0], 4'(first), 1'b1, 1'b1, 1'b0};
    expect_equal("BIST of every macro", status, every_macro);

    // bits 1 and 3 select no macro of the derivative, so a mask of them
    // alone ends as an all-zero mask does, whichever macros are faulty
    if (LINE_WORD_PIXELS == 16) begin
      test_setup_scan(10'h000, mask);
      expect_equal("TEST_SETUP read back", mask, 10'h3FF);
      bist_run("BIST with mask 0", idle_status);
      expect_equal("BIST with mask 0", idle_status, 30'h2);
      test_setup_scan(10'h00A, mask);
      expect_equal("TEST_SETUP read back", mask, 10'h000);
      bist_run("BIST with mask 0x00A", status);
      expect_equal("BIST with mask 0x00A against mask 0", status, idle_status);
      test_setup_scan(10'h3FF, mask);
      expect_equal("TEST_SETUP read back", mask, 10'h00A);
    end

    bist_result_across_core_reset(every_macro);
    bist_start_in_update_dr(every_macro);
  endtask

  // A capture that meets rst_n may read the last result or 0, never DONE
  // with the result cleared.
  task automatic bist_result_across_core_reset(input bist_status_t result);
    real before_ns [11] = '{0.0, 1.5, 3.0, 5.0, 10.0, 15.0, 20.0, 25.0, 30.0, 35.0, 40.0};
    bist_status_t status;
    logic [63:0] data;
    arm_watchdog(100000.0);
    foreach (before_ns[i]) begin
      string point;
      point = $sformatf("rst_n %0.1f ns before the BIST_STATUS capture edge", before_ns[i]);
      bist_run(point, status);
      expect_equal({point, ": result before the reset"}, status, result);
      tap_align();
      pulse_reset(0, 2.5 * TCK_PERIOD_NS - before_ns[i]);
      tap_dr(BIST_STATUS_BITS, 64'd0, data);
      if (data[BIST_STATUS_BITS-1:0] !== result && data[BIST_STATUS_BITS-1:0] !== 30'd0)
        fail($sformatf("%s: BIST_STATUS expected 0x%08h or 0, got 0x%08h", point, result,
                       data[BIST_STATUS_BITS-1:0]));
      wait (rst_n === 1'b1);
    end
    bist_read_status(status);
    expect_equal("BIST_STATUS after rst_n", status, 30'd0);
  endtask

  // BIST_CTRL scan of a 1 that ends at the falling edge in Update-DR
  task automatic bist_ctrl_scan_to_update_dr();
    tap_ir(IR_BIST_CTRL);
    tap_single_step(1'b1, 1'b0);
    tap_single_step(1'b0, 1'b0);
    tap_single_step(1'b0, 1'b0);
    tap_single_step(1'b1, 1'b1);
    tap_single_step(1'b1, 1'b0);
  endtask

  // The run must start at the falling edge in Update-DR, with tck stopped
  // after it. A frame start sent then must be dropped.
  task automatic bist_start_in_update_dr(input bist_status_t result);
    bist_status_t status;
    logic [31:0] data;
    realtime updated;
    arm_watchdog(50000.0);
    bist_ctrl_scan_to_update_dr();
    tck_hold = 1'b1;
    updated = $realtime;
    #300.0;
    drive_frame_start();
    apb_poll(REG_STATUS, {25'd0, STATUS_DROPPED}, {25'd0, STATUS_DROPPED}, 32.0 * PCLK_PERIOD_NS,
             "frame start with tck stopped in Update-DR of a BIST start", data);

    // the run ends while tck is stopped, so the next read shows DONE alone
    #(updated + 4000.0 - $realtime);
    tck_hold = 1'b0;
    tap_quiet_step(1'b0);
    bist_read_status(status);
    expect_equal("BIST_STATUS after a start with tck stopped in Update-DR", status, result);
    apb_write(REG_CONTROL, CONTROL_CLEAR);
    wait_not_busy("clear after the start in Update-DR");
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
    // changed a moment after each edge, so that every simulator samples the
    // beat of the edge itself
    for (int i = 1; i < 8; i++) begin
      @(posedge clk);
      #0.05;
      in_sof = 1'b0;
      in_sol = 1'b0;
      in_eol = i == 7;
      in_eof = i == 7;
    end
    @(posedge clk);
    #0.05;
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_sol = 1'b0;
    in_eol = 1'b0;
    in_eof = 1'b0;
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
    logic [31:0] data;
    apb_reply_t reply;
    load_case("short_a");
    apply_config(case_line_time, case_tolerance, case_island, "setup of short_a");
    start_case(start);
    target = start + first_line_middle();
    wait_edge(target);
    apb_call(APB_PRESETN_ACCESS, REG_ID, '0, '0, 0.0, "", reply);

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

    // in test mode the APB registers run on clk: with pclk stopped high, a
    // core reset still takes pready down and back up
    pclk_hold_high = 1'b1;
    wait (pclk === 1'b1);
    wait_cycles(4);
    rst_n = 1'b0;
    wait_cycles(16);
    if (pready !== 1'b0)
      fail($sformatf("test mode, pclk stopped: pready=%b while rst_n is low", pready));
    rst_n = 1'b1;
    wait_cycles(16);
    if (pready !== 1'b1)
      fail($sformatf("test mode, pclk stopped: pready=%b after rst_n", pready));
    pclk_hold_high = 1'b0;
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

  // The status copy across rst_n: every field is set away from its reset value
  // before the reset, so that a read of the copy from before it shows. The reads
  // start lead_cycles pclk cycles before the release; an odd and an even lead
  // between them sample the copy at every pclk edge.
  task automatic status_copy_through_core_reset(input logic [11:0] address, input string name,
                                                input real hold_ns, input int lead_cycles);
    logic [31:0] reset_value;
    string allowed;
    logic [31:0] value_before;
    logic [31:0] data;
    longint start;
    realtime released;
    realtime since;
    apb_reply_t reply;
    bit settled;
    string point;

    point = $sformatf("%s through a %0.0f ns rst_n, read from %0d pclk cycles before its end", name, hold_ns,
                      lead_cycles);
    reset_value = (address == REG_ACTIVE_LINE_TIME) ? 32'h0000_FFFF : 32'd0;
    allowed = (reset_value == 32'd0) ? "0" : $sformatf("0 or 0x%0h", reset_value);
    apply_config(16'd2100, 12'h020, 4'd3, point);

    // a line of failing pixels, each its own run, overflows the run table; a stray beat follows
    @(posedge clk);
    start = clk_count + 8;
    for (int i = 0; i < 300; i++)
      input_queue.push_back('{edge_index: start + i,
                              word: {20'd0, i == 0, 1'b0, i == 0, i == 299, 6'd0, 2'b11, 24'd0, 24'hFFFFFF}});
    input_queue.push_back('{edge_index: start + 304, word: 80'd0});
    wait_input_drained();
    apb_poll(REG_STATUS, 32'h17F, 32'h050, 5000.0, {point, ": STATUS before the reset"}, data);
    apb_expect(REG_OVERFLOW_COUNT, 32'd1, {point, ": OVERFLOW_COUNT before the reset"});
    apb_expect(REG_ACTIVE_LINE_TIME, 32'd2100, {point, ": ACTIVE_LINE_TIME before the reset"});
    apb_read(address, value_before);
    #(40.0 * PCLK_PERIOD_NS);

    // the line is cut by the reset before its output starts
    rst_n = 1'b0;
    released = $realtime + hold_ns;
    fork
      begin
        #(hold_ns);
        rst_n = 1'b1;
      end
    join_none
    #(hold_ns - lead_cycles * PCLK_PERIOD_NS);
    apb_call(APB_WATCH, address, '0, '0, (lead_cycles + 40) * PCLK_PERIOD_NS, "", reply);
    active_line_time = 16'hFFFF;

    // zeros in reset, then the reset state, never the copy from before
    settled = 1'b0;
    foreach (watch_samples[k]) begin
      since = watch_samples[k].at - released;
      data = watch_samples[k].value;
      if (data !== 32'd0 && data !== reset_value)
        fail($sformatf("%s: read 0x%0h %0.1f ns after rst_n rose (0x%0h before the reset), expected %s",
                       point, data, since, value_before, allowed));
      else if (since < 0.0 && data !== 32'd0)
        fail($sformatf("%s: read 0x%0h %0.1f ns before rst_n rose, expected 0", point, data, -since));
      else if (settled && data !== reset_value)
        fail($sformatf("%s: read 0x%0h %0.1f ns after rst_n rose, older than the read before", point, data, since));
      else if (since >= 32.0 * PCLK_PERIOD_NS && data !== reset_value)
        fail($sformatf("%s: read 0x%0h %0.1f ns after rst_n rose, expected 0x%0h within 32 pclk cycles",
                       point, data, since, reset_value));
      if (data === reset_value && since >= 0.0) settled = 1'b1;
    end
    if (watch_samples.size() == 0 || watch_samples[watch_samples.size()-1].at - released < 32.0 * PCLK_PERIOD_NS)
      fail({point, ": reads ended before 32 pclk cycles after the release"});
    $display("%s: %0d reads", point, watch_samples.size());
  endtask

  // presetn for about 80 pclk cycles; the core's status changes during it,
  // by an early SOL beat or by a commit written just before
  task automatic status_copy_through_apb_reset(input bit commit_before, input logic [31:0] status_before,
                                               input logic [31:0] status_after);
    logic [31:0] data;
    realtime fell;
    realtime released;
    realtime since;
    apb_reply_t reply;
    bit settled;
    string point;

    point = commit_before ? "STATUS through presetn after a commit" : "STATUS through presetn with an early SOL";
    apb_poll(REG_STATUS, 32'h17F, status_before, 32.0 * PCLK_PERIOD_NS, {point, ": STATUS before presetn"}, data);
    if (commit_before) begin
      apb_write(REG_LINE_TIME, 32'd2100);
      apb_write(REG_CONTROL, CONTROL_COMMIT);
    end
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    fell = $realtime;
    #(10.0 * PCLK_PERIOD_NS);
    if (!commit_before) begin
      @(posedge clk);
      input_queue.push_back('{edge_index: clk_count + 4, word: {20'd0, 4'b0011, 56'd0}});
    end
    #(fell + 80.0 * PCLK_PERIOD_NS - $realtime);
    presetn = 1'b1;
    released = $realtime;
    apb_ready_at = released + 10.0 * PCLK_PERIOD_NS;
    apb_call(APB_WATCH_FROM_RELEASE, REG_STATUS, '0, '0, 40.0 * PCLK_PERIOD_NS, "", reply);

    // zero until the next snapshot, then the core's state
    settled = 1'b0;
    foreach (watch_samples[k]) begin
      since = watch_samples[k].at - released;
      data = watch_samples[k].value;
      if (data !== 32'd0 && data !== status_after)
        fail($sformatf("%s: read 0x%0h %0.1f ns after presetn rose (0x%0h before presetn), expected 0 or 0x%0h",
                       point, data, since, status_before, status_after));
      else if (settled && data !== status_after)
        fail($sformatf("%s: read 0x%0h %0.1f ns after presetn rose, older than the read before", point, data, since));
      else if (since >= 32.0 * PCLK_PERIOD_NS && data !== status_after)
        fail($sformatf("%s: read 0x%0h %0.1f ns after presetn rose, expected 0x%0h within 32 pclk cycles",
                       point, data, since, status_after));
      if (data === status_after) settled = 1'b1;
    end
    if (watch_samples.size() == 0 || watch_samples[watch_samples.size()-1].at - released < 32.0 * PCLK_PERIOD_NS)
      fail({point, ": reads ended before 32 pclk cycles after the release"});
    $display("%s: %0d reads, the first %0.1f ns after the release", point, watch_samples.size(),
             watch_samples.size() > 0 ? watch_samples[0].at - released : 0.0);
  endtask

  task automatic status_copy_resets();
    longint start;

    for (int lead = 9; lead <= 10; lead++) begin
      status_copy_through_core_reset(REG_STATUS, "STATUS", 200.0, lead);
      status_copy_through_core_reset(REG_OVERFLOW_COUNT, "OVERFLOW_COUNT", 205.0, lead);
      status_copy_through_core_reset(REG_ACTIVE_LINE_TIME, "ACTIVE_LINE_TIME", 210.0, lead);
    end

    // an accepted one-beat line, then a stray beat in the same frame
    apply_config(16'd2048, 12'h020, 4'd3, "status copy through presetn");
    @(posedge clk);
    start = clk_count + 8;
    input_queue.push_back('{edge_index: start, word: {20'd0, 4'b1111, 56'd0}});
    input_queue.push_back('{edge_index: start + 4, word: 80'd0});
    expect_queue.push_back('{edge_index: start + 2 * 2048 + 10, word: {20'd0, 4'b1111, 40'd0}});
    wait_input_drained();
    status_copy_through_apb_reset(1'b0, 32'h010, 32'h011);
    status_copy_through_apb_reset(1'b1, 32'h011, 32'h111);
    while (expect_queue.size() != 0) @(posedge clk);
  endtask

  // bist starts that meet rst_n
  task automatic expect_bist_idle(input string what);
    bist_status_t status;
    bist_read_status(status);
    if (status !== '0) begin
      fail($sformatf("%s: BIST_STATUS expected 0, got 0x%08h", what, status));
      if (status.busy === 1'b1) bist_wait_done(what, status);
    end
  endtask

  // A reset in the run must abort it, and the request left high behind the
  // stopped tck must not start another. The last point also sends a frame
  // after the release, which must come out whole.
  task automatic bist_start_tck_stopped();
    int cycles [3] = '{500, 233, 50};
    real low_ns [3] = '{260.0, 231.0, 200.0};
    logic [63:0] data;
    logic [31:0] control;
    foreach (cycles[i]) begin
      string point;
      point = $sformatf("rst_n low %0.0f ns from %0d core cycles after a BIST start, tck stopped in Run-Test/Idle",
                        low_ns[i], cycles[i]);
      arm_watchdog(50000.0);
      tap_ir(IR_BIST_CTRL);
      tap_dr(1, 64'd1, data);
      tck_hold = 1'b1;
      wait_cycles(cycles[i]);
      rst_n = 1'b0;
      #(low_ns[i]);
      rst_n = 1'b1;
      active_line_time = 16'hFFFF;
      if (i == 2) begin
        apb_poll(REG_CONTROL, CONTROL_CORE_IN_RESET, 32'd0, 1000.0, {point, ": CONTROL.CORE_IN_RESET"}, control);
        run_case("short_b");
      end else begin
        #500.0;
      end
      tck_hold = 1'b0;
      expect_bist_idle(point);
    end
  endtask

  task automatic bist_start_in_core_reset_tck_stopped();
    logic [63:0] data;
    arm_watchdog(50000.0);
    rst_n = 1'b0;
    tap_ir(IR_BIST_CTRL);
    tap_dr(1, 64'd1, data);
    tck_hold = 1'b1;
    #100.0;
    rst_n = 1'b1;
    #500.0;
    tck_hold = 1'b0;
    expect_bist_idle("BIST start with rst_n low, tck stopped one edge after the Update-DR");

    // the same with tck stopped in Update-DR
    rst_n = 1'b0;
    bist_ctrl_scan_to_update_dr();
    tck_hold = 1'b1;
    #100.0;
    rst_n = 1'b1;
    #500.0;
    tck_hold = 1'b0;
    tap_quiet_step(1'b0);
    expect_bist_idle("BIST start with rst_n low, tck stopped in Update-DR");
  endtask

  // the delays keep the rst_n edges off the tck edges
  task automatic bist_start_slow_tck();
    int dividers [4] = '{5, 5, 10, 10};
    real delays [4] = '{3.0, 45.0, 3.0, 155.0};
    real period;
    logic [63:0] data;
    foreach (dividers[i]) begin
      string point;
      period = dividers[i] * TCK_PERIOD_NS;
      point = $sformatf("tck at %0.0f ns, rst_n %0.1f ns after the edge leaving Update-DR of a BIST start",
                        period, delays[i]);
      arm_watchdog(50000.0);
      tck_divider = dividers[i];
      tap_ir(IR_BIST_CTRL);
      pulse_reset(0, 6.0 * period - TCK_PERIOD_NS / 2.0 + delays[i]);
      tap_dr(1, 64'd1, data);
      wait_reset_pulse(0);
      #(3.0 * period);
      tck_divider = 1;
      expect_bist_idle(point);
    end
  endtask

  task automatic bist_start_end_of_core_reset();
    real release_ns;
    logic [63:0] data;
    for (int tenths = 0; tenths <= 9; tenths++) begin
      string point;
      arm_watchdog(50000.0);
      release_ns = tenths * TCK_PERIOD_NS / 10.0;
      point = $sformatf("rst_n low 300 ns, released %0.1f ns after the edge leaving Update-DR of a BIST start",
                        release_ns);
      tap_ir(IR_BIST_CTRL);

      // the scan starts ten tck periods on, inside the reset
      fork
        begin
          #(10.0 * TCK_PERIOD_NS + tap_dr_update_delay(1) + TCK_PERIOD_NS + release_ns - 300.0);
          rst_n = 1'b0;
          #300.0;
          rst_n = 1'b1;
        end
      join_none
      repeat (10) @(negedge tck);
      tap_aligned_at = $realtime;
      tap_dr(1, 64'd1, data);
      wait (rst_n === 1'b1);
      #100.0;
      expect_bist_idle(point);
    end
  endtask

  // A BIST_CTRL start whose Update-DR is reached only after rst_n, with tck
  // stopped in Exit1-DR through the reset, so that the TAP never sees the
  // core in reset before the update. rst_n rises half a clk period after a
  // rising clk edge, and the falling tck edge in Update-DR comes between the
  // given rising clk edge after the rise and the next. Before the fifth edge
  // the start must start no run, and from the seventh on it must start one.
  // At the third edge, after 240 ns of reset, LINE_TIME 2,048 is committed
  // and the short_b frame sent, which must come out whole.
  task automatic bist_start_near_core_release();
    int edges [6] = '{1, 2, 3, 4, 7, 8};
    real fall_at, release_at, first_edge, edge_before;
    logic [31:0] control;
    bist_status_t status;
    foreach (edges[i]) begin
      string point;
      arm_watchdog(50000.0);
      tap_ir(IR_BIST_CTRL);

      // Run-Test/Idle to Exit1-DR with a 1 shifted in, then tck stopped at 0
      // from the falling edge in Exit1-DR on
      tap_single_step(1'b1, 1'b0);
      tap_single_step(1'b0, 1'b0);
      tap_single_step(1'b0, 1'b0);
      tap_single_step(1'b1, 1'b1);
      tck_hold = 1'b1;

      // tck's rising slots lie half a period after each falling edge; the
      // update's falling edge is 15 periods on
      fall_at = $realtime + 15.0 * TCK_PERIOD_NS;
      @(posedge clk);
      first_edge = $realtime;
      edge_before = first_edge + $floor((fall_at - first_edge) / clk_period_ns) * clk_period_ns;
      if (fall_at - edge_before < 0.1 * clk_period_ns || fall_at - edge_before > 0.9 * clk_period_ns)
        fail($sformatf("bench: the falling tck edge at %0.3f ns is too near a clk edge", fall_at));
      release_at = edge_before - (edges[i] - 0.5) * clk_period_ns;
      point = $sformatf("BIST start with tck stopped in Exit1-DR through 240 ns of rst_n, the falling edge in Update-DR %0.2f ns after rst_n rises, after rising clk edge %0d",
                        fall_at - release_at, edges[i]);

      #(release_at - 240.0 - $realtime);
      rst_n = 1'b0;
      #(fall_at - TCK_PERIOD_NS - $realtime);
      tck_hold = 1'b0;
      #(release_at - $realtime);
      rst_n = 1'b1;
      if (tck !== 1'b1) fail($sformatf("%s: bench: tck has not resumed into Update-DR", point));

      // tms 0 from here, so the TAP goes on from Update-DR into Run-Test/Idle
      tap_quiet_step(1'b0);
      active_line_time = 16'hFFFF;
      if (edges[i] < 5) begin
        if (edges[i] == 3) begin
          wait_cycles(20);
          apb_poll(REG_CONTROL, CONTROL_CORE_IN_RESET, 32'd0, 1000.0, {point, ": CONTROL.CORE_IN_RESET"}, control);
          run_case("short_b");
        end else begin
          #500.0;
        end
        expect_bist_idle(point);
      end else begin
        bist_read_status(status);
        if (status.busy !== 1'b1 && status.done !== 1'b1)
          fail($sformatf("%s: BIST_STATUS expected a run, got 0x%08h", point, status));
        else if (status.busy === 1'b1)
          bist_wait_done(point, status);
        if (status !== bist_status_t'(2))
          fail($sformatf("%s: BIST_STATUS expected DONE without FAIL, got 0x%08h", point, status));
      end
    end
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
    status_copy_resets();
    test_mode_excursion();
    bist_start_in_core_reset_tck_stopped();
    bist_start_slow_tck();
    bist_start_end_of_core_reset();
    bist_start_tck_stopped();
    bist_start_near_core_release();
  endtask

  // resets across the clock-crossing handshakes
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
    // the status copy follows the core within 32 pclk cycles
    apb_poll(REG_STATUS, 32'h17F, {25'd0, STATUS_DROPPED}, 32.0 * PCLK_PERIOD_NS, "stray beat in WAIT_SOF", data);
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
    apb_poll(REG_STATUS, 32'h17F, {25'd0, STATUS_DROPPED}, 32.0 * PCLK_PERIOD_NS, "stray beat before a clear", data);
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
    abandoned_through_apb_reset();
  endtask

  // presetn clears COMMIT_ABANDONED (CONTROL resets to 0), with the core in
  // reset and after its release; the bit is set by a clear while the core is
  // in reset, which changes no configuration
  task automatic abandoned_through_apb_reset();
    logic [31:0] data;
    rst_n = 1'b0;
    #100.0;
    apb_write(REG_CONTROL, CONTROL_CLEAR);
    apb_poll(REG_CONTROL, CONTROL_BUSY, 32'd0, 2000.0, "clear before presetn with the core in reset", data);
    expect_equal("CONTROL before presetn with the core in reset", data, CONTROL_CORE_IN_RESET | CONTROL_ABANDONED);
    pulse_reset(1, 0.0);
    wait_reset_pulse(1);
    #100.0;
    apb_expect(REG_CONTROL, CONTROL_CORE_IN_RESET, "CONTROL after presetn with the core in reset");
    apb_expect(REG_LINE_TIME, 32'h0000_FFFF, "LINE_TIME after presetn with the core in reset");

    apb_write(REG_CONTROL, CONTROL_CLEAR);
    apb_poll(REG_CONTROL, CONTROL_BUSY, 32'd0, 2000.0, "second clear with the core in reset", data);
    expect_equal("CONTROL after a second clear with the core in reset", data,
                 CONTROL_CORE_IN_RESET | CONTROL_ABANDONED);
    #(RESET_NS);
    rst_n = 1'b1;
    active_line_time = 16'hFFFF;
    apb_poll(REG_CONTROL, CONTROL_CORE_IN_RESET, 32'd0, 1000.0, "rst_n release before presetn", data);
    expect_equal("CONTROL before presetn", data, CONTROL_ABANDONED);
    pulse_reset(1, 0.0);
    wait_reset_pulse(1);
    #100.0;
    check_apb_reset_values("after presetn with COMMIT_ABANDONED set");
  endtask

  // each run in a process of its own, which keeps the generated functions small
  typedef enum int {RUN_NONE, RUN_WORKLOAD, RUN_CASE, RUN_BIST_PASS, RUN_BIST_FAULT, RUN_RESETS,
                    RUN_HANDSHAKES, RUN_APB} run_t;
  run_t run_selected = RUN_NONE;
  bit run_finished = 1'b0;
  event run_started;
  event run_ended;

  initial begin : workload_run
    while (run_selected != RUN_WORKLOAD) @(run_started);
    test_workload();
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin : case_run
    while (run_selected != RUN_CASE) @(run_started);
    test_case_run(test_name);
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin : bist_pass_run
    while (run_selected != RUN_BIST_PASS) @(run_started);
    test_bist_pass();
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin : bist_fault_run
    while (run_selected != RUN_BIST_FAULT) @(run_started);
    test_bist_fault();
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin : resets_run
    while (run_selected != RUN_RESETS) @(run_started);
    test_resets();
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin : handshakes_run
    while (run_selected != RUN_HANDSHAKES) @(run_started);
    test_handshakes();
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin : apb_run
    while (run_selected != RUN_APB) @(run_started);
    test_apb();
    run_finished = 1'b1;
    -> run_ended;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    $display("test %s, clk period %0.3f ns", test_name, clk_period_ns);
    arm_watchdog(200000.0);
    reset_all_min_length();
    monitor_on = 1'b1;
    case (test_name)
      "workload": run_selected = RUN_WORKLOAD;
      "spacing", "line_ends", "limits", "protocol", "lt_change": run_selected = RUN_CASE;
      "bist_pass": run_selected = RUN_BIST_PASS;
      "bist_fault": run_selected = RUN_BIST_FAULT;
      "resets": run_selected = RUN_RESETS;
      "handshakes": run_selected = RUN_HANDSHAKES;
      "apb": run_selected = RUN_APB;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        run_finished = 1'b1;
      end
    endcase
    -> run_started;
    while (!run_finished) @(run_ended);
    wait_cycles(16);
    finish_run();
  end

endmodule
