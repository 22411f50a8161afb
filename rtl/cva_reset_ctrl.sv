module cva_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_c,
  output logic tile_rst
);

  // the synchronizer has no reset of its own, since it carries the reset
  logic rst_n_synced;

  cva_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  // stretch to 32 edges after release
  logic       stretched;
  logic [4:0] release_count;

  always_ff @(posedge clk) begin
    if (!rst_n_synced) begin
      stretched <= 1'b1;
      release_count <= '0;
    end else if (stretched) begin
      stretched <= release_count != 5'd31;
      release_count <= release_count + 5'd1;
    end
  end

  logic tile_stretched;

  always_ff @(posedge clk) begin
    tile_stretched <= stretched;
  end

  // scan bypass
  assign rst_c = test_mode ? ~rst_n : stretched;
  assign tile_rst = test_mode ? ~rst_n : tile_stretched;

endmodule
