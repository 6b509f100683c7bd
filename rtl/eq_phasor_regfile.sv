// Phasor and gain register file with three read and two write ports.
module eq_phasor_regfile #(
  parameter int SBG = eq_pkg::SBG,
  localparam int ENTRIES = 2 * SBG,
  localparam int INDEX_BITS = $clog2(2 * SBG)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [INDEX_BITS-1:0] r0_index,
  output logic [35:0]           r0_data,
  input  logic [INDEX_BITS-1:0] r1_index,
  output logic [35:0]           r1_data,
  input  logic [INDEX_BITS-1:0] r3_index,
  output logic [35:0]           r3_data,
  input  logic                  w0_enable,
  input  logic [INDEX_BITS-1:0] w0_index,
  input  logic [35:0]           w0_data,
  input  logic                  w1_enable,
  input  logic [INDEX_BITS-1:0] w1_index,
  input  logic [35:0]           w1_data
);

  // ENTRIES
  logic [35:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : storage
    logic hit0;
    logic hit1;
    logic gated_clk;
    logic [35:0] data;

    assign hit0 = w0_enable && (w0_index == INDEX_BITS'(e));
    assign hit1 = w1_enable && (w1_index == INDEX_BITS'(e));

    clock_gate gate (
      .clk       (clk),
      .enable    (hit0 | hit1 | rst),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // the gate also opens in reset, so an entry without a write holds its value
    always_ff @(posedge gated_clk) begin
      if (hit1) begin
        data <= w1_data;
      end else if (hit0) begin
        data <= w0_data;
      end
    end

    assign entry[e] = data;
  end

  // READ PORTS
  // one-hot select with an AND-OR tree maps onto AO222 cells, far smaller than a binary mux tree
  function automatic logic [35:0] read_entry(input logic [INDEX_BITS-1:0] index);
    logic [35:0] value;
    value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      value = value | ({36{index == INDEX_BITS'(e)}} & entry[e]);
    end
    if (w0_enable && w0_index == index) begin
      value = w0_data;
    end
    if (w1_enable && w1_index == index) begin
      value = w1_data;
    end
    return value;
  endfunction

  assign r0_data = read_entry(r0_index);
  assign r1_data = read_entry(r1_index);
  assign r3_data = read_entry(r3_index);

endmodule
