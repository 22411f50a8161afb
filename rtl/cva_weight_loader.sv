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

  assign transfer = wgt_valid & wgt_ready;

  // count and ready
  always_ff @(posedge clk) begin
    if (rst_c) begin
      wgt_ready <= 1'b0;
      word_count <= '0;
      last_word <= 1'b0;
      load_set <= 1'b0;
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
    end
  end

  // input register
  // wgt_valid reaches no clock-gate enable, because a gate's enable must
  // settle before the early clock of the gate and the port budget is 480 ps
  logic        input_valid;
  logic        input_odd;
  logic        input_last;
  logic [2:0]  input_bank;
  logic [7:0]  input_address;
  logic [63:0] input_data;

  always_ff @(posedge clk) begin
    if (rst_c) begin
      input_valid <= 1'b0;
      input_odd <= 1'b0;
      input_last <= 1'b0;
      input_bank <= '0;
      input_address <= '0;
    end else begin
      input_valid <= transfer;
      input_odd <= word_count[0];
      input_last <= last_word;
      input_bank <= word_count[10:8];
      input_address <= {load_set, word_count[7:1]};
    end
  end

  // The data registers load every cycle on the ungated clock, so that they
  // are clocked with the other port registers. A clock gate here put them
  // 81 ps late at SS. Only a word taken with input_valid is used.
  always_ff @(posedge clk) begin
    if (rst_c) begin
      input_data <= '0;
    end else begin
      input_data <= wgt_data;
    end
  end

  // bank write
  logic final_write;

  always_ff @(posedge clk) begin
    if (rst_c) begin
      bank_we <= '0;
      bank_waddr <= '0;
      final_write <= 1'b0;
      done <= 1'b0;
    end else begin
      bank_we <= (input_valid && input_odd) ? 8'd1 << input_bank : 8'd0;
      if (input_valid && input_odd) begin
        bank_waddr <= input_address;
      end
      final_write <= input_valid & input_last;
      done <= final_write;
    end
  end

  // low half
  logic        low_clk;
  logic [63:0] low_half;

  cva_clock_gate u_gate_low (
    .clk        (clk),
    .enable     (input_valid & ~input_odd),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (rst_c) begin
      low_half <= '0;
    end else begin
      low_half <= input_data;
    end
  end

  // bank word
  logic bank_clk;

  cva_clock_gate u_gate_bank (
    .clk        (clk),
    .enable     (input_valid & input_odd),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst_c) begin
      bank_wdata <= '0;
    end else begin
      bank_wdata <= {input_data, low_half};
    end
  end

endmodule
