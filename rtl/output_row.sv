// East register row: samples minus the four slot estimates, saturated
//
// Each sample loses the sum of the four slots' 11-bit estimates in one
// register stage. The five terms are reduced in carry-save form and only the
// last step is a carry-propagate add, so the stage fits the core clock.
// eq_data is zero while samples_valid is low.
module output_row
  import belukha_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [SAMPLES*SAMPLE_W-1:0]     samples,
  input  logic                            samples_valid,
  input  logic [SLOTS*SAMPLES*EST_W-1:0]  slot_est,
  output logic [SAMPLES*SAMPLE_W-1:0]     eq_data,
  output logic                            eq_valid
);

  // 128 + 4 x 1024 needs 14 bits with the sign
  localparam int SUM_W = 14;

  // Each term enters unsigned with its sign bit inverted, which adds
  // 2^(w-1) and saves the sign extension in the adders. An estimate also
  // enters as its one's complement (-e - 1), so it adds 2^(EST_W-1) - 1 in
  // all. OFFSET_BACK takes these offsets out again.
  localparam int TERM_OFFSET = 2**(SAMPLE_W-1) + SLOTS*(2**(EST_W-1) - 1);
  localparam logic [SUM_W-1:0] OFFSET_BACK = SUM_W'(2**SUM_W - TERM_OFFSET);

  function automatic logic [SUM_W-1:0] csa_sum(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_W-1:0] csa_carry(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [SAMPLES*SAMPLE_W-1:0] result;

  for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
    logic [SAMPLE_W-1:0] sample;
    logic [SUM_W-1:0]    sample_term;
    logic [SUM_W-1:0]    est_term [SLOTS];

    assign sample      = samples[i*SAMPLE_W +: SAMPLE_W];
    assign sample_term = SUM_W'({!sample[SAMPLE_W-1], sample[SAMPLE_W-2:0]});

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic [EST_W-1:0] est;

      assign est         = slot_est[(s*SAMPLES+i)*EST_W +: EST_W];
      assign est_term[s] = SUM_W'({est[EST_W-1], ~est[EST_W-2:0]});
    end

    // Carry-save reduction, three levels
    logic [SUM_W-1:0] sum_a;
    logic [SUM_W-1:0] carry_a;
    logic [SUM_W-1:0] sum_b;
    logic [SUM_W-1:0] carry_b;
    logic [SUM_W-1:0] sum_c;
    logic [SUM_W-1:0] carry_c;
    logic [SUM_W-1:0] sum_d;
    logic [SUM_W-1:0] carry_d;

    assign sum_a   = csa_sum(est_term[1], est_term[2], est_term[3]);
    assign carry_a = csa_carry(est_term[1], est_term[2], est_term[3]);
    assign sum_b   = csa_sum(est_term[0], sample_term, OFFSET_BACK);
    assign carry_b = csa_carry(est_term[0], sample_term, OFFSET_BACK);

    assign sum_c   = csa_sum(sum_a, carry_a, sum_b);
    assign carry_c = csa_carry(sum_a, carry_a, sum_b);

    assign sum_d   = csa_sum(sum_c, carry_c, carry_b);
    assign carry_d = csa_carry(sum_c, carry_c, carry_b);

    // Final add and saturation to -127..127
    // The code -128 is never sent, so the equalizer can negate any sample.
    logic [SUM_W-1:0] difference;
    logic             overflow;
    logic             negative_limit;

    assign difference     = sum_d + carry_d;
    assign overflow       = difference[SUM_W-1:SAMPLE_W-1] != {(SUM_W-SAMPLE_W+1){difference[SUM_W-1]}};
    assign negative_limit = difference[SUM_W-1] && (overflow || difference[SAMPLE_W-2:0] == '0);

    assign result[i*SAMPLE_W +: SAMPLE_W] = negative_limit ? {1'b1, {(SAMPLE_W-2){1'b0}}, 1'b1}
                                          : overflow       ? {1'b0, {(SAMPLE_W-1){1'b1}}}
                                                           : difference[SAMPLE_W-1:0];
  end

  // Output register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_data  <= '0;
    end else begin
      eq_valid <= samples_valid;
      eq_data  <= samples_valid ? result : '0;
    end
  end

endmodule
