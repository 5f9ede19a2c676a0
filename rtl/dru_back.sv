module dru_back #(
  parameter int LANES = 2,
  parameter int LINE_WORD_PIXELS = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic dp_flush,
  input  logic bist_active,
  input  logic next_bist_active,
  input  logic cls_valid,
  input  logic cls_sol,
  input  logic cls_eol,
  input  logic cls_sof,
  input  logic cls_eof,
  input  logic [LANES*12-1:0] cls_left,
  input  logic [LANES-1:0] cls_fail,
  input  logic [LANES-1:0] cls_occl,
  input  logic [LANES-1:0] cls_boundary,
  input  logic [3:0] cls_island,
  input  logic [15:0] active_line_time,
  output logic back_idle,
  output logic overflow_event,
  output logic out_valid,
  output logic out_sof,
  output logic out_eof,
  output logic out_sol,
  output logic out_eol,
  output logic [LANES*12-1:0] out_disp,
  output logic [LANES*2-1:0] out_class,
  output logic [3:0] lb_ce,
  output logic [3:0] lb_we,
  output logic [4*8-1:0] lb_addr,
  output logic [4*128-1:0] lb_wdata,
  input  logic [4*128-1:0] lb_rdata,
  output logic [5:0] rt_ce,
  output logic [5:0] rt_we,
  output logic [6*8-1:0] rt_addr,
  output logic [6*64-1:0] rt_wdata,
  input  logic [6*64-1:0] rt_rdata
);

  logic line_buffer;
  logic [1:0] line_table;

  logic [LANES:0] record_valid;
  logic [(LANES+1)*9-1:0] record_index;
  logic [(LANES+1)*52-1:0] record_data;
  logic line_done;
  logic [11:0] line_beats;
  logic line_eof;
  logic [9:0] line_runs;
  logic line_overflow;
  logic [11:0] line_column;
  logic forward_busy;

  logic queue_empty;
  logic write_idle;
  logic [4*128-1:0] line_read_data;
  logic [6*64-1:0] table_read_data;

  logic sweep_valid;
  logic [1:0] sweep_table;
  logic sweep_buffer;
  logic [9:0] sweep_runs;
  logic [11:0] sweep_beats;
  logic sweep_done;
  logic sweep_busy;
  logic [1:0] sweep_table_request;
  logic [1:0] sweep_table_write;
  logic [1:0] sweep_table_select;
  logic [2*8-1:0] sweep_table_address;
  logic [2*64-1:0] sweep_table_data;
  logic [1:0] sweep_table_grant;
  logic sweep_line_request;
  logic sweep_line_buffer;
  logic [8:0] sweep_line_word;
  logic sweep_line_grant;

  logic fetch_valid;
  logic [1:0] fetch_table;
  logic [9:0] fetch_runs;
  logic fetch_take;
  logic start;
  logic start_buffer;
  logic [11:0] start_beats;
  logic start_sof;
  logic start_eof;
  logic [9:0] start_runs;
  logic start_overflow;
  logic [11:0] start_column;
  logic output_idle;
  logic output_line_read;
  logic output_line_buffer;
  logic [8:0] output_line_word;
  logic [1:0] output_table_read;
  logic [1:0] output_table_select;
  logic [2*8-1:0] output_table_address;

  dru_fwd_sweep #(
    .LANES (LANES)
  ) u_fwd_sweep (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .dp_flush       (dp_flush),
    .cls_valid      (cls_valid),
    .cls_sol        (cls_sol),
    .cls_eol        (cls_eol),
    .cls_eof        (cls_eof),
    .cls_left       (cls_left),
    .cls_fail       (cls_fail),
    .cls_occl       (cls_occl),
    .cls_boundary   (cls_boundary),
    .cls_island     (cls_island),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data),
    .line_done      (line_done),
    .line_beats     (line_beats),
    .line_eof       (line_eof),
    .line_runs      (line_runs),
    .line_overflow  (line_overflow),
    .line_column    (line_column),
    .overflow_event (overflow_event),
    .busy           (forward_busy)
  );

  dru_line_buffer #(
    .LANES            (LANES),
    .LINE_WORD_PIXELS (LINE_WORD_PIXELS)
  ) u_line_buffer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dp_flush      (dp_flush),
    .bist_active   (bist_active),
    .cls_valid     (cls_valid),
    .cls_sol       (cls_sol),
    .cls_eol       (cls_eol),
    .cls_left      (cls_left),
    .cls_fail      (cls_fail),
    .cls_occl      (cls_occl),
    .cls_boundary  (cls_boundary),
    .line_buffer   (line_buffer),
    .output_read   (output_line_read),
    .output_buffer (output_line_buffer),
    .output_word   (output_line_word),
    .sweep_read    (sweep_line_request),
    .sweep_buffer  (sweep_line_buffer),
    .sweep_word    (sweep_line_word),
    .sweep_grant   (sweep_line_grant),
    .read_data     (line_read_data),
    .write_idle    (write_idle),
    .lb_ce         (lb_ce),
    .lb_we         (lb_we),
    .lb_addr       (lb_addr),
    .lb_wdata      (lb_wdata),
    .lb_rdata      (lb_rdata)
  );

  dru_run_tables #(
    .LANES (LANES)
  ) u_run_tables (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .dp_flush       (dp_flush),
    .bist_active    (bist_active),
    .record_valid   (record_valid),
    .record_index   (record_index),
    .record_data    (record_data),
    .line_table     (line_table),
    .queue_empty    (queue_empty),
    .output_read    (output_table_read),
    .output_table   (output_table_select),
    .output_address (output_table_address),
    .sweep_request  (sweep_table_request),
    .sweep_write    (sweep_table_write),
    .sweep_table    (sweep_table_select),
    .sweep_address  (sweep_table_address),
    .sweep_data     (sweep_table_data),
    .sweep_grant    (sweep_table_grant),
    .read_data      (table_read_data),
    .rt_ce          (rt_ce),
    .rt_we          (rt_we),
    .rt_addr        (rt_addr),
    .rt_wdata       (rt_wdata),
    .rt_rdata       (rt_rdata)
  );

  dru_bwd_sweep #(
    .LANES            (LANES),
    .LINE_WORD_PIXELS (LINE_WORD_PIXELS)
  ) u_bwd_sweep (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .dp_flush        (dp_flush),
    .job_valid       (sweep_valid),
    .job_table       (sweep_table),
    .job_buffer      (sweep_buffer),
    .job_runs        (sweep_runs),
    .job_beats       (sweep_beats),
    .job_done        (sweep_done),
    .busy            (sweep_busy),
    .table_request   (sweep_table_request),
    .table_write     (sweep_table_write),
    .table_select    (sweep_table_select),
    .table_address   (sweep_table_address),
    .table_data      (sweep_table_data),
    .table_grant     (sweep_table_grant),
    .table_read_data (table_read_data),
    .line_request    (sweep_line_request),
    .line_buffer     (sweep_line_buffer),
    .line_word       (sweep_line_word),
    .line_grant      (sweep_line_grant),
    .line_read_data  (line_read_data)
  );

  dru_output #(
    .LANES            (LANES),
    .LINE_WORD_PIXELS (LINE_WORD_PIXELS)
  ) u_output (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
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
    .fetch_take         (fetch_take),
    .line_read          (output_line_read),
    .line_read_buffer   (output_line_buffer),
    .line_read_word     (output_line_word),
    .line_read_data     (line_read_data),
    .table_read         (output_table_read),
    .table_read_select  (output_table_select),
    .table_read_address (output_table_address),
    .table_read_data    (table_read_data),
    .out_valid          (out_valid),
    .out_sof            (out_sof),
    .out_eof            (out_eof),
    .out_sol            (out_sol),
    .out_eol            (out_eol),
    .out_disp           (out_disp),
    .out_class          (out_class),
    .idle               (output_idle)
  );

  dru_schedule #(
    .LANES (LANES)
  ) u_schedule (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dp_flush         (dp_flush),
    .cls_valid        (cls_valid),
    .cls_sol          (cls_sol),
    .cls_sof          (cls_sof),
    .active_line_time (active_line_time),
    .line_buffer      (line_buffer),
    .line_table       (line_table),
    .line_done        (line_done),
    .line_beats       (line_beats),
    .line_eof         (line_eof),
    .line_runs        (line_runs),
    .line_overflow    (line_overflow),
    .line_column      (line_column),
    .forward_busy     (forward_busy),
    .queue_empty      (queue_empty),
    .write_idle       (write_idle),
    .sweep_valid      (sweep_valid),
    .sweep_table      (sweep_table),
    .sweep_buffer     (sweep_buffer),
    .sweep_runs       (sweep_runs),
    .sweep_beats      (sweep_beats),
    .sweep_done       (sweep_done),
    .sweep_busy       (sweep_busy),
    .fetch_valid      (fetch_valid),
    .fetch_table      (fetch_table),
    .fetch_runs       (fetch_runs),
    .fetch_take       (fetch_take),
    .start            (start),
    .start_buffer     (start_buffer),
    .start_beats      (start_beats),
    .start_sof        (start_sof),
    .start_eof        (start_eof),
    .start_runs       (start_runs),
    .start_overflow   (start_overflow),
    .start_column     (start_column),
    .output_idle      (output_idle),
    .back_idle        (back_idle)
  );

endmodule
