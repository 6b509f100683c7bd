// Estimate memory, 128 words of 64 bits, with held read data.
module sram_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_out;
  logic        read_done;

  fakeram7_128x64 macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_out)
  );

  // The macro output is not held while idle, so capture it in the cycle after the read.
  always_ff @(posedge clk) begin
    read_done <= read;
    if (read_done) begin
      read_data <= macro_out;
    end
  end

endmodule
