// Write-through and write-priority properties of eq_phasor_regfile.
module regfile_formal #(
  parameter int SBG = 2
) (
  input logic                          clk,
  input logic                          rst,
  input logic [$clog2(2 * SBG)-1:0]    r0_index,
  input logic [$clog2(2 * SBG)-1:0]    r1_index,
  input logic [$clog2(2 * SBG)-1:0]    r3_index,
  input logic                          w0_enable,
  input logic [$clog2(2 * SBG)-1:0]    w0_index,
  input logic [35:0]                   w0_data,
  input logic                          w1_enable,
  input logic [$clog2(2 * SBG)-1:0]    w1_index,
  input logic [35:0]                   w1_data
);

  localparam int INDEX_BITS = $clog2(2 * SBG);

  logic [35:0] r0_data;
  logic [35:0] r1_data;
  logic [35:0] r3_data;

  eq_phasor_regfile #(.SBG(SBG)) dut (
    .clk, .rst, .scan_en(1'b0),
    .r0_index, .r0_data, .r1_index, .r1_data, .r3_index, .r3_data,
    .w0_enable, .w0_index, .w0_data, .w1_enable, .w1_index, .w1_data
  );

  // SHADOW OF ONE ENTRY
  // the probed index is an uninitialised register that never changes
  logic [INDEX_BITS-1:0] probe;

  always @(posedge clk) begin
    probe <= probe;
  end
  logic shadow_valid = 1'b0;
  logic [35:0] shadow;
  logic hit0;
  logic hit1;
  logic [35:0] expected;
  logic expected_valid;

  assign hit0 = w0_enable && w0_index == probe;
  assign hit1 = w1_enable && w1_index == probe;
  assign expected = hit1 ? w1_data : hit0 ? w0_data : shadow;
  assign expected_valid = hit0 || hit1 || shadow_valid;

  always @(posedge clk) begin
    if (hit0 || hit1) begin
      shadow_valid <= 1'b1;
      shadow <= expected;
    end
  end

  always @(*) begin
    assume (probe < 2 * SBG);
    if (expected_valid && r0_index == probe) assert (r0_data == expected);
    if (expected_valid && r1_index == probe) assert (r1_data == expected);
    if (expected_valid && r3_index == probe) assert (r3_data == expected);
    if (shadow_valid) assert (dut.entry[probe] == shadow);
  end

endmodule
