module cva_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         cfg_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_haddr,
  input  logic [1:0]   cfg_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_hwrite,
  input  logic [2:0]   cfg_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   cfg_hburst,
  input  logic [3:0]   cfg_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cfg_hwdata,
  input  logic         cfg_hready,
  output logic         cfg_hreadyout,
  output logic         cfg_hresp,
  output logic [31:0]  cfg_hrdata,
  output logic         cfg_irq,
  output logic         op_request,
  output logic         op_load,
  output logic [279:0] op_config,
  input  logic         busy_h,
  input  logic         pending_h,
  input  logic         compute_reset_h,
  input  logic         done_set_h,
  input  logic         aborted_set_h
);

  localparam logic [3:0]  INDEX_CTRL = 4'd0;
  localparam logic [3:0]  INDEX_STATUS = 4'd1;
  localparam logic [3:0]  INDEX_LAYER = 4'd2;
  localparam logic [3:0]  INDEX_POST = 4'd3;
  localparam logic [3:0]  INDEX_BIAS = 4'd4;
  localparam logic [3:0]  INDEX_ID = 4'd12;
  localparam logic [31:0] ID_VALUE = 32'h4356_4131;

  logic hreset;

  assign hreset = ~hresetn;

  // address phase
  logic transfer;
  logic address_bad;

  assign transfer = cfg_hsel & cfg_hready & cfg_htrans[1];
  assign address_bad = (cfg_hsize != 3'b010) | (cfg_haddr[11:2] > 10'(INDEX_ID));

  logic       data_valid;
  logic       data_write;
  logic       data_bad;
  logic [3:0] data_index;

  // the data-phase registers hold while the phase is stretched
  always_ff @(posedge hclk) begin
    if (hreset) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_bad <= 1'b0;
      data_index <= '0;
    end else if (cfg_hready) begin
      data_valid <= transfer;
      if (transfer) begin
        data_write <= cfg_hwrite;
        data_bad <= address_bad;
        data_index <= cfg_haddr[5:2];
      end
    end
  end

  // data phase
  logic [7:0] layer_rows;
  logic [7:0] layer_strips;
  logic       write_allowed;
  logic       ctrl_write;
  logic       ctrl_wait;
  logic [2:0] ctrl_value;
  logic       start_bit;
  logic       load_bit;
  logic       engine_blocked;
  logic       layer_invalid;
  logic       ctrl_refused;
  logic       ctrl_accepted;
  logic       wait_first;
  logic       error_first;
  logic       error_second;

  assign write_allowed = data_valid & data_write & ~data_bad & ~error_second;
  assign ctrl_write = write_allowed & (data_index == INDEX_CTRL);

  // a CTRL write takes one wait state, so that the refusal is decided from registered write data
  assign wait_first = ctrl_write & ~ctrl_wait;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      ctrl_wait <= 1'b0;
      ctrl_value <= '0;
    end else begin
      ctrl_wait <= wait_first;
      if (wait_first) begin
        ctrl_value <= cfg_hwdata[2:0];
      end
    end
  end

  assign start_bit = ctrl_value[0];
  assign load_bit = ctrl_value[1];
  assign engine_blocked = busy_h | pending_h | compute_reset_h;
  assign layer_invalid = layer_rows[0] | (layer_rows < 8'd6) | (layer_strips == 8'd0);
  assign ctrl_refused = ctrl_wait & ((start_bit & load_bit)
                                   | (start_bit & (engine_blocked | layer_invalid))
                                   | (load_bit & engine_blocked));
  assign ctrl_accepted = ctrl_wait & ~ctrl_refused;
  assign error_first = data_valid & ~error_second & (data_bad | ctrl_refused);

  always_ff @(posedge hclk) begin
    if (hreset) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign cfg_hreadyout = ~(wait_first | error_first);
  assign cfg_hresp = error_first | error_second;

  assign op_request = ctrl_accepted & (start_bit | load_bit);
  assign op_load = load_bit;

  // control and status
  // BUSY and COMPUTE_RESET are read from registers loaded on the edge that sets DONE or
  // ABORTED, so that one read never shows BUSY gone without the outcome of the operation
  logic irq_enable;
  logic status_busy;
  logic status_done;
  logic status_aborted;
  logic status_compute_reset;
  logic status_write;

  assign status_write = write_allowed & (data_index == INDEX_STATUS);

  always_ff @(posedge hclk) begin
    if (hreset) begin
      irq_enable <= 1'b0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_aborted <= 1'b0;
      status_compute_reset <= 1'b0;
      cfg_irq <= 1'b0;
    end else begin
      if (ctrl_accepted) begin
        irq_enable <= ctrl_value[2];
      end
      status_busy <= busy_h | op_request;
      status_compute_reset <= compute_reset_h;
      if (done_set_h) begin
        status_done <= 1'b1;
      end else if (status_write && cfg_hwdata[1]) begin
        status_done <= 1'b0;
      end
      if (aborted_set_h) begin
        status_aborted <= 1'b1;
      end else if (status_write && cfg_hwdata[2]) begin
        status_aborted <= 1'b0;
      end
      cfg_irq <= irq_enable & (status_done | status_aborted);
    end
  end

  // layer
  logic layer_clk;

  cva_clock_gate u_gate_layer (
    .clk        (hclk),
    .enable     (write_allowed & (data_index == INDEX_LAYER)),
    .reset      (hreset),
    .test_enable(scan_en),
    .gated_clk  (layer_clk)
  );

  always_ff @(posedge layer_clk) begin
    if (hreset) begin
      layer_rows <= 8'd6;
      layer_strips <= 8'd1;
    end else begin
      layer_rows <= cfg_hwdata[7:0];
      layer_strips <= cfg_hwdata[15:8];
    end
  end

  // post-processing
  logic       post_clk;
  logic [4:0] post_shift;
  logic       post_relu;
  logic       post_wset;
  logic       post_lset;

  cva_clock_gate u_gate_post (
    .clk        (hclk),
    .enable     (write_allowed & (data_index == INDEX_POST)),
    .reset      (hreset),
    .test_enable(scan_en),
    .gated_clk  (post_clk)
  );

  always_ff @(posedge post_clk) begin
    if (hreset) begin
      post_shift <= '0;
      post_relu <= 1'b0;
      post_wset <= 1'b0;
      post_lset <= 1'b0;
    end else begin
      post_shift <= cfg_hwdata[4:0];
      post_relu <= cfg_hwdata[8];
      post_wset <= cfg_hwdata[16];
      post_lset <= cfg_hwdata[24];
    end
  end

  // bias, channels 2k and 2k+1 in word k
  logic [255:0] bias;

  for (genvar k = 0; k < 8; k++) begin : g_bias
    logic        bias_clk;
    logic [31:0] word;

    cva_clock_gate u_gate_bias (
      .clk        (hclk),
      .enable     (write_allowed & (data_index == INDEX_BIAS + 4'(k))),
      .reset      (hreset),
      .test_enable(scan_en),
      .gated_clk  (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      if (hreset) begin
        word <= '0;
      end else begin
        word <= cfg_hwdata;
      end
    end

    assign bias[32*k +: 32] = word;
  end

  assign op_config = {bias, post_lset, post_wset, post_relu, post_shift, layer_strips, layer_rows};

  // read data
  logic [2:0]  bias_select;
  logic [31:0] read_value;

  assign bias_select = 3'(data_index - INDEX_BIAS);

  always_comb begin
    case (data_index)
      INDEX_CTRL:   read_value = {29'd0, irq_enable, 2'd0};
      INDEX_STATUS: read_value = {28'd0, status_compute_reset, status_aborted, status_done, status_busy};
      INDEX_LAYER:  read_value = {16'd0, layer_strips, layer_rows};
      INDEX_POST:   read_value = {7'd0, post_lset, 7'd0, post_wset, 7'd0, post_relu, 3'd0, post_shift};
      INDEX_ID:     read_value = ID_VALUE;
      default:      read_value = bias[32*bias_select +: 32];
    endcase
  end

  assign cfg_hrdata = (data_valid && !data_write && !data_bad && !error_second) ? read_value : 32'd0;

endmodule
