module dru_cdc_handshake #(
  parameter int WIDTH = 8,
  parameter bit ACK_IN_RESET = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  input  logic             src_abandon,
  output logic             src_busy,
  output logic             src_abandoned,
  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_clear,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             waiting;
  logic [WIDTH-1:0] payload;
  logic             ack_sync;
  logic             src_idle;
  logic             src_start;
  logic             req_sync;
  logic             ack;
  logic             dst_take;

  // source side
  dru_sync u_sync_ack (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign src_idle = !req && !(waiting && ack_sync);
  assign src_busy = !src_idle;
  assign src_start = src_idle && src_send && !src_abandon;
  assign src_abandoned = (req && src_abandon) || (src_idle && src_send && src_abandon);

  // A source reset leaves the last acknowledge to drain before a new request.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      req <= 1'b0;
      waiting <= 1'b1;
    end else if (req) begin
      if (src_abandon || ack_sync) begin
        req <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (src_start) begin
      req <= 1'b1;
      waiting <= 1'b0;
    end else if (waiting && !ack_sync) begin
      waiting <= 1'b0;
    end
  end

  // The payload has no reset, so a source reset can never change it under a
  // request that the destination is about to take.
  always_ff @(posedge src_clk) begin
    if (src_start && !src_rst)
      payload <= src_data;
  end

  // destination side
  dru_sync u_sync_req (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  assign dst_take = req_sync && !ack;

  // With ACK_IN_RESET the destination acknowledges without loading while
  // its domain is in reset, so that no request from before its reset is
  // loaded after it.
  always_ff @(posedge dst_clk) begin
    if (dst_rst && !ACK_IN_RESET)
      ack <= 1'b0;
    else
      ack <= req_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst)
      dst_load <= 1'b0;
    else
      dst_load <= dst_take;
  end

  always_ff @(posedge dst_clk) begin
    if (dst_clear)
      dst_data <= '0;
    else if (dst_take && !dst_rst)
      dst_data <= payload;
  end

endmodule
