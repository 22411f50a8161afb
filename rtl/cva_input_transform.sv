module cva_input_transform (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [2:0]   tile_index,
  input  logic         stage1_enable,
  input  logic         stage2_enable,
  input  logic [511:0] voxels,
  output logic [87:0]  positions
);

  // rows 0 and 1 of BT serve the lower half of an axis, rows 2 and 3 the upper half
  function automatic logic signed [10:0] bt_row(
    input logic               upper,
    input logic               row,
    input logic signed [10:0] d0,
    input logic signed [10:0] d1,
    input logic signed [10:0] d2,
    input logic signed [10:0] d3
  );
    logic signed [10:0] lead;
    logic signed [10:0] other;
    lead = row ? d1 : (upper ? d2 : d0);
    other = upper ? (row ? d3 : d1) : d2;
    return (row && !upper) ? lead + other : lead - other;
  endfunction

  logic stage1_clk;
  logic stage2_clk;

  cva_clock_gate u_gate_stage1 (
    .clk        (clk),
    .enable     (stage1_enable),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  cva_clock_gate u_gate_stage2 (
    .clk        (clk),
    .enable     (stage2_enable),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  // window voxels, n = 16a + 4b + e
  logic signed [10:0] voxel [0:63];

  for (genvar n = 0; n < 64; n++) begin : g_voxel
    assign voxel[n] = 11'($signed(voxels[8*n +: 8]));
  end

  // d axis
  logic signed [10:0] along_d [0:3][0:3][0:1];

  for (genvar a = 0; a < 4; a++) begin : g_d_row
    for (genvar b = 0; b < 4; b++) begin : g_d_column
      for (genvar lk = 0; lk < 2; lk++) begin : g_d_position
        logic signed [8:0] sum;
        assign sum = 9'(bt_row(tile_index[0], lk == 1,
                               voxel[16*a + 4*b], voxel[16*a + 4*b + 1],
                               voxel[16*a + 4*b + 2], voxel[16*a + 4*b + 3]));
        assign along_d[a][b][lk] = 11'(sum);
      end
    end
  end

  // x axis, stage 1
  logic signed [9:0] stage1 [0:3][0:1][0:1];

  for (genvar a = 0; a < 4; a++) begin : g_x_row
    for (genvar lj = 0; lj < 2; lj++) begin : g_x_position
      for (genvar lk = 0; lk < 2; lk++) begin : g_x_depth
        logic signed [9:0] sum;
        assign sum = 10'(bt_row(tile_index[1], lj == 1,
                                along_d[a][0][lk], along_d[a][1][lk],
                                along_d[a][2][lk], along_d[a][3][lk]));

        logic signed [9:0] held;

        always_ff @(posedge stage1_clk) begin
          if (rst) begin
            held <= '0;
          end else begin
            held <= sum;
          end
        end

        assign stage1[a][lj][lk] = held;
      end
    end
  end

  // y axis, stage 2, l = 4li + 2lj + lk
  for (genvar l = 0; l < 8; l++) begin : g_y_position
    localparam int LI = l / 4;
    localparam int LJ = (l / 2) % 2;
    localparam int LK = l % 2;

    logic signed [10:0] sum;
    logic signed [10:0] stage2;

    assign sum = bt_row(tile_index[2], LI == 1,
                        11'(stage1[0][LJ][LK]), 11'(stage1[1][LJ][LK]),
                        11'(stage1[2][LJ][LK]), 11'(stage1[3][LJ][LK]));

    always_ff @(posedge stage2_clk) begin
      if (rst) begin
        stage2 <= '0;
      end else begin
        stage2 <= sum;
      end
    end

    assign positions[11*l +: 11] = stage2;
  end

endmodule
