`timescale 1ns/1ps

module cva_gate_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             reset,
  input logic             test_enable,
  input logic [WIDTH-1:0] value
);

  logic             armed = 1'b0;
  logic             closed = 1'b0;
  logic [WIDTH-1:0] held;

  // the enable is read at the rising edge, as the gate's latch holds it, and the register between falling edges
  always @(posedge clk) begin
    closed <= armed && !(enable || reset || test_enable);
  end

  always @(negedge clk) begin
    if (closed && value !== held) begin
      $error("gated register changed while its enable was low");
    end
    held <= value;
    armed <= 1'b1;
  end

endmodule

// the tile's own port registers are not bound, because the mutant runs replace cva_tile by a
// flattened netlist that lacks their names, and a bind into it would stop the build

// mac array
bind cva_mac cva_gate_hold_check #(.WIDTH(30)) u_multiply_hold (
  .clk(clk), .enable(multiply_enable), .reset(rst), .test_enable(scan_en),
  .value({low_partial, high_partial})
);

bind cva_mac cva_gate_hold_check #(.WIDTH(19)) u_product_hold (
  .clk(clk), .enable(product_enable), .reset(rst), .test_enable(scan_en),
  .value(product)
);

bind cva_mac cva_gate_hold_check #(.WIDTH(23)) u_accumulate_hold (
  .clk(clk), .enable(accumulate_enable), .reset(rst), .test_enable(scan_en),
  .value(total)
);

bind cva_mac cva_gate_hold_check #(.WIDTH(23)) u_capture_hold (
  .clk(clk), .enable(capture_enable), .reset(rst), .test_enable(scan_en),
  .value(snapshot)
);

// input transform
bind cva_input_transform cva_gate_hold_check #(.WIDTH(160)) u_stage1_hold (
  .clk(clk), .enable(stage1_enable), .reset(rst), .test_enable(scan_en),
  .value({stage1[0][0][0], stage1[0][0][1], stage1[0][1][0], stage1[0][1][1],
          stage1[1][0][0], stage1[1][0][1], stage1[1][1][0], stage1[1][1][1],
          stage1[2][0][0], stage1[2][0][1], stage1[2][1][0], stage1[2][1][1],
          stage1[3][0][0], stage1[3][0][1], stage1[3][1][0], stage1[3][1][1]})
);

bind cva_input_transform cva_gate_hold_check #(.WIDTH(88)) u_stage2_hold (
  .clk(clk), .enable(stage2_enable), .reset(rst), .test_enable(scan_en),
  .value(positions)
);

// share unit
bind cva_share_unit cva_gate_hold_check #(.WIDTH(99)) u_pair_hold (
  .clk(clk), .enable(running), .reset(rst), .test_enable(scan_en),
  .value({pair[0][0], pair[0][1], pair[1][0], pair[1][1], pair_row, pair_negate})
);

bind cva_share_unit cva_gate_hold_check #(.WIDTH(52)) u_quad_hold (
  .clk(clk), .enable(pair_valid), .reset(rst), .test_enable(scan_en),
  .value({quad[0], quad[1], quad_row, quad_negate})
);

bind cva_share_unit cva_gate_hold_check #(.WIDTH(26)) u_share_hold (
  .clk(clk), .enable(quad_valid), .reset(rst), .test_enable(scan_en),
  .value(ps_data)
);
