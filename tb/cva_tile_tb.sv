`timescale 1ns/1ps

module cva_tile_tb;

  localparam int CHANNELS = 16;
  localparam int SHARES = 16;
  localparam int SHARE_WIDTH = 26;

  // cycles from bc_last driven to the first share on ps_valid
  localparam int LATENCY = 9;

  localparam int BT [4][4] = '{'{1, 0, -1, 0}, '{0, 1, 1, 0}, '{0, -1, 1, 0}, '{0, 1, 0, -1}};
  localparam int AT [2][4] = '{'{1, 1, 1, 0}, '{0, 1, -1, -1}};

  localparam int KIND_RANDOM = 0;
  localparam int KIND_EXTREME = 1;
  localparam int KIND_ALIGNED = 2;
  localparam int KIND_SPARSE = 3;
  localparam int KINDS = 4;

  // design ports
  logic clk;
  logic rst;
  logic [2:0] tile_index;
  logic bc_valid;
  logic bc_first;
  logic bc_last;
  logic [511:0] bc_data;
  logic [127:0] wt_data;
  logic ps_valid;
  logic [25:0] ps_data;
  logic scan_en;
  logic test_mode;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  cva_tile dut (
    .clk(clk),
    .rst(rst),
    .tile_index(tile_index),
    .bc_valid(bc_valid),
    .bc_first(bc_first),
    .bc_last(bc_last),
    .bc_data(bc_data),
    .wt_data(wt_data),
    .ps_valid(ps_valid),
    .ps_data(ps_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  real clk_period;
  real clk_high;
  real clk_low;
  logic failed;
  longint cycle;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d, at %0.3f ns)", reason, cycle, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  logic [31:0] random_state;

  function automatic logic [31:0] bench_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic coin();
    logic [31:0] value;
    value = bench_random();
    return value[0];
  endfunction

  function automatic int below(int limit);
    return int'(bench_random() % 32'(limit));
  endfunction

  function automatic logic [127:0] random_word();
    return {bench_random(), bench_random(), bench_random(), bench_random()};
  endfunction

  function automatic logic [511:0] random_window();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  // clock
  initial begin
    int period_ps;
    clk = 0;
    clk_period = 0.88889;
    void'($value$plusargs("period_ns=%f", clk_period));
    period_ps = int'(clk_period * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low);
      clk = 1;
      #(clk_high);
      clk = 0;
    end
  end

  initial begin
    #100000.0;
    fail("watchdog: the run did not end within 100 us");
  end

  // reference shares of one group
  logic [511:0] group_data [CHANNELS];
  logic [127:0] group_weights [CHANNELS];

  // the loop limits are variables set at run time, so that Verilator does not unroll these loops into every caller
  int channel_limit;
  int voxel_limit;

  function automatic int voxel_of(int channel, int n);
    return int'($signed(group_data[channel][8*n +: 8]));
  endfunction

  function automatic int weight_of(int channel, int unit);
    return int'($signed(group_weights[channel][8*unit +: 8]));
  endfunction

  function automatic logic [SHARES*SHARE_WIDTH-1:0] group_shares(logic [2:0] index);
    int transformed [CHANNELS][8];
    longint accumulated [2][8];
    logic [SHARES*SHARE_WIDTH-1:0] shares;
    int i;
    int j;
    int k;
    longint share;

    for (int l = 0; l < 8; l++) begin
      i = 2 * int'(index[2]) + l / 4;
      j = 2 * int'(index[1]) + (l / 2) % 2;
      k = 2 * int'(index[0]) + l % 2;
      for (int channel = 0; channel < channel_limit; channel++) begin
        transformed[channel][l] = 0;
        for (int n = 0; n < voxel_limit; n++) begin
          transformed[channel][l] += BT[i][n / 16] * BT[j][(n / 4) % 4] * BT[k][n % 4] * voxel_of(channel, n);
        end
      end
    end

    for (int column = 0; column < 2; column++) begin
      for (int l = 0; l < 8; l++) begin
        accumulated[column][l] = 0;
        for (int channel = 0; channel < channel_limit; channel++) begin
          accumulated[column][l] += longint'(weight_of(channel, 8 * column + l)) * longint'(transformed[channel][l]);
        end
      end
    end

    for (int s = 0; s < SHARES; s++) begin
      share = 0;
      for (int l = 0; l < 8; l++) begin
        i = 2 * int'(index[2]) + l / 4;
        j = 2 * int'(index[1]) + (l / 2) % 2;
        k = 2 * int'(index[0]) + l % 2;
        share += longint'(AT[(s / 4) % 2][i] * AT[(s / 2) % 2][j] * AT[s % 2][k]) * accumulated[s / 8][l];
      end
      if (share > 64'sd16777216 || share < -64'sd16777216) begin
        fail($sformatf("reference share %0d out of range", share));
      end
      shares[SHARE_WIDTH*s +: SHARE_WIDTH] = SHARE_WIDTH'(share);
    end
    return shares;
  endfunction

  // group contents
  function automatic logic [7:0] extreme_byte();
    return coin() ? 8'h7f : 8'h80;
  endfunction

  function automatic void make_group(int kind, logic [2:0] index);
    int target;
    int i;
    int j;
    int k;
    int sign;
    logic [7:0] weight;

    target = below(8);
    i = 2 * int'(index[2]) + target / 4;
    j = 2 * int'(index[1]) + (target / 2) % 2;
    k = 2 * int'(index[0]) + target % 2;
    weight = extreme_byte();
    for (int channel = 0; channel < channel_limit; channel++) begin
      group_data[channel] = random_window();
      group_weights[channel] = random_word();
      case (kind)
        KIND_EXTREME: begin
          for (int n = 0; n < voxel_limit; n++) begin
            group_data[channel][8*n +: 8] = extreme_byte();
          end
          for (int unit = 0; unit < 16; unit++) begin
            group_weights[channel][8*unit +: 8] = extreme_byte();
          end
        end
        KIND_ALIGNED: begin
          // every voxel at its largest magnitude with the sign of its BT product, so one position reaches about 2^21
          for (int n = 0; n < voxel_limit; n++) begin
            sign = BT[i][n / 16] * BT[j][(n / 4) % 4] * BT[k][n % 4];
            if (sign > 0) begin
              group_data[channel][8*n +: 8] = 8'h7f;
            end else if (sign < 0) begin
              group_data[channel][8*n +: 8] = 8'h80;
            end
          end
          group_weights[channel] = {16{weight}};
        end
        KIND_SPARSE: begin
          for (int n = 0; n < voxel_limit; n++) begin
            if (below(8) != 0) begin
              group_data[channel][8*n +: 8] = '0;
            end
          end
          for (int unit = 0; unit < 16; unit++) begin
            if (below(4) != 0) begin
              group_weights[channel][8*unit +: 8] = '0;
            end
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  // schedule
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic [511:0] data;
    logic [127:0] weight;
  } channel_entry;

  channel_entry channel_queue [$];
  logic [SHARES*SHARE_WIDTH-1:0] share_queue [$];
  logic [127:0] weight_plan [longint];
  logic [25:0] expected [longint];

  logic rst_drive;
  logic test_drive;
  logic rst_previous;
  logic rst_before;
  logic test_previous;
  logic checking;
  logic [25:0] data_previous;
  int groups_sent;
  int shares_due;
  int shares_seen;
  int resets_seen;

  function automatic void queue_group(int kind);
    channel_entry entry;
    make_group(kind, tile_index);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      entry.valid = 1;
      entry.first = channel == 0;
      entry.last = channel == CHANNELS - 1;
      entry.data = group_data[channel];
      entry.weight = group_weights[channel];
      channel_queue.push_back(entry);
    end
    share_queue.push_back(group_shares(tile_index));
  endfunction

  function automatic void queue_gap(int cycles);
    channel_entry entry;
    entry = '0;
    for (int count = 0; count < cycles; count++) begin
      channel_queue.push_back(entry);
    end
  endfunction

  // outputs of the cycle against the reference
  function automatic void check_outputs();
    logic cleared;

    // the internal reset acts one edge later than rst, or at once under test_mode
    cleared = test_previous ? rst_previous : rst_before;

    if (cleared) begin
      checking = 1;
      if (ps_valid !== 1'b0) begin
        fail($sformatf("ps_valid is %b while the tile is in reset", ps_valid));
      end
      if (ps_data !== '0) begin
        fail($sformatf("ps_data is 0x%07h while the tile is in reset", ps_data));
      end
      if (expected.size() > 0) begin
        shares_due -= expected.size();
        expected.delete();
      end
    end else if (checking) begin
      if (expected.exists(cycle)) begin
        if (ps_valid !== 1'b1) begin
          fail($sformatf("ps_valid is %b where share 0x%07h is due", ps_valid, expected[cycle]));
        end
        if (ps_data !== expected[cycle]) begin
          fail($sformatf("ps_data is 0x%07h, expected 0x%07h", ps_data, expected[cycle]));
        end
        expected.delete(cycle);
        shares_seen++;
      end else begin
        if (ps_valid !== 1'b0) begin
          fail("ps_valid is 1 where no share is due");
        end
        if (ps_data !== data_previous) begin
          fail($sformatf("ps_data changed from 0x%07h to 0x%07h while ps_valid is 0", data_previous, ps_data));
        end
      end
    end
    data_previous = ps_data;
  endfunction

  task automatic next_cycle();
    channel_entry entry;
    logic [SHARES*SHARE_WIDTH-1:0] shares;

    @(negedge clk);
    cycle++;
    check_outputs();

    // a channel is sent only if the tile samples it out of reset
    entry = '0;
    if (rst_drive) begin
      entry.valid = coin();
      entry.first = coin();
      entry.last = coin();
      entry.data = random_window();
    end else if (channel_queue.size() > 0 && !(test_drive ? rst_drive : rst_previous)) begin
      entry = channel_queue.pop_front();
      if (entry.valid) begin
        weight_plan[cycle + 2] = entry.weight;
      end
      if (entry.last) begin
        shares = share_queue.pop_front();
        for (int s = 0; s < SHARES; s++) begin
          expected[cycle + LATENCY + s] = shares[SHARE_WIDTH*s +: SHARE_WIDTH];
        end
        shares_due += SHARES;
        groups_sent++;
      end
    end
    if (!entry.valid && !rst_drive) begin
      entry.first = 0;
      entry.last = 0;
      entry.data = random_window();
    end

    bc_valid = entry.valid;
    bc_first = entry.first;
    bc_last = entry.last;
    bc_data = entry.data;
    if (weight_plan.exists(cycle)) begin
      wt_data = weight_plan[cycle];
      weight_plan.delete(cycle);
    end else begin
      wt_data = random_word();
    end
    rst = rst_drive;
    test_mode = test_drive;

    rst_before = rst_previous;
    rst_previous = rst_drive;
    test_previous = test_drive;
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic drain();
    int left;
    left = 400;
    while ((channel_queue.size() > 0 || expected.size() > 0) && left > 0) begin
      next_cycle();
      left--;
    end
    if (left == 0) begin
      fail($sformatf("%0d channels and %0d shares still outstanding", channel_queue.size(), expected.size()));
    end
  endtask

  // a reset drops whatever is queued, and a group queued after it starts once the tile samples out of reset
  task automatic pulse_reset(int length);
    channel_queue.delete();
    share_queue.delete();
    rst_drive = 1;
    run_cycles(length);
    rst_drive = 0;
    resets_seen++;
  endtask

  task automatic power_on();
    cycle = 0;
    channel_limit = CHANNELS;
    voxel_limit = 64;
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h0001_0003 + 32'h7);
    checking = 0;
    data_previous = '0;
    groups_sent = 0;
    shares_due = 0;
    shares_seen = 0;
    resets_seen = 0;

    rst = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    tile_index = '0;
    bc_valid = 0;
    bc_first = 0;
    bc_last = 0;
    bc_data = random_window();
    wt_data = random_word();
    rst_drive = 1;
    test_drive = 0;
    rst_previous = 1;
    rst_before = 0;
    test_previous = 0;

    pulse_reset(4);
    run_cycles(2);
  endtask

  // every tile index with each kind of group, back to back and with gaps
  task automatic test_groups();
    int order [8] = '{0, 4, 1, 5, 2, 6, 3, 7};
    logic [2:0] index;

    for (int round = 0; round < 16; round++) begin
      index = round < 8 ? 3'(order[round]) : 3'(bench_random());
      drain();
      run_cycles(below(4));
      tile_index = index;
      for (int group = 0; group < 4; group++) begin
        queue_group((round + group) % KINDS);
        case (below(3))
          0: queue_gap(0);
          1: queue_gap(1);
          default: queue_gap(2 + below(20));
        endcase
      end
      drain();
    end
  endtask

  // rst at every cycle of two groups and their shares, with lengths of 1 to 4 and under test_mode
  task automatic test_resets();
    logic test;

    for (int offset = 0; offset < 60; offset++) begin
      test = offset % 3 == 2;
      drain();
      run_cycles(below(3));
      tile_index = 3'(bench_random());
      test_drive = test;
      queue_group(below(KINDS));
      queue_group(below(KINDS));
      run_cycles(offset);
      pulse_reset(1 + offset % 4);
      tile_index = 3'(bench_random());
      queue_group(below(KINDS));
      drain();
      test_drive = 0;
    end

    // a long reset, and one during idle
    drain();
    pulse_reset(40);
    queue_group(KIND_RANDOM);
    drain();
    run_cycles(20);
    pulse_reset(2);
    run_cycles(30);
    queue_group(KIND_ALIGNED);
    drain();
  endtask

  initial begin
    failed = 0;
    test_name = "groups";
    seed = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    power_on();
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_high + clk_low);
    case (test_name)
      "groups": test_groups();
      "resets": test_resets();
      default: fail({"unknown test ", test_name});
    endcase

    drain();
    run_cycles(20);
    if (shares_seen != shares_due || shares_seen == 0) begin
      fail($sformatf("%0d shares seen, %0d due", shares_seen, shares_due));
    end
    $display("%0d groups, %0d shares checked, %0d resets, %0d cycles", groups_sent, shares_seen, resets_seen, cycle);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
