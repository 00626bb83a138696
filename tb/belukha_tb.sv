// Self-checking top-level testbench of belukha_ec
module belukha_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import belukha_model::*;
  import belukha_bench_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic [47:0]  tx_data;
  logic         tx_valid;
  logic         frame_strobe;
  logic [191:0] eq_data;
  logic         eq_valid;
  logic [3:0]   lane_clk;
  logic [47:0]  lane_data [LANES];
  logic [3:0]   lane_marker;
  logic         apb_clk;
  logic         apb_rst_n;
  logic [15:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [3:0]   apb_strb;
  logic [2:0]   apb_prot;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [19:0]  scan_out;

  belukha_ec dut (
    .rxl_clk0     (lane_clk[0]),
    .rxl_clk1     (lane_clk[1]),
    .rxl_clk2     (lane_clk[2]),
    .rxl_clk3     (lane_clk[3]),
    .rxl_data0    (lane_data[0]),
    .rxl_data1    (lane_data[1]),
    .rxl_data2    (lane_data[2]),
    .rxl_data3    (lane_data[3]),
    .rxl_marker0  (lane_marker[0]),
    .rxl_marker1  (lane_marker[1]),
    .rxl_marker2  (lane_marker[2]),
    .rxl_marker3  (lane_marker[3]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .frame_strobe (frame_strobe),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_addr     (apb_addr),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .apb_prot     (apb_prot),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  bench_tests bench;

  task automatic wait_until(real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Inputs as the bench requests them
  function automatic void apply_resets();
    core_rst_n = bench.core_rst_n;
    apb_rst_n = bench.apb_rst_n;
  endfunction

  function automatic void apply_apb();
    apb_sel = bench.apb_sel;
    apb_enable = bench.apb_enable;
    apb_write = bench.apb_write;
    apb_addr = bench.apb_addr;
    apb_wdata = bench.apb_wdata;
    apb_strb = bench.apb_strb;
    apb_prot = bench.apb_prot;
  endfunction

  // Core clock; the monitor and the north inputs run at the falling edge
  task automatic core_clock();
    core_clk = 0;
    for (int c = 1; ; c++) begin
      wait_until(bench.origin + c * bench.period);
      core_clk = 1;
      bench.cycle = c;
      wait_until(bench.origin + (c + 0.5) * bench.period);
      core_clk = 0;
      bench.core_side(c, eq_data, eq_valid);
      tx_data = bench.tx_data;
      tx_valid = bench.tx_valid;
      frame_strobe = bench.frame_strobe;
    end
  endtask

  // APB clock; requests are applied 5 ps and outputs sampled 10 ps after
  // the falling edge
  task automatic apb_clock();
    apb_clk = 0;
    for (int m = 1; ; m++) begin
      wait_until(bench.apb_origin + m * bench.apb_period);
      apb_clk = 1;
      wait_until(bench.apb_origin + (m + 0.5) * bench.apb_period);
      apb_clk = 0;
      #0.005;
      apply_apb();
      #0.005;
      bench.apb_ready = apb_ready;
      bench.apb_slverr = apb_slverr;
      bench.apb_rdata = apb_rdata;
      bench.apb_side(m, apb_sel);
    end
  endtask

  // Lane clock and data, launched on the falling edge before capture. A
  // phase change stretches the clock, never shortens it.
  task automatic lane_driver(int lane);
    real last_rise = 0.0;
    real rise;
    real earliest;
    int  edge_index;
    forever begin
      earliest = last_rise + bench.period;
      if ($realtime + 0.5 * bench.period > earliest) earliest = $realtime + 0.5 * bench.period;
      edge_index = int'($ceil((earliest - bench.origin) / bench.period - bench.lane_offset[lane] - 1.0e-6));
      rise = bench.origin + (edge_index + bench.lane_offset[lane]) * bench.period;
      wait_until(rise - 0.5 * bench.period);
      lane_clk[lane] = 0;
      if (edge_index >= 1) begin
        lane_data[lane] = bench.stim.lane_data(lane, edge_index);
        lane_marker[lane] = bench.stim.lane_marker(lane, edge_index);
      end else begin
        lane_data[lane] = '0;
        lane_marker[lane] = 0;
      end
      wait_until(rise);
      lane_clk[lane] = 1;
      bench.lane_capture(lane, edge_index, lane_data[lane]);
      last_rise = rise;
    end
  endtask

  initial begin
    bench = new();
    bench.setup();
    bench.prepare_source();
    apply_resets();
    apply_apb();
    tx_data = '0;
    tx_valid = 0;
    frame_strobe = 0;
    lane_clk = '0;
    lane_marker = '0;
    for (int n = 0; n < LANES; n++) lane_data[n] = '0;
    fork
      forever begin
        @(bench.core_rst_n or bench.apb_rst_n);
        apply_resets();
      end
      core_clock();
      apb_clock();
      lane_driver(0);
      lane_driver(1);
      lane_driver(2);
      lane_driver(3);
      bench.watchdog(bench.watchdog_ns(bench.test_name));
    join_none
    bench.start();
    bench.run();
  end

endmodule
