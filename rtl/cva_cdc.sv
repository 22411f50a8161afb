module cva_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         clk,
  input  logic         rst_c,
  input  logic         scan_en,
  input  logic         op_request,
  input  logic         op_load,
  input  logic [279:0] op_config,
  output logic         busy_h,
  output logic         pending_h,
  output logic         compute_reset_h,
  output logic         done_set_h,
  output logic         aborted_set_h,
  output logic         op_start,
  output logic         op_is_load,
  output logic [7:0]   cfg_rows,
  output logic [7:0]   cfg_strips,
  output logic [4:0]   cfg_shift,
  output logic         cfg_relu,
  output logic         cfg_wset,
  output logic         cfg_lset,
  output logic [255:0] cfg_bias,
  input  logic         op_done
);

  logic hreset;

  assign hreset = ~hresetn;

  // shadow
  logic         shadow_clk;
  logic [279:0] shadow_config;
  logic         shadow_load;

  cva_clock_gate u_gate_shadow (
    .clk        (hclk),
    .enable     (op_request),
    .reset      (1'b0),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // the shadow has no reset because clk may still be capturing it while hresetn is asserted
  always_ff @(posedge shadow_clk) begin
    shadow_config <= op_config;
    shadow_load <= op_load;
  end

  // request, hclk side
  logic request;
  logic hclk_in_reset;
  logic acknowledge_synced;
  logic busy_synced;
  logic in_reset_synced;
  logic busy_previous;
  logic in_reset_previous;
  logic outstanding;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      request <= 1'b0;
      outstanding <= 1'b0;
      busy_previous <= 1'b0;
      in_reset_previous <= 1'b0;
    end else begin
      if (op_request) begin
        request <= 1'b1;
      end else if (acknowledge_synced || in_reset_synced) begin
        request <= 1'b0;
      end
      if (op_request) begin
        outstanding <= 1'b1;
      end else if (done_set_h || aborted_set_h) begin
        outstanding <= 1'b0;
      end
      busy_previous <= busy_synced;
      in_reset_previous <= in_reset_synced;
    end
  end

  always_ff @(posedge hclk) begin
    hclk_in_reset <= hreset;
  end

  // status, hclk side
  logic acknowledge;
  logic busy_out;
  logic in_reset_out;

  cva_sync #(
    .WIDTH(3)
  ) u_sync_to_hclk (
    .clk(hclk),
    .rst(hreset),
    .d  ({acknowledge, busy_out, in_reset_out}),
    .q  ({acknowledge_synced, busy_synced, in_reset_synced})
  );

  assign pending_h = request | acknowledge_synced;
  assign compute_reset_h = in_reset_synced;
  assign busy_h = (request | acknowledge_synced | busy_synced) & ~in_reset_synced;

  // done and aborted
  assign done_set_h = busy_previous & ~busy_synced & ~in_reset_previous & ~in_reset_synced;

  // the request is tracked until its end, because a compute reset can cut acknowledge
  // short before busy is seen
  assign aborted_set_h = in_reset_synced & ~in_reset_previous & (outstanding | busy_previous);

  // request, clk side
  logic request_synced;
  logic hclk_reset_synced;

  cva_sync #(
    .WIDTH(2)
  ) u_sync_to_clk (
    .clk(clk),
    .rst(rst_c),
    .d  ({request, hclk_in_reset}),
    .q  ({request_synced, hclk_reset_synced})
  );

  logic reset_delay;
  logic armed;
  logic running;
  logic accept;

  assign accept = armed & request_synced & ~acknowledge & ~running & ~hclk_reset_synced;

  // in_reset_out rises before busy_out and falls after it, never on the same edge, so that hclk
  // cannot take a compute reset for the normal end of an operation
  always_ff @(posedge clk) begin
    if (rst_c) begin
      reset_delay <= 1'b1;
      in_reset_out <= 1'b1;
      busy_out <= running | reset_delay;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      running <= 1'b0;
      op_start <= 1'b0;
    end else begin
      reset_delay <= 1'b0;
      in_reset_out <= reset_delay;
      busy_out <= running;
      if (!in_reset_out && !request_synced) begin
        armed <= 1'b1;
      end
      if (accept) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
      if (accept) begin
        running <= 1'b1;
      end else if (op_done) begin
        running <= 1'b0;
      end
      op_start <= accept;
    end
  end

  // configuration, clk side
  logic config_clk;

  cva_clock_gate u_gate_config (
    .clk        (clk),
    .enable     (accept),
    .reset      (rst_c),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst_c) begin
      op_is_load <= 1'b0;
      cfg_bias <= '0;
      cfg_lset <= 1'b0;
      cfg_wset <= 1'b0;
      cfg_relu <= 1'b0;
      cfg_shift <= '0;
      cfg_strips <= 8'd1;
      cfg_rows <= 8'd6;
    end else begin
      op_is_load <= shadow_load;
      {cfg_bias, cfg_lset, cfg_wset, cfg_relu, cfg_shift, cfg_strips, cfg_rows} <= shadow_config;
    end
  end

endmodule
