// rtl/dru_run_tables.sv at the parent of commit ebeec0d, module renamed; written by make lockstep-references
module dru_run_tables_reference #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,
  input  logic bist_active,

  input  logic [LANES:0] record_valid,
  input  logic [(LANES+1)*9-1:0] record_index,
  input  logic [(LANES+1)*52-1:0] record_data,
  input  logic [1:0] line_table,
  output logic queue_empty,

  input  logic [1:0] output_read,
  input  logic [1:0] output_table,
  input  logic [2*8-1:0] output_address,

  input  logic [1:0] sweep_request,
  input  logic [1:0] sweep_write,
  input  logic [1:0] sweep_table,
  input  logic [2*8-1:0] sweep_address,
  input  logic [2*64-1:0] sweep_data,
  output logic [1:0] sweep_grant,

  output logic [6*64-1:0] read_data,

  output logic [5:0] rt_ce,
  output logic [5:0] rt_we,
  output logic [6*8-1:0] rt_addr,
  output logic [6*64-1:0] rt_wdata,
  input  logic [6*64-1:0] rt_rdata
);

  localparam int QUEUE_DEPTH = 2;

  logic clear;

  logic queue_valid [2][QUEUE_DEPTH];
  logic [1:0] queue_table [2][QUEUE_DEPTH];
  logic [7:0] queue_address [2][QUEUE_DEPTH];
  logic [51:0] queue_data [2][QUEUE_DEPTH];

  logic next_valid [2][QUEUE_DEPTH];
  logic [1:0] next_table [2][QUEUE_DEPTH];
  logic [7:0] next_address [2][QUEUE_DEPTH];
  logic [51:0] next_data [2][QUEUE_DEPTH];
  logic [1:0] queue_overrun;
  logic [1:0] append;

  logic [5:0] high_request;
  logic [5:0] mid_request;
  logic [5:0] low_request;
  logic [5:0] mid_grant;
  logic [5:0] low_grant;
  logic [1:0] pop;

  int fill;

  assign clear = rst | dp_flush;

  // record write queue, one per macro parity
  always_comb begin
    fill = 0;
    queue_overrun = '0;
    append = '0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        next_valid[parity][entry] = 1'b0;
        next_table[parity][entry] = queue_table[parity][entry];
        next_address[parity][entry] = queue_address[parity][entry];
        next_data[parity][entry] = queue_data[parity][entry];
      end

      // drop the written head
      fill = 0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_valid[parity][entry] && !(pop[parity] && entry == 0)) begin
          next_valid[parity][fill] = 1'b1;
          next_table[parity][fill] = queue_table[parity][entry];
          next_address[parity][fill] = queue_address[parity][entry];
          next_data[parity][fill] = queue_data[parity][entry];
          fill = fill + 1;
        end
      end

      // append new records in run order
      for (int slot = 0; slot <= LANES; slot++) begin
        if (record_valid[slot] && record_index[9*slot] == parity[0]) begin
          append[parity] = 1'b1;
          if (fill < QUEUE_DEPTH) begin
            next_valid[parity][fill] = 1'b1;
            next_table[parity][fill] = line_table;
            next_address[parity][fill] = record_index[9*slot+1 +: 8];
            next_data[parity][fill] = record_data[52*slot +: 52];
          end else begin
            queue_overrun[parity] = 1'b1;
          end
          fill = fill + 1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
          queue_valid[parity][entry] <= 1'b0;
        end
      end
    end else begin
      queue_valid <= next_valid;
    end
  end

  // a queue changes only when its head is written or a record arrives
  for (genvar parity = 0; parity < 2; parity++) begin : g_queue
    logic queue_clk;
    logic [1:0] tables [QUEUE_DEPTH];
    logic [7:0] addresses [QUEUE_DEPTH];
    logic [51:0] records [QUEUE_DEPTH];

    dru_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pop[parity] | append[parity]),
      .test_enable (scan_en),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      tables <= next_table[parity];
      addresses <= next_address[parity];
      records <= next_data[parity];
    end

    assign queue_table[parity] = tables;
    assign queue_address[parity] = addresses;
    assign queue_data[parity] = records;
  end

  assign queue_empty = ~queue_valid[0][0] & ~queue_valid[1][0] & ~|record_valid;

  // arbitration per macro: output read, queued write, backward sweep
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      high_request[m] = output_read[m%2] & (output_table == 2'(m/2));
      mid_request[m] = queue_valid[m%2][0] & (queue_table[m%2][0] == 2'(m/2));
      low_request[m] = sweep_request[m%2] & (sweep_table == 2'(m/2));
    end
    for (int parity = 0; parity < 2; parity++) begin
      pop[parity] = mid_grant[parity] | mid_grant[2+parity] | mid_grant[4+parity];
      sweep_grant[parity] = low_grant[parity] | low_grant[2+parity] | low_grant[4+parity];
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_macro
    dru_macro_arbiter #(
      .DATA_BITS (64)
    ) u_arbiter (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .block          (bist_active),
      .first_request  (high_request[m]),
      .first_address  (output_address[8*(m%2) +: 8]),
      .second_request (mid_request[m]),
      .second_address (queue_address[m%2][0]),
      .second_data    ({12'd0, queue_data[m%2][0]}),
      .second_grant   (mid_grant[m]),
      .third_request  (low_request[m]),
      .third_write    (sweep_write[m%2]),
      .third_address  (sweep_address[8*(m%2) +: 8]),
      .third_data     (sweep_data[64*(m%2) +: 64]),
      .third_grant    (low_grant[m]),
      .macro_enable   (rt_ce[m]),
      .macro_we       (rt_we[m]),
      .macro_address  (rt_addr[8*m +: 8]),
      .macro_data     (rt_wdata[64*m +: 64])
    );

    always_ff @(posedge clk) begin
      read_data[64*m +: 64] <= rt_rdata[64*m +: 64];
    end
  end

`ifndef SYNTHESIS
  // the output's last read of a table comes before the next forward write
  // to it, so the two never meet
  // checks start once the domain has been through a reset, so that a
  // random power-up state is not judged
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      for (int m = 0; m < 6; m++) begin
        assert (!(high_request[m] & mid_request[m]))
          else $error("run tables: output read and forward write meet on macro %0d", m);
      end
      assert (queue_overrun == 2'b00)
        else $error("run tables: record queue overrun");
    end
  end
`endif

endmodule
