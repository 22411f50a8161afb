module cva_output_stage (
  input  logic               clk,
  input  logic               rst_c,
  input  logic               scan_en,
  input  logic               start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]         cfg_rows,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]         cfg_strips,
  input  logic [4:0]         cfg_shift,
  input  logic               cfg_relu,
  input  logic [255:0]       cfg_bias,
  input  logic               sum_valid,
  input  logic signed [26:0] sum_data,
  output logic               vout_valid,
  output logic [127:0]       vout_data,
  input  logic               vout_ready,
  output logic               credit_return,
  output logic               done
);

  // group and share of the arriving value
  logic [6:0]         position;
  logic [6:0]         position_next;
  logic signed [15:0] bias_value;

  always_comb begin
    if (start) begin
      position_next = '0;
    end else if (sum_valid) begin
      position_next = position + 7'd1;
    end else begin
      position_next = position;
    end
  end

  // the bias of channel 2g + (s >> 3) is selected a cycle ahead to keep the mux out of the bias add
  always_ff @(posedge clk) begin
    if (rst_c) begin
      position <= '0;
      bias_value <= '0;
    end else begin
      position <= position_next;
      bias_value <= cfg_bias[16*position_next[6:3] +: 16];
    end
  end

  // bias
  logic               biased_clk;
  logic               biased_valid;
  logic               biased_last;
  logic signed [27:0] biased;

  cva_clock_gate u_gate_biased (
    .clk        (clk),
    .enable     (sum_valid),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (biased_clk)
  );

  always_ff @(posedge biased_clk) begin
    if (rst_c) begin
      biased <= '0;
      biased_last <= 1'b0;
    end else begin
      biased <= 28'(sum_data) + 28'(bias_value);
      biased_last <= position[3:0] == 4'd15;
    end
  end

  // round half up
  logic               rounded_clk;
  logic               rounded_valid;
  logic               rounded_last;
  logic signed [32:0] rounded;
  logic signed [32:0] rounding;

  assign rounding = (cfg_shift == 5'd0) ? 33'sd0 : 33'sd1 <<< (cfg_shift - 5'd1);

  cva_clock_gate u_gate_rounded (
    .clk        (clk),
    .enable     (biased_valid),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    if (rst_c) begin
      rounded <= '0;
      rounded_last <= 1'b0;
    end else begin
      rounded <= 33'(biased) + rounding;
      rounded_last <= biased_last;
    end
  end

  // shift, relu and saturation
  logic signed [32:0] shifted;
  logic [7:0]         shifted_low;
  logic [7:0]         result;

  assign shifted = rounded >>> cfg_shift;
  assign shifted_low = shifted[7:0];

  always_comb begin
    if (cfg_relu && shifted < 0) begin
      result = 8'h00;
    end else if (shifted > 33'sd127) begin
      result = 8'h7f;
    end else if (shifted < -33'sd128) begin
      result = 8'h80;
    end else begin
      result = shifted_low;
    end
  end

  // bytes enter at the top, so share 0 ends in bits 7:0 after sixteen shifts
  logic         pack_clk;
  logic [127:0] pack_word;
  logic         pack_complete;

  cva_clock_gate u_gate_pack (
    .clk        (clk),
    .enable     (rounded_valid),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (rst_c) begin
      pack_word <= '0;
    end else begin
      pack_word <= {result, pack_word[127:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_c) begin
      biased_valid <= 1'b0;
      rounded_valid <= 1'b0;
      pack_complete <= 1'b0;
    end else begin
      biased_valid <= sum_valid;
      rounded_valid <= biased_valid;
      pack_complete <= rounded_valid & rounded_last;
    end
  end

  // output fifo
  logic [3:0]           write_pointer;
  logic [3:0]           read_pointer;
  logic [7:0][127:0]    entries;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    cva_clock_gate u_gate_entry (
      .clk        (clk),
      .enable     (pack_complete & (write_pointer[2:0] == 3'(i))),
      .reset      (rst_c),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst_c) begin
        word <= '0;
      end else begin
        word <= pack_word;
      end
    end

    assign entries[i] = word;
  end

  // output register
  logic fifo_empty;
  logic leave;
  logic load_output;
  logic output_clk;

  assign fifo_empty = write_pointer == read_pointer;
  assign leave = vout_valid & vout_ready;
  assign load_output = ~fifo_empty & (~vout_valid | vout_ready);

  cva_clock_gate u_gate_output (
    .clk        (clk),
    .enable     (load_output),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst_c) begin
      vout_data <= '0;
    end else begin
      vout_data <= entries[read_pointer[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_c) begin
      write_pointer <= '0;
      read_pointer <= '0;
      vout_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (pack_complete) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (load_output) begin
        read_pointer <= read_pointer + 4'd1;
      end
      vout_valid <= load_output | (vout_valid & ~vout_ready);
      credit_return <= leave;
    end
  end

  // end of layer
  // the counters follow credit_return, the registered handshake, because
  // synthesis folds an enable into the incrementer's carry and vout_ready
  // then ran through it
  logic [8:0] row_word;
  logic [6:0] window_row;
  logic [7:0] strip;
  logic       row_last;
  logic       window_last;
  logic       strip_last;
  logic       row_end;
  logic       strip_end;
  logic       layer_end;
  logic       row_next_last;
  logic       window_next_last;
  logic       strip_next_last;

  assign row_end = row_last;
  assign strip_end = row_last & window_last;
  assign layer_end = strip_end & strip_last;

  assign row_next_last = row_word == 9'd390;
  assign window_next_last = ~window_last & (window_row == cfg_rows[7:1] - 7'd3);
  assign strip_next_last = strip + 8'd1 == cfg_strips - 8'd1;

  always_ff @(posedge clk) begin
    if (rst_c) begin
      row_word <= '0;
      window_row <= '0;
      strip <= '0;
      row_last <= 1'b0;
      window_last <= 1'b0;
      strip_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        row_word <= '0;
        window_row <= '0;
        strip <= '0;
        row_last <= 1'b0;
        window_last <= 1'b0;
        strip_last <= cfg_strips == 8'd1;
      end else if (credit_return) begin
        row_word <= row_end ? 9'd0 : row_word + 9'd1;
        row_last <= row_next_last;
        if (strip_end) begin
          window_row <= '0;
          strip <= strip + 8'd1;
          window_last <= 1'b0;
          strip_last <= strip_next_last;
        end else if (row_end) begin
          window_row <= window_row + 7'd1;
          window_last <= window_next_last;
        end
      end
      done <= credit_return & layer_end;
    end
  end

endmodule
