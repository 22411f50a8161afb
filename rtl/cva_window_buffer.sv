module cva_window_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [511:0] write_data,
  input  logic         window_built,
  input  logic         builder_busy,
  output logic [2:0]   fill_windows,
  output logic         swap,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  input  logic         window_take,
  input  logic         window_finished,
  output logic         window_available,
  output logic [1:0]   take_slot,
  output logic [511:0] read_data
);

  // pair state
  logic       read_pair;
  logic [2:0] read_windows;
  logic [2:0] read_taken;
  logic       read_open;
  logic       exhausted;

  assign exhausted = (read_taken == read_windows) & ~read_open;

  // the swap waits for a second window while the builder is part way through
  // one, because abandoning it each time would hold the lead at one window
  assign swap = exhausted & ((fill_windows >= 3'd2) | ((fill_windows == 3'd1) & ~builder_busy));

  assign window_available = (read_taken != read_windows) | swap;
  assign take_slot = swap ? 2'd0 : read_taken[1:0];

  always_ff @(posedge clk) begin
    if (rst | start) begin
      read_pair <= 1'b0;
      read_windows <= 3'd0;
      read_taken <= 3'd0;
      read_open <= 1'b0;
      fill_windows <= 3'd0;
    end else begin
      if (swap) begin
        read_pair <= ~read_pair;
        read_windows <= fill_windows;
        read_taken <= {2'b00, window_take};
        fill_windows <= 3'd0;
      end else begin
        read_taken <= read_taken + {2'b00, window_take};
        fill_windows <= fill_windows + {2'b00, window_built};
      end
      read_open <= window_take | (read_open & ~window_finished);
    end
  end

  // macro ports, the read pair takes the sequencer and the other the builder
  logic [1023:0] pair_data;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic reading;
    logic writing;
    logic [5:0] address;

    assign reading = read_enable & (read_pair == 1'(p));
    assign writing = write_enable & (read_pair != 1'(p));
    assign address = reading ? read_address : write_address;

    cva_sram_64x256 u_low (
      .clk  (clk),
      .ce   (reading | writing),
      .we   (~reading),
      .addr (address),
      .wdata(write_data[255:0]),
      .rdata(pair_data[512*p +: 256])
    );

    cva_sram_64x256 u_high (
      .clk  (clk),
      .ce   (reading | writing),
      .we   (~reading),
      .addr (address),
      .wdata(write_data[511:256]),
      .rdata(pair_data[512*p + 256 +: 256])
    );
  end

  // window data register, edge 2
  logic read_sampled;
  logic pair_sampled;
  logic data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled <= 1'b0;
      pair_sampled <= 1'b0;
    end else begin
      read_sampled <= read_enable;
      pair_sampled <= read_pair;
    end
  end

  cva_clock_gate u_gate_data (
    .clk        (clk),
    .enable     (read_sampled),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      read_data <= pair_sampled ? pair_data[1023:512] : pair_data[511:0];
    end
  end

endmodule
