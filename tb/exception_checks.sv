module exception_checks #(
  parameter int CONTROL_CYCLES = 11,
  parameter int RESET_CYCLES = 3
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic test_mode
);

  // scan_en and test_mode spacing
  logic [1:0] controls_seen;
  int control_cycles = CONTROL_CYCLES;
  logic started = 0;

  always @(posedge clk) begin
    if (started && {scan_en, test_mode} !== controls_seen) begin
      assert (control_cycles >= CONTROL_CYCLES)
      else $error("scan_en or test_mode changed %0d clk cycles after its last change, under %0d",
                  control_cycles, CONTROL_CYCLES);
      control_cycles <= 1;
    end else if (control_cycles < CONTROL_CYCLES) begin
      control_cycles <= control_cycles + 1;
    end
    controls_seen <= {scan_en, test_mode};
    started <= 1;
  end

  // rst_n low length
  int low_edges = 0;

  always @(negedge rst_n) begin
    low_edges = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
    end
  end

  always @(posedge rst_n) begin
    assert (low_edges >= RESET_CYCLES)
    else $error("rst_n was low on %0d rising clk edges, under %0d", low_edges, RESET_CYCLES);
  end

  // rst_n under test_mode
  // The check uses the last rising edge, because the falling edge that moves
  // rst_n may be seen here before or after this block's own update.
  realtime rise_time = 0.0;
  realtime period = 0.0;

  always @(posedge clk) begin
    period = $realtime - rise_time;
    rise_time = $realtime;
  end

  always @(rst_n) begin
    if (test_mode === 1'b1 && period > 0.0) begin
      assert (clk === 1'b0 && $realtime - rise_time <= 0.75 * period)
      else $error("rst_n changed %0.3f ns after a rising clk edge with test_mode set",
                  $realtime - rise_time);
    end
  end

endmodule
