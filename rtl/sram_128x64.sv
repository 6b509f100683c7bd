// Estimate memory, 128 words of 64 bits.
module sram_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro output is valid only in the cycle after a read, and the user must register it there.
  fakeram7_128x64 macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
