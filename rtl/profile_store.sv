// Three profile macros, their clear after reset and the access arbiter
module profile_store
  import belukha_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  output logic                      clear_busy,
  input  logic                      wr,
  input  logic [PROFILE_ADDR_W-1:0] wr_addr,
  input  logic [127:0]              wr_data,
  input  logic                      search_rd,
  input  logic [PROFILE_ADDR_W-1:0] search_addr,
  output logic                      search_gnt,
  output logic                      search_valid,
  input  logic                      bus_rd,
  input  logic [PROFILE_ADDR_W-1:0] bus_addr,
  output logic                      bus_gnt,
  output logic                      bus_valid,
  output logic [127:0]              rd_data
);

  localparam int MACROS = PROFILE_WORDS / 256;

  // Clear of all three macros after reset
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
      clear_addr <= '0;
    end else if (clear_busy) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // One access a cycle: clear, locator write, search read, bus read
  logic                      access;
  logic [PROFILE_ADDR_W-1:0] access_addr;
  logic [1:0]                access_macro;
  logic [7:0]                macro_addr;
  logic [127:0]              macro_wdata;
  logic                      macro_we;
  logic [MACROS-1:0]         macro_ce;

  assign search_gnt   = search_rd && !clear_busy && !wr;
  assign bus_gnt      = bus_rd && !clear_busy && !wr && !search_rd;
  assign access       = wr || search_gnt || bus_gnt;
  assign access_addr  = wr ? wr_addr : (search_rd ? search_addr : bus_addr);
  assign access_macro = access_addr[PROFILE_ADDR_W-1:8];
  assign macro_addr   = clear_busy ? clear_addr : access_addr[7:0];
  assign macro_wdata  = clear_busy ? '0 : wr_data;
  assign macro_we     = clear_busy || wr;

  for (genvar m = 0; m < MACROS; m++) begin : g_ce
    assign macro_ce[m] = clear_busy || (access && access_macro == 2'(m));
  end

  // Read returns: the macro drives its word after edge g+1 and the pin
  // register takes it at edge g+2
  logic [MACROS-1:0] read_1;
  logic [MACROS-1:0] read_2;
  logic              search_1;
  logic              bus_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1       <= '0;
      read_2       <= '0;
      search_1     <= 1'b0;
      search_valid <= 1'b0;
      bus_1        <= 1'b0;
      bus_valid    <= 1'b0;
    end else begin
      read_1       <= macro_ce & {MACROS{!macro_we}};
      read_2       <= read_1;
      search_1     <= search_gnt;
      search_valid <= search_1;
      bus_1        <= bus_gnt;
      bus_valid    <= bus_1;
    end
  end

  // Macros and their read registers at the pins
  logic [127:0] macro_rdata [MACROS];
  logic [127:0] pin_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic         macro_clk;
    logic         pin_en;
    logic         pin_clk;
    logic [127:0] pin_word;

    // A macro takes the clock only in the cycles that access it. The macro does nothing on an
    // edge with ce low, and its model prices every clock edge alike, while these macros are
    // accessed in about 1% of the cycles once the clear after reset is done.
    clock_gate u_macro_gate (
      .clk     (clk),
      .en      (macro_ce[m]),
      .test_en (scan_en),
      .gclk    (macro_clk)
    );

    sram_256x128 u_prof (
      .clk   (macro_clk),
      .ce    (macro_ce[m]),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );

    assign pin_en = read_1[m] || !rst_n;

    clock_gate u_pin_gate (
      .clk     (clk),
      .en      (pin_en),
      .test_en (scan_en),
      .gclk    (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_word <= macro_rdata[m];
    end

    assign pin_data[m] = pin_word;
  end

  always_comb begin
    rd_data = '0;
    for (int m = 0; m < MACROS; m++) begin
      rd_data = rd_data | (pin_data[m] & {128{read_2[m]}});
    end
  end

endmodule
