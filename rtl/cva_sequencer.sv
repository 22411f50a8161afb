module cva_sequencer (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       cfg_wset,
  input  logic       window_available,
  input  logic [1:0] take_slot,
  output logic       window_take,
  output logic       window_finished,
  output logic       read_enable,
  output logic [5:0] read_address,
  input  logic       credit_return,
  output logic       bc_valid,
  output logic       bc_first,
  output logic       bc_last,
  output logic       weight_enable,
  output logic [7:0] weight_address
);

  // issue state
  logic       window_open;
  logic       in_group;
  logic [1:0] slot;
  logic [2:0] group;
  logic [3:0] channel;
  logic [3:0] credits;
  logic       credit_free;
  logic       group_start;
  logic       launch;

  assign credit_free = credits != 4'd0;
  assign group_start = ~in_group & window_open & credit_free;
  assign window_take = ~in_group & ~window_open & window_available & credit_free;
  assign launch = in_group | group_start | window_take;
  assign window_finished = launch & (channel == 4'd15) & (group == 3'd7);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      window_open <= 1'b0;
      in_group <= 1'b0;
      slot <= 2'd0;
      group <= 3'd0;
      channel <= 4'd0;
    end else begin
      if (window_take) begin
        window_open <= 1'b1;
        slot <= take_slot;
      end
      if (launch) begin
        channel <= channel + 4'd1;
        in_group <= channel != 4'd15;
        if (channel == 4'd15) begin
          group <= group + 3'd1;
        end
        if (window_finished) begin
          window_open <= 1'b0;
        end
      end
    end
  end

  // one credit for each output-FIFO word
  always_ff @(posedge clk) begin
    if (rst | start) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, group_start | window_take} + {3'd0, credit_return};
    end
  end

  // window-buffer address, edge 0
  logic [2:0] launch_group;
  logic       launch_first;
  logic       launch_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_address <= 6'd0;
      launch_group <= 3'd0;
      launch_first <= 1'b0;
      launch_last <= 1'b0;
    end else begin
      read_enable <= launch;
      read_address <= {window_take ? take_slot : slot, channel};
      launch_group <= group;
      launch_first <= channel == 4'd0;
      launch_last <= channel == 4'd15;
    end
  end

  // flags beside the window data, edges 1 and 2
  logic       sampled_valid;
  logic       sampled_first;
  logic       sampled_last;
  logic [2:0] sampled_group;
  logic [3:0] sampled_channel;
  logic [2:0] data_group;
  logic [3:0] data_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      sampled_valid <= 1'b0;
      sampled_first <= 1'b0;
      sampled_last <= 1'b0;
      sampled_group <= 3'd0;
      sampled_channel <= 4'd0;
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      data_group <= 3'd0;
      data_channel <= 4'd0;
    end else begin
      sampled_valid <= read_enable;
      sampled_first <= launch_first;
      sampled_last <= launch_last;
      sampled_group <= launch_group;
      sampled_channel <= read_address[3:0];
      bc_valid <= sampled_valid;
      bc_first <= sampled_first;
      bc_last <= sampled_last;
      data_group <= sampled_group;
      data_channel <= sampled_channel;
    end
  end

  // weight-bank address, edge 4
  logic       spine_valid;
  logic [2:0] spine_group;
  logic [3:0] spine_channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      spine_valid <= 1'b0;
      spine_group <= 3'd0;
      spine_channel <= 4'd0;
      weight_enable <= 1'b0;
      weight_address <= 8'd0;
    end else begin
      spine_valid <= bc_valid;
      spine_group <= data_group;
      spine_channel <= data_channel;
      weight_enable <= spine_valid;
      weight_address <= {cfg_wset, spine_group, spine_channel};
    end
  end

endmodule
