module dru_front #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_sof,
  input  logic in_eof,
  input  logic in_sol,
  input  logic in_eol,
  input  logic [LANES*12-1:0] in_left,
  input  logic [LANES*12-1:0] in_right,
  input  logic [LANES-1:0] in_boundary,
  input  logic cfg_load,
  input  logic [15:0] cfg_line_time,
  input  logic [11:0] cfg_tolerance,
  input  logic [3:0] cfg_island,
  input  logic status_clear,
  input  logic dp_flush,
  input  logic bist_active,
  input  logic back_idle,
  input  logic overflow_event,
  output logic cls_valid,
  output logic cls_sol,
  output logic cls_eol,
  output logic cls_sof,
  output logic cls_eof,
  output logic [LANES*12-1:0] cls_left,
  output logic [LANES-1:0] cls_fail,
  output logic [LANES-1:0] cls_occl,
  output logic [LANES-1:0] cls_boundary,
  output logic [3:0] cls_island,
  output logic [15:0] active_line_time,
  output logic [6:0] status_sticky,
  output logic [15:0] overflow_count,
  output logic cfg_pending
);

  localparam int BEAT_BITS = $clog2(dru_pkg::MAX_LINE_PIXELS / LANES);
  localparam int ENTRIES = dru_pkg::WINDOW_REACH + LANES;
  localparam int POINTER_BITS = $clog2(ENTRIES / LANES);

  logic beat_accept;
  logic beat_sol;
  logic beat_eol;
  logic beat_sof;
  logic beat_eof;
  logic [BEAT_BITS-1:0] beat_index;
  logic [LANES*12-1:0] beat_left;
  logic [LANES*12-1:0] beat_right;
  logic [LANES-1:0] beat_boundary;
  logic [11:0] active_tolerance;
  logic [3:0] active_island;
  logic front_busy;
  logic check_busy;

  logic [ENTRIES*12-1:0] window;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [LANES*12-1:0] write_right;

  logic select_valid;
  logic select_sol;
  logic [LANES*12-1:0] select_left;
  logic pick_valid;
  logic pick_sol;
  logic pick_eol;
  logic pick_sof;
  logic pick_eof;
  logic [LANES*12-1:0] pick_left;
  logic [LANES-1:0] pick_boundary;
  logic [LANES-1:0] pick_fail;

  assign front_busy = check_busy | cls_valid;

  dru_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_eof           (in_eof),
    .in_sol           (in_sol),
    .in_eol           (in_eol),
    .in_left          (in_left),
    .in_right         (in_right),
    .in_boundary      (in_boundary),
    .cfg_load         (cfg_load),
    .cfg_line_time    (cfg_line_time),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_island       (cfg_island),
    .status_clear     (status_clear),
    .dp_flush         (dp_flush),
    .bist_active      (bist_active),
    .back_idle        (back_idle),
    .front_busy       (front_busy),
    .overflow_event   (overflow_event),
    .beat_accept      (beat_accept),
    .beat_sol         (beat_sol),
    .beat_eol         (beat_eol),
    .beat_sof         (beat_sof),
    .beat_eof         (beat_eof),
    .beat_index       (beat_index),
    .beat_left        (beat_left),
    .beat_right       (beat_right),
    .beat_boundary    (beat_boundary),
    .active_tolerance (active_tolerance),
    .active_island    (active_island),
    .active_line_time (active_line_time),
    .status_sticky    (status_sticky),
    .overflow_count   (overflow_count),
    .cfg_pending      (cfg_pending)
  );

  // The idle cycles' data would toggle every data pin of the window's 3,096
  // flops, so the window sees the right disparities only with a beat taken.
  assign write_right = beat_right & {LANES*12{beat_accept}};

  dru_window #(
    .LANES (LANES)
  ) u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_enable  (beat_accept),
    .write_right   (write_right),
    .window        (window),
    .write_pointer (write_pointer)
  );

  dru_check #(
    .LANES (LANES)
  ) u_check (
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
    .window           (window),
    .write_pointer    (write_pointer),
    .busy             (check_busy),
    .select_valid     (select_valid),
    .select_sol       (select_sol),
    .select_left      (select_left),
    .pick_valid       (pick_valid),
    .pick_sol         (pick_sol),
    .pick_eol         (pick_eol),
    .pick_sof         (pick_sof),
    .pick_eof         (pick_eof),
    .pick_left        (pick_left),
    .pick_boundary    (pick_boundary),
    .pick_fail        (pick_fail)
  );

  dru_classify #(
    .LANES (LANES)
  ) u_classify (
    .clk           (clk),
    .rst           (rst),
    .dp_flush      (dp_flush),
    .select_valid  (select_valid),
    .select_sol    (select_sol),
    .select_left   (select_left),
    .pick_valid    (pick_valid),
    .pick_sol      (pick_sol),
    .pick_eol      (pick_eol),
    .pick_sof      (pick_sof),
    .pick_eof      (pick_eof),
    .pick_left     (pick_left),
    .pick_boundary (pick_boundary),
    .pick_fail     (pick_fail),
    .active_island (active_island),
    .cls_valid     (cls_valid),
    .cls_sol       (cls_sol),
    .cls_eol       (cls_eol),
    .cls_sof       (cls_sof),
    .cls_eof       (cls_eof),
    .cls_left      (cls_left),
    .cls_fail      (cls_fail),
    .cls_occl      (cls_occl),
    .cls_boundary  (cls_boundary),
    .cls_island    (cls_island)
  );

endmodule
