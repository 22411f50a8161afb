`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 0.88889;
  localparam real HCLK_PERIOD = 2.5;
  localparam int IDLE_CYCLES = 400;
  localparam int WEIGHT_WORDS = 2048;
  localparam int VIN_WORDS = 8;
  localparam int ITEMS = 15;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         vin_valid = 1'b0;
  logic [127:0] vin_data = '0;
  logic         vin_ready;
  logic         wgt_valid = 1'b0;
  logic [63:0]  wgt_data = '0;
  logic         wgt_ready;
  logic         vout_valid;
  logic [127:0] vout_data;
  logic         vout_ready = 1'b1;
  logic         cfg_hsel = 1'b0;
  logic [11:0]  cfg_haddr = '0;
  logic [1:0]   cfg_htrans = 2'b00;
  logic         cfg_hwrite = 1'b0;
  logic [2:0]   cfg_hsize = 3'b010;
  logic [2:0]   cfg_hburst = '0;
  logic [3:0]   cfg_hprot = '0;
  logic [31:0]  cfg_hwdata = '0;
  logic         cfg_hready;
  logic         cfg_hreadyout;
  logic         cfg_hresp;
  logic [31:0]  cfg_hrdata;
  logic         cfg_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  assign cfg_hready = cfg_hreadyout;

  cva_top dut (.*);

  // clocks, the first hclk edge after one full period of hresetn
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // sampled items
  string item_name [ITEMS] = '{"vin_ready", "wgt_ready", "vout_valid", "scan_out",
                               "u_tile_0.ps_valid", "u_tile_1.ps_valid", "u_tile_2.ps_valid", "u_tile_3.ps_valid",
                               "u_tile_4.ps_valid", "u_tile_5.ps_valid", "u_tile_6.ps_valid", "u_tile_7.ps_valid",
                               "cfg_hreadyout", "cfg_hresp", "cfg_irq"};
  int item_samples [ITEMS];
  int item_unknown [ITEMS];
  string phase = "reset";
  bit check_clk = 0;
  bit check_hclk = 0;
  int clk_cycle = 0;

  function automatic void note(int index, logic unknown_value);
    item_samples[index]++;
    if (unknown_value) begin
      if (item_unknown[index] == 0) begin
        $display("four_state: first unknown %s in %s at %0.3f ns", item_name[index], phase, $realtime);
      end
      item_unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    clk_cycle++;
    if (check_clk) begin
      note(0, $isunknown(vin_ready));
      note(1, $isunknown(wgt_ready));
      note(2, $isunknown(vout_valid));
      note(3, $isunknown(scan_out));
      note(4, $isunknown(dut.u_tile_0.ps_valid));
      note(5, $isunknown(dut.u_tile_1.ps_valid));
      note(6, $isunknown(dut.u_tile_2.ps_valid));
      note(7, $isunknown(dut.u_tile_3.ps_valid));
      note(8, $isunknown(dut.u_tile_4.ps_valid));
      note(9, $isunknown(dut.u_tile_5.ps_valid));
      note(10, $isunknown(dut.u_tile_6.ps_valid));
      note(11, $isunknown(dut.u_tile_7.ps_valid));
    end
  end

  always @(negedge hclk) begin
    if (check_hclk) begin
      note(12, $isunknown(cfg_hreadyout));
      note(13, $isunknown(cfg_hresp));
      note(14, $isunknown(cfg_irq));
    end
  end

  function automatic void end_phase(string next);
    for (int index = 0; index < ITEMS; index++) begin
      $display("four_state: %s %s unknown %0d of %0d", phase, item_name[index], item_unknown[index], item_samples[index]);
      item_samples[index] = 0;
      item_unknown[index] = 0;
    end
    phase = next;
  endfunction

  // bus master, one transfer at a time
  task automatic ahb_transfer(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                              output logic response);
    int waits;

    @(posedge hclk);
    #0.1;
    cfg_hsel = 1'b1;
    cfg_htrans = 2'b10;
    cfg_hwrite = write;
    cfg_haddr = address;
    cfg_hsize = 3'b010;
    do @(negedge hclk); while (cfg_hready !== 1'b1);
    @(posedge hclk);
    #0.1;
    cfg_hsel = 1'b0;
    cfg_htrans = 2'b00;
    cfg_hwrite = 1'b0;
    cfg_hwdata = write ? data : $urandom;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (cfg_hready === 1'b1 || waits > 16) break;
      waits++;
    end
    rdata = cfg_hrdata;
    response = cfg_hresp;
    @(posedge hclk);
    #0.1;
    $display("four_state: %s 0x%03h data 0x%08h response %b after %0d waits", write ? "write" : "read", address,
             write ? data : rdata, response, waits);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
    #0.05;
  endtask

  logic [31:0] rdata;
  logic response;
  int sent;
  int cycles;

  initial begin
    // resets at their minimum lengths, registers start at X
    fork
      begin
        @(posedge hclk);
        #0.1;
        hresetn = 1'b1;
        check_hclk = 1;
      end
      #(3 * CLK_PERIOD) rst_n = 1'b1;
    join

    // compute side from the first edge rst_c has certainly reached the outputs
    wait (clk_cycle >= 8);
    check_clk = 1;
    wait (clk_cycle >= 2 + 32 + 8);
    end_phase("idle");

    // idle inputs
    wait_clk(IDLE_CYCLES);
    ahb_transfer(1'b0, 12'h004, 32'h0, rdata, response);
    end_phase("load");

    // full weight load, irq enabled
    ahb_transfer(1'b1, 12'h000, 32'h0000_0006, rdata, response);
    wgt_valid = 1'b1;
    wgt_data = {$urandom, $urandom};
    sent = 0;
    cycles = 0;
    while (sent < WEIGHT_WORDS && cycles < 20 * WEIGHT_WORDS) begin
      @(negedge clk);
      response = wgt_ready === 1'b1;
      @(posedge clk);
      #0.05;
      if (response) begin
        sent++;
        wgt_data = {$urandom, $urandom};
      end
      cycles++;
    end
    wgt_valid = 1'b0;
    $display("four_state: weight words sent %0d of %0d", sent, WEIGHT_WORDS);
    wait_clk(100);
    ahb_transfer(1'b0, 12'h004, 32'h0, rdata, response);
    end_phase("layer");

    // start a layer and send a few vin words
    ahb_transfer(1'b1, 12'h004, 32'h0000_0006, rdata, response);
    ahb_transfer(1'b1, 12'h000, 32'h0000_0005, rdata, response);
    vin_valid = 1'b1;
    vin_data = {4{$urandom}};
    sent = 0;
    cycles = 0;
    while (sent < VIN_WORDS && cycles < 1000) begin
      @(negedge clk);
      response = vin_ready === 1'b1;
      @(posedge clk);
      #0.05;
      if (response) begin
        sent++;
        vin_data = {$urandom, $urandom, $urandom, $urandom};
      end
      cycles++;
    end
    vin_valid = 1'b0;
    $display("four_state: vin words sent %0d of %0d", sent, VIN_WORDS);
    wait_clk(IDLE_CYCLES);
    ahb_transfer(1'b0, 12'h004, 32'h0, rdata, response);
    end_phase("done");

    $display("four_state: end");
    $finish;
  end

  initial begin
    #100us;
    $display("four_state: time-out in %s", phase);
    $finish;
  end

endmodule
