// Simulation model of the fakeram7_128x64 macro, with the pins of its LEF.
module fakeram7_128x64 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [6:0]        addr_in,
  input  logic [63:0]       wd_in,
  output logic [63:0]       rd_out
);

  logic [63:0] memory [128];

  // Read returns the old word. The output toggles while idle so that a design relying on a held output fails.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= ~rd_out;
    end
  end

endmodule
