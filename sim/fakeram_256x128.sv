// Simulation model of the fakeram_256x128 macro, with the pins of its LEF.
module fakeram_256x128 (
  input  logic              clk,
  input  logic              ce_in,
  input  logic              we_in,
  input  logic [7:0]        addr_in,
  input  logic [127:0]       wd_in,
  output logic [127:0]       rd_out
);

  logic [127:0] memory [256];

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
