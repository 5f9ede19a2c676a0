module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 256;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  localparam NAME_BYTES = 256;

  reg [BITS-1:0] storage [0:WORD_DEPTH-1];

  reg [8*NAME_BYTES-1:0] wanted_name;
  reg [8*NAME_BYTES-1:0] own_name;
  reg                    faulty;
  integer                faulty_address;
  integer                faulty_bit;
  integer                faulty_value;

  reg [8*16-1:0]         run_name;
  reg                    watching;
  reg                    watch_armed;
  integer                quiet_edges;
  reg                    last_was_write;
  reg [ADDR_WIDTH-1:0]   last_address;

  // true if the text in name (right-aligned, as %s and %m leave it) occurs in path
  function contains;
    input [8*NAME_BYTES-1:0] path;
    input [8*NAME_BYTES-1:0] name;
    integer length;
    integer place;
    integer i;
    reg     equal;
    begin
      length = 0;
      for (i = 0; i < NAME_BYTES; i = i + 1)
        if (name[8*i +: 8] != 8'd0)
          length = i + 1;
      contains = 1'b0;
      for (place = 0; place + length <= NAME_BYTES; place = place + 1) begin
        equal = length != 0;
        for (i = 0; i < length; i = i + 1)
          if (path[8*(place+i) +: 8] != name[8*i +: 8])
            equal = 1'b0;
        if (equal)
          contains = 1'b1;
      end
    end
  endfunction

  // one stuck bit, taken from the plusargs by the instance whose path holds
  // +sram_fault_inst
  initial begin
    faulty = 1'b0;
    faulty_address = 0;
    faulty_bit = 0;
    faulty_value = 0;
    wanted_name = 0;
    if ($value$plusargs("sram_fault_inst=%s", wanted_name)) begin
      $sformat(own_name, "%m");
      if (!$value$plusargs("sram_fault_addr=%d", faulty_address))
        faulty_address = 0;
      if (!$value$plusargs("sram_fault_bit=%d", faulty_bit))
        faulty_bit = 0;
      if (!$value$plusargs("sram_fault_value=%d", faulty_value))
        faulty_value = 0;
      faulty = contains(own_name, wanted_name) && faulty_bit >= 0 && faulty_bit < BITS;
      if (faulty)
        $display("fakeram7_256x256 %m: bit %0d of address %0d stuck at %0d", faulty_bit, faulty_address, faulty_value);
    end
  end

  function [BITS-1:0] held;
    input [ADDR_WIDTH-1:0] address;
    begin
      held = storage[address];
      if (faulty && faulty_address == address)
        held[faulty_bit] = faulty_value[0];
    end
  endfunction

  // A write stores the whole word (the kit's model ORs it into the old one).
  // Every access gives the old word at the next edge, and rd_out keeps it
  // until the next access.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= held(addr_in);
      if (we_in)
        storage[addr_in] <= wd_in;
    end
  end

  // A held write is made once, so no word is written at two edges in a row.
  // Watched only in the testbench's runs that name a test, other than the
  // resets run, whose scan excursion drives these pins from scan data in a
  // netlist, and only after 128 edges without an access, so that no random
  // start is judged.
  initial begin
    run_name = 0;
    watching = $value$plusargs("test=%s", run_name) && run_name != "resets";
    watch_armed = 1'b0;
    quiet_edges = 0;
    last_was_write = 1'b0;
    last_address = 0;
  end

  always @(posedge clk) begin
    if (watch_armed && ce_in === 1'b1 && we_in === 1'b1 && last_was_write && addr_in === last_address && ^addr_in !== 1'bx)
      $error("word %0d written at two edges in a row", addr_in);
    if (ce_in === 1'b1)
      quiet_edges = 0;
    else if (quiet_edges < 128)
      quiet_edges = quiet_edges + 1;
    if (watching && quiet_edges == 128)
      watch_armed = 1'b1;
    last_was_write = ce_in === 1'b1 && we_in === 1'b1;
    last_address = addr_in;
  end

endmodule
