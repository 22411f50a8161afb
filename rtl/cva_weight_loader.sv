module cva_weight_loader (
  input  logic         clk,
  input  logic         rst_c,
  input  logic         scan_en,
  input  logic         start,
  input  logic         lset,
  input  logic         wgt_valid,
  input  logic [63:0]  wgt_data,
  output logic         wgt_ready,
  output logic [7:0]   bank_we,
  output logic [7:0]   bank_waddr,
  output logic [127:0] bank_wdata,
  output logic         done
);

  logic        transfer;
  logic [10:0] word_count;
  logic        last_word;
  logic        load_set;
  logic        final_write;

  assign transfer = wgt_valid & wgt_ready;

  // count and bank write
  always_ff @(posedge clk) begin
    if (rst_c) begin
      wgt_ready <= 1'b0;
      word_count <= '0;
      last_word <= 1'b0;
      load_set <= 1'b0;
      bank_we <= '0;
      bank_waddr <= '0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        wgt_ready <= 1'b1;
        word_count <= '0;
        last_word <= 1'b0;
        load_set <= lset;
      end else if (transfer) begin
        wgt_ready <= !last_word;
        word_count <= word_count + 11'd1;
        last_word <= word_count == 11'd2046;
      end
      bank_we <= (transfer && word_count[0]) ? 8'd1 << word_count[10:8] : 8'd0;
      if (transfer && word_count[0]) begin
        bank_waddr <= {load_set, word_count[7:1]};
      end
      final_write <= transfer & last_word;
      done <= final_write;
    end
  end

  // low half
  logic        low_clk;
  logic [63:0] low_half;

  cva_clock_gate u_gate_low (
    .clk        (clk),
    .enable     (transfer & ~word_count[0]),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst_c) begin
      low_half <= '0;
    end else begin
      low_half <= wgt_data;
    end
  end

  // bank word
  logic bank_clk;

  cva_clock_gate u_gate_bank (
    .clk        (clk),
    .enable     (transfer & word_count[0]),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst_c) begin
      bank_wdata <= '0;
    end else begin
      bank_wdata <= {wgt_data, low_half};
    end
  end

endmodule
