module dru_apb_regs #(
  parameter int LINE_WORD_PIXELS = 8
) (
  input  logic        pclk,
  input  logic        rst,
  input  logic        rst_async,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_reset,
  output logic        core_in_reset,
  output logic        cfg_send,
  output logic [33:0] cfg_payload,
  input  logic        cfg_busy,
  input  logic        cfg_abandoned,
  input  logic [39:0] status_snapshot
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_LINE_TIME = 12'h008;
  localparam logic [11:0] ADDR_TOLERANCE = 12'h00C;
  localparam logic [11:0] ADDR_ISLAND_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] ADDR_ACTIVE_LINE_TIME = 12'h01C;
  localparam logic [31:0] ID_VALUE = (LINE_WORD_PIXELS == 16) ? 32'h4452_5512 : 32'h4452_5502;
  localparam logic [15:0] LINE_TIME_MIN = 16'd2048;

  logic [15:0] line_time;
  logic [11:0] tolerance;
  logic [3:0]  island_width;
  logic        commit_abandoned;
  logic        write_allowed;
  logic        response_error;
  logic [31:0] response_data;
  logic        respond;
  logic        writes_now;
  logic        read_only;
  logic        read_write;
  logic        refused;
  logic [31:0] read_value;
  logic [39:0] status_view;

  // core reset state
  dru_sync u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  assign status_view = core_in_reset ? 40'd0 : status_snapshot;

  // decode
  logic ready_after_reset;

  assign respond = psel && !(penable && pready);

  always_comb begin
    read_only = 1'b0;
    read_write = 1'b0;
    read_value = 32'd0;
    case (paddr)
      ADDR_ID: begin
        read_only = 1'b1;
        read_value = ID_VALUE;
      end
      ADDR_CONTROL: begin
        read_write = 1'b1;
        read_value = {29'd0, commit_abandoned, core_in_reset, cfg_busy};
      end
      ADDR_LINE_TIME: begin
        read_write = 1'b1;
        read_value = {16'd0, line_time};
      end
      ADDR_TOLERANCE: begin
        read_write = 1'b1;
        read_value = {20'd0, tolerance};
      end
      ADDR_ISLAND_WIDTH: begin
        read_write = 1'b1;
        read_value = {28'd0, island_width};
      end
      ADDR_STATUS: begin
        read_only = 1'b1;
        read_value = {23'd0, status_view[32], 1'b0, status_view[39:33]};
      end
      ADDR_OVERFLOW_COUNT: begin
        read_only = 1'b1;
        read_value = {16'd0, status_view[31:16]};
      end
      ADDR_ACTIVE_LINE_TIME: begin
        read_only = 1'b1;
        read_value = {16'd0, status_view[15:0]};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    refused = 1'b0;
    if (!read_only && !read_write)
      refused = 1'b1;
    else if (pwrite && read_only)
      refused = 1'b1;
    else if (pwrite && cfg_busy)
      refused = 1'b1;
    else if (pwrite && paddr == ADDR_LINE_TIME && pwdata[15:0] < LINE_TIME_MIN)
      refused = 1'b1;
  end

  // Response registers have no reset and are reloaded in every wait state,
  // so that a transfer that waits out the reset synchronizer completes with
  // the reset values. The outputs are held low from the moment presetn falls
  // until the domain leaves reset.
  always_ff @(posedge pclk) begin
    if (respond) begin
      response_error <= refused;
      response_data <= (pwrite || refused) ? 32'd0 : read_value;
      write_allowed <= pwrite && !refused;
    end else begin
      response_error <= 1'b0;
      response_data <= 32'd0;
      write_allowed <= 1'b0;
    end
  end

  // registered so that no reset reaches the ports in one cycle, and in test
  // mode no port-to-port path runs through the reset bypass
  always_ff @(posedge pclk) begin
    ready_after_reset <= !rst;
  end

  assign pready = ready_after_reset && !rst_async;
  assign pslverr = pready && response_error;
  assign prdata = pready ? response_data : 32'd0;

  assign writes_now = psel && penable && pready && write_allowed;

  // shadows
  always_ff @(posedge pclk) begin
    if (rst) begin
      line_time <= 16'hFFFF;
      tolerance <= 12'h010;
      island_width <= 4'd4;
    end else if (writes_now) begin
      if (paddr == ADDR_LINE_TIME)
        line_time <= pwdata[15:0];
      if (paddr == ADDR_TOLERANCE)
        tolerance <= pwdata[11:0];
      if (paddr == ADDR_ISLAND_WIDTH)
        island_width <= pwdata[3:0];
    end
  end

  // commit and clear
  assign cfg_send = writes_now && paddr == ADDR_CONTROL && (pwdata[0] || pwdata[1]);
  assign cfg_payload = {pwdata[0], pwdata[1], line_time, tolerance, island_width};

  always_ff @(posedge pclk) begin
    if (rst)
      commit_abandoned <= 1'b0;
    else if (cfg_abandoned)
      commit_abandoned <= 1'b1;
    else if (writes_now && paddr == ADDR_CONTROL && pwdata[1])
      commit_abandoned <= 1'b0;
  end

endmodule
