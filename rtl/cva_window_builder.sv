module cva_window_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   cfg_rows,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   cfg_strips,
  output logic         read_enable,
  output logic [7:0]   read_address,
  output logic [2:0]   read_base,
  input  logic [511:0] read_data,
  output logic         release_planes,
  output logic         release_four,
  input  logic [2:0]   planes_complete,
  input  logic [3:0]   plane_columns,
  input  logic [2:0]   fill_windows,
  input  logic         swap,
  output logic         busy,
  output logic         window_built,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [511:0] write_data
);

  typedef enum logic [1:0] {
    WAIT,
    READ,
    FINISH
  } state_t;

  state_t state;

  // window position
  logic       running;
  logic [7:0] strips_left;
  logic [6:0] rows_left;
  logic [2:0] column;
  logic [2:0] disparity;
  logic       row_end;
  logic       strip_end;
  logic       layer_end;

  assign row_end = (column == 3'd6) & (disparity == 3'd6);
  assign strip_end = row_end & (rows_left == 7'd1);
  assign layer_end = strip_end & (strips_left == 8'd1);

  // columns x0 to x0 + 3 of the fourth plane must be written
  logic [4:0] columns_needed;
  logic       planes_ready;
  logic       space_ready;
  logic       window_start;

  assign columns_needed = {1'b0, column, 1'b0} + 5'd4;
  assign planes_ready = (planes_complete >= 3'd4) | ((planes_complete == 3'd3) & ({1'b0, plane_columns} >= columns_needed));
  assign space_ready = fill_windows < 3'd4;
  assign window_start = (state == WAIT) & running & planes_ready & space_ready;

  // read sequence, four columns of one channel
  logic [3:0] channel;
  logic [1:0] step;
  logic       launch;
  logic       launch_last;

  assign launch = window_start | (state == READ);
  assign launch_last = (state == READ) & (channel == 4'd15) & (step == 2'd3);

  // stage b, line-buffer data on the way
  logic       stage_valid;
  logic [1:0] stage_step;
  logic [3:0] stage_channel;
  logic       stage_last;
  logic [2:0] stage_disparity;
  logic       commit;
  logic       abandon;

  // a swap drops the window in progress, which is then rebuilt in the new fill pair
  assign busy = (state != WAIT) | window_start;
  assign abandon = swap & busy;
  assign window_built = stage_valid & stage_last;
  assign commit = window_built & ~swap;
  assign release_planes = commit & row_end;
  assign release_four = strip_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      channel <= 4'd0;
      step <= 2'd0;
    end else if (start | abandon) begin
      state <= WAIT;
      channel <= 4'd0;
      step <= 2'd0;
    end else begin
      case (state)
        WAIT: begin
          if (window_start) begin
            state <= READ;
            step <= 2'd1;
          end
        end
        READ: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            channel <= channel + 4'd1;
          end
          if (launch_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (commit) begin
            state <= WAIT;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  // read requests, stage a
  logic [1:0] request_step;
  logic       request_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_address <= 8'd0;
      request_step <= 2'd0;
      request_last <= 1'b0;
    end else begin
      read_enable <= launch & ~start & ~abandon;
      read_address <= {{column, 1'b0} + {2'b00, step}, channel};
      request_step <= step;
      request_last <= launch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      stage_valid <= 1'b0;
      stage_step <= 2'd0;
      stage_channel <= 4'd0;
      stage_last <= 1'b0;
      stage_disparity <= 3'd0;
    end else begin
      stage_valid <= read_enable & ~abandon;
      stage_step <= request_step;
      stage_channel <= read_address[3:0];
      stage_last <= request_last;
      stage_disparity <= disparity;
    end
  end

  // window position advances when the last channel is written
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      strips_left <= 8'd0;
      rows_left <= 7'd0;
      column <= 3'd0;
      disparity <= 3'd0;
      read_base <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      strips_left <= cfg_strips;
      rows_left <= cfg_rows[7:1] - 7'd1;
      column <= 3'd0;
      disparity <= 3'd0;
      read_base <= 3'd0;
    end else if (commit) begin
      disparity <= (disparity == 3'd6) ? 3'd0 : disparity + 3'd1;
      if (disparity == 3'd6) begin
        column <= (column == 3'd6) ? 3'd0 : column + 3'd1;
      end
      if (row_end) begin
        rows_left <= (rows_left == 7'd1) ? cfg_rows[7:1] - 7'd1 : rows_left - 7'd1;
        if (strip_end) begin
          read_base <= (read_base >= 3'd2) ? read_base - 3'd2 : read_base + 3'd4;
          strips_left <= strips_left - 8'd1;
        end else begin
          read_base <= (read_base >= 3'd4) ? read_base - 3'd4 : read_base + 3'd2;
        end
      end
      if (layer_end) begin
        running <= 1'b0;
      end
    end
  end

  // window channel assembly, stage c
  // byte e of column x0 + k in plane a is voxel 16a + 4k + e of the window
  logic [127:0] slice_data;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      slice_data[32*a +: 32] = read_data[128*a + 16*stage_disparity +: 32];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic         slice_clk;
    logic [127:0] slice_register;

    cva_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid & (stage_step == 2'(k))),
      .reset      (rst),
      .test_enable(scan_en),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (rst) begin
        slice_register <= '0;
      end else begin
        slice_register <= slice_data;
      end
    end

    for (genvar a = 0; a < 4; a++) begin : g_plane
      assign write_data[128*a + 32*k +: 32] = slice_register[32*a +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_enable <= 1'b0;
      write_address <= 6'd0;
    end else begin
      write_enable <= stage_valid & (stage_step == 2'd3) & ~abandon;
      write_address <= {fill_windows[1:0], stage_channel};
    end
  end

endmodule
