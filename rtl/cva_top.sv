module cva_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vin_valid,
  input  logic [127:0] vin_data,
  output logic         vin_ready,
  input  logic         wgt_valid,
  input  logic [63:0]  wgt_data,
  output logic         wgt_ready,
  output logic         vout_valid,
  output logic [127:0] vout_data,
  input  logic         vout_ready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         cfg_hsel,
  input  logic [11:0]  cfg_haddr,
  input  logic [1:0]   cfg_htrans,
  input  logic         cfg_hwrite,
  input  logic [2:0]   cfg_hsize,
  input  logic [2:0]   cfg_hburst,
  input  logic [3:0]   cfg_hprot,
  input  logic [31:0]  cfg_hwdata,
  input  logic         cfg_hready,
  output logic         cfg_hreadyout,
  output logic         cfg_hresp,
  output logic [31:0]  cfg_hrdata,
  output logic         cfg_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // resets
  logic rst_c;
  logic tile_rst;

  cva_reset_ctrl u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_c    (rst_c),
    .tile_rst (tile_rst)
  );

  // register interface and crossing
  logic         op_request;
  logic         op_load;
  logic [279:0] op_config;
  logic         busy_h;
  logic         pending_h;
  logic         compute_reset_h;
  logic         done_set_h;
  logic         aborted_set_h;

  cva_ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .cfg_hsel       (cfg_hsel),
    .cfg_haddr      (cfg_haddr),
    .cfg_htrans     (cfg_htrans),
    .cfg_hwrite     (cfg_hwrite),
    .cfg_hsize      (cfg_hsize),
    .cfg_hburst     (cfg_hburst),
    .cfg_hprot      (cfg_hprot),
    .cfg_hwdata     (cfg_hwdata),
    .cfg_hready     (cfg_hready),
    .cfg_hreadyout  (cfg_hreadyout),
    .cfg_hresp      (cfg_hresp),
    .cfg_hrdata     (cfg_hrdata),
    .cfg_irq        (cfg_irq),
    .op_request     (op_request),
    .op_load        (op_load),
    .op_config      (op_config),
    .busy_h         (busy_h),
    .pending_h      (pending_h),
    .compute_reset_h(compute_reset_h),
    .done_set_h     (done_set_h),
    .aborted_set_h  (aborted_set_h)
  );

  logic         op_start;
  logic         op_is_load;
  logic         op_done;
  logic [7:0]   cfg_rows;
  logic [7:0]   cfg_strips;
  logic [4:0]   cfg_shift;
  logic         cfg_relu;
  logic         cfg_wset;
  logic         cfg_lset;
  logic [255:0] cfg_bias;

  cva_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .clk            (clk),
    .rst_c          (rst_c),
    .scan_en        (scan_en),
    .op_request     (op_request),
    .op_load        (op_load),
    .op_config      (op_config),
    .busy_h         (busy_h),
    .pending_h      (pending_h),
    .compute_reset_h(compute_reset_h),
    .done_set_h     (done_set_h),
    .aborted_set_h  (aborted_set_h),
    .op_start       (op_start),
    .op_is_load     (op_is_load),
    .cfg_rows       (cfg_rows),
    .cfg_strips     (cfg_strips),
    .cfg_shift      (cfg_shift),
    .cfg_relu       (cfg_relu),
    .cfg_wset       (cfg_wset),
    .cfg_lset       (cfg_lset),
    .cfg_bias       (cfg_bias),
    .op_done        (op_done)
  );

  logic layer_start;
  logic load_start;
  logic load_done;
  logic layer_done;

  assign layer_start = op_start & ~op_is_load;
  assign load_start = op_start & op_is_load;
  assign op_done = load_done | layer_done;

  // weights
  logic [7:0]    bank_we;
  logic [7:0]    bank_waddr;
  logic [127:0]  bank_wdata;
  logic          weight_enable;
  logic [7:0]    weight_address;
  logic [1023:0] weight_data;

  cva_weight_loader u_loader (
    .clk       (clk),
    .rst_c     (rst_c),
    .scan_en   (scan_en),
    .start     (load_start),
    .lset      (cfg_lset),
    .wgt_valid (wgt_valid),
    .wgt_data  (wgt_data),
    .wgt_ready (wgt_ready),
    .bank_we   (bank_we),
    .bank_waddr(bank_waddr),
    .bank_wdata(bank_wdata),
    .done      (load_done)
  );

  cva_weight_banks u_banks (
    .clk          (clk),
    .write_enable (bank_we),
    .write_address(bank_waddr),
    .write_data   (bank_wdata),
    .read_enable  (weight_enable),
    .read_address (weight_address),
    .weight_data  (weight_data)
  );

  // line buffer
  logic         plane_read_enable;
  logic [7:0]   plane_read_address;
  logic [2:0]   plane_read_base;
  logic [511:0] plane_read_data;
  logic         release_planes;
  logic         release_four;
  logic [2:0]   planes_complete;
  logic [3:0]   plane_columns;

  cva_line_buffer u_line_buffer (
    .clk            (clk),
    .rst            (rst_c),
    .scan_en        (scan_en),
    .start          (layer_start),
    .cfg_rows       (cfg_rows),
    .cfg_strips     (cfg_strips),
    .vin_valid      (vin_valid),
    .vin_data       (vin_data),
    .vin_ready      (vin_ready),
    .read_enable    (plane_read_enable),
    .read_address   (plane_read_address),
    .read_base      (plane_read_base),
    .read_data      (plane_read_data),
    .release_planes (release_planes),
    .release_four   (release_four),
    .planes_complete(planes_complete),
    .plane_columns  (plane_columns)
  );

  // window builder and window buffer
  logic [2:0]   fill_windows;
  logic         swap;
  logic         builder_busy;
  logic         window_built;
  logic         window_write_enable;
  logic [5:0]   window_write_address;
  logic [511:0] window_write_data;

  cva_window_builder u_builder (
    .clk            (clk),
    .rst            (rst_c),
    .scan_en        (scan_en),
    .start          (layer_start),
    .cfg_rows       (cfg_rows),
    .cfg_strips     (cfg_strips),
    .read_enable    (plane_read_enable),
    .read_address   (plane_read_address),
    .read_base      (plane_read_base),
    .read_data      (plane_read_data),
    .release_planes (release_planes),
    .release_four   (release_four),
    .planes_complete(planes_complete),
    .plane_columns  (plane_columns),
    .fill_windows   (fill_windows),
    .swap           (swap),
    .busy           (builder_busy),
    .window_built   (window_built),
    .write_enable   (window_write_enable),
    .write_address  (window_write_address),
    .write_data     (window_write_data)
  );

  logic         window_take;
  logic         window_finished;
  logic         window_available;
  logic [1:0]   take_slot;
  logic         window_read_enable;
  logic [5:0]   window_read_address;
  logic [511:0] window_data;

  cva_window_buffer u_window_buffer (
    .clk             (clk),
    .rst             (rst_c),
    .scan_en         (scan_en),
    .start           (layer_start),
    .write_enable    (window_write_enable),
    .write_address   (window_write_address),
    .write_data      (window_write_data),
    .window_built    (window_built),
    .builder_busy    (builder_busy),
    .fill_windows    (fill_windows),
    .swap            (swap),
    .read_enable     (window_read_enable),
    .read_address    (window_read_address),
    .window_take     (window_take),
    .window_finished (window_finished),
    .window_available(window_available),
    .take_slot       (take_slot),
    .read_data       (window_data)
  );

  // sequencer and broadcast
  logic credit_return;
  logic data_valid;
  logic data_first;
  logic data_last;

  cva_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst_c),
    .start           (layer_start),
    .cfg_wset        (cfg_wset),
    .window_available(window_available),
    .take_slot       (take_slot),
    .window_take     (window_take),
    .window_finished (window_finished),
    .read_enable     (window_read_enable),
    .read_address    (window_read_address),
    .credit_return   (credit_return),
    .bc_valid        (data_valid),
    .bc_first        (data_first),
    .bc_last         (data_last),
    .weight_enable   (weight_enable),
    .weight_address  (weight_address)
  );

  logic         west_valid;
  logic         west_first;
  logic         west_last;
  logic [511:0] west_data;
  logic         east_valid;
  logic         east_first;
  logic         east_last;
  logic [511:0] east_data;

  cva_broadcast u_broadcast (
    .clk       (clk),
    .rst       (rst_c),
    .scan_en   (scan_en),
    .valid     (data_valid),
    .first     (data_first),
    .last      (data_last),
    .data      (window_data),
    .west_valid(west_valid),
    .west_first(west_first),
    .west_last (west_last),
    .west_data (west_data),
    .east_valid(east_valid),
    .east_first(east_first),
    .east_last (east_last),
    .east_data (east_data)
  );

  // tiles, west half 0 1 4 5 and east half 2 3 6 7
  logic [7:0]   ps_valid;
  logic [207:0] ps_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cva_tile u_tile_0 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd0),
    .bc_valid  (west_valid),
    .bc_first  (west_first),
    .bc_last   (west_last),
    .bc_data   (west_data),
    .wt_data   (weight_data[127:0]),
    .ps_valid  (ps_valid[0]),
    .ps_data   (ps_data[25:0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (tile_scan_out[3:0])
  );

  cva_tile u_tile_1 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd1),
    .bc_valid  (west_valid),
    .bc_first  (west_first),
    .bc_last   (west_last),
    .bc_data   (west_data),
    .wt_data   (weight_data[255:128]),
    .ps_valid  (ps_valid[1]),
    .ps_data   (ps_data[51:26]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (tile_scan_out[7:4])
  );

  cva_tile u_tile_2 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd2),
    .bc_valid  (east_valid),
    .bc_first  (east_first),
    .bc_last   (east_last),
    .bc_data   (east_data),
    .wt_data   (weight_data[383:256]),
    .ps_valid  (ps_valid[2]),
    .ps_data   (ps_data[77:52]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (tile_scan_out[11:8])
  );

  cva_tile u_tile_3 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd3),
    .bc_valid  (east_valid),
    .bc_first  (east_first),
    .bc_last   (east_last),
    .bc_data   (east_data),
    .wt_data   (weight_data[511:384]),
    .ps_valid  (ps_valid[3]),
    .ps_data   (ps_data[103:78]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (tile_scan_out[15:12])
  );

  cva_tile u_tile_4 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd4),
    .bc_valid  (west_valid),
    .bc_first  (west_first),
    .bc_last   (west_last),
    .bc_data   (west_data),
    .wt_data   (weight_data[639:512]),
    .ps_valid  (ps_valid[4]),
    .ps_data   (ps_data[129:104]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[19:16]),
    .scan_out  (tile_scan_out[19:16])
  );

  cva_tile u_tile_5 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd5),
    .bc_valid  (west_valid),
    .bc_first  (west_first),
    .bc_last   (west_last),
    .bc_data   (west_data),
    .wt_data   (weight_data[767:640]),
    .ps_valid  (ps_valid[5]),
    .ps_data   (ps_data[155:130]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[23:20]),
    .scan_out  (tile_scan_out[23:20])
  );

  cva_tile u_tile_6 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd6),
    .bc_valid  (east_valid),
    .bc_first  (east_first),
    .bc_last   (east_last),
    .bc_data   (east_data),
    .wt_data   (weight_data[895:768]),
    .ps_valid  (ps_valid[6]),
    .ps_data   (ps_data[181:156]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[27:24]),
    .scan_out  (tile_scan_out[27:24])
  );

  cva_tile u_tile_7 (
    .clk       (clk),
    .rst       (tile_rst),
    .tile_index(3'd7),
    .bc_valid  (east_valid),
    .bc_first  (east_first),
    .bc_last   (east_last),
    .bc_data   (east_data),
    .wt_data   (weight_data[1023:896]),
    .ps_valid  (ps_valid[7]),
    .ps_data   (ps_data[207:182]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[31:28]),
    .scan_out  (tile_scan_out[31:28])
  );

  // share sum and output
  logic        sum_valid;
  logic [26:0] sum_data;

  cva_share_adder u_share_adder (
    .clk      (clk),
    .rst_c    (rst_c),
    .scan_en  (scan_en),
    .ps_valid (ps_valid),
    .ps_data  (ps_data),
    .sum_valid(sum_valid),
    .sum_data (sum_data)
  );

  cva_output_stage u_output (
    .clk          (clk),
    .rst_c        (rst_c),
    .scan_en      (scan_en),
    .start        (layer_start),
    .cfg_rows     (cfg_rows),
    .cfg_strips   (cfg_strips),
    .cfg_shift    (cfg_shift),
    .cfg_relu     (cfg_relu),
    .cfg_bias     (cfg_bias),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .vout_valid   (vout_valid),
    .vout_data    (vout_data),
    .vout_ready   (vout_ready),
    .credit_return(credit_return),
    .done         (layer_done)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
