`timescale 1ns/1ps
`include "exception_checks.sv"

module cva_top_tb;

  // register map
  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_LAYER = 12'h008;
  localparam logic [11:0] ADDRESS_POST = 12'h00c;
  localparam logic [11:0] ADDRESS_BIAS = 12'h010;
  localparam logic [11:0] ADDRESS_ID = 12'h030;

  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_LOAD = 32'h0000_0002;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h0000_0004;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0002;
  localparam logic [31:0] STATUS_ABORTED = 32'h0000_0004;
  localparam logic [31:0] STATUS_COMPUTE_RESET = 32'h0000_0008;
  localparam logic [31:0] LAYER_RESET = 32'h0000_0106;
  localparam logic [31:0] LAYER_MASK = 32'h0000_ffff;
  localparam logic [31:0] POST_MASK = 32'h0101_011f;
  localparam logic [31:0] POST_WSET = 32'h0001_0000;
  localparam logic [31:0] POST_LSET = 32'h0100_0000;
  localparam logic [31:0] ID_VALUE = 32'h4356_4131;

  localparam int VIN_DEPTH = 4096;
  localparam int VOUT_DEPTH = 2048;
  localparam int WEIGHT_WORDS = 2048;
  localparam logic [127:0] FILL_WORD = {4{32'hdeadbeef}};
  localparam logic [63:0] FILL_WEIGHT = {2{32'hdeadbeef}};
  localparam logic [31:0] FILL_REGISTER = 32'hdeadbeef;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_ANY = 2;
  localparam int RESPONSE_NONE = 3;
  localparam int RESPONSE_SETTLING = 4;

  // hclk cycles after hresetn in which the status synchronizers settle, and one more for the STATUS read
  localparam int SETTLING_CYCLES = 2;
  localparam int STATUS_SETTLING_CYCLES = 3;
  localparam int NOT_DECIDED = 1 << 30;

  localparam int ENTRY_TRANSFER = 0;
  localparam int ENTRY_RESET = 1;
  localparam int ENTRY_PAUSE = 2;

  localparam int SOURCE_STEADY = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_GAPS = 2;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_CONTROLLED = 2;

  localparam int BATCH_SIZE = 64;

  // design ports
  logic clk;
  logic rst_n;
  logic vin_valid;
  logic [127:0] vin_data;
  logic vin_ready;
  logic wgt_valid;
  logic [63:0] wgt_data;
  logic wgt_ready;
  logic vout_valid;
  logic [127:0] vout_data;
  logic vout_ready;
  logic hclk;
  logic hresetn;
  logic cfg_hsel;
  logic [11:0] cfg_haddr;
  logic [1:0] cfg_htrans;
  logic cfg_hwrite;
  logic [2:0] cfg_hsize;
  logic [2:0] cfg_hburst;
  logic [3:0] cfg_hprot;
  logic [31:0] cfg_hwdata;
  logic cfg_hready;
  logic cfg_hreadyout;
  logic cfg_hresp;
  logic [31:0] cfg_hrdata;
  logic cfg_irq;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  // wait states of another slave on the same bus
  logic hready_held;

  assign cfg_hready = cfg_hreadyout & !hready_held;

  cva_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .vin_valid(vin_valid),
    .vin_data(vin_data),
    .vin_ready(vin_ready),
    .wgt_valid(wgt_valid),
    .wgt_data(wgt_data),
    .wgt_ready(wgt_ready),
    .vout_valid(vout_valid),
    .vout_data(vout_data),
    .vout_ready(vout_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .cfg_hsel(cfg_hsel),
    .cfg_haddr(cfg_haddr),
    .cfg_htrans(cfg_htrans),
    .cfg_hwrite(cfg_hwrite),
    .cfg_hsize(cfg_hsize),
    .cfg_hburst(cfg_hburst),
    .cfg_hprot(cfg_hprot),
    .cfg_hwdata(cfg_hwdata),
    .cfg_hready(cfg_hready),
    .cfg_hreadyout(cfg_hreadyout),
    .cfg_hresp(cfg_hresp),
    .cfg_hrdata(cfg_hrdata),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  exception_checks u_exception_checks (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode));

  // run settings
  string test_name;
  int first;
  int seed;
  real clk_period;
  real clk_high;
  real clk_low;
  real hclk_phase;
  real hclk_half;
  logic failed;
  logic bench_started = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  // random generators, one per process
  logic [31:0] stream_state;
  logic [31:0] bus_state;
  logic [31:0] test_state;

  function automatic logic [31:0] stream_random();
    stream_state = stream_state ^ (stream_state << 13);
    stream_state = stream_state ^ (stream_state >> 17);
    stream_state = stream_state ^ (stream_state << 5);
    return stream_state;
  endfunction

  function automatic logic [31:0] bus_random();
    bus_state = bus_state ^ (bus_state << 13);
    bus_state = bus_state ^ (bus_state >> 17);
    bus_state = bus_state ^ (bus_state << 5);
    return bus_state;
  endfunction

  function automatic logic [31:0] test_random();
    test_state = test_state ^ (test_state << 13);
    test_state = test_state ^ (test_state >> 17);
    test_state = test_state ^ (test_state << 5);
    return test_state;
  endfunction

  function automatic int stream_below(int limit);
    return int'(stream_random() % 32'(limit));
  endfunction

  function automatic int test_below(int limit);
    return int'(test_random() % 32'(limit));
  endfunction

  function automatic logic [127:0] stream_wide();
    return {stream_random(), stream_random(), stream_random(), stream_random()};
  endfunction

  // clocks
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

  // hclk phase against clk moves with the seed
  initial begin
    int phase_seed;
    hclk = 0;
    phase_seed = 0;
    void'($value$plusargs("seed=%d", phase_seed));
    hclk_half = 1.25;
    void'($value$plusargs("hclk_half_ns=%f", hclk_half));
    hclk_phase = 0.37 + 0.137 * real'(phase_seed % 7);
    #(hclk_phase);
    forever begin
      #(hclk_half);
      hclk = ~hclk;
    end
  end

  initial begin
    #500000.0;
    fail("watchdog: the run did not end within 500 us");
  end

  // case data
  logic [127:0] vin_words [VIN_DEPTH];
  logic [127:0] vout_words [VOUT_DEPTH];
  logic [127:0] vout_words_second [VOUT_DEPTH];
  logic [63:0] weight_words [WEIGHT_WORDS];
  logic [63:0] weight_words_second [WEIGHT_WORDS];
  logic [31:0] case_registers [10];
  logic [31:0] other_registers [10];
  string case_name;
  int case_rows;
  int case_strips;
  int case_vin_count;
  int case_vout_count;

  function automatic void check_loaded_words(string file, logic last_filled, logic next_empty);
    if (!last_filled) begin
      fail({file, " holds fewer words than its case needs"});
    end
    if (!next_empty) begin
      fail({file, " holds more words than its case needs"});
    end
  endfunction

  task automatic read_case_registers(string name);
    for (int i = 0; i < 10; i++) begin
      case_registers[i] = FILL_REGISTER;
    end
    $readmemh({"tests/cases/", name, "/regs.hex"}, case_registers);
    if (case_registers[9] == FILL_REGISTER) begin
      fail({"tests/cases/", name, "/regs.hex does not hold 10 registers"});
    end
  endtask

  task automatic load_case(string name, logic two_sets);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    read_case_registers(name);
    case_rows = int'(case_registers[0][7:0]);
    case_strips = int'(case_registers[0][15:8]);
    if (case_rows < 6 || case_rows % 2 != 0 || case_strips < 1) begin
      fail($sformatf("case %s has an invalid LAYER value 0x%08h", name, case_registers[0]));
    end
    case_vin_count = case_strips * case_rows * 256;
    case_vout_count = case_strips * 196 * (case_rows - 2);
    if (case_vin_count >= VIN_DEPTH || case_vout_count >= VOUT_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", name));
    end

    for (int i = 0; i < VIN_DEPTH; i++) begin
      vin_words[i] = FILL_WORD;
    end
    for (int i = 0; i < VOUT_DEPTH; i++) begin
      vout_words[i] = FILL_WORD;
      vout_words_second[i] = FILL_WORD;
    end
    for (int i = 0; i < WEIGHT_WORDS; i++) begin
      weight_words[i] = FILL_WEIGHT;
      weight_words_second[i] = FILL_WEIGHT;
    end

    $readmemh({folder, "vin.hex"}, vin_words);
    check_loaded_words({folder, "vin.hex"}, vin_words[case_vin_count - 1] != FILL_WORD, vin_words[case_vin_count] == FILL_WORD);
    $readmemh({folder, "vout.hex"}, vout_words);
    check_loaded_words({folder, "vout.hex"}, vout_words[case_vout_count - 1] != FILL_WORD, vout_words[case_vout_count] == FILL_WORD);
    $readmemh({folder, "wgt0.hex"}, weight_words);
    check_loaded_words({folder, "wgt0.hex"}, weight_words[WEIGHT_WORDS - 1] != FILL_WEIGHT, 1'b1);
    if (two_sets) begin
      $readmemh({folder, "wgt1.hex"}, weight_words_second);
      check_loaded_words({folder, "wgt1.hex"}, weight_words_second[WEIGHT_WORDS - 1] != FILL_WEIGHT, 1'b1);
      $readmemh({folder, "vout1.hex"}, vout_words_second);
      check_loaded_words({folder, "vout1.hex"}, vout_words_second[case_vout_count - 1] != FILL_WORD,
                         vout_words_second[case_vout_count] == FILL_WORD);
    end
  endtask

  // ahb batches
  int batch_kind [BATCH_SIZE];
  logic batch_select [BATCH_SIZE];
  logic [1:0] batch_trans [BATCH_SIZE];
  logic [11:0] batch_address [BATCH_SIZE];
  logic batch_write [BATCH_SIZE];
  logic [2:0] batch_size [BATCH_SIZE];
  logic [31:0] batch_wdata [BATCH_SIZE];
  int batch_expect [BATCH_SIZE];
  logic [31:0] batch_expect_rdata [BATCH_SIZE];
  logic [31:0] batch_rdata_mask [BATCH_SIZE];
  int batch_hold [BATCH_SIZE];
  logic [31:0] batch_rdata [BATCH_SIZE];
  int batch_response [BATCH_SIZE];
  int batch_decided [BATCH_SIZE];
  int batch_length;
  string batch_label;
  logic batch_go;
  logic batch_finished;

  int bus_next;
  int address_entry;
  int data_entry;
  int data_cycle;
  int data_waits;
  int cycles_after_reset;
  int hold_left;
  int pause_left;
  int previous_address_entry;
  int power_reset_left;
  logic bus_monitor_on;
  logic reset_this_cycle;
  logic sampled_readyout;
  logic sampled_resp;
  logic [31:0] sampled_rdata;
  logic bus_ready;
  logic [31:0] bus_hwdata;
  logic readyout_early;
  logic resp_early;

  function automatic string describe_entry(int entry);
    return $sformatf("%s: %s 0x%03h (entry %0d)", batch_label, batch_write[entry] ? "write" : "read", batch_address[entry], entry);
  endfunction

  function automatic void complete_entry(int entry, int response, logic [31:0] data);
    int expected;
    logic [31:0] mask;
    batch_rdata[entry] = data;
    batch_response[entry] = response;
    expected = batch_expect[entry];
    if (expected == RESPONSE_SETTLING) begin
      expected = batch_decided[entry] <= SETTLING_CYCLES ? RESPONSE_ERROR : RESPONSE_OKAY;
    end
    if (expected != RESPONSE_ANY && expected != response) begin
      fail($sformatf("%s gave response %0d, expected %0d (0 OKAY, 1 ERROR, 3 no transfer)", describe_entry(entry), response,
                     expected));
    end

    // BUSY and COMPUTE_RESET are not yet valid while the synchronizers settle after hresetn
    mask = batch_rdata_mask[entry];
    if (!batch_write[entry] && batch_address[entry][11:2] == ADDRESS_STATUS[11:2] && batch_decided[entry] <= STATUS_SETTLING_CYCLES) begin
      mask = mask & ~(STATUS_BUSY | STATUS_COMPUTE_RESET);
    end
    if (response == RESPONSE_OKAY && !batch_write[entry] && ((data ^ batch_expect_rdata[entry]) & mask) != 0) begin
      fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", describe_entry(entry), data, batch_expect_rdata[entry],
                     mask));
    end
  endfunction

  function automatic logic ctrl_write_entry(int entry);
    return batch_write[entry] && batch_address[entry][11:2] == ADDRESS_CTRL[11:2];
  endfunction

  // hwdata holds its complement for a moment after the other inputs change, so that a path from it to hreadyout or hresp shows up
  always @(negedge hclk) begin
    if (bench_started) begin
      drive_bus();
      cfg_hwdata = ~bus_hwdata;
      #0.02;
      readyout_early = cfg_hreadyout;
      resp_early = cfg_hresp;
      cfg_hwdata = bus_hwdata;
      #0.03;
      sample_bus();
    end
  end

  logic [31:0] bus_junk;

  function automatic void drive_bus();
    reset_this_cycle = 0;

    // address phase of this cycle
    if (power_reset_left > 0) begin
      power_reset_left--;
      reset_this_cycle = 1;
    end else if (pause_left > 0) begin
      pause_left--;
    end else if (batch_go && !batch_finished && address_entry < 0 && bus_next < batch_length) begin
      case (batch_kind[bus_next])
        ENTRY_RESET: begin
          if (data_entry < 0) begin
            reset_this_cycle = 1;
            complete_entry(bus_next, RESPONSE_NONE, 32'h0);
            bus_next++;
          end
        end
        ENTRY_PAUSE: begin
          pause_left = batch_hold[bus_next] - 1;
          complete_entry(bus_next, RESPONSE_NONE, 32'h0);
          bus_next++;
        end
        default: begin
          if (batch_hold[bus_next] == 0 || data_entry < 0) begin
            address_entry = bus_next;
            hold_left = batch_hold[bus_next];
            bus_next++;
          end
        end
      endcase
    end

    hresetn = !reset_this_cycle;
    if (reset_this_cycle) begin
      cycles_after_reset = 0;
    end else if (cycles_after_reset < NOT_DECIDED) begin
      cycles_after_reset++;
    end
    bus_junk = bus_random();
    cfg_hburst = bus_junk[2:0];
    cfg_hprot = bus_junk[6:3];
    if (address_entry >= 0) begin
      cfg_hsel = batch_select[address_entry];
      cfg_htrans = batch_trans[address_entry];
      cfg_haddr = batch_address[address_entry];
      cfg_hwrite = batch_write[address_entry];
      cfg_hsize = batch_size[address_entry];
    end else begin
      cfg_hsel = 0;
      cfg_htrans = 2'b00;
      cfg_haddr = bus_junk[18:7];
      cfg_hwrite = bus_junk[19];
      cfg_hsize = 3'b010;
    end

    // hwdata is held through wait states, and also follows an IDLE or unselected write to catch a slave that takes it
    if (data_entry >= 0 && batch_write[data_entry]) begin
      bus_hwdata = batch_wdata[data_entry];
    end else if (previous_address_entry >= 0) begin
      bus_hwdata = batch_wdata[previous_address_entry];
    end else begin
      bus_hwdata = bus_random();
    end
    hready_held = hold_left > 0;
  endfunction

  function automatic void sample_bus();
    sampled_readyout = cfg_hreadyout;
    sampled_resp = cfg_hresp;
    sampled_rdata = cfg_hrdata;
    bus_ready = sampled_readyout && !hready_held;

    // response protocol
    if (bus_monitor_on) begin
      if (readyout_early !== sampled_readyout || resp_early !== sampled_resp) begin
        fail($sformatf("hreadyout or hresp follows hwdata (hreadyout %0d then %0d, hresp %0d then %0d)", readyout_early,
                       sampled_readyout, resp_early, sampled_resp));
      end
      if (data_entry >= 0) begin
        if (data_cycle < data_waits) begin
          if (sampled_readyout || sampled_resp) begin
            fail($sformatf("%s: data-phase cycle %0d has hreadyout %0d hresp %0d, expected the wait state of a CTRL write",
                           describe_entry(data_entry), data_cycle, sampled_readyout, sampled_resp));
          end
        end else if (data_cycle == data_waits) begin
          if (sampled_readyout == sampled_resp) begin
            fail($sformatf("%s: data-phase cycle %0d has hreadyout %0d hresp %0d, expected OKAY or the first ERROR cycle after %0d wait states",
                           describe_entry(data_entry), data_cycle, sampled_readyout, sampled_resp, data_waits));
          end
          batch_decided[data_entry] = cycles_after_reset;
        end else if (!(sampled_readyout && sampled_resp)) begin
          fail($sformatf("%s: second ERROR cycle has hreadyout %0d hresp %0d", describe_entry(data_entry), sampled_readyout,
                         sampled_resp));
        end
        if (batch_write[data_entry] && sampled_rdata != 32'h0) begin
          fail($sformatf("%s: hrdata 0x%08h during a write data phase", describe_entry(data_entry), sampled_rdata));
        end
      end else if (!sampled_readyout || sampled_resp || sampled_rdata != 32'h0) begin
        fail($sformatf("slave outputs outside a data phase: hreadyout %0d hresp %0d hrdata 0x%08h", sampled_readyout, sampled_resp,
                       sampled_rdata));
      end
    end

    // next cycle
    previous_address_entry = -1;
    if (reset_this_cycle) begin
      data_entry = -1;
      hold_left = 0;
      bus_monitor_on = 1;
    end else if (bus_ready) begin
      if (data_entry >= 0) begin
        complete_entry(data_entry, sampled_resp ? RESPONSE_ERROR : RESPONSE_OKAY, sampled_rdata);
      end
      data_entry = -1;
      if (address_entry >= 0) begin
        if (batch_select[address_entry] && batch_trans[address_entry][1]) begin
          data_entry = address_entry;
          data_cycle = 0;

          // a word write to CTRL takes exactly one wait state, every other transfer none
          data_waits = ctrl_write_entry(address_entry) && batch_size[address_entry] == 3'b010 ? 1 : 0;
        end else begin
          complete_entry(address_entry, RESPONSE_NONE, 32'h0);
          previous_address_entry = address_entry;
        end
        address_entry = -1;
      end
    end else begin
      if (data_entry >= 0) begin
        data_cycle++;
      end
      if (hold_left > 0) begin
        hold_left--;
      end
    end

    if (batch_go && !batch_finished && bus_next >= batch_length && address_entry < 0 && data_entry < 0 && pause_left == 0) begin
      batch_finished = 1;
    end
  endfunction

  function automatic void batch_begin(string label);
    batch_length = 0;
    batch_label = label;
  endfunction

  function automatic void add_entry(int kind, logic select, logic [1:0] trans, logic [11:0] address, logic write, logic [2:0] size,
                                    logic [31:0] wdata, int expect_response, logic [31:0] expect_rdata, logic [31:0] rdata_mask,
                                    int hold);
    if (batch_length >= BATCH_SIZE) begin
      fail("bench batch overflow");
    end
    batch_kind[batch_length] = kind;
    batch_select[batch_length] = select;
    batch_trans[batch_length] = trans;
    batch_address[batch_length] = address;
    batch_write[batch_length] = write;
    batch_size[batch_length] = size;
    batch_wdata[batch_length] = wdata;
    batch_expect[batch_length] = expect_response;
    batch_expect_rdata[batch_length] = expect_rdata;
    batch_rdata_mask[batch_length] = rdata_mask;
    batch_hold[batch_length] = hold;
    batch_response[batch_length] = RESPONSE_NONE;
    batch_decided[batch_length] = NOT_DECIDED;
    batch_length++;
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] data, int expect_response);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, address, 1, 3'b010, data, expect_response, 32'h0, 32'h0, 0);
  endfunction

  function automatic void add_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask, int expect_response);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, address, 0, 3'b010, bus_random(), expect_response, value, mask, 0);
  endfunction

  function automatic void add_reset();
    add_entry(ENTRY_RESET, 0, 2'b00, 12'h0, 0, 3'b010, 32'h0, RESPONSE_NONE, 32'h0, 32'h0, 0);
  endfunction

  function automatic void add_pause(int cycles);
    add_entry(ENTRY_PAUSE, 0, 2'b00, 12'h0, 0, 3'b010, 32'h0, RESPONSE_NONE, 32'h0, 32'h0, cycles);
  endfunction

  // the cycle in which the current data phase gives its response
  task automatic wait_decision_cycle();
    wait (data_entry >= 0 && data_cycle == data_waits);
  endtask

  task automatic batch_run();
    bus_next = 0;
    batch_finished = 0;
    batch_go = 1;
    wait (batch_finished);
    batch_go = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, int expect_response, string label);
    batch_begin(label);
    add_write(address, data, expect_response);
    batch_run();
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask, string label);
    batch_begin(label);
    add_read(address, value, mask, RESPONSE_OKAY);
    batch_run();
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    batch_begin("register read");
    add_read(address, 32'h0, 32'h0, RESPONSE_OKAY);
    batch_run();
    value = batch_rdata[0];
  endtask

  task automatic read_status(output logic [31:0] value);
    read_register(ADDRESS_STATUS, value);
    if ((value & 32'hffff_fff0) != 0) begin
      fail($sformatf("STATUS reads 0x%08h, unused bits set", value));
    end
    if ((value & STATUS_COMPUTE_RESET) != 0 && (value & STATUS_BUSY) != 0) begin
      fail("STATUS shows BUSY together with COMPUTE_RESET");
    end
  endtask

  // compute side streams
  int clk_cycle;
  int reset_request;
  int reset_low_left;
  int cycles_since_fall;
  int cycles_since_rise;
  logic reset_window;
  logic quiet_required;
  logic settling;
  real rise_time;
  logic port_checks_on;
  logic forbid_vin;
  logic forbid_weight;
  logic forbid_vout;

  int vin_index;
  int vin_count;
  int vin_policy;
  int vin_gap_left;
  logic vin_holding;
  logic [127:0] vin_junk;

  int weight_index;
  int weight_count;
  int weight_policy;
  int weight_gap_left;
  logic weight_holding;
  logic weight_second;
  logic [63:0] weight_junk;

  int vout_index;
  int vout_count;
  int vout_policy;
  logic vout_second;
  logic vout_compare;
  logic vout_ready_after_count;
  logic vout_stall;
  int vout_run_left;
  logic vout_run_high;
  logic stall_pending;
  logic [127:0] stall_data;
  logic [127:0] expected_word;
  int first_block_cycle;
  int last_block_cycle;
  logic steady_checks;

  function automatic int source_gap(int policy);
    int draw;
    draw = stream_below(1024);
    case (policy)
      SOURCE_RANDOM: begin
        if (draw < 128) begin
          return 1 + stream_below(6);
        end
      end
      SOURCE_GAPS: begin
        if (draw < 3) begin
          return 200 + stream_below(1300);
        end
        if (draw < 90) begin
          return 1 + stream_below(3);
        end
      end
      default: begin
      end
    endcase
    return 0;
  endfunction

  always @(negedge clk) begin
    if (bench_started) begin
      drive_streams();
    end
  end

  function automatic void drive_streams();
    clk_cycle++;

    // rst_n changes on a falling edge, half a period before the synchronizer samples it
    if (reset_window) begin
      cycles_since_fall++;
      if (cycles_since_rise >= 0) begin
        cycles_since_rise++;
      end
      if (cycles_since_rise > 33) begin
        reset_window = 0;
      end
    end
    if (!rst_n) begin
      reset_low_left--;
      if (reset_low_left <= 0) begin
        rst_n = 1;
        cycles_since_rise = 0;
        rise_time = $realtime;
      end
    end else if (reset_request > 0) begin
      rst_n = 0;
      reset_low_left = reset_request;
      reset_request = 0;
      reset_window = 1;
      cycles_since_fall = 0;
      cycles_since_rise = -1;
      forbid_vin = 1;
      forbid_weight = 1;
      forbid_vout = 1;
      stall_pending = 0;
    end
    if (reset_window && cycles_since_fall == 5) begin
      port_checks_on = 1;
    end

    // a few cycles of synchronizer latency are allowed at the start of a reset
    settling = reset_window && cycles_since_fall < 5;
    quiet_required = reset_window && !settling;

    // vin
    if (!vin_holding) begin
      if (vin_index < vin_count) begin
        if (vin_gap_left > 0) begin
          vin_gap_left--;
          vin_valid = 0;
          vin_data = stream_wide();
        end else begin
          vin_valid = 1;
          vin_data = vin_words[vin_index];
        end
      end else begin
        vin_valid = 1;
        vin_data = vin_junk;
      end
    end
    if (port_checks_on && vin_ready) begin
      if (quiet_required) begin
        fail("vin_ready is 1 during compute reset");
      end
      if (forbid_vin && !settling) begin
        fail($sformatf("vin_ready is 1 while no layer may take input (vin word %0d of %0d)", vin_index, vin_count));
      end
    end

    // with vin always valid and R = 6, vin_ready drops only ahead of a plane that has no free buffer, or while row 3 of a
    // strip shares its buffer with the builder reads (two more words can wait in the write queue behind it)
    if (steady_checks && port_checks_on && !reset_window && !forbid_vin && vin_valid && !vin_ready && vin_index < vin_count) begin
      int row;
      int word;
      row = vin_index / 256 % case_rows;
      word = vin_index % 256;
      if (word != 0 && row != 3 && !(row == 4 && word < 2)) begin
        fail($sformatf("vin_ready is 0 at vin word %0d (row %0d, word %0d) with a free buffer and no builder read in its way",
                       vin_index, row, word));
      end
    end
    if (vin_valid && vin_ready) begin
      if (vin_index < vin_count) begin
        vin_index++;
        vin_gap_left = source_gap(vin_policy);
      end else if (port_checks_on) begin
        fail($sformatf("vin word accepted beyond the %0d words of the layer", vin_count));
      end
      vin_holding = 0;
    end else begin
      vin_holding = vin_valid && vin_index < vin_count;
    end

    // wgt
    if (!weight_holding) begin
      if (weight_index < weight_count) begin
        if (weight_gap_left > 0) begin
          weight_gap_left--;
          wgt_valid = 0;
          wgt_data = {stream_random(), stream_random()};
        end else begin
          wgt_valid = 1;
          wgt_data = weight_second ? weight_words_second[weight_index] : weight_words[weight_index];
        end
      end else begin
        wgt_valid = 1;
        wgt_data = weight_junk;
      end
    end
    if (port_checks_on && wgt_ready) begin
      if (quiet_required) begin
        fail("wgt_ready is 1 during compute reset");
      end
      if (forbid_weight && !settling) begin
        fail($sformatf("wgt_ready is 1 outside a weight load (wgt word %0d of %0d)", weight_index, weight_count));
      end
    end
    if (wgt_valid && wgt_ready) begin
      if (weight_index < weight_count) begin
        weight_index++;
        weight_gap_left = source_gap(weight_policy);
      end else if (port_checks_on) begin
        fail("wgt word accepted beyond the 2048 words of the load");
      end
      weight_holding = 0;
    end else begin
      weight_holding = wgt_valid && weight_index < weight_count;
    end

    // vout
    case (vout_policy)
      SINK_RANDOM: begin
        if (vout_run_left <= 0) begin
          vout_run_high = !vout_run_high;
          if (vout_run_high) begin
            vout_run_left = 1 + stream_below(160);
          end else if (stream_below(10) < 7) begin
            vout_run_left = 1 + stream_below(16);
          end else begin
            vout_run_left = 16 + stream_below(285);
          end
        end
        vout_run_left--;
        vout_ready = vout_run_high;
      end
      SINK_CONTROLLED: begin
        vout_ready = !vout_stall;
      end
      default: begin
        vout_ready = 1;
      end
    endcase
    if (!vout_ready_after_count && vout_index >= vout_count) begin
      vout_ready = 0;
    end
    if (port_checks_on) begin
      if (vout_valid && quiet_required) begin
        fail("vout_valid is 1 during compute reset");
      end
      if (vout_valid && forbid_vout && !settling) begin
        fail("vout_valid is 1 while no layer runs");
      end
      if (stall_pending && !reset_window) begin
        if (!vout_valid) begin
          fail($sformatf("vout_valid fell before vout word %0d was accepted", vout_index));
        end else if (vout_data !== stall_data) begin
          fail($sformatf("vout_data changed while vout word %0d waited for vout_ready", vout_index));
        end
      end
      if (vout_valid && vout_ready) begin
        expected_word = vout_second ? vout_words_second[vout_index] : vout_words[vout_index];
        if (vout_index >= vout_count) begin
          fail($sformatf("vout word accepted beyond the %0d words expected", vout_count));
        end else if (vout_compare && vout_data !== expected_word) begin
          fail($sformatf("vout word %0d (window %0d, group %0d) of case %s is %032h, expected %032h", vout_index, vout_index / 8,
                         vout_index % 8, case_name, vout_data, expected_word));
        end
        vout_index++;
        if (vout_index % 8 == 0) begin
          if (vout_index == 8) begin
            first_block_cycle = clk_cycle;
          end else if (steady_checks && clk_cycle - last_block_cycle != 128) begin
            fail($sformatf("block %0d took %0d cycles, expected 128 with vin always valid and vout always ready",
                           vout_index / 8 - 1, clk_cycle - last_block_cycle));
          end
          last_block_cycle = clk_cycle;
        end
      end
      stall_pending = vout_valid && !vout_ready && !reset_window;
      stall_data = vout_data;
    end
  endfunction

  // the test changes stream settings on rising edges only, away from the falling-edge process
  task automatic arm_input(int count, int policy);
    @(posedge clk);
    vin_index = 0;
    vin_count = count;
    vin_policy = policy;
    vin_gap_left = 0;
    vin_holding = 0;
    vin_junk = stream_wide();
    forbid_vin = 0;
  endtask

  task automatic arm_output(int count, logic second, int policy, logic ready_after_count);
    @(posedge clk);
    vout_index = 0;
    vout_count = count;
    vout_second = second;
    vout_policy = policy;
    vout_compare = 1;
    vout_ready_after_count = ready_after_count;
    vout_stall = 0;
    first_block_cycle = 0;
    last_block_cycle = 0;
    forbid_vout = 0;
  endtask

  task automatic arm_weights(logic second, int policy);
    @(posedge clk);
    weight_index = 0;
    weight_count = WEIGHT_WORDS;
    weight_second = second;
    weight_policy = policy;
    weight_gap_left = 0;
    weight_holding = 0;
    weight_junk = {stream_random(), stream_random()};
    forbid_weight = 0;
    vin_count = vin_index;
    vin_holding = 0;
    forbid_vin = 1;
    forbid_vout = 1;
  endtask

  task automatic close_streams();
    @(posedge clk);
    vin_count = vin_index;
    vin_holding = 0;
    weight_count = weight_index;
    weight_holding = 0;
    forbid_vin = 1;
    forbid_weight = 1;
    forbid_vout = 1;
  endtask

  task automatic pulse_compute_reset(int cycles);
    @(posedge clk);
    reset_request = cycles;
    wait (!rst_n);
    wait (rst_n);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic wait_vout(int count, int timeout_cycles, string label);
    int waited;
    waited = 0;
    while (vout_index < count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %0d of %0d vout words after %0d cycles", label, vout_index, count, timeout_cycles));
      end
    end
  endtask

  task automatic wait_weight_words(int timeout_cycles, string label);
    int waited;
    waited = 0;
    while (weight_index < weight_count) begin
      @(posedge clk);
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s: %0d of %0d wgt words taken after %0d cycles", label, weight_index, weight_count, timeout_cycles));
      end
    end
  endtask

  task automatic check_irq(logic expected, string label);
    repeat (3) @(negedge hclk);
    if (cfg_irq !== expected) begin
      fail($sformatf("%s: cfg_irq is %0d, expected %0d", label, cfg_irq, expected));
    end
  endtask

  // operations
  logic [31:0] irq_enable;

  function automatic logic [31:0] case_post(logic wset, logic lset);
    return (case_registers[1] & ~(POST_WSET | POST_LSET)) | (wset ? POST_WSET : 32'h0) | (lset ? POST_LSET : 32'h0);
  endfunction

  function automatic void add_configuration(logic [31:0] layer, logic [31:0] post);
    add_write(ADDRESS_LAYER, layer, RESPONSE_OKAY);
    add_write(ADDRESS_POST, post, RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_write(ADDRESS_BIAS + 12'(4 * k), case_registers[2 + k], RESPONSE_OKAY);
    end
  endfunction

  task automatic write_configuration(string label);
    batch_begin(label);
    add_configuration(case_registers[0], case_post(0, 0));
    batch_run();
  endtask

  // end of an operation
  task automatic wait_operation_end(string label, int timeout_reads);
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      read_status(status);
      if ((status & (STATUS_ABORTED | STATUS_COMPUTE_RESET)) != 0) begin
        fail($sformatf("%s: STATUS 0x%08h before the end", label, status));
      end
      if ((status & STATUS_DONE) != 0) begin
        if ((status & STATUS_BUSY) != 0) begin
          fail($sformatf("%s: STATUS 0x%08h has DONE with BUSY", label, status));
        end
        break;
      end
      if ((status & STATUS_BUSY) == 0) begin
        fail($sformatf("%s: STATUS 0x%08h, BUSY fell without DONE", label, status));
      end
      reads++;
      if (reads > timeout_reads) begin
        fail($sformatf("%s: no DONE after %0d STATUS reads", label, reads));
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic clear_status(logic [31:0] bits, string label);
    batch_begin(label);
    add_write(ADDRESS_STATUS, bits, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
  endtask

  task automatic load_weights(logic second, logic lset, int policy, logic keep_done);
    arm_weights(second, policy);
    batch_begin("weight load start");
    add_write(ADDRESS_POST, case_post(0, lset), RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_LOAD | irq_enable, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_fffd, RESPONSE_OKAY);
    batch_run();
    wait_weight_words(policy == SOURCE_STEADY ? 4000 : 40000, "weight load");
    wait_operation_end("weight load", 200);
    if (!keep_done) begin
      clear_status(STATUS_DONE, "weight load DONE clear");
    end
    @(posedge clk);
    forbid_weight = 1;
  endtask

  task automatic start_layer(logic wset, logic second, int source_policy, int sink_policy, string label);
    arm_input(case_vin_count, source_policy);
    arm_output(case_vout_count, second, sink_policy, 1);
    batch_begin(label);
    add_write(ADDRESS_POST, case_post(wset, 0), RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START | irq_enable, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_fffd, RESPONSE_OKAY);
    batch_run();
  endtask

  task automatic complete_layer(string label, logic keep_done);
    wait_vout(case_vout_count, 4 * 16 * case_vout_count + 20000, label);
    wait_operation_end(label, 200);
    if (vin_index != vin_count) begin
      fail($sformatf("%s: the layer ended with %0d of %0d vin words taken", label, vin_index, vin_count));
    end
    if (!keep_done) begin
      clear_status(STATUS_DONE, {label, " DONE clear"});
    end
    @(posedge clk);
    forbid_vin = 1;
    forbid_vout = 1;
  endtask

  task automatic run_layer(logic wset, logic second, int source_policy, int sink_policy, string label);
    start_layer(wset, second, source_policy, sink_policy, label);
    complete_layer(label, 0);
  endtask

  task automatic run_case(string name);
    load_case(name, 0);
    write_configuration({name, " configuration"});
    load_weights(0, 0, SOURCE_STEADY, 0);
    run_layer(0, 0, SOURCE_STEADY, SINK_READY, {name, " layer"});
  endtask

  // compute reset seen from hclk
  task automatic wait_compute_reset_cycle(logic [31:0] status_after, logic [31:0] after_mask, string label);
    logic [31:0] status;
    real start_time;
    while (reset_request > 0 || !rst_n) begin
      @(posedge clk);
    end
    wait_until(rise_time + 45.0);
    forever begin
      start_time = $realtime;
      read_status(status);
      if ((status & STATUS_COMPUTE_RESET) == 0) begin
        break;
      end
      if (start_time > rise_time + 70.0) begin
        fail($sformatf("%s: COMPUTE_RESET still set %0.1f ns after rst_n rose", label, start_time - rise_time));
      end
    end
    if (((status ^ status_after) & after_mask) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after the compute reset, expected 0x%08h under mask 0x%08h", label, status, status_after,
                     after_mask));
    end
  endtask

  // tests
  task automatic test_workload();
    real cycles_per_block;
    load_case("workload", 0);
    if (case_rows != 6) begin
      fail("the workload case must have R = 6 for its vin_ready check");
    end
    write_configuration("workload configuration");
    load_weights(0, 0, SOURCE_STEADY, 0);
    steady_checks = 1;
    run_layer(0, 0, SOURCE_STEADY, SINK_READY, "workload layer");
    steady_checks = 0;
    cycles_per_block = real'(last_block_cycle - first_block_cycle) / real'(case_vout_count / 8 - 1);
    $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
  endtask

  task automatic test_backpressure();
    load_case("backpressure", 0);
    write_configuration("backpressure configuration");
    load_weights(0, 0, SOURCE_RANDOM, 0);
    run_layer(0, 0, SOURCE_RANDOM, SINK_RANDOM, "backpressure layer");
  endtask

  task automatic stall_after_word(int offset, int length);
    wait_vout(vout_index + 1, 4000, "phases");
    wait_clk(offset);
    vout_stall = 1;
    wait_clk(length);
    vout_stall = 0;
  endtask

  task automatic test_phases();
    load_case("backpressure", 0);
    write_configuration("phases configuration");
    load_weights(0, 0, SOURCE_STEADY, 0);
    start_layer(0, 0, SOURCE_STEADY, SINK_CONTROLLED, "phases layer");
    wait_vout(16, 20000, "phases first words");

    // stalls at each share position
    for (int phase = 0; phase < 16; phase++) begin
      stall_after_word(phase, 1 + (phase * 11) % 37);
    end

    // stalls that fill the output FIFO
    stall_after_word(3, 300);
    stall_after_word(0, 150);
    stall_after_word(9, 137);
    stall_after_word(14, 520);

    for (int phase = 0; phase < 16; phase++) begin
      stall_after_word(15 - phase, 2 + phase);
    end
    complete_layer("phases layer", 0);
  endtask

  task automatic test_gaps();
    load_case("workload", 0);
    write_configuration("gaps configuration");
    load_weights(0, 0, SOURCE_GAPS, 0);
    run_layer(0, 0, SOURCE_GAPS, SINK_READY, "gaps layer");
  endtask

  task automatic test_weights();
    load_case("weights", 1);
    write_configuration("weights configuration");

    // set 0 is loaded twice to catch a write merged into the old word
    load_weights(1, 0, SOURCE_STEADY, 0);
    load_weights(0, 0, SOURCE_STEADY, 0);
    load_weights(1, 1, SOURCE_STEADY, 0);
    run_layer(1, 1, SOURCE_STEADY, SINK_READY, "weights layer, set 1");
    run_layer(0, 0, SOURCE_STEADY, SINK_READY, "weights layer, set 0");
  endtask

  task automatic test_registers();
    logic [31:0] pattern;
    logic [31:0] junk_layer;
    logic [31:0] junk_post;
    logic [31:0] junk_bias [8];
    logic [31:0] rows_refused [6];

    // first cycle after hresetn
    write_register(ADDRESS_BIAS + 12'hc, 32'h1234_5678, RESPONSE_OKAY, "BIAS3 before hresetn");
    batch_begin("transfers in the first cycle after hresetn");
    add_reset();
    add_write(ADDRESS_BIAS + 12'hc, 32'ha5c3_0f96, RESPONSE_OKAY);
    add_read(ADDRESS_BIAS + 12'hc, 32'ha5c3_0f96, 32'hffff_ffff, RESPONSE_OKAY);
    add_reset();
    add_read(ADDRESS_BIAS + 12'hc, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, LAYER_RESET, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();

    // reset values
    batch_begin("reset values");
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, LAYER_RESET, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_POST, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_read(ADDRESS_BIAS + 12'(4 * k), 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    end
    add_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    check_irq(0, "after reset");

    // START as early as possible after hresetn, with the weight banks unloaded so only the counts are checked
    load_case("backpressure", 0);
    arm_input(case_vin_count, SOURCE_STEADY);
    arm_output(case_vout_count, 0, SINK_READY, 1);
    vout_compare = 0;
    batch_begin("START in the first cycle after hresetn");
    add_reset();
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_SETTLING);
    add_read(ADDRESS_STATUS, 32'h0, 32'h0, RESPONSE_OKAY);
    batch_run();
    $display("registers: START in the first cycle after hresetn decided in cycle %0d, %0s", batch_decided[1],
             batch_response[1] == RESPONSE_OKAY ? "taken" : "refused");
    if (batch_response[1] == RESPONSE_OKAY) begin
      if (batch_rdata[2] != STATUS_BUSY) begin
        fail($sformatf("STATUS 0x%08h right after the START taken after hresetn", batch_rdata[2]));
      end
      complete_layer("layer started right after hresetn", 0);
    end else begin
      close_streams();
      wait_clk(200);
      expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, "no layer after the refused START");
    end
    expect_register(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, "CTRL after the START");

    // read and write of every field
    for (int round = 0; round < 5; round++) begin
      case (round)
        0: pattern = 32'hffff_ffff;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'ha5a5_5a5a;
        3: pattern = 32'h5a5a_a5a5;
        default: pattern = test_random();
      endcase
      batch_begin($sformatf("read and write, pattern 0x%08h", pattern));
      add_write(ADDRESS_LAYER, pattern, RESPONSE_OKAY);
      add_read(ADDRESS_LAYER, pattern & LAYER_MASK, 32'hffff_ffff, RESPONSE_OKAY);
      add_write(ADDRESS_POST, pattern, RESPONSE_OKAY);
      add_read(ADDRESS_POST, pattern & POST_MASK, 32'hffff_ffff, RESPONSE_OKAY);
      for (int k = 0; k < 8; k++) begin
        add_write(ADDRESS_BIAS + 12'(4 * k), pattern ^ (32'h0101_0101 * 32'(k)), RESPONSE_OKAY);
      end
      for (int k = 0; k < 8; k++) begin
        add_read(ADDRESS_BIAS + 12'(4 * k), pattern ^ (32'h0101_0101 * 32'(k)), 32'hffff_ffff, RESPONSE_OKAY);
      end
      add_write(ADDRESS_CTRL, pattern & ~(CTRL_START | CTRL_LOAD), RESPONSE_OKAY);
      add_read(ADDRESS_CTRL, pattern & CTRL_IRQ_EN, 32'hffff_ffff, RESPONSE_OKAY);
      add_write(ADDRESS_STATUS, pattern, RESPONSE_OKAY);
      add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
      add_write(ADDRESS_ID, pattern, RESPONSE_OKAY);
      add_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, RESPONSE_OKAY);
      batch_run();
      check_irq(0, "IRQ_EN without DONE or ABORTED");
    end

    // address decoding
    batch_begin("address decoding");
    add_write(ADDRESS_LAYER, 32'h0000_0a08, RESPONSE_OKAY);
    add_write(ADDRESS_BIAS, 32'h1357_9bdf, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, 32'h0, RESPONSE_OKAY);
    add_read(12'h031, ID_VALUE, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(12'h00b, 32'h0000_0a08, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(12'h00e, 32'h0000_0003, RESPONSE_OKAY);
    add_read(ADDRESS_POST, 32'h0000_0003, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(12'h034, 32'h0, 32'h0, RESPONSE_ERROR);
    add_write(12'h034, 32'hffff_ffff, RESPONSE_ERROR);
    add_read(12'h038, 32'h0, 32'h0, RESPONSE_ERROR);
    add_read(12'h03c, 32'h0, 32'h0, RESPONSE_ERROR);
    add_read(12'h040, 32'h0, 32'h0, RESPONSE_ERROR);
    add_write(12'h048, 32'h0000_0000, RESPONSE_ERROR);
    add_read(12'h7fc, 32'h0, 32'h0, RESPONSE_ERROR);
    add_read(12'h808, 32'h0, 32'h0, RESPONSE_ERROR);
    add_write(12'h808, 32'h0000_0208, RESPONSE_ERROR);
    add_write(12'h410, 32'h0, RESPONSE_ERROR);
    add_write(12'h100, CTRL_START, RESPONSE_ERROR);
    add_read(12'hffc, 32'h0, 32'h0, RESPONSE_ERROR);
    add_read(ADDRESS_LAYER, 32'h0000_0a08, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_BIAS, 32'h1357_9bdf, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_POST, 32'h0000_0003, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();

    // transfer sizes other than a word
    batch_begin("transfer sizes");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_LAYER, 1, 3'(size), 32'h0000_0c0c, RESPONSE_ERROR, 32'h0, 32'h0, 0);
        add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_BIAS, 0, 3'(size), 32'h0, RESPONSE_ERROR, 32'h0, 32'h0, 0);
      end
    end
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_CTRL, 1, 3'b000, CTRL_START | CTRL_IRQ_EN, RESPONSE_ERROR, 32'h0, 32'h0, 0);
    add_read(ADDRESS_LAYER, 32'h0000_0a08, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();

    // cycles without a transfer
    batch_begin("cycles that are no transfer");
    add_entry(ENTRY_TRANSFER, 1, 2'b00, ADDRESS_LAYER, 1, 3'b010, 32'h0000_0e0e, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b01, ADDRESS_LAYER, 1, 3'b010, 32'h0000_0e0e, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 0, 2'b10, ADDRESS_LAYER, 1, 3'b010, 32'h0000_0e0e, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 0, 2'b11, ADDRESS_BIAS, 1, 3'b010, 32'h0000_0e0e, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b00, ADDRESS_CTRL, 1, 3'b010, CTRL_START | CTRL_IRQ_EN, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 0, 2'b10, ADDRESS_CTRL, 1, 3'b010, CTRL_LOAD | CTRL_IRQ_EN, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b00, ADDRESS_ID, 0, 3'b010, 32'h0, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b01, 12'h034, 0, 3'b010, 32'h0, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_read(ADDRESS_LAYER, 32'h0000_0a08, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_BIAS, 32'h1357_9bdf, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();

    // wait states of another slave
    batch_begin("address phase under another slave's wait states");
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_BIAS + 12'h14, 1, 3'b010, 32'h2468_ace0, RESPONSE_OKAY, 32'h0, 32'h0, 3);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_BIAS + 12'h14, 0, 3'b010, 32'h0, RESPONSE_OKAY, 32'h2468_ace0, 32'hffff_ffff, 4);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, 12'h050, 0, 3'b010, 32'h0, RESPONSE_ERROR, 32'h0, 32'h0, 2);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_ID, 0, 3'b010, 32'h0, RESPONSE_OKAY, ID_VALUE, 32'hffff_ffff, 1);
    batch_run();

    // bursts
    batch_begin("incrementing burst");
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_BIAS + 12'h18, 1, 3'b010, 32'h1111_2222, RESPONSE_OKAY, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b11, ADDRESS_BIAS + 12'h1c, 1, 3'b010, 32'h3333_4444, RESPONSE_OKAY, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_BIAS + 12'h18, 0, 3'b010, 32'h0, RESPONSE_OKAY, 32'h1111_2222, 32'hffff_ffff, 0);
    add_entry(ENTRY_TRANSFER, 1, 2'b11, ADDRESS_BIAS + 12'h1c, 0, 3'b010, 32'h0, RESPONSE_OKAY, 32'h3333_4444, 32'hffff_ffff, 0);
    batch_run();

    // wait state of CTRL writes, with the next address phase held behind it
    batch_begin("CTRL writes between other transfers");
    add_write(ADDRESS_CTRL, CTRL_IRQ_EN, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, CTRL_IRQ_EN, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, 32'h0, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_IRQ_EN, RESPONSE_OKAY);
    add_write(ADDRESS_LAYER, 32'h0000_0c0a, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, 32'hffff_fff8, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, 32'h0000_0c0a, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START | CTRL_LOAD | CTRL_IRQ_EN, RESPONSE_ERROR);
    add_write(ADDRESS_BIAS + 12'h4, 32'h0f0f_3c3c, RESPONSE_OKAY);
    add_write(12'h003, CTRL_IRQ_EN, RESPONSE_OKAY);
    add_write(12'h034, 32'h0, RESPONSE_ERROR);
    add_entry(ENTRY_TRANSFER, 1, 2'b00, ADDRESS_CTRL, 1, 3'b010, 32'h0, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_entry(ENTRY_TRANSFER, 0, 2'b10, ADDRESS_CTRL, 1, 3'b010, 32'h0, RESPONSE_NONE, 32'h0, 32'h0, 0);
    add_read(ADDRESS_CTRL, CTRL_IRQ_EN, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_BIAS + 12'h4, 32'h0f0f_3c3c, 32'hffff_ffff, RESPONSE_OKAY);
    add_entry(ENTRY_TRANSFER, 1, 2'b10, ADDRESS_CTRL, 1, 3'b010, 32'h0, RESPONSE_OKAY, 32'h0, 32'h0, 2);
    add_write(ADDRESS_STATUS, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START | CTRL_LOAD, RESPONSE_ERROR);
    add_write(ADDRESS_CTRL, CTRL_IRQ_EN, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, 32'h0, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();

    // refused requests while idle
    rows_refused[0] = 32'h0000_0107;
    rows_refused[1] = 32'h0000_0104;
    rows_refused[2] = 32'h0000_0105;
    rows_refused[3] = 32'h0000_0100;
    rows_refused[4] = 32'h0000_01ff;
    rows_refused[5] = 32'h0000_0006;
    batch_begin("refused START and LOAD");
    add_write(ADDRESS_LAYER, LAYER_RESET, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START | CTRL_LOAD | CTRL_IRQ_EN, RESPONSE_ERROR);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    for (int i = 0; i < 6; i++) begin
      add_write(ADDRESS_LAYER, rows_refused[i], RESPONSE_OKAY);
      add_write(ADDRESS_CTRL, CTRL_START | CTRL_IRQ_EN, RESPONSE_ERROR);
      add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    end
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    wait_clk(100);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, "no operation after refused requests");

    // load with an invalid layer shape
    load_case("shift_zero_relu", 0);
    batch_begin("load with an odd row count and no strips");
    add_configuration(32'h0000_0007, case_post(0, 0));
    batch_run();
    load_weights(0, 0, SOURCE_STEADY, 1);

    // W1C and the interrupt
    check_irq(0, "DONE without IRQ_EN");
    batch_begin("DONE is write-one-to-clear");
    add_write(ADDRESS_STATUS, 32'h0, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_DONE, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_STATUS, ~STATUS_DONE, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_DONE, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_IRQ_EN, RESPONSE_OKAY);
    batch_run();
    check_irq(1, "DONE with IRQ_EN");
    clear_status(STATUS_DONE, "DONE clear");
    check_irq(0, "IRQ_EN after DONE clear");

    // configuration write right after START
    irq_enable = CTRL_IRQ_EN;
    batch_begin("layer configuration");
    add_configuration(case_registers[0], case_post(0, 0));
    batch_run();
    junk_layer = 32'h0000_0208;
    junk_post = 32'h0101_0105;
    for (int k = 0; k < 8; k++) begin
      junk_bias[k] = test_random();
    end
    arm_input(case_vin_count, SOURCE_STEADY);
    arm_output(case_vout_count, 0, SINK_READY, 1);
    batch_begin("START, then STATUS, then new configuration and refused requests");
    add_write(ADDRESS_CTRL, CTRL_START | CTRL_IRQ_EN, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_ERROR);
    add_write(ADDRESS_LAYER, junk_layer, RESPONSE_OKAY);
    add_write(ADDRESS_POST, junk_post, RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_write(ADDRESS_BIAS + 12'(4 * k), junk_bias[k], RESPONSE_OKAY);
    end
    add_write(ADDRESS_CTRL, CTRL_LOAD, RESPONSE_ERROR);
    add_write(ADDRESS_CTRL, CTRL_START | CTRL_LOAD, RESPONSE_ERROR);
    add_read(ADDRESS_CTRL, CTRL_IRQ_EN, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, junk_layer, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_POST, junk_post, 32'hffff_ffff, RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_read(ADDRESS_BIAS + 12'(4 * k), junk_bias[k], 32'hffff_ffff, RESPONSE_OKAY);
    end
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    check_irq(0, "layer running");

    wait_vout(case_vout_count / 2, 16 * case_vout_count + 20000, "registers layer");
    batch_begin("requests while the layer runs");
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_ERROR);
    add_write(ADDRESS_CTRL, CTRL_LOAD | CTRL_IRQ_EN, RESPONSE_ERROR);
    add_write(ADDRESS_CTRL, 32'h0, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_IRQ_EN, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    complete_layer("registers layer", 1);
    check_irq(1, "layer DONE with IRQ_EN");
    clear_status(STATUS_DONE, "layer DONE clear");
    check_irq(0, "after DONE clear");
  endtask

  task automatic test_extremes();
    run_case("sat_high");
    run_case("sat_low");
    run_case("shift_max");
    run_case("shift_zero_relu");
  endtask

  task automatic test_reset_compute();
    logic [31:0] status;
    int polls;
    load_case("backpressure", 0);
    write_configuration("reset_compute configuration");
    load_weights(0, 0, SOURCE_STEADY, 0);
    irq_enable = CTRL_IRQ_EN;
    start_layer(0, 0, SOURCE_STEADY, SINK_CONTROLLED, "layer to be reset");

    // words wait in the output FIFO while later groups still drain from the tiles
    wait_vout(20, 20000, "layer to be reset");
    wait_clk(3);
    vout_stall = 1;
    wait_clk(40);
    if (vin_index >= vin_count) begin
      fail("every vin word was taken before the reset");
    end
    pulse_compute_reset(3);

    // requests during compute reset
    polls = 0;
    forever begin
      read_status(status);
      if ((status & STATUS_COMPUTE_RESET) != 0) begin
        break;
      end
      polls++;
      if (polls > 12) begin
        fail("COMPUTE_RESET never seen in STATUS after rst_n");
      end
    end
    batch_begin("requests during compute reset");
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_ERROR);
    add_write(ADDRESS_CTRL, CTRL_LOAD, RESPONSE_ERROR);
    add_read(ADDRESS_STATUS, STATUS_COMPUTE_RESET | STATUS_ABORTED, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    expect_register(ADDRESS_CTRL, CTRL_IRQ_EN, 32'hffff_ffff, "IRQ_EN after refused requests");

    // the stretch holds the compute side at least 32 cycles after the synchronizer, about 29 ns after rst_n rises
    if ($realtime < rise_time + 20.0) begin
      wait_until(rise_time + 20.0);
      expect_register(ADDRESS_STATUS, STATUS_COMPUTE_RESET | STATUS_ABORTED, 32'hffff_ffff, "stretch still running");
    end
    @(posedge clk);
    vout_stall = 0;
    wait_compute_reset_cycle(STATUS_ABORTED, 32'hffff_ffff, "reset_compute");

    // no restart, with every stream offered
    wait_clk(300);
    expect_register(ADDRESS_STATUS, STATUS_ABORTED, 32'hffff_ffff, "idle after compute reset");
    check_irq(1, "ABORTED with IRQ_EN");
    clear_status(STATUS_ABORTED, "ABORTED clear");
    check_irq(0, "after ABORTED clear");

    // a fresh load and layer
    load_case("shift_zero_relu", 0);
    write_configuration("fresh configuration");
    load_weights(0, 0, SOURCE_STEADY, 0);
    run_layer(0, 0, SOURCE_STEADY, SINK_READY, "layer after compute reset");
  endtask

  task automatic test_reset_ahb();
    load_case("backpressure", 0);
    write_configuration("reset_ahb configuration");
    load_weights(0, 0, SOURCE_STEADY, 1);
    write_register(ADDRESS_CTRL, CTRL_IRQ_EN, RESPONSE_OKAY, "IRQ_EN");
    check_irq(1, "DONE of the load with IRQ_EN");
    irq_enable = CTRL_IRQ_EN;
    start_layer(0, 0, SOURCE_RANDOM, SINK_RANDOM, "layer across hresetn");
    wait_vout(case_vout_count / 3, 16 * case_vout_count + 20000, "layer across hresetn");

    batch_begin("hresetn in mid-layer");
    add_reset();
    add_read(ADDRESS_STATUS, 32'h0, ~STATUS_BUSY, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, LAYER_RESET, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_POST, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_read(ADDRESS_BIAS + 12'(4 * k), 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    end
    add_read(ADDRESS_ID, ID_VALUE, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_ERROR);
    batch_run();
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq still set after hresetn");
    end
    irq_enable = 0;
    complete_layer("layer across hresetn", 1);
    check_irq(0, "DONE after hresetn cleared IRQ_EN");
    clear_status(STATUS_DONE, "DONE clear");
  endtask

  task automatic test_reset_both();
    logic [31:0] status;
    int traffic;
    int rows;

    // reset bypass under test_mode
    @(posedge clk);
    test_mode = 1;
    pulse_compute_reset(4);
    wait_until(rise_time + 12.0);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, "compute reset with test_mode");

    // without the stretch the request is still up when the compute side leaves reset, and must not restart it
    batch_begin("START with rst_n under test_mode");
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_OKAY);
    fork
      batch_run();
      begin
        // rst_n falls 1 to 2 ns before the request rises at the end of the decision cycle, so that it covers the rise
        wait_decision_cycle();
        #1.7;
        reset_request = 3;
      end
    join
    wait (rst_n);
    wait_clk(200);
    expect_register(ADDRESS_STATUS, STATUS_ABORTED, 32'hffff_ffff, "START dropped by rst_n under test_mode");
    clear_status(STATUS_ABORTED, "ABORTED clear");
    wait_clk(64);
    test_mode = 0;
    wait_clk(64);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, "after test_mode");

    // random registers and traffic
    load_case("workload", 0);
    rows = 6 + 2 * test_below(3);
    batch_begin("random register contents");
    add_write(ADDRESS_POST, test_random(), RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_write(ADDRESS_BIAS + 12'(4 * k), test_random(), RESPONSE_OKAY);
    end
    add_write(ADDRESS_LAYER, 32'h0000_0100 | 32'(rows), RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, test_random() & CTRL_IRQ_EN, RESPONSE_OKAY);
    batch_run();
    traffic = test_below(3);
    $display("reset_both: traffic %0d, rows %0d", traffic, rows);
    if (traffic == 0) begin
      arm_input(rows * 256, SOURCE_RANDOM);
      arm_output(VOUT_DEPTH - 1, 0, SINK_RANDOM, 1);
      vout_compare = 0;
      write_register(ADDRESS_CTRL, CTRL_START, RESPONSE_OKAY, "random layer");
    end else if (traffic == 1) begin
      arm_weights(test_below(2) == 1, SOURCE_RANDOM);
      write_register(ADDRESS_CTRL, CTRL_LOAD, RESPONSE_OKAY, "random load");
    end
    wait_clk(200 + test_below(2000));

    // both resets at their minimum lengths
    @(posedge hclk);
    reset_request = 3;
    batch_begin("both resets");
    add_reset();
    add_read(ADDRESS_STATUS, 32'h0, STATUS_DONE, RESPONSE_OKAY);
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, LAYER_RESET, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_POST, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_read(ADDRESS_BIAS + 12'(4 * k), 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    end
    batch_run();
    if (cfg_irq !== 1'b0) begin
      fail("cfg_irq set after both resets");
    end

    // the layer or load may or may not have been seen busy before the compute reset reached hclk
    wait_compute_reset_cycle(32'h0, ~STATUS_ABORTED, "reset_both");
    read_status(status);
    $display("reset_both: ABORTED %0d after both resets", (status & STATUS_ABORTED) != 0);
    clear_status(STATUS_ABORTED, "ABORTED clear");
    close_streams();
    wait_clk(200);
    batch_begin("reset values after both resets");
    add_read(ADDRESS_CTRL, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_LAYER, LAYER_RESET, 32'hffff_ffff, RESPONSE_OKAY);
    add_read(ADDRESS_POST, 32'h0, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();

    run_case("sat_low");
  endtask

  task automatic check_layer_beginning(string label);
    arm_input(case_vin_count, SOURCE_STEADY);
    arm_output(8, 0, SINK_READY, 0);
    batch_begin(label);
    add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    wait_vout(8, 6000, label);
    pulse_compute_reset(3);
    wait_compute_reset_cycle(STATUS_ABORTED, 32'hffff_ffff, label);
    clear_status(STATUS_ABORTED, {label, " ABORTED clear"});
  endtask

  task automatic test_reset_sweep();
    logic [31:0] status;
    int started;
    int bus_offsets [7];
    load_case("backpressure", 0);
    write_configuration("reset_sweep configuration");
    load_weights(0, 0, SOURCE_STEADY, 0);

    // rst_n at each cycle of the handshake
    // negative offsets put rst_n around the cycle in which START is decided
    started = 0;
    for (int offset = -5; offset < 28; offset++) begin
      arm_input(case_vin_count, SOURCE_STEADY);
      arm_output(0, 0, SINK_READY, 1);
      batch_begin($sformatf("START, rst_n at offset %0d", offset));
      add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_OKAY);
      fork
        batch_run();
        begin
          if (offset < 0) begin
            wait_decision_cycle();
            wait_clk(offset + 5);
            reset_request = 3;
          end
        end
      join
      if (offset >= 0) begin
        @(posedge hclk);
        wait_clk(offset);
        reset_request = 3;
      end
      wait_compute_reset_cycle(STATUS_ABORTED, 32'hffff_ffff, $sformatf("rst_n at offset %0d from START", offset));
      if (vin_index > 0) begin
        started++;
      end
      wait_clk(200);
      expect_register(ADDRESS_STATUS, STATUS_ABORTED, 32'hffff_ffff, $sformatf("no restart after rst_n at offset %0d", offset));
      clear_status(STATUS_ABORTED, "ABORTED clear");
      check_layer_beginning($sformatf("START after rst_n at offset %0d", offset));
    end
    $display("reset_sweep: rst_n at 33 offsets, layer taken before the reset in %0d", started);

    // hresetn a few cycles after START
    bus_offsets[0] = 0;
    bus_offsets[1] = 2;
    bus_offsets[2] = 3;
    bus_offsets[3] = 4;
    bus_offsets[4] = 5;
    bus_offsets[5] = 6;
    bus_offsets[6] = 8;
    for (int i = 0; i < 7; i++) begin
      write_configuration("configuration before hresetn");
      arm_input(case_vin_count, SOURCE_STEADY);
      arm_output(8, 0, SINK_READY, 0);
      batch_begin($sformatf("START, hresetn after %0d idle cycles", bus_offsets[i]));
      add_write(ADDRESS_CTRL, CTRL_START, RESPONSE_OKAY);
      if (bus_offsets[i] > 0) begin
        add_pause(bus_offsets[i]);
      end
      add_reset();
      add_read(ADDRESS_LAYER, LAYER_RESET, 32'hffff_ffff, RESPONSE_OKAY);
      add_read(ADDRESS_STATUS, 32'h0, ~STATUS_BUSY, RESPONSE_OKAY);
      add_pause(6);
      batch_run();
      read_status(status);
      if ((status & ~STATUS_BUSY) != 0) begin
        fail($sformatf("STATUS 0x%08h after hresetn", status));
      end
      if ((status & STATUS_BUSY) != 0) begin
        wait_vout(8, 6000, "layer taken before hresetn");
        expect_register(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, "layer taken before hresetn");
        pulse_compute_reset(3);
        wait_compute_reset_cycle(STATUS_ABORTED, 32'hffff_ffff, "abort of the layer taken before hresetn");
        clear_status(STATUS_ABORTED, "ABORTED clear");
      end else begin
        if (bus_offsets[i] >= 4) begin
          fail($sformatf("START %0d idle cycles before hresetn was not taken", bus_offsets[i]));
        end
        if (vin_index != 0) begin
          fail("vin words taken although BUSY shows no layer");
        end
        close_streams();
        wait_clk(200);
        expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, "no layer after hresetn");
      end
      $display("reset_sweep: hresetn after %0d idle cycles, layer %0s", bus_offsets[i], (status & STATUS_BUSY) != 0 ? "taken" : "dropped");
    end
  endtask

  task automatic test_back_to_back();
    load_case("backpressure", 0);
    write_configuration("first layer configuration");
    load_weights(0, 0, SOURCE_STEADY, 0);
    irq_enable = CTRL_IRQ_EN;
    start_layer(0, 0, SOURCE_STEADY, SINK_READY, "first layer");

    // next configuration during the first layer
    read_case_registers("shift_zero_relu");
    for (int i = 0; i < 10; i++) begin
      other_registers[i] = case_registers[i];
    end
    read_case_registers("backpressure");
    wait_vout(case_vout_count / 4, 16 * case_vout_count + 20000, "first layer");
    batch_begin("second configuration during the first layer");
    add_write(ADDRESS_LAYER, other_registers[0], RESPONSE_OKAY);
    add_write(ADDRESS_POST, other_registers[1] & ~(POST_WSET | POST_LSET), RESPONSE_OKAY);
    for (int k = 0; k < 8; k++) begin
      add_write(ADDRESS_BIAS + 12'(4 * k), other_registers[2 + k], RESPONSE_OKAY);
    end
    batch_run();
    complete_layer("first layer", 1);

    // LOAD and START right after DONE
    load_case("shift_zero_relu", 0);
    arm_weights(0, SOURCE_STEADY);
    batch_begin("LOAD right after DONE");
    add_write(ADDRESS_STATUS, STATUS_DONE, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_LOAD | CTRL_IRQ_EN, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    wait_weight_words(4000, "load between layers");
    wait_operation_end("load between layers", 200);
    @(posedge clk);
    forbid_weight = 1;
    check_irq(1, "DONE of the load");

    arm_input(case_vin_count, SOURCE_STEADY);
    arm_output(case_vout_count, 0, SINK_READY, 1);
    batch_begin("START right after DONE");
    add_write(ADDRESS_STATUS, STATUS_DONE, RESPONSE_OKAY);
    add_write(ADDRESS_CTRL, CTRL_START | CTRL_IRQ_EN, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    complete_layer("second layer", 0);
    check_irq(0, "after DONE clear");
  endtask

  // STATUS in every hclk cycle across the end of an operation
  // each read must be one of the steps in order, and the reads must cover the first two
  task automatic poll_status(logic [31:0] first, logic [31:0] second, logic [31:0] third, string label);
    logic [31:0] steps[3];
    int step;
    int seen;
    string trace;
    batch_begin(label);
    for (int i = 0; i < BATCH_SIZE; i++) begin
      add_read(ADDRESS_STATUS, 32'h0, 32'h0, RESPONSE_OKAY);
    end
    batch_run();

    steps[0] = first;
    steps[1] = second;
    steps[2] = third;
    step = 0;
    seen = 0;
    trace = "";
    for (int i = 0; i < BATCH_SIZE; i++) begin
      trace = {trace, $sformatf(" %0h", batch_rdata[i])};
    end
    for (int i = 0; i < BATCH_SIZE; i++) begin
      while (step < 3 && batch_rdata[i] != steps[step]) begin
        step++;
      end
      if (step == 3) begin
        fail($sformatf("%s: STATUS 0x%08h out of order, reads%s", label, batch_rdata[i], trace));
      end
      seen = step > seen ? step : seen;
    end
    if (batch_rdata[0] != first || seen < 1) begin
      fail($sformatf("%s: the reads do not span the end of the operation, reads%s", label, trace));
    end
    $display("%s: reads%s", label, trace);
  endtask

  task automatic test_status_poll();
    logic [31:0] status;
    int reads;
    load_case("shift_zero_relu", 0);
    write_configuration("status_poll configuration");

    // end of a load
    arm_weights(0, SOURCE_STEADY);
    batch_begin("LOAD");
    add_write(ADDRESS_CTRL, CTRL_LOAD, RESPONSE_OKAY);
    add_read(ADDRESS_STATUS, STATUS_BUSY, 32'hffff_ffff, RESPONSE_OKAY);
    batch_run();
    while (weight_index < WEIGHT_WORDS - 8) begin
      @(posedge clk);
    end
    poll_status(STATUS_BUSY, STATUS_DONE, STATUS_DONE, "end of a load");
    clear_status(STATUS_DONE, "load DONE clear");
    @(posedge clk);
    forbid_weight = 1;

    // end of a layer
    start_layer(0, 0, SOURCE_STEADY, SINK_READY, "layer");
    wait_vout(case_vout_count - 1, 16 * case_vout_count + 20000, "layer");
    poll_status(STATUS_BUSY, STATUS_DONE, STATUS_DONE, "end of a layer");
    if (vin_index != vin_count || vout_index != vout_count) begin
      fail("status_poll: the layer ended with words left");
    end
    clear_status(STATUS_DONE, "layer DONE clear");
    @(posedge clk);
    forbid_vin = 1;
    forbid_vout = 1;

    // a load dropped by rst_n for 3 clk cycles
    arm_weights(0, SOURCE_STEADY);
    write_register(ADDRESS_CTRL, CTRL_LOAD, RESPONSE_OKAY, "LOAD to be dropped");
    while (weight_index < WEIGHT_WORDS / 2) begin
      @(posedge clk);
    end
    fork
      pulse_compute_reset(3);
      poll_status(STATUS_BUSY, STATUS_ABORTED | STATUS_COMPUTE_RESET, STATUS_ABORTED, "load dropped by rst_n");
    join
    close_streams();
    reads = 0;
    forever begin
      read_status(status);
      if (status == STATUS_ABORTED) begin
        break;
      end
      if (status != (STATUS_ABORTED | STATUS_COMPUTE_RESET)) begin
        fail($sformatf("status_poll: STATUS 0x%08h after the dropped load", status));
      end
      reads++;
      if (reads > 400) begin
        fail("status_poll: COMPUTE_RESET did not clear");
      end
    end
    clear_status(STATUS_ABORTED, "ABORTED clear");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "phases": test_phases();
      "gaps": test_gaps();
      "weights": test_weights();
      "registers": test_registers();
      "extremes": test_extremes();
      "reset_compute": test_reset_compute();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "back_to_back": test_back_to_back();
      "status_poll": test_status_poll();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // power-on
  task automatic power_on();
    logic [31:0] status;
    int reads;
    wait (bus_monitor_on);
    repeat (SETTLING_CYCLES) @(negedge hclk);
    reads = 0;
    forever begin
      read_status(status);
      if ((status & ~STATUS_COMPUTE_RESET) != 0) begin
        fail($sformatf("STATUS 0x%08h during power-on", status));
      end
      if (status == 0 && rst_n && !reset_window) begin
        break;
      end
      reads++;
      if (reads > 100) begin
        fail("COMPUTE_RESET did not clear after power-on");
      end
    end
  endtask

  initial begin
    failed = 0;
    test_name = "workload";
    seed = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stream_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0001 + 32'h1);
    bus_state = 32'h7f4a_7c15 ^ (32'(seed) * 32'h0100_0001 + 32'h3);
    test_state = 32'h85eb_ca6b ^ (32'(seed) * 32'h0010_0001 + 32'h5);

    rst_n = 0;
    hresetn = 0;
    reset_request = 0;
    reset_low_left = 8;
    reset_window = 1;
    cycles_since_fall = 0;
    cycles_since_rise = -1;
    rise_time = 0.0;
    port_checks_on = 0;
    quiet_required = 0;
    settling = 1;
    forbid_vin = 1;
    forbid_weight = 1;
    forbid_vout = 1;
    clk_cycle = 0;

    vin_valid = 0;
    vin_data = '0;
    vin_index = 0;
    vin_count = 0;
    vin_policy = SOURCE_STEADY;
    vin_gap_left = 0;
    vin_holding = 0;
    vin_junk = stream_wide();
    wgt_valid = 0;
    wgt_data = '0;
    weight_index = 0;
    weight_count = 0;
    weight_policy = SOURCE_STEADY;
    weight_gap_left = 0;
    weight_holding = 0;
    weight_second = 0;
    weight_junk = {stream_random(), stream_random()};
    vout_ready = 0;
    vout_index = 0;
    vout_count = 0;
    vout_policy = SINK_READY;
    vout_second = 0;
    vout_compare = 1;
    vout_ready_after_count = 1;
    vout_stall = 0;
    vout_run_left = 0;
    vout_run_high = 0;
    stall_pending = 0;
    stall_data = '0;
    expected_word = '0;
    first_block_cycle = 0;
    last_block_cycle = 0;
    steady_checks = 0;

    cfg_hsel = 0;
    cfg_haddr = '0;
    cfg_htrans = 2'b00;
    cfg_hwrite = 0;
    cfg_hsize = 3'b010;
    cfg_hburst = '0;
    cfg_hprot = '0;
    cfg_hwdata = '0;
    hready_held = 0;
    batch_length = 0;
    batch_label = "";
    batch_go = 0;
    batch_finished = 0;
    bus_next = 0;
    address_entry = -1;
    data_entry = -1;
    data_cycle = 0;
    data_waits = 0;
    cycles_after_reset = 0;
    bus_hwdata = '0;
    readyout_early = 1;
    resp_early = 0;
    hold_left = 0;
    pause_left = 0;
    previous_address_entry = -1;
    power_reset_left = 3;
    bus_monitor_on = 0;
    reset_this_cycle = 0;
    sampled_readyout = 0;
    sampled_resp = 0;
    sampled_rdata = '0;
    bus_ready = 0;

    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    irq_enable = 0;
    case_name = "";
    case_rows = 0;
    case_strips = 0;
    case_vin_count = 0;
    case_vout_count = 0;

    bench_started = 1;
    power_on();
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, hclk phase %0.3f ns", test_name, seed, clk_high + clk_low,
             2.0 * hclk_half, hclk_phase);
    // a run may name several tests, separated by commas, which then run in turn
    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    // trailing words
    wait_clk(300);
    expect_register(ADDRESS_STATUS, 32'h0, 32'hffff_ffff, "final STATUS");
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
