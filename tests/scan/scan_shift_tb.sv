// Scan shift of the stitched netlist: every chain gives back its own pattern after its length
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 20;
  localparam real PERIOD = 10.0;

  // Marker, chain number, alternating bits and a closing pair, shifted in first bit first
  localparam int PATTERN_W = 48;

  function automatic logic [PATTERN_W-1:0] pattern(input int chain);
    return {4'b1101, 8'(chain), 32'hAAAA_AAAA, 4'b0011};
  endfunction

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [191:0]      eq_data;
  logic              eq_valid;
  logic [31:0]       apb_rdata;
  logic              apb_ready;
  logic              apb_slverr;

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Every clock shifts on the same edges, and functional inputs are held quiet
  belukha_ec dut (
    .rxl_clk0     (shift_clk),
    .rxl_clk1     (shift_clk),
    .rxl_clk2     (shift_clk),
    .rxl_clk3     (shift_clk),
    .rxl_data0    (48'd0),
    .rxl_data1    (48'd0),
    .rxl_data2    (48'd0),
    .rxl_data3    (48'd0),
    .rxl_marker0  (1'b0),
    .rxl_marker1  (1'b0),
    .rxl_marker2  (1'b0),
    .rxl_marker3  (1'b0),
    .core_clk     (shift_clk),
    .core_rst_n   (1'b1),
    .tx_data      (48'd0),
    .tx_valid     (1'b0),
    .frame_strobe (1'b0),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .apb_clk      (shift_clk),
    .apb_rst_n    (1'b1),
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
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Bit shifted into a chain before rising edge k. A flush of zeros longer than the longest
  // chain defines every flop, then the pattern follows, then zeros again.
  int flush;

  function automatic logic bit_in(input int chain, input int k);
    logic [PATTERN_W-1:0] bits = pattern(chain);
    if (k < flush || k >= flush + PATTERN_W) begin
      return 1'b0;
    end
    return bits[PATTERN_W - 1 - (k - flush)];
  endfunction

  int   length [CHAINS];
  int   measured_length [CHAINS];
  logic fill_level [CHAINS];
  logic first_seen [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   errors = 0;

  initial begin
    int value;
    int longest = 0;
    int cycles;

    // Chain lengths from the layout's chain report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=)", chain, chain);
        $fatal(1);
      end
      length[chain] = value;
      measured_length[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (value > longest) begin
        longest = value;
      end
    end
    flush = longest + 8;
    cycles = flush + longest + PATTERN_W + 8;

    // Shift
    // scan_out is read after edge k, and SI changes at the falling edge before edge k + 1. Each
    // scan flop has QN only, so a chain of L flops gives back bit k - L + 1 inverted L times.
    for (int k = 0; k < cycles; k++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;

        // Length and level from the response alone
        if (k == flush - 1) begin
          fill_level[chain] = scan_out[chain];
        end
        if (k >= flush && measured_length[chain] == 0 && scan_out[chain] !== fill_level[chain]) begin
          measured_length[chain] = k - flush + 1;
          first_seen[chain] = scan_out[chain];
        end

        // Exact comparison from the end of the flush on
        if (k >= flush - 1) begin
          expected = bit_in(chain, k - length[chain] + 1) ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = k;
            end
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = bit_in(chain, k + 1);
      end
    end

  // Results, one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(fill_level[chain])) begin
        $display("SCAN FAIL chain %0d: scan_out is %b after the flush", chain, fill_level[chain]);
        errors++;
      end else if (measured_length[chain] == 0) begin
        $display("SCAN FAIL chain %0d: the pattern never came out (%0d cycles)", chain,
                 cycles - flush);
        errors++;
      end else if ($isunknown(first_seen[chain])) begin
        $display("SCAN FAIL chain %0d: scan_out went to %b after %0d cycles", chain,
                 first_seen[chain], measured_length[chain]);
        errors++;
      end else if (measured_length[chain] != length[chain]) begin
        $display("SCAN FAIL chain %0d: length %0d, the chain report gives %0d", chain,
                 measured_length[chain], length[chain]);
        errors++;
      end else if (fill_level[chain] !== length[chain][0]) begin
        $display("SCAN FAIL chain %0d: %0d flops but the chain is %s", chain, length[chain],
                 fill_level[chain] ? "inverting" : "non-inverting");
        errors++;
      end else if (mismatches[chain] != 0) begin
        $display("SCAN FAIL chain %0d: %0d bits differ from the pattern, the first after %0d cycles",
                 chain, mismatches[chain], first_mismatch[chain] - flush + 1);
        errors++;
      end else begin
        $display("SCAN PASS chain %0d: length %0d, %s", chain, length[chain],
                 length[chain][0] ? "inverting" : "non-inverting");
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS: all %0d chains shift their patterns exactly", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
