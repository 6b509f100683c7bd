// LLR output FIFO, output register and input credit.
module eq_llr_output #(
  parameter int DEPTH = 20,
  parameter int CREDIT_LAG = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // DEMAPPER OUTPUTS
  input  logic        in_valid,
  input  logic [15:0] in_tag,
  input  logic [47:0] in_llr0,
  input  logic [47:0] in_llr1,

  // PORT
  input  logic        llr_ready,
  output logic        llr_valid_reg,
  output logic [15:0] llr_tag,
  output logic [47:0] llr_lane0_data,
  output logic [47:0] llr_lane1_data,

  // INPUT CREDIT
  input  logic        data_accept,
  output logic        credit_ok
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int ENTRY_WIDTH = 16 + 2 * 48;
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  // At most DEPTH pairs are accepted and not yet sent, so a pair never waits behind more than DEPTH - 1
  // others and its latency stays within DEPTH cycles with llr_ready high. The ingest sees credit_ok
  // through its own ready register, so up to CREDIT_LAG pairs are accepted before an accept shows in
  // the count, and the limit keeps that many in reserve.
  localparam logic [COUNT_WIDTH-1:0] CREDIT_LIMIT = COUNT_WIDTH'(DEPTH - CREDIT_LAG);

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   fill;             // entries not yet moved to the output register
  logic [COUNT_WIDTH-1:0]   pending;          // accepted pairs not yet sent

  // FIFO WRITE
  // Every input is written, also when it passes straight to an empty output register, so the write
  // side never depends on llr_ready.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    clock_gate entry_gate (
      .clk       (clk),
      .enable    ((in_valid & write_pointer == POINTER_WIDTH'(i)) | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_tag, in_llr1, in_llr0};
    end

    assign entry[i] = stored;
  end

  // NEXT VALUES BEFORE LLR_READY
  // llr_ready arrives late in the cycle, so every sum below is formed from registers and inputs that
  // are early, and llr_ready only selects.
  logic                     available;
  logic                     from_fifo;
  logic [POINTER_WIDTH-1:0] write_next;
  logic [POINTER_WIDTH-1:0] read_next;
  logic [COUNT_WIDTH-1:0]   fill_hold;
  logic [COUNT_WIDTH-1:0]   fill_take;
  logic [COUNT_WIDTH-1:0]   pending_hold;
  logic [COUNT_WIDTH-1:0]   pending_sent;
  logic                     credit_hold;
  logic                     credit_sent;

  assign from_fifo = fill != '0;
  assign available = from_fifo | in_valid;
  assign write_next = write_pointer == LAST ? '0 : write_pointer + 1'b1;
  assign read_next = read_pointer == LAST ? '0 : read_pointer + 1'b1;
  assign fill_hold = fill + COUNT_WIDTH'(in_valid);
  assign fill_take = fill_hold - 1'b1;
  assign pending_hold = pending + COUNT_WIDTH'(data_accept);
  assign pending_sent = pending_hold - 1'b1;
  assign credit_hold = pending_hold < CREDIT_LIMIT;
  assign credit_sent = pending_sent < CREDIT_LIMIT;

  // OUTPUT REGISTER LOAD
  logic load;
  logic take;
  logic sent;

  assign load = ~llr_valid_reg | llr_ready;
  assign take = load & available;
  assign sent = llr_valid_reg & llr_ready;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      pending <= '0;
      credit_ok <= 1'b0;
      llr_valid_reg <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_next;
      end
      if (take) begin
        read_pointer <= read_next;
      end
      fill <= take ? fill_take : fill_hold;
      pending <= sent ? pending_sent : pending_hold;
      credit_ok <= sent ? credit_sent : credit_hold;
      if (load) begin
        llr_valid_reg <= available;
      end
    end
  end

  // OUTPUT REGISTER
  logic [ENTRY_WIDTH-1:0] head;
  logic                   output_clk;

  assign head = from_fifo ? entry[read_pointer] : {in_tag, in_llr1, in_llr0};

  clock_gate output_gate (
    .clk       (clk),
    .enable    (take | rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {llr_tag, llr_lane1_data, llr_lane0_data} <= head;
  end

endmodule
