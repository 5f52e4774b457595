// Time-state banks: four 256x64 banks, half a band state (16 units) per address
module hnr_state_banks (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  for (genvar k = 0; k < 4; k++) begin : g_bank
    hnr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata[64*k +: 64]),
      .rdata (rdata[64*k +: 64])
    );
  end

endmodule
