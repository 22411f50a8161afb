module cva_broadcast (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         valid,
  input  logic         first,
  input  logic         last,
  input  logic [511:0] data,
  output logic         west_valid,
  output logic         west_first,
  output logic         west_last,
  output logic [511:0] west_data,
  output logic         east_valid,
  output logic         east_first,
  output logic         east_last,
  output logic [511:0] east_data
);

  // each copy has its own gate, which also keeps synthesis from merging them
  logic west_clk;
  logic east_clk;

  cva_clock_gate u_gate_west (
    .clk        (clk),
    .enable     (valid | west_valid),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  cva_clock_gate u_gate_east (
    .clk        (clk),
    .enable     (valid | east_valid),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (east_clk)
  );

  // west tiles 0 1 4 5
  always_ff @(posedge west_clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      west_first <= 1'b0;
      west_last <= 1'b0;
      west_data <= '0;
    end else begin
      west_valid <= valid;
      west_first <= first;
      west_last <= last;
      west_data <= data;
    end
  end

  // east tiles 2 3 6 7
  always_ff @(posedge east_clk) begin
    if (rst) begin
      east_valid <= 1'b0;
      east_first <= 1'b0;
      east_last <= 1'b0;
      east_data <= '0;
    end else begin
      east_valid <= valid;
      east_first <= first;
      east_last <= last;
      east_data <= data;
    end
  end

endmodule
