// Repetition combiner: per-RE numerator and weight sums in five SRAM banks.
module eq_combiner (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SLOT CONTROL, EDGE 0
  input  logic        slot_data_start,
  input  logic        ctx_new_block,
  input  logic [1:0]  ctx_rv,
  input  logic        tag_error,

  // LANE OUTPUTS
  input  logic        lead_valid,    // lane 0, edge 5
  input  logic [15:0] lead_tag,
  input  logic        in_valid,      // edge 7
  input  logic [15:0] in_tag,
  input  logic [17:0] in_lane0_num_i,
  input  logic [17:0] in_lane0_num_q,
  input  logic [15:0] in_lane0_weight,
  input  logic [17:0] in_lane1_num_i,
  input  logic [17:0] in_lane1_num_q,
  input  logic [15:0] in_lane1_weight,

  // SUMS, EDGE 8
  output logic        out_valid,
  output logic [15:0] out_tag,
  output logic [21:0] out_lane0_num_i,
  output logic [21:0] out_lane0_num_q,
  output logic [19:0] out_lane0_weight,
  output logic [21:0] out_lane1_num_i,
  output logic [21:0] out_lane1_num_q,
  output logic [19:0] out_lane1_weight,
  output logic        bypass_slot
);

  localparam int BANKS = 5;
  localparam int LAST_PAIR = 95;
  localparam int LEAD_EDGE = 5;

  // SLOT CONTROL ALIGNMENT
  // The edge-0 pulses are delayed to the lead stage, so mask and RV changes keep the order of the pair stream.
  logic [LEAD_EDGE-1:0] start_delay;
  logic [LEAD_EDGE-1:0] error_delay;
  logic       slot_start;
  logic       error_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      error_delay <= '0;
    end else begin
      start_delay <= {start_delay[LEAD_EDGE-2:0], slot_data_start};
      error_delay <= {error_delay[LEAD_EDGE-2:0], tag_error};
    end
  end

  assign slot_start = start_delay[LEAD_EDGE-1] & lead_valid;
  assign error_clear = error_delay[LEAD_EDGE-1];

  // MASK, RV AND WORD COUNTERS
  logic [11:0]      mask;
  logic             rv_held;
  logic [1:0]       rv_combine;
  logic             bypass;
  logic [BANKS-1:0] bank_count;      // one-hot, bank = word mod 5
  logic [7:0]       address_count;   // word div 5

  logic [3:0]       symbol_index;
  logic             last_pair;
  logic [11:0]      mask_now;
  logic             bypass_now;
  logic             use_old;
  logic [BANKS-1:0] bank_now;
  logic [7:0]       address_now;
  logic             read_now;

  assign symbol_index = lead_tag[10:7] - 4'd1;
  assign last_pair = lead_tag[6:0] == 7'(LAST_PAIR);
  assign mask_now = (slot_start & ctx_new_block) ? 12'd0 : mask;
  assign bypass_now = slot_start ? (rv_held & !ctx_new_block & (ctx_rv != rv_combine)) : bypass;
  assign use_old = !bypass_now & mask_now[symbol_index];
  assign bank_now = slot_start ? BANKS'(1) : bank_count;
  assign address_now = slot_start ? 8'd0 : address_count;
  assign read_now = lead_valid & use_old;

  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= '0;
      rv_held <= 1'b0;
      rv_combine <= '0;
      bypass <= 1'b0;
      bank_count <= BANKS'(1);
      address_count <= '0;
      bypass_slot <= 1'b0;
    end else begin
      bypass_slot <= slot_start & bypass_now;
      if (lead_valid) begin
        bypass <= bypass_now;
        mask <= mask_now;
        if (last_pair & !bypass_now) begin
          mask[symbol_index] <= 1'b1;
        end
        if (slot_start & (ctx_new_block | !rv_held)) begin
          rv_held <= 1'b1;
          rv_combine <= ctx_rv;
        end
        bank_count <= {bank_now[BANKS-2:0], bank_now[BANKS-1]};
        address_count <= address_now + 8'(bank_now[BANKS-1]);
      end
      if (error_clear) begin
        mask <= '0;
        rv_held <= 1'b0;
      end
    end
  end

  // READ AND WRITE-BACK CONTROL
  logic             lead5;
  logic             use_old5;
  logic             bypass5;
  logic             bypass6;
  logic [BANKS-1:0] bank5;
  logic [BANKS-1:0] bank6;
  logic [BANKS-1:0] write_bank;
  logic [7:0]       address5;
  logic [7:0]       address6;
  logic [7:0]       write_address;
  logic             write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead5 <= 1'b0;
      write_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lead5 <= lead_valid;
      write_valid <= in_valid & !bypass6;
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    use_old5 <= use_old;
    bypass5 <= bypass_now;
    bank5 <= bank_now;
    address5 <= address_now;
    bypass6 <= bypass5;
    bank6 <= bank5;
    address6 <= address5;
    write_bank <= bank6;
    write_address <= address6;
  end

  // SRAM BANKS
  // A read and a write never meet in one bank, because the write trails its read by three words.
  logic [127:0] write_data;
  logic [127:0] bank_data [BANKS];

  assign write_data = {out_lane1_weight, out_lane1_num_q, out_lane1_num_i,
                       out_lane0_weight, out_lane0_num_q, out_lane0_num_i};

  for (genvar b = 0; b < BANKS; b++) begin : banks
    logic bank_write;

    assign bank_write = write_valid & write_bank[b];

    sram_256x128 memory (
      .clk        (clk),
      .read       (read_now & bank_now[b]),
      .write      (bank_write),
      .address    (bank_write ? write_address : address_now),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // READ REGISTER
  // A word that starts afresh loads zero here, so no multiplexer sits between this register and the adders.
  logic         read_clk;
  logic [127:0] read_select;
  logic [127:0] read_data;

  always_comb begin
    read_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_select |= bank5[b] ? bank_data[b] : 128'd0;
    end
  end

  clock_gate read_gate (.clk(clk), .enable(lead5 | rst), .scan_en(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    read_data <= use_old5 ? read_select : 128'd0;
  end

  // ACCUMULATE
  logic signed [22:0] sum_i [2];
  logic signed [22:0] sum_q [2];
  logic        [20:0] sum_weight [2];
  logic signed [21:0] clamp_i [2];
  logic signed [21:0] clamp_q [2];
  logic        [19:0] clamp_weight [2];

  assign sum_i[0] = $signed(read_data[21:0]) + $signed(in_lane0_num_i);
  assign sum_q[0] = $signed(read_data[43:22]) + $signed(in_lane0_num_q);
  assign sum_weight[0] = read_data[63:44] + in_lane0_weight;
  assign sum_i[1] = $signed(read_data[85:64]) + $signed(in_lane1_num_i);
  assign sum_q[1] = $signed(read_data[107:86]) + $signed(in_lane1_num_q);
  assign sum_weight[1] = read_data[127:108] + in_lane1_weight;

  for (genvar lane = 0; lane < 2; lane++) begin : saturate
    assign clamp_i[lane] = (sum_i[lane][22] == sum_i[lane][21]) ? sum_i[lane][21:0]
                         : {sum_i[lane][22], {21{!sum_i[lane][22]}}};
    assign clamp_q[lane] = (sum_q[lane][22] == sum_q[lane][21]) ? sum_q[lane][21:0]
                         : {sum_q[lane][22], {21{!sum_q[lane][22]}}};
    assign clamp_weight[lane] = sum_weight[lane][20] ? 20'hFFFFF : sum_weight[lane][19:0];
  end

  // OUTPUT REGISTERS
  logic out_clk;

  clock_gate out_gate (.clk(clk), .enable(in_valid | rst), .scan_en(scan_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    out_tag <= {in_tag[15:12], bypass6, in_tag[10:0]};
    out_lane0_num_i <= clamp_i[0];
    out_lane0_num_q <= clamp_q[0];
    out_lane0_weight <= clamp_weight[0];
    out_lane1_num_i <= clamp_i[1];
    out_lane1_num_q <= clamp_q[1];
    out_lane1_weight <= clamp_weight[1];
  end

endmodule
