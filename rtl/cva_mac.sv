module cva_mac (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               multiply_enable,
  input  logic               product_enable,
  input  logic               accumulate_enable,
  input  logic               capture_enable,
  input  logic               first,
  input  logic signed [10:0] voxel,
  input  logic signed [7:0]  weight,
  output logic signed [22:0] snapshot
);

  logic multiply_clk;
  logic product_clk;
  logic accumulate_clk;
  logic capture_clk;

  cva_clock_gate u_gate_multiply (
    .clk        (clk),
    .enable     (multiply_enable),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (multiply_clk)
  );

  cva_clock_gate u_gate_product (
    .clk        (clk),
    .enable     (product_enable),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  cva_clock_gate u_gate_accumulate (
    .clk        (clk),
    .enable     (accumulate_enable),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (accumulate_clk)
  );

  cva_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (capture_enable),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // partial products, weight split into a signed high and an unsigned low nibble
  logic signed [14:0] low_partial;
  logic signed [14:0] high_partial;

  always_ff @(posedge multiply_clk) begin
    if (rst) begin
      low_partial <= '0;
      high_partial <= '0;
    end else begin
      low_partial <= 15'(voxel) * 15'($signed({1'b0, weight[3:0]}));
      high_partial <= 15'(voxel) * 15'($signed(weight[7:4]));
    end
  end

  // product
  logic signed [18:0] product;

  always_ff @(posedge product_clk) begin
    if (rst) begin
      product <= '0;
    end else begin
      product <= (19'(high_partial) <<< 4) + 19'(low_partial);
    end
  end

  // accumulate
  logic signed [22:0] total;
  logic signed [22:0] sum;

  assign sum = first ? 23'(product) : total + 23'(product);

  always_ff @(posedge accumulate_clk) begin
    if (rst) begin
      total <= '0;
    end else begin
      total <= sum;
    end
  end

  // the last channel's sum goes straight to the snapshot, so the next group starts without a bubble
  always_ff @(posedge capture_clk) begin
    if (rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= sum;
    end
  end

endmodule
