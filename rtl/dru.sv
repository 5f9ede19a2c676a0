module dru #(
  parameter int          LANES = 2,
  parameter logic [31:0] IDCODE = 32'h1D4A_7001,
`ifdef DRU_LINE_WORD_PIXELS
  parameter int          LINE_WORD_PIXELS = `DRU_LINE_WORD_PIXELS
`else
  parameter int          LINE_WORD_PIXELS = 8
`endif
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  input  logic                tck,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                trst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,
  input  logic                in_valid,
  input  logic                in_sof,
  input  logic                in_eof,
  input  logic                in_sol,
  input  logic                in_eol,
  input  logic [LANES*12-1:0] in_left,
  input  logic [LANES*12-1:0] in_right,
  input  logic [LANES-1:0]    in_boundary,
  output logic                out_valid,
  output logic                out_sof,
  output logic                out_eof,
  output logic                out_sol,
  output logic                out_eol,
  output logic [LANES*12-1:0] out_disp,
  output logic [LANES*2-1:0]  out_class,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr
);

  logic                rst;
  logic                apb_clk;
  logic                apb_rst;
  logic                apb_rst_async;
  logic                status_copy_clear;
  logic                core_in_reset;

  logic                cls_valid;
  logic                cls_sol;
  logic                cls_eol;
  logic                cls_sof;
  logic                cls_eof;
  logic [LANES*12-1:0] cls_left;
  logic [LANES-1:0]    cls_fail;
  logic [LANES-1:0]    cls_occl;
  logic [LANES-1:0]    cls_boundary;
  logic [3:0]          cls_island;
  logic [15:0]         active_line_time;
  logic [6:0]          status_sticky;
  logic [15:0]         overflow_count;
  logic                cfg_pending;
  logic                back_idle;
  logic                overflow_event;

  logic                cfg_send;
  logic [33:0]         cfg_payload;
  logic                cfg_busy;
  logic                cfg_abandoned;
  logic                cfg_arrived;
  logic [33:0]         cfg_core;
  logic                cfg_load;
  logic                status_clear;
  logic [39:0]         status_core;
  logic [39:0]         status_apb;

  logic                bist_req;
  logic [9:0]          bist_mask;
  logic                bist_ack;
  logic                bist_active;
  logic                next_bist_active;
  logic                dp_flush;
  logic                bist_done;
  logic                bist_fail;
  logic [3:0]          bist_fail_macro;
  logic [7:0]          bist_fail_address;
  logic [2:0]          bist_fail_element;
  logic [11:0]         bist_fail_count;
  logic [9:0]          bist_ce;
  logic                bist_we;
  logic [7:0]          bist_addr;
  logic                bist_wdata;

  logic [3:0]          lb_ce;
  logic [3:0]          lb_we;
  logic [4*8-1:0]      lb_addr;
  logic [4*128-1:0]    lb_wdata;
  logic [4*128-1:0]    lb_rdata;
  logic [5:0]          rt_ce;
  logic [5:0]          rt_we;
  logic [6*8-1:0]      rt_addr;
  logic [6*64-1:0]     rt_wdata;
  logic [6*64-1:0]     rt_rdata;
  logic [3:0]          lb_macro_ce;
  logic [3:0]          lb_macro_we;
  logic [4*8-1:0]      lb_macro_addr;
  logic [4*128-1:0]    lb_macro_wdata;
  logic [5:0]          rt_macro_ce;
  logic [5:0]          rt_macro_we;
  logic [6*8-1:0]      rt_macro_addr;
  logic [6*64-1:0]     rt_macro_wdata;

  // scan ports are rewired by scan insertion
  assign scan_out = 16'd0;

  // resets and the register clock
  dru_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst),
    .rst_async ()
  );

  dru_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

  dru_reset_sync u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_n_in  (presetn),
    .test_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_out   (apb_rst),
    .rst_async (apb_rst_async)
  );

  // datapath
  dru_front #(
    .LANES (LANES)
  ) u_front (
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
    .cfg_line_time    (cfg_core[31:16]),
    .cfg_tolerance    (cfg_core[15:4]),
    .cfg_island       (cfg_core[3:0]),
    .status_clear     (status_clear),
    .dp_flush         (dp_flush),
    .bist_active      (bist_active),
    .back_idle        (back_idle),
    .overflow_event   (overflow_event),
    .cls_valid        (cls_valid),
    .cls_sol          (cls_sol),
    .cls_eol          (cls_eol),
    .cls_sof          (cls_sof),
    .cls_eof          (cls_eof),
    .cls_left         (cls_left),
    .cls_fail         (cls_fail),
    .cls_occl         (cls_occl),
    .cls_boundary     (cls_boundary),
    .cls_island       (cls_island),
    .active_line_time (active_line_time),
    .status_sticky    (status_sticky),
    .overflow_count   (overflow_count),
    .cfg_pending      (cfg_pending)
  );

  dru_back #(
    .LANES            (LANES),
    .LINE_WORD_PIXELS (LINE_WORD_PIXELS)
  ) u_back (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dp_flush         (dp_flush),
    .bist_active      (bist_active),
    .next_bist_active (next_bist_active),
    .cls_valid        (cls_valid),
    .cls_sol          (cls_sol),
    .cls_eol          (cls_eol),
    .cls_sof          (cls_sof),
    .cls_eof          (cls_eof),
    .cls_left         (cls_left),
    .cls_fail         (cls_fail),
    .cls_occl         (cls_occl),
    .cls_boundary     (cls_boundary),
    .cls_island       (cls_island),
    .active_line_time (active_line_time),
    .back_idle        (back_idle),
    .overflow_event   (overflow_event),
    .out_valid        (out_valid),
    .out_sof          (out_sof),
    .out_eof          (out_eof),
    .out_sol          (out_sol),
    .out_eol          (out_eol),
    .out_disp         (out_disp),
    .out_class        (out_class),
    .lb_ce            (lb_ce),
    .lb_we            (lb_we),
    .lb_addr          (lb_addr),
    .lb_wdata         (lb_wdata),
    .lb_rdata         (lb_rdata),
    .rt_ce            (rt_ce),
    .rt_we            (rt_we),
    .rt_addr          (rt_addr),
    .rt_wdata         (rt_wdata),
    .rt_rdata         (rt_rdata)
  );

  // registers and their crossings
  dru_apb_regs #(
    .LINE_WORD_PIXELS (LINE_WORD_PIXELS)
  ) u_apb_regs (
    .pclk            (apb_clk),
    .rst             (apb_rst),
    .rst_async       (apb_rst_async),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_reset      (rst),
    .core_in_reset   (core_in_reset),
    .cfg_send        (cfg_send),
    .cfg_payload     (cfg_payload),
    .cfg_busy        (cfg_busy),
    .cfg_abandoned   (cfg_abandoned),
    .status_snapshot (status_apb)
  );

  dru_cdc_handshake #(
    .WIDTH (34)
  ) u_cdc_config (
    .src_clk       (apb_clk),
    .src_rst       (apb_rst),
    .src_send      (cfg_send),
    .src_data      (cfg_payload),
    .src_abandon   (core_in_reset),
    .src_busy      (cfg_busy),
    .src_abandoned (cfg_abandoned),
    .dst_clk       (clk),
    .dst_rst       (rst),
    .dst_clear     (rst),
    .dst_load      (cfg_arrived),
    .dst_data      (cfg_core)
  );

  assign cfg_load = cfg_arrived && cfg_core[33];
  assign status_clear = cfg_arrived && cfg_core[32];

  // The status is resent as soon as each transfer ends. The copy is cleared
  // while either side is in reset, and the transfers that the core sends
  // during an APB reset are acknowledged and dropped, so that no snapshot
  // from before a reset is shown after it.
  assign status_core = {status_sticky, cfg_pending, overflow_count, active_line_time};
  assign status_copy_clear = apb_rst || core_in_reset;

  dru_cdc_handshake #(
    .WIDTH        (40),
    .ACK_IN_RESET (1'b1)
  ) u_cdc_status (
    .src_clk       (clk),
    .src_rst       (rst),
    .src_send      (1'b1),
    .src_data      (status_core),
    .src_abandon   (1'b0),
    .src_busy      (),
    .src_abandoned (),
    .dst_clk       (apb_clk),
    .dst_rst       (apb_rst),
    .dst_clear     (status_copy_clear),
    .dst_load      (),
    .dst_data      (status_apb)
  );

  // test access and bist
  dru_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .bist_req          (bist_req),
    .bist_mask         (bist_mask),
    .bist_ack          (bist_ack),
    .bist_busy         (bist_active),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_macro   (bist_fail_macro),
    .bist_fail_address (bist_fail_address),
    .bist_fail_element (bist_fail_element),
    .bist_fail_count   (bist_fail_count),
    .core_reset        (rst)
  );

  dru_mbist #(
    .LINE_WORD_PIXELS (LINE_WORD_PIXELS)
  ) u_mbist (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .start_req        (bist_req),
    .start_mask       (bist_mask),
    .start_ack        (bist_ack),
    .bist_active      (bist_active),
    .next_bist_active (next_bist_active),
    .dp_flush         (dp_flush),
    .done             (bist_done),
    .fail             (bist_fail),
    .fail_macro       (bist_fail_macro),
    .fail_address     (bist_fail_address),
    .fail_element     (bist_fail_element),
    .fail_count       (bist_fail_count),
    .mem_ce           (bist_ce),
    .mem_we           (bist_we),
    .mem_addr         (bist_addr),
    .mem_wdata        (bist_wdata),
    .lb_rdata         (lb_rdata),
    .rt_rdata         (rt_rdata)
  );

  // bist muxes in front of the macros
  assign lb_macro_ce = bist_active ? bist_ce[3:0] : lb_ce;
  assign lb_macro_we = bist_active ? {4{bist_we}} : lb_we;
  assign lb_macro_addr = bist_active ? {4{bist_addr}} : lb_addr;
  assign lb_macro_wdata = bist_active ? {512{bist_wdata}} : lb_wdata;
  assign rt_macro_ce = bist_active ? bist_ce[9:4] : rt_ce;
  assign rt_macro_we = bist_active ? {6{bist_we}} : rt_we;
  assign rt_macro_addr = bist_active ? {6{bist_addr}} : rt_addr;
  assign rt_macro_wdata = bist_active ? {384{bist_wdata}} : rt_wdata;

  // Line buffer macros. The derivative's description defines
  // DRU_LINE_WORD_PIXELS and gets one 256x256 macro a buffer, in the even
  // places (macros 0 and 2). The released parts leave it undefined, so their
  // wrappers stand outside any generate block and keep their names.
