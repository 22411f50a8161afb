module cva_share_unit #(
  parameter int COLUMNS = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [2:0]              tile_index,
  input  logic                    start,
  input  logic [COLUMNS*184-1:0]  snapshots,
  output logic                    ps_valid,
  output logic signed [25:0]      ps_data
);

  localparam int SHARES = 8 * COLUMNS;

  // AT row u at position 2h + l is zero at (h, u, l) = (0, 1, 0) and (1, 0, 1), and negative for h = u = 1
  function automatic logic signed [25:0] at_pair(
    input logic               upper,
    input logic               row,
    input logic signed [25:0] d0,
    input logic signed [25:0] d1
  );
    logic signed [25:0] lead;
    logic signed [25:0] other;
    lead = (upper || !row) ? d0 : '0;
    other = (!upper || row) ? d1 : '0;
    return lead + other;
  endfunction

  // share sequence, s = 8col + 4u + 2vv + w
  logic       running;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 4'(SHARES - 1);
      step <= step + 4'd1;
    end
  end

  logic signed [22:0] snapshot [0:COLUMNS-1][0:7];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    for (genvar l = 0; l < 8; l++) begin : g_position
      assign snapshot[column][l] = snapshots[23*(8*column + l) +: 23];
    end
  end

  logic pair_clk;
  logic quad_clk;
  logic share_clk;
  logic pair_valid;
  logic quad_valid;

  cva_clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (running),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  cva_clock_gate u_gate_quad (
    .clk        (clk),
    .enable     (pair_valid),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (quad_clk)
  );

  cva_clock_gate u_gate_share (
    .clk        (clk),
    .enable     (quad_valid),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (share_clk)
  );

  // d axis, l = 4li + 2lj + lk
  logic signed [23:0] pair [0:1][0:1];
  logic [1:0]         pair_row;
  logic               pair_negate;

  for (genvar li = 0; li < 2; li++) begin : g_pair_y
    for (genvar lj = 0; lj < 2; lj++) begin : g_pair_x
      logic signed [23:0] sum;
      assign sum = 24'(at_pair(tile_index[0], step[0],
                               26'(snapshot[step[3]][4*li + 2*lj]),
                               26'(snapshot[step[3]][4*li + 2*lj + 1])));

      logic signed [23:0] held;

      always_ff @(posedge pair_clk) begin
        if (rst) begin
          held <= '0;
        end else begin
          held <= sum;
        end
      end

      assign pair[li][lj] = held;
    end
  end

  // the sign of a share is the parity of the negative axes, applied once at the end
  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_row <= '0;
      pair_negate <= 1'b0;
    end else begin
      pair_row <= step[2:1];
      pair_negate <= (tile_index[2] & step[2]) ^ (tile_index[1] & step[1]) ^ (tile_index[0] & step[0]);
    end
  end

  // x axis
  logic signed [24:0] quad [0:1];
  logic               quad_row;
  logic               quad_negate;

  for (genvar li = 0; li < 2; li++) begin : g_quad_y
    logic signed [24:0] sum;
    assign sum = 25'(at_pair(tile_index[1], pair_row[0], 26'(pair[li][0]), 26'(pair[li][1])));

    logic signed [24:0] held;

    always_ff @(posedge quad_clk) begin
      if (rst) begin
        held <= '0;
      end else begin
        held <= sum;
      end
    end

    assign quad[li] = held;
  end

  always_ff @(posedge quad_clk) begin
    if (rst) begin
      quad_row <= 1'b0;
      quad_negate <= 1'b0;
    end else begin
      quad_row <= pair_row[1];
      quad_negate <= pair_negate;
    end
  end

  // y axis into the ps port register
  logic signed [25:0] lead;
  logic signed [25:0] other;

  assign lead = (tile_index[2] || !quad_row) ? 26'(quad[0]) : '0;
  assign other = (!tile_index[2] || quad_row) ? 26'(quad[1]) : '0;

  // negate as ~lead + ~other + 2 to avoid a second carry chain after the add
  always_ff @(posedge share_clk) begin
    if (rst) begin
      ps_data <= '0;
    end else begin
      ps_data <= (lead ^ {26{quad_negate}}) + (other ^ {26{quad_negate}}) + {24'd0, quad_negate, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
      ps_valid <= 1'b0;
    end else begin
      pair_valid <= running;
      quad_valid <= pair_valid;
      ps_valid <= quad_valid;
    end
  end

endmodule
