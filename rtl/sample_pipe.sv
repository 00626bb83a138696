// Lane alignment control and the sample path to the east row
//
// The frame strobe is registered at the pin (edge s). At the first strobe
// that finds all four synchronized aligned flags set, the lanes load their
// read registers at s + 5, and at s + 5 of every later strobe each lane must
// hold its marker word or its sticky align_error bit sets. Two register
// stages carry the 192 sample bits across the block with their valid bit.
module sample_pipe
  import belukha_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             frame_strobe,
  input  logic [LANE_SAMPLES*SAMPLE_W-1:0] lane_rd_data [LANES],
  input  logic [LANES-1:0]                 lane_rd_marker,
  input  logic [LANES-1:0]                 lane_aligned,
  output logic                             lane_load,
  input  logic                             error_clear,
  output logic [LANES-1:0]                 align_error,
  output logic                             loaded,
  output logic [SAMPLES*SAMPLE_W-1:0]      samples,
  output logic                             samples_valid
);

  // Strobe and aligned flags at edge s
  logic strobe;
  logic aligned_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe      <= 1'b0;
      aligned_all <= 1'b0;
    end else begin
      strobe      <= frame_strobe;
      aligned_all <= &lane_aligned;
    end
  end

  // Load and check delay lines, edges s + 1 to s + 5. Both take loaded as
  // it stands at s + 1, so the frame of the load itself is not checked.
  logic [3:0] load_delay;
  logic [4:0] check_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_delay  <= '0;
      check_delay <= '0;
    end else begin
      load_delay  <= {load_delay[2:0], strobe && aligned_all && !loaded};
      check_delay <= {check_delay[3:0], strobe && loaded};
    end
  end

  assign lane_load = load_delay[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (lane_load) begin
      loaded <= 1'b1;
    end
  end

  // Marker check on the words read at s + 5. A miss in the cycle of a
  // clear is kept, so no error is lost.
  logic [LANES-1:0] marker_miss;

  assign marker_miss = {LANES{check_delay[4]}} & ~lane_rd_marker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error <= '0;
    end else begin
      align_error <= (align_error & {LANES{!error_clear}}) | marker_miss;
    end
  end

  // Sample stages, s + 6 and s + 7
  logic [SAMPLES*SAMPLE_W-1:0] stage_data;
  logic                        stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      samples_valid <= 1'b0;
    end else begin
      stage_valid   <= loaded;
      samples_valid <= stage_valid;
    end
  end

  // Lane n holds samples 6n to 6n + 5 in order, so the lanes stack. The
  // data stages have no reset because the valid bits guard every use.
  always_ff @(posedge clk) begin
    stage_data <= {lane_rd_data[3], lane_rd_data[2], lane_rd_data[1], lane_rd_data[0]};
    samples    <= stage_data;
  end

endmodule