`ifndef DRU_LINE_WORD_PIXELS
  dru_sram_256x128 u_sram_lb0_even (
    .clk   (clk),
    .ce    (lb_macro_ce[0]),
    .we    (lb_macro_we[0]),
    .addr  (lb_macro_addr[0*8 +: 8]),
    .wdata (lb_macro_wdata[0*128 +: 128]),
    .rdata (lb_rdata[0*128 +: 128])
  );

  dru_sram_256x128 u_sram_lb0_odd (
    .clk   (clk),
    .ce    (lb_macro_ce[1]),
    .we    (lb_macro_we[1]),
    .addr  (lb_macro_addr[1*8 +: 8]),
    .wdata (lb_macro_wdata[1*128 +: 128]),
    .rdata (lb_rdata[1*128 +: 128])
  );

  dru_sram_256x128 u_sram_lb1_even (
    .clk   (clk),
    .ce    (lb_macro_ce[2]),
    .we    (lb_macro_we[2]),
    .addr  (lb_macro_addr[2*8 +: 8]),
    .wdata (lb_macro_wdata[2*128 +: 128]),
    .rdata (lb_rdata[2*128 +: 128])
  );

  dru_sram_256x128 u_sram_lb1_odd (
    .clk   (clk),
    .ce    (lb_macro_ce[3]),
    .we    (lb_macro_we[3]),
    .addr  (lb_macro_addr[3*8 +: 8]),
    .wdata (lb_macro_wdata[3*128 +: 128]),
    .rdata (lb_rdata[3*128 +: 128])
  );
`else
  dru_sram_256x256 u_sram_lb0 (
    .clk   (clk),
    .ce    (lb_macro_ce[0]),
    .we    (lb_macro_we[0]),
    .addr  (lb_macro_addr[0*8 +: 8]),
    .wdata (lb_macro_wdata[0*256 +: 256]),
    .rdata (lb_rdata[0*256 +: 256])
  );

  dru_sram_256x256 u_sram_lb1 (
    .clk   (clk),
    .ce    (lb_macro_ce[2]),
    .we    (lb_macro_we[2]),
    .addr  (lb_macro_addr[2*8 +: 8]),
    .wdata (lb_macro_wdata[1*256 +: 256]),
    .rdata (lb_rdata[1*256 +: 256])
  );
