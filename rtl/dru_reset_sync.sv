module dru_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_async
);

  logic clear_first_n;
  logic clear_second_n;
  logic plain_first_n;
  logic plain_second_n;

  // asynchronous assertion
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_first_n <= 1'b0;
      clear_second_n <= 1'b0;
    end else begin
      clear_first_n <= 1'b1;
      clear_second_n <= clear_first_n;
    end
  end

  // Two plain stages give every register of the domain the reset at the same
  // edge, on entry as well as on release.
  always_ff @(posedge clk) begin
    plain_first_n <= clear_second_n;
    plain_second_n <= plain_first_n;
  end

  // test mode bypass
  // Kit cells by instance, so that case analysis on test_mode cuts the arc
  // from the test reset in the functional modes.
  logic test_mode_n;
  logic rst_out_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_rst_n),
    .A2 (test_mode),
    .B1 (plain_second_n),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A (rst_out_n),
    .Y (rst_out)
  );

  // Asserted at once with the input, for ports that must stop a transfer
  // before the plain stages pass the reset on. Not bypassed in test mode,
  // where the functional reset input is held inactive.
  INVx1_ASAP7_75t_R u_async_inv (
    .A (clear_second_n),
    .Y (rst_async)
  );

endmodule
