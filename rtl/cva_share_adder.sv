module cva_share_adder (
  input  logic               clk,
  input  logic               rst_c,
  input  logic               scan_en,
  input  logic [7:0]         ps_valid,
  input  logic [207:0]       ps_data,
  output logic               sum_valid,
  output logic signed [26:0] sum_data
);

  // arrival registers
  logic         arrival_valid;
  logic [207:0] arrival_data;

  always_ff @(posedge clk) begin
    if (rst_c) begin
      arrival_valid <= 1'b0;
      arrival_data <= '0;
    end else begin
      arrival_valid <= &ps_valid;
      arrival_data <= ps_data;
    end
  end

  // pairs
  logic               pair_clk;
  logic               pair_valid;
  logic signed [26:0] pair_sum [0:3];

  cva_clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (arrival_valid),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  for (genvar i = 0; i < 4; i++) begin : g_pair
    logic signed [25:0] even_share;
    logic signed [25:0] odd_share;

    assign even_share = arrival_data[52*i +: 26];
    assign odd_share = arrival_data[52*i + 26 +: 26];

    always_ff @(posedge pair_clk) begin
      if (rst_c) begin
        pair_sum[i] <= '0;
      end else begin
        pair_sum[i] <= 27'(even_share) + 27'(odd_share);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_c) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= arrival_valid;
    end
  end

  // final sum
  logic sum_clk;

  cva_clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (pair_valid),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (rst_c) begin
      sum_data <= '0;
    end else begin
      sum_data <= pair_sum[0] + pair_sum[1] + pair_sum[2] + pair_sum[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_c) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

endmodule
