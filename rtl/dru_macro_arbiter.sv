module dru_macro_arbiter #(
  parameter int DATA_BITS = 64
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic block,

  input  logic first_request,
  input  logic [7:0] first_address,

  input  logic second_request,
  input  logic [7:0] second_address,
  input  logic [DATA_BITS-1:0] second_data,
  output logic second_grant,

  input  logic third_request,
  input  logic third_write,
  input  logic [7:0] third_address,
  input  logic [DATA_BITS-1:0] third_data,
  output logic third_grant,

  output logic macro_enable,
  output logic macro_we,
  output logic [7:0] macro_address,
  output logic [DATA_BITS-1:0] macro_data
);

  logic macro_ce;
  logic request;
  logic ce_next;
  logic we_next;
  logic write_next;
  logic write_request;
  logic [7:0] address_next;
  logic address_clk;
  logic data_clk;

  // fixed priority, output read first
  assign second_grant = second_request & ~first_request;
  assign third_grant = third_request & ~first_request & ~second_request;

  assign request = first_request | second_request | third_request;
  assign ce_next = request & ~block;
  assign we_next = first_request ? 1'b0 : second_request ? 1'b1 : third_write;
  assign address_next = first_request ? first_address : second_request ? second_address : third_address;

  assign write_next = ce_next & we_next;
  assign write_request = request & we_next;

  // macro input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= ce_next;
      macro_we <= write_next;
    end
  end

  // a request registered in the cycle before bist_active rose must not reach
  // the macro while the test owns it
  assign macro_enable = macro_ce & ~block;

  // The address loads only on a request and the data only on a write
  // request, so these pins keep the last ones while the macro is idle or
  // read. The enables leave out the BIST block, which the bist mode holds
  // constant, so that these registers stay clocked in every mode.
  dru_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  dru_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_request),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge address_clk) begin
    macro_address <= address_next;
  end

  always_ff @(posedge data_clk) begin
    macro_data <= second_request ? second_data : third_data;
  end

endmodule
