`timescale 1ns/1ps

module lockstep_tables_tb;

  localparam int LANES = 2;
  localparam int QUEUE_DEPTH = 2;
  localparam int PORTS = 7;

  typedef struct packed {
    logic queue_empty;
    logic [1:0] sweep_grant;
    logic [6*64-1:0] read_data;
    logic [5:0] rt_ce;
    logic [5:0] rt_we;
    logic [6*8-1:0] rt_addr;
    logic [6*64-1:0] rt_wdata;
  } ports_t;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst = 1'b1;
  logic dp_flush = 1'b0;
  logic bist_active = 1'b0;
  logic [LANES:0] record_valid = '0;
  logic [(LANES+1)*9-1:0] record_index = '0;
  logic [(LANES+1)*52-1:0] record_data = '0;
  logic [1:0] line_table = 2'd0;
  logic [1:0] output_read = '0;
  logic [1:0] output_table = 2'd1;
  logic [2*8-1:0] output_address = '0;
  logic [1:0] sweep_request = '0;
  logic [1:0] sweep_write = '0;
  logic [1:0] sweep_table = 2'd2;
  logic [2*8-1:0] sweep_address = '0;
  logic [2*64-1:0] sweep_data = '0;
  logic [6*64-1:0] rt_rdata = '0;

  ports_t reference;
  ports_t current;

  dru_run_tables_reference #(.LANES(LANES)) u_reference (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .dp_flush       (dp_flush),
    .bist_active    (bist_active),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data),
    .line_table     (line_table),
    .queue_empty    (reference.queue_empty),
    .output_read    (output_read),
    .output_table   (output_table),
    .output_address (output_address),
    .sweep_request  (sweep_request),
    .sweep_write    (sweep_write),
    .sweep_table    (sweep_table),
    .sweep_address  (sweep_address),
    .sweep_data     (sweep_data),
    .sweep_grant    (reference.sweep_grant),
    .read_data      (reference.read_data),
    .rt_ce          (reference.rt_ce),
    .rt_we          (reference.rt_we),
    .rt_addr        (reference.rt_addr),
    .rt_wdata       (reference.rt_wdata),
    .rt_rdata       (rt_rdata)
  );

  dru_run_tables #(.LANES(LANES)) u_current (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .dp_flush       (dp_flush),
    .bist_active    (bist_active),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data),
    .line_table     (line_table),
    .queue_empty    (current.queue_empty),
    .output_read    (output_read),
    .output_table   (output_table),
    .output_address (output_address),
    .sweep_request  (sweep_request),
    .sweep_write    (sweep_write),
    .sweep_table    (sweep_table),
    .sweep_address  (sweep_address),
    .sweep_data     (sweep_data),
    .sweep_grant    (current.sweep_grant),
    .read_data      (current.read_data),
    .rt_ce          (current.rt_ce),
    .rt_we          (current.rt_we),
    .rt_addr        (current.rt_addr),
    .rt_wdata       (current.rt_wdata),
    .rt_rdata       (rt_rdata)
  );

  longint cycle = 0;
  longint cycles = 400000;
  longint reset_to = 8;
  longint bist_from = -1;
  longint bist_to = -1;
  longint next_bist = 0;
  longint line_end = 0;
  int run = 0;
  int burst;
  int held [2];
  bit quiet;

  // counts
  longint compares = 0;
  longint records = 0;
  longint macro_writes = 0;
  longint lines = 0;
  longint bist_runs = 0;
  longint resets = 1;
  longint two_into_one = 0;
  longint write_on_pop = 0;
  longint full = 0;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    held = '{0, 0};
    next_bist = pick(20000, 60000);
  end

  // Records in run order, up to one per lane and one more in a cycle, never
  // more than a parity's queue can take: each queue writes its head in the
  // cycle after it is filled, since the forward write table meets no other
  // request. The three tables turn at each line, as the line schedule turns
  // them, and only with the queues empty.
  always @(posedge clk) begin
    int room [2];
    int taken [2];
    int count;
    int slot;
    logic parity;
    cycle++;
    dp_flush <= 1'b0;
    rt_rdata <= {12{$urandom}};
    record_data <= {5{$urandom}};

    if (cycle == reset_to) begin
      rst <= 1'b0;
    end
    if (cycle == next_bist) begin
      if (chance(25)) begin
        rst <= 1'b1;
        reset_to = cycle + pick(1, 4);
        resets++;
      end else begin
        bist_from = cycle + 2;
        bist_to = bist_from + pick(20, 3000);
        bist_runs++;
      end
      next_bist = cycle + pick(20000, 80000);
    end
    bist_active <= (cycle >= bist_from) && (cycle < bist_to);
    if (cycle == bist_from || cycle == bist_to) begin
      dp_flush <= 1'b1;
    end
    quiet = cycle <= reset_to || (cycle >= bist_from - 1 && cycle <= bist_to + 1);

    // occupancy after this edge, as the queues will hold it
    for (int queue = 0; queue < 2; queue++) begin
      taken[queue] = 0;
      if (quiet) begin
        held[queue] = 0;
      end else begin
        for (slot = 0; slot <= LANES; slot++) begin
          if (record_valid[slot] && record_index[9*slot] == 1'(queue)) taken[queue]++;
        end
        held[queue] = held[queue] - (held[queue] > 0 ? 1 : 0) + taken[queue];
      end
    end

    record_valid <= '0;
    if (quiet) begin
      run = 0;
      line_end = cycle + pick(100, 3000);
    end else if (cycle >= line_end && held[0] == 0 && held[1] == 0) begin
      line_table <= line_table == 2'd2 ? 2'd0 : line_table + 2'd1;
      sweep_table <= line_table;
      output_table <= sweep_table;
      lines++;
      run = 0;
      line_end = cycle + (chance(50) ? pick(1, 40) : pick(40, 3000));
    end else if (cycle < line_end) begin
      // queue room for the cycle after this edge
      for (int queue = 0; queue < 2; queue++) begin
        room[queue] = QUEUE_DEPTH - held[queue] + (held[queue] > 0 ? 1 : 0);
      end
      burst = chance(15) ? 0 : chance(40) ? 1 : chance(60) ? 2 : 3;
      count = 0;
      for (slot = 0; slot <= LANES && count < burst; slot++) begin
        if (chance(burst == 3 ? 100 : 75)) begin
          parity = 1'(run);
          if (room[parity] == 0 || run >= 512) break;
          room[parity]--;
          record_valid[slot] <= 1'b1;
          record_index[9*slot +: 9] <= 9'(run);
          run++;
          count++;
          records++;
        end
      end
    end

    output_read <= quiet ? 2'b00 : 2'($urandom);
    output_address <= 16'($urandom);
    sweep_request <= quiet ? 2'b00 : 2'($urandom);
    sweep_write <= 2'($urandom);
    sweep_address <= 16'($urandom);
    sweep_data <= {4{$urandom}};
  end

  // covers of the ring
  always @(posedge clk) begin
    if (!rst && !dp_flush) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (u_current.write[parity] == 2'b11) two_into_one++;
        if (u_current.write[parity] != '0 && u_current.pop[parity] && u_current.queue_valid[parity] != '0) write_on_pop++;
        if (u_current.queue_valid[parity] == 2'b11) full++;
      end
      macro_writes += $countones(current.rt_ce & current.rt_we);
    end
  end

  always @(negedge clk) begin
    if (cycle > 0) begin
      compares += PORTS;
      if (reference !== current) begin
        report_mismatch();
        $finish;
      end
    end
    if (cycle == cycles) begin
      $display("lockstep tables: %0d cycles, %0d ports compared in each, %0d compares",
               cycle, PORTS, compares);
      $display("lockstep tables: %0d records queued, %0d macro writes, %0d lines, %0d BIST runs, %0d resets",
               records, macro_writes, lines, bist_runs, resets);
      $display("cover tables: two records into one ring in a cycle %0d, a write as the ring pops %0d, cycles with a full ring %0d",
               two_into_one, write_on_pop, full);
      if (two_into_one == 0 || write_on_pop == 0 || full == 0) begin
        $error("lockstep tables: a ring case was never reached");
      end else begin
        $display("LOCKSTEP PASS tables");
      end
      $finish;
    end
  end

  task automatic report_mismatch();
    $display("LOCKSTEP MISMATCH tables at cycle %0d", cycle);
    if (reference.queue_empty !== current.queue_empty) $display("  queue_empty: %b against %b", reference.queue_empty, current.queue_empty);
    if (reference.sweep_grant !== current.sweep_grant) $display("  sweep_grant: %b against %b", reference.sweep_grant, current.sweep_grant);
    if (reference.read_data !== current.read_data) $display("  read_data: %h against %h", reference.read_data, current.read_data);
    if (reference.rt_ce !== current.rt_ce) $display("  rt_ce: %b against %b", reference.rt_ce, current.rt_ce);
    if (reference.rt_we !== current.rt_we) $display("  rt_we: %b against %b", reference.rt_we, current.rt_we);
    if (reference.rt_addr !== current.rt_addr) $display("  rt_addr: %h against %h", reference.rt_addr, current.rt_addr);
    if (reference.rt_wdata !== current.rt_wdata) $display("  rt_wdata: %h against %h", reference.rt_wdata, current.rt_wdata);
    $error("lockstep tables: the run tables differ at cycle %0d", cycle);
  endtask

endmodule
