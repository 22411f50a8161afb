module cva_tile #(
  parameter int COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   tile_index,
  input  logic         bc_valid,
  input  logic         bc_first,
  input  logic         bc_last,
  input  logic [511:0] bc_data,
  input  logic [127:0] wt_data,
  output logic         ps_valid,
  output logic [25:0]  ps_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // reset
  logic rst_port;
  logic reset;

  always_ff @(posedge clk) begin
    rst_port <= rst;
  end

  // scan control drives the reset directly in test mode
  assign reset = test_mode ? rst : rst_port;

  // port registers, edge 4
  logic [2:0]   tile_index_port;
  logic         valid_port;
  logic         first_port;
  logic         last_port;
  logic [511:0] bc_data_port;
  logic         bc_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_index_port <= '0;
      valid_port <= 1'b0;
      first_port <= 1'b0;
      last_port <= 1'b0;
    end else begin
      tile_index_port <= tile_index;
      valid_port <= bc_valid;
      first_port <= bc_first;
      last_port <= bc_last;
    end
  end

  cva_clock_gate u_gate_bc (
    .clk        (clk),
    .enable     (bc_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    if (reset) begin
      bc_data_port <= '0;
    end else begin
      bc_data_port <= bc_data;
    end
  end

  // flags, edges 5 to 8
  logic valid_transform1;
  logic valid_transform2;
  logic valid_multiply1;
  logic valid_multiply2;
  logic first_transform1;
  logic first_transform2;
  logic first_multiply1;
  logic first_multiply2;
  logic last_transform1;
  logic last_transform2;
  logic last_multiply1;
  logic last_multiply2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_transform1 <= 1'b0;
      valid_transform2 <= 1'b0;
      valid_multiply1 <= 1'b0;
      valid_multiply2 <= 1'b0;
      first_transform1 <= 1'b0;
      first_transform2 <= 1'b0;
      first_multiply1 <= 1'b0;
      first_multiply2 <= 1'b0;
      last_transform1 <= 1'b0;
      last_transform2 <= 1'b0;
      last_multiply1 <= 1'b0;
      last_multiply2 <= 1'b0;
    end else begin
      valid_transform1 <= valid_port;
      valid_transform2 <= valid_transform1;
      valid_multiply1 <= valid_transform2;
      valid_multiply2 <= valid_multiply1;
      first_transform1 <= first_port;
      first_transform2 <= first_transform1;
      first_multiply1 <= first_transform2;
      first_multiply2 <= first_multiply1;
      last_transform1 <= last_port;
      last_transform2 <= last_transform1;
      last_multiply1 <= last_transform2;
      last_multiply2 <= last_multiply1;
    end
  end

  // input transform, edges 5 and 6
  logic [87:0] positions;

  cva_input_transform u_transform (
    .clk          (clk),
    .rst          (reset),
    .scan_en      (scan_en),
    .tile_index   (tile_index_port),
    .stage1_enable(valid_port),
    .stage2_enable(valid_transform1),
    .voxels       (bc_data_port),
    .positions    (positions)
  );

  // weight port register, edge 6
  logic [127:0] wt_data_port;
  logic         wt_clk;

  cva_clock_gate u_gate_wt (
    .clk        (clk),
    .enable     (valid_transform1),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (wt_clk)
  );

  always_ff @(posedge wt_clk) begin
    if (reset) begin
      wt_data_port <= '0;
    end else begin
      wt_data_port <= wt_data;
    end
  end

  // mac array, edges 7 to 9
  logic                       capture;
  logic [COLUMNS*8*23-1:0]    snapshots;

  assign capture = valid_multiply2 & last_multiply2;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar l = 0; l < 8; l++) begin : g_position
      cva_mac u_mac (
        .clk              (clk),
        .rst              (reset),
        .scan_en          (scan_en),
        .multiply_enable  (valid_transform2),
        .product_enable   (valid_multiply1),
        .accumulate_enable(valid_multiply2),
        .capture_enable   (capture),
        .first            (first_multiply2),
        .voxel            (positions[11*l +: 11]),
        .weight           (wt_data_port[8*(8*column + l) +: 8]),
        .snapshot         (snapshots[23*(8*column + l) +: 23])
      );
    end
  end

  // shares, edges 10 to 12
  cva_share_unit #(
    .COLUMNS(COLUMNS)
  ) u_share (
    .clk       (clk),
    .rst       (reset),
    .scan_en   (scan_en),
    .tile_index(tile_index_port),
    .start     (capture),
    .snapshots (snapshots),
    .ps_valid  (ps_valid),
    .ps_data   (ps_data)
  );

  assign scan_out = '0;

endmodule
