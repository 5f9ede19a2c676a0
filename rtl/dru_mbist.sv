module dru_mbist #(
  parameter int LINE_WORD_PIXELS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start_req,
  input  logic [9:0]   start_mask,
  output logic         start_ack,
  output logic         bist_active,
  output logic         next_bist_active,
  output logic         dp_flush,
  output logic         done,
  output logic         fail,
  output logic [3:0]   fail_macro,
  output logic [7:0]   fail_address,
  output logic [2:0]   fail_element,
  output logic [11:0]  fail_count,
  output logic [9:0]   mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic         mem_wdata,
  input  logic [511:0] lb_rdata,
  input  logic [383:0] rt_rdata
);

  // Line-buffer words are compared whole. At sixteen pixels a word macros
  // 1 and 3 are not fitted, and their mask bits select nothing.
  localparam int WORD_STEP = LINE_WORD_PIXELS / 8;
  localparam int LINE_WORD_BITS = 16 * LINE_WORD_PIXELS;
  localparam logic [9:0] FITTED = (WORD_STEP == 2) ? 10'h3F5 : 10'h3FF;

  logic        req_sync;
  logic [1:0]  req_settle;
  logic        req_seen_low;
  logic        start;
  logic        finish;
  logic [9:0]  mask;
  logic        marching;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic [2:0]  drain;
  logic        op_read;
  logic        op_write;
  logic        op_value;
  logic        two_ops;
  logic        descending;
  logic        element_end;
  logic        issue_read;
  logic        issue_expect;
  logic [7:0]  issue_address;
  logic [2:0]  issue_element;
  logic        sample_read;
  logic        sample_expect;
  logic [7:0]  sample_address;
  logic [2:0]  sample_element;
  logic [9:0]  word_bad;
  logic [9:0]  mismatch;
  logic [7:0]  mismatch_address;
  logic [2:0]  mismatch_element;
  logic [3:0]  mismatch_first;
  logic [3:0]  mismatch_total;
  logic [12:0] count_sum;
  logic        march_clk;

  // start handshake from the tap
  dru_sync u_sync_start (
    .clk (clk),
    .d   (start_req),
    .q   (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      start_ack <= 1'b0;
    else
      start_ack <= req_sync;
  end

  // A request counts only once it has been seen low in a sample that the
  // synchronizer took at or after the first edge out of reset, so that one
  // raised before or during the reset cannot start a run when it ends, even
  // when the TAP never saw the reset. The synchronized value lags its sample
  // by two edges, and req_settle by as many.
  always_ff @(posedge clk) begin
    if (rst) begin
      req_settle <= 2'b00;
      req_seen_low <= 1'b0;
    end else begin
      req_settle <= {req_settle[0], 1'b1};
      if (req_settle[1] && !req_sync)
        req_seen_low <= 1'b1;
    end
  end

  assign start = req_sync && req_seen_low && !start_ack && !bist_active;

  // The TAP's mask is held from before the request rises until the
  // acknowledge returns, and must reach the mask register only through the
  // start. Kit cells by instance, so that synthesis cannot fold the mask into
  // the register's hold term, where it would arrive without that gate.
  logic [9:0] start_mask_gated;

  for (genvar mask_bit = 0; mask_bit < 10; mask_bit++) begin : g_mask_gate
    AND2x2_ASAP7_75t_R u_gate (
      .A (start),
      .B (start_mask[mask_bit]),
      .Y (start_mask_gated[mask_bit])
    );
  end
  assign finish = bist_active && !marching && drain == 3'd1;
  assign next_bist_active = start || (bist_active && !finish);

  // march c- sequence
  assign two_ops = element != 3'd0 && element != 3'd5;
  assign op_read = element != 3'd0 && !second_op;
  assign op_write = element == 3'd0 || second_op;
  assign op_value = op_write ? element[0] : !element[0];
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = descending ? address == 8'd0 : address == 8'd255;

  // next state also masks the output valid register
  always_ff @(posedge clk) begin
    if (rst)
      bist_active <= 1'b0;
    else
      bist_active <= next_bist_active;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marching <= 1'b0;
      drain <= 3'd0;
      mask <= 10'd0;
    end else if (start) begin
      marching <= 1'b1;
      mask <= start_mask_gated & FITTED;
    end else if (marching) begin
      if (!(two_ops && !second_op) && element_end && element == 3'd5) begin
        marching <= 1'b0;
        drain <= 3'd4;
      end
    end else if (finish) begin
      drain <= 3'd0;
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // march position
  dru_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (rst | start | marching),
    .test_enable (scan_en),
    .gclk        (march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (rst || start) begin
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!element_end) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      dp_flush <= 1'b0;
    else
      dp_flush <= start || finish;
  end

  // macro ports
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 10'd0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
      mem_wdata <= 1'b0;
    end else begin
      mem_ce <= marching ? mask : 10'd0;
      mem_we <= marching && op_write;
      mem_addr <= address;
      mem_wdata <= op_value;
    end
  end

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      sample_read <= 1'b0;
    end else begin
      issue_read <= marching && op_read;
      sample_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_expect <= op_value;
    issue_address <= address;
    issue_element <= element;
    sample_expect <= issue_expect;
    sample_address <= issue_address;
    sample_element <= issue_element;
  end

  // compare
  always_comb begin
    word_bad = 10'd0;
    for (int i = 0; i < 4; i += WORD_STEP)
      word_bad[i] = sample_expect ? !(&lb_rdata[128*i +: LINE_WORD_BITS]) : |lb_rdata[128*i +: LINE_WORD_BITS];
    for (int j = 0; j < 6; j++)
      word_bad[4+j] = sample_expect ? !(&rt_rdata[64*j +: 64]) : |rt_rdata[64*j +: 64];
  end

  always_ff @(posedge clk) begin
    if (rst)
      mismatch <= 10'd0;
    else
      mismatch <= sample_read ? word_bad & mask : 10'd0;
  end

  always_ff @(posedge clk) begin
    mismatch_address <= sample_address;
    mismatch_element <= sample_element;
  end

  // result
  always_comb begin
    mismatch_first = 4'd0;
    for (int m = 9; m >= 0; m--) begin
      if (mismatch[m])
        mismatch_first = 4'(m);
    end
  end

  always_comb begin
    mismatch_total = 4'd0;
    for (int m = 0; m < 10; m++)
      mismatch_total = mismatch_total + {3'd0, mismatch[m]};
  end

  assign count_sum = {1'b0, fail_count} + {9'd0, mismatch_total};

  // The result is cleared only at a start, never by the reset, because the
  // TAP reads it behind a DONE that stays synchronized high for two more tck
  // edges after the reset clears it.
  always_ff @(posedge clk) begin
    if (start) begin
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_address <= 8'd0;
      fail_element <= 3'd0;
      fail_count <= 12'd0;
    end else begin
      if (!fail && mismatch != 10'd0) begin
        fail <= 1'b1;
        fail_macro <= mismatch_first;
        fail_address <= mismatch_address;
        fail_element <= mismatch_element;
      end
      fail_count <= count_sum[12] ? 12'hFFF : count_sum[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      done <= 1'b0;
    else if (finish)
      done <= 1'b1;
  end

endmodule
