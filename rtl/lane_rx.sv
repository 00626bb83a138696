// The lane side captures every word at the pins, writes it into the next of
// eight buffer entries and raises aligned at the first marker after reset.
// On load the core side reads the entry whose marker bit is set, and from
// then on a one-hot read pointer walks the buffer at the lane's own rate.
// Entries reach core_clk only through the read mux, whose select comes from
// core registers, and every entry is written at least a cycle before it is read.
module lane_rx (
  input  logic        rxl_clk,
  input  logic [47:0] rxl_data,
  input  logic        rxl_marker,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_sync_n,
  input  logic        load,
  output logic [47:0] rd_data,
  output logic        rd_marker,
  output logic        aligned_sync
);

  localparam int DEPTH = 8;

  // Lane reset
  logic lane_rst_n;

  reset_sync u_lane_rst (
    .clk         (rxl_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (lane_rst_n)
  );

  // Capture register. The flops take the pins directly, with no reset or
  // enable, because they are placed in a column at the pins and their data
  // delay is balanced against the lane clock.
  logic [47:0] capture_data;
  logic        capture_marker;

  always_ff @(posedge rxl_clk) begin
    capture_data   <= rxl_data;
    capture_marker <= rxl_marker;
  end

  // The capture flops have no reset, so a word taken while the lane is in
  // reset is kept out of the buffer and the aligned flag by capture_valid.
  logic capture_valid;

  always_ff @(posedge rxl_clk) begin
    if (!lane_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
    end
  end

  // Write pointer
  logic [2:0] write_ptr;

  always_ff @(posedge rxl_clk) begin
    if (!lane_rst_n) begin
      write_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  // Aligned flag
  logic aligned;

  always_ff @(posedge rxl_clk) begin
    if (!lane_rst_n) begin
      aligned <= 1'b0;
    end else if (capture_valid && capture_marker) begin
      aligned <= 1'b1;
    end
  end

  sync_cell u_aligned_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (aligned),
    .q     (aligned_sync)
  );

  // Buffer entries, each on its own gated clock
  logic [47:0]      entry_data [DEPTH];
  logic [DEPTH-1:0] entry_marker;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        write_sel;
    logic        entry_clk;
    logic [47:0] data;
    logic        marker;

    assign write_sel = capture_valid && (write_ptr == 3'(i));

    clock_gate u_gate (
      .clk     (rxl_clk),
      .en      (write_sel || !lane_rst_n),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    // Only the marker bit resets. The data bits are read only through the
    // read pointer, which first points here long after the entry is written.
    always_ff @(posedge entry_clk) begin
      if (!lane_rst_n) begin
        marker <= 1'b0;
      end else begin
        marker <= capture_marker;
      end
    end

    always_ff @(posedge entry_clk) begin
      data <= capture_data;
    end

    assign entry_data[i]   = data;
    assign entry_marker[i] = marker;
  end

  // Read select
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] read_sel;

  // An empty select clears the read register and the pointer, which gives
  // them their synchronous reset without a gate on every data bit.
  always_comb begin
    if (!core_rst_sync_n) begin
      read_sel = '0;
    end else if (load) begin
      read_sel = entry_marker;
    end else begin
      read_sel = read_ptr;
    end
  end

  // Read mux over the buffer entries
  logic [47:0] read_data;
  logic        read_marker;

  always_comb begin
    read_data   = '0;
    read_marker = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data   = read_data | (entry_data[i] & {48{read_sel[i]}});
      read_marker = read_marker | (entry_marker[i] & read_sel[i]);
    end
  end

  // Read register and pointer
  always_ff @(posedge core_clk) begin
    read_ptr  <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
    rd_data   <= read_data;
    rd_marker <= read_marker;
  end

endmodule
