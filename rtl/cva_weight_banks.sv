module cva_weight_banks (
  input  logic          clk,
  input  logic [7:0]    write_enable,
  input  logic [7:0]    write_address,
  input  logic [127:0]  write_data,
  input  logic          read_enable,
  input  logic [7:0]    read_address,
  output logic [1023:0] weight_data
);

  // loads and layers never overlap, so a read simply wins the port
  for (genvar t = 0; t < 8; t++) begin : g_bank
    cva_sram_256x128 u_sram (
      .clk  (clk),
      .ce   (read_enable | write_enable[t]),
      .we   (~read_enable),
      .addr (read_enable ? read_address : write_address),
      .wdata(write_data),
      .rdata(weight_data[128*t +: 128])
    );
  end

endmodule
