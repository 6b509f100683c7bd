// Combiner memory, 256 words of 128 bits.
module sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Read data is valid only in the cycle after the read. The combiner holds it in one register after
  // its bank multiplexer, so there is no register here.
  fakeram_256x128 macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
