// History writer: north input register, word packer and write pointer
//
// The symbols taken at an edge pass through three more registers, so the two
// cycles of a word stand side by side in the phase-0 cycle that writes it.
// With edges counted from the last reset edge r:
//   - phase is 1 in the cycle after r and toggles every cycle,
//   - word k holds the symbols taken at edge r+2k-1 in [47:0] (valid in [96])
//     and those taken at edge r+2k in [95:48] (valid in [97]),
//   - word k is written at edge r+2k+2 to address k mod 256, and
//     words_written is min(k+1, 256) from that edge,
//   - in a phase-0 cycle, wr_data and bypass_pack hold the word that its
//     closing edge writes, and bypass_last has both valid bits low,
//   - in a phase-1 cycle, bypass_last holds the word written at its opening
//     edge, and bypass_pack the first half of the next word with bit 97 low.
// Word 0 holds the reset edge and the cycle before it, so it is never valid.
module hist_writer
  import belukha_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [47:0]            tx_data,
  input  logic                   tx_valid,
  output logic                   phase,
  output logic                   wr_en,
  output logic [7:0]             wr_addr,
  output logic [HIST_WORD_W-1:0] wr_data,
  output logic [HIST_WORD_W-1:0] bypass_pack,
  output logic [HIST_WORD_W-1:0] bypass_last,
  output logic [8:0]             words_written
);

  // Symbols taken 0 to 3 edges ago
  logic [47:0] taken_data [4];
  logic [3:0]  taken_valid;

  always_ff @(posedge clk) begin
    taken_data[0] <= tx_data;
    taken_data[1] <= taken_data[0];
    taken_data[2] <= taken_data[1];
    taken_data[3] <= taken_data[2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= '0;
    end else begin
      taken_valid <= {taken_valid[2:0], tx_valid};
    end
  end

  // Phase and write pointer
  // Phase holds 1 in reset, so nothing is written before the first word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= 1'b1;
      wr_addr       <= '0;
      words_written <= '0;
    end else begin
      phase <= !phase;
      if (wr_en) begin
        wr_addr <= wr_addr + 8'd1;
        if (!words_written[8]) begin
          words_written <= words_written + 9'd1;
        end
      end
    end
  end

  assign wr_en = !phase;

  // Words
  assign wr_data = {taken_valid[1], taken_valid[2], taken_data[1], taken_data[2]};

  assign bypass_pack[47:0]  = phase ? taken_data[1] : taken_data[2];
  assign bypass_pack[95:48] = taken_data[1];
  assign bypass_pack[96]    = phase ? taken_valid[1] : taken_valid[2];
  assign bypass_pack[97]    = !phase && taken_valid[1];

  assign bypass_last = {phase && taken_valid[2], phase && taken_valid[3], taken_data[2], taken_data[3]};

endmodule
