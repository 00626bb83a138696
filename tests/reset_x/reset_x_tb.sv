// Four-state check: after both resets no control output of the block is unknown
module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        core_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic [3:0]  lane_clk = '0;
  logic        core_rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic [191:0] eq_data;
  logic        eq_valid;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [19:0] scan_out;
  int          errors = 0;

  always #0.45175 core_clk = ~core_clk;
  always #4.0 apb_clk = ~apb_clk;

  // Lane clocks at the core period with their own phases
  initial begin
    #0.11 forever #0.45175 lane_clk[0] = ~lane_clk[0];
  end
  initial begin
    #0.37 forever #0.45175 lane_clk[1] = ~lane_clk[1];
  end
  initial begin
    #0.58 forever #0.45175 lane_clk[2] = ~lane_clk[2];
  end
  initial begin
    #0.83 forever #0.45175 lane_clk[3] = ~lane_clk[3];
  end

  // Inputs are quiet but defined, as a system holds them during reset
  belukha_ec dut (
    .rxl_clk0     (lane_clk[0]),
    .rxl_clk1     (lane_clk[1]),
    .rxl_clk2     (lane_clk[2]),
    .rxl_clk3     (lane_clk[3]),
    .rxl_data0    (48'd0),
    .rxl_data1    (48'd0),
    .rxl_data2    (48'd0),
    .rxl_data3    (48'd0),
    .rxl_marker0  (1'b0),
    .rxl_marker1  (1'b0),
    .rxl_marker2  (1'b0),
    .rxl_marker3  (1'b0),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tx_data      (48'd0),
    .tx_valid     (1'b0),
    .frame_strobe (1'b0),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_addr     (16'd0),
    .apb_sel      (1'b0),
    .apb_enable   (1'b0),
    .apb_write    (1'b0),
    .apb_wdata    (32'd0),
    .apb_strb     (4'd0),
    .apb_prot     (3'd0),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // Check every control output on each core edge once the resets have acted
  task automatic check_outputs(input string when);
    if ($isunknown(eq_valid)) begin
      $display("X-CHECK FAIL %s: eq_valid is %b", when, eq_valid);
      errors++;
    end
    if ($isunknown(eq_data)) begin
      $display("X-CHECK FAIL %s: eq_data has unknown bits", when);
      errors++;
    end
    if ($isunknown(apb_ready)) begin
      $display("X-CHECK FAIL %s: apb_ready is %b", when, apb_ready);
      errors++;
    end
    if ($isunknown(apb_slverr)) begin
      $display("X-CHECK FAIL %s: apb_slverr is %b", when, apb_slverr);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $display("X-CHECK FAIL %s: scan_out has unknown bits", when);
      errors++;
    end
  endtask

  initial begin
    // Minimum reset lengths: 48 core cycles and 4 APB cycles
    #(48 * 0.9035);
    @(posedge apb_clk);
    #(4 * 8.0);
    check_outputs("in reset");
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (400) begin
      @(posedge core_clk);
      #0.1;
      check_outputs($sformatf("at %0t", $time));
    end
    if (errors == 0) begin
      $display("X-CHECK PASS: no control output unknown after reset");
    end else begin
      $display("X-CHECK FAIL: %0d unknown outputs", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
