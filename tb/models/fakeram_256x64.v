module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0]  mem [0:WORD_DEPTH-1];
  reg [8*256-1:0] fault_inst;
  reg [8*256-1:0] path;
  reg             fault_on;
  reg             same;
  integer         fault_addr;
  integer         fault_bit;
  integer         fault_value;
  integer         inst_length;
  integer         start;
  integer         k;
  reg [8*16-1:0]  test_name;
  reg             check_on;
  reg             check_armed;
  integer         idle_edges;
  reg             wrote;
  reg [ADDR_WIDTH-1:0] written;

  // stuck-at fault from the plusargs, for the instance whose path holds the text
  initial begin
    fault_on = 1'b0;
    fault_inst = 0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("sram_fault_inst=%s", fault_inst)) begin
      if (!$value$plusargs("sram_fault_addr=%d", fault_addr))
        fault_addr = 0;
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit))
        fault_bit = 0;
      if (!$value$plusargs("sram_fault_value=%d", fault_value))
        fault_value = 0;
      $sformat(path, "%m");
      inst_length = 0;
      for (k = 0; k < 256; k = k + 1) begin
        if (fault_inst[8*k +: 8] != 8'd0)
          inst_length = k + 1;
      end
      for (start = 0; start + inst_length <= 256; start = start + 1) begin
        same = inst_length > 0;
        for (k = 0; k < inst_length; k = k + 1) begin
          if (path[8*(start+k) +: 8] != fault_inst[8*k +: 8])
            same = 1'b0;
        end
        if (same)
          fault_on = 1'b1;
      end
      if (fault_on && fault_bit < BITS)
        $display("fakeram_256x64 %m: bit %0d of address %0d stuck at %0d", fault_bit, fault_addr, fault_value);
      else
        fault_on = 1'b0;
    end
  end

  function [BITS-1:0] stored;
    input [ADDR_WIDTH-1:0] address;
    begin
      stored = mem[address];
      if (fault_on && fault_addr == {{(32-ADDR_WIDTH){1'b0}}, address})
        stored[fault_bit] = fault_value[0];
    end
  endfunction

  // Writes replace the word, where the kit model ORs it in. Every access
  // returns the old word one cycle later, which then holds until the next one.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= stored(addr_in);
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // No word is written at two edges in a row, since a held write is made once.
  // The check runs only under the block testbench, whose runs name a test, and
  // not in its resets run, where the scan excursion drives these pins from
  // scan data in a netlist. It starts after 128 edges with ce_in low, so that
  // no random start is judged.
  initial begin
    test_name = 0;
    check_on = $value$plusargs("test=%s", test_name) && test_name != "resets";
    check_armed = 1'b0;
    idle_edges = 0;
    wrote = 1'b0;
    written = 0;
  end

  always @(posedge clk) begin
    if (check_armed && ce_in === 1'b1 && we_in === 1'b1 && wrote && addr_in === written && ^addr_in !== 1'bx)
      $error("word %0d written at two edges in a row", addr_in);
    if (ce_in === 1'b1)
      idle_edges = 0;
    else if (idle_edges < 128)
      idle_edges = idle_edges + 1;
    if (check_on && idle_edges == 128)
      check_armed = 1'b1;
    wrote = ce_in === 1'b1 && we_in === 1'b1;
    written = addr_in;
  end

endmodule
