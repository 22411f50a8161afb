module cva_line_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   cfg_rows,
  input  logic [7:0]   cfg_strips,
  input  logic         vin_valid,
  input  logic [127:0] vin_data,
  output logic         vin_ready,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [2:0]   read_base,
  output logic [511:0] read_data,
  input  logic         release_planes,
  input  logic         release_four,
  output logic [2:0]   planes_complete,
  output logic [3:0]   plane_columns
);

  // plane accounting at the input
  logic       running;
  logic [7:0] accept_word;
  logic [2:0] accept_buffer;
  logic [7:0] rows_left;
  logic [7:0] strips_left;
  logic [2:0] planes_held;
  logic       accept;
  logic [2:0] released;

  logic       running_next;
  logic [7:0] accept_word_next;
  logic [2:0] accept_buffer_next;
  logic [7:0] rows_left_next;
  logic [7:0] strips_left_next;
  logic [2:0] planes_held_next;

  assign accept = vin_valid & vin_ready;
  assign released = release_planes ? (release_four ? 3'd4 : 3'd2) : 3'd0;

  always_comb begin
    running_next = running;
    accept_word_next = accept_word;
    accept_buffer_next = accept_buffer;
    rows_left_next = rows_left;
    strips_left_next = strips_left;
    planes_held_next = planes_held - released;

    if (accept) begin
      accept_word_next = accept_word + 8'd1;
      if (accept_word == 8'd0) begin
        planes_held_next = planes_held_next + 3'd1;
      end
      if (accept_word == 8'd255) begin
        accept_buffer_next = (accept_buffer == 3'd5) ? 3'd0 : accept_buffer + 3'd1;
        rows_left_next = rows_left - 8'd1;
        if (rows_left == 8'd1) begin
          rows_left_next = cfg_rows;
          strips_left_next = strips_left - 8'd1;
          if (strips_left == 8'd1) begin
            running_next = 1'b0;
          end
        end
      end
    end

    if (start) begin
      running_next = 1'b1;
      accept_word_next = 8'd0;
      accept_buffer_next = 3'd0;
      rows_left_next = cfg_rows;
      strips_left_next = cfg_strips;
      planes_held_next = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      accept_word <= 8'd0;
      accept_buffer <= 3'd0;
      rows_left <= 8'd0;
      strips_left <= 8'd0;
      planes_held <= 3'd0;
    end else begin
      running <= running_next;
      accept_word <= accept_word_next;
      accept_buffer <= accept_buffer_next;
      rows_left <= rows_left_next;
      strips_left <= strips_left_next;
      planes_held <= planes_held_next;
    end
  end

  // builder read set
  logic [5:0] read_buffers;

  always_comb begin
    case (read_base)
      3'd0: read_buffers = 6'b001111;
      3'd1: read_buffers = 6'b011110;
      3'd2: read_buffers = 6'b111100;
      3'd3: read_buffers = 6'b111001;
      3'd4: read_buffers = 6'b110011;
      3'd5: read_buffers = 6'b100111;
      default: read_buffers = 6'b000000;
    endcase
  end

  // two-word write queue
  // builder reads win a shared buffer and vin_ready is registered, so a word can
  // still arrive while the head waits and the spare entry takes it
  logic         head_valid;
  logic [127:0] head_data;
  logic [7:0]   head_address;
  logic [2:0]   head_buffer;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic [7:0]   spare_address;
  logic [2:0]   spare_buffer;
  logic         drain;
  logic         head_load;
  logic         spare_load;
  logic         head_valid_next;
  logic         spare_valid_next;

  assign drain = head_valid & ~(read_enable & read_buffers[head_buffer]);
  assign head_load = head_valid ? (drain & (spare_valid | accept)) : accept;
  assign spare_load = accept & head_valid & (spare_valid | ~drain);

  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (head_valid) begin
      if (drain) begin
        head_valid_next = spare_valid | accept;
        spare_valid_next = spare_valid & accept;
      end else begin
        spare_valid_next = spare_valid | accept;
      end
    end else begin
      head_valid_next = accept;
    end
    if (start) begin
      head_valid_next = 1'b0;
      spare_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      vin_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      vin_ready <= running_next & ~spare_valid_next & ((accept_word_next != 8'd0) | (planes_held_next < 3'd6));
    end
  end

  logic head_clk;
  logic spare_clk;

  cva_clock_gate u_gate_head (
    .clk        (clk),
    .enable     (head_load),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  cva_clock_gate u_gate_spare (
    .clk        (clk),
    .enable     (spare_load),
    .reset      (rst),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_data <= '0;
      head_address <= 8'd0;
      head_buffer <= 3'd0;
    end else if (head_valid & spare_valid) begin
      head_data <= spare_data;
      head_address <= spare_address;
      head_buffer <= spare_buffer;
    end else begin
      head_data <= vin_data;
      head_address <= accept_word;
      head_buffer <= accept_buffer;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (rst) begin
      spare_data <= '0;
      spare_address <= 8'd0;
      spare_buffer <= 3'd0;
    end else begin
      spare_data <= vin_data;
      spare_address <= accept_word;
      spare_buffer <= accept_buffer;
    end
  end

  // write progress seen by the builder
  always_ff @(posedge clk) begin
    if (rst | start) begin
      planes_complete <= 3'd0;
      plane_columns <= 4'd0;
    end else begin
      if (drain & (head_address == 8'd255)) begin
        planes_complete <= planes_complete - released + 3'd1;
      end else begin
        planes_complete <= planes_complete - released;
      end
      if (drain & (head_address[3:0] == 4'd15)) begin
        plane_columns <= head_address[7:4] + 4'd1;
      end
    end
  end

  // plane buffers
  logic [767:0] buffer_data;
  logic [2:0]   read_base_delayed;

  for (genvar b = 0; b < 6; b++) begin : g_plane
    logic read_hit;
    logic write_hit;

    assign read_hit = read_enable & read_buffers[b];
    assign write_hit = head_valid & (head_buffer == 3'(b));

    cva_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (read_hit | write_hit),
      .we   (~read_hit),
      .addr (read_hit ? read_address : head_address),
      .wdata(head_data),
      .rdata(buffer_data[128*b +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_base_delayed <= 3'd0;
    end else if (read_enable) begin
      read_base_delayed <= read_base;
    end
  end

  // plane a of the window row comes from buffer (base + a) mod 6
  logic [1535:0] buffer_ring;

  assign buffer_ring = {buffer_data, buffer_data};
  assign read_data = buffer_ring[128*read_base_delayed +: 512];

endmodule