`endif

  // run table macros
  dru_sram_256x64 u_sram_rt0_even (
    .clk   (clk),
    .ce    (rt_macro_ce[0]),
    .we    (rt_macro_we[0]),
    .addr  (rt_macro_addr[0*8 +: 8]),
    .wdata (rt_macro_wdata[0*64 +: 64]),
    .rdata (rt_rdata[0*64 +: 64])
  );

  dru_sram_256x64 u_sram_rt0_odd (
    .clk   (clk),
    .ce    (rt_macro_ce[1]),
    .we    (rt_macro_we[1]),
    .addr  (rt_macro_addr[1*8 +: 8]),
    .wdata (rt_macro_wdata[1*64 +: 64]),
    .rdata (rt_rdata[1*64 +: 64])
  );

  dru_sram_256x64 u_sram_rt1_even (
    .clk   (clk),
    .ce    (rt_macro_ce[2]),
    .we    (rt_macro_we[2]),
    .addr  (rt_macro_addr[2*8 +: 8]),
    .wdata (rt_macro_wdata[2*64 +: 64]),
    .rdata (rt_rdata[2*64 +: 64])
  );

  dru_sram_256x64 u_sram_rt1_odd (
    .clk   (clk),
    .ce    (rt_macro_ce[3]),
    .we    (rt_macro_we[3]),
    .addr  (rt_macro_addr[3*8 +: 8]),
    .wdata (rt_macro_wdata[3*64 +: 64]),
    .rdata (rt_rdata[3*64 +: 64])
  );

  dru_sram_256x64 u_sram_rt2_even (
    .clk   (clk),
    .ce    (rt_macro_ce[4]),
    .we    (rt_macro_we[4]),
    .addr  (rt_macro_addr[4*8 +: 8]),
    .wdata (rt_macro_wdata[4*64 +: 64]),
    .rdata (rt_rdata[4*64 +: 64])
  );

  dru_sram_256x64 u_sram_rt2_odd (
    .clk   (clk),
    .ce    (rt_macro_ce[5]),
    .we    (rt_macro_we[5]),
    .addr  (rt_macro_addr[5*8 +: 8]),
    .wdata (rt_macro_wdata[5*64 +: 64]),
    .rdata (rt_rdata[5*64 +: 64])
  );

`ifndef SYNTHESIS
  // the define chooses the line buffer macros and the parameter the logic
  initial begin
`ifdef DRU_LINE_WORD_PIXELS
    assert (LINE_WORD_PIXELS == 16)
      else $error("dru: the 256x256 line buffers need LINE_WORD_PIXELS = 16");
`else
    assert (LINE_WORD_PIXELS == 8)
      else $error("dru: the 256x128 line buffers need LINE_WORD_PIXELS = 8");
`endif
  end
`endif

endmodule
