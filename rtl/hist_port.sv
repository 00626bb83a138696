// One history copy: macro and read data register at its pins
module hist_port
  import belukha_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   wr_en,
  input  logic [7:0]             wr_addr,
  input  logic [HIST_WORD_W-1:0] wr_data,
  input  logic                   rd_en,
  input  logic [7:0]             rd_addr,
  output logic [HIST_WORD_W-1:0] rd_data
);

  // The writer owns phase-0 cycles and the reader phase-1 cycles
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(wr_en && rd_en));

  // Macro
  logic [127:0] macro_rdata;

  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (wr_en || rd_en),
    .we    (wr_en),
    .addr  (wr_en ? wr_addr : rd_addr),
    .wdata ({{(128 - HIST_WORD_W){1'b0}}, wr_data}),
    .rdata (macro_rdata)
  );

  // Read data register
  // It takes the macro output only in the cycle after a read, because a
  // write also drives the output, and then holds the word for two cycles.
  logic read_done;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= rd_en;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_done || !rst_n),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= macro_rdata[HIST_WORD_W-1:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [127-HIST_WORD_W:0] unused_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_rdata = macro_rdata[127:HIST_WORD_W];

endmodule
