// APB4 slave that hands each access to the core clock domain
//
// The bridge holds an access's fields in its own registers and raises req. The
// register file answers with ack after it has done the access, and the bridge
// passes the held answer to the bus, drops req and waits for ack to fall
// before it raises req again. While the core or the bridge itself is in
// reset, every transfer that is about to end gets apb_slverr at once: no
// access waits for a reset to end, and none that a reset drops ends OKAY.
module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic [15:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  // Protection attributes carry no meaning for this block
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_prot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        req,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  // Resets
  logic rst_n;
  logic core_running;

  reset_sync u_apb_rst (
    .clk         (apb_clk),
    .rst_async_n (apb_rst_n),
    .rst_n       (rst_n)
  );

  reset_sync u_core_rst (
    .clk         (apb_clk),
    .rst_async_n (core_rst_n),
    .rst_n       (core_running)
  );

  // Answer from the core
  logic ack_seen;

  sync_cell u_ack_sync (
    .clk   (apb_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // Handshake start
  // apb_ready low means an access phase is waiting, and req then tells
  // whether it has been passed on. A new setup phase is passed on at once if
  // the previous handshake has ended.
  logic setup_phase;
  logic launch;

  assign setup_phase = apb_sel & ~apb_enable;
  assign launch      = core_running & ~ack_seen & (apb_ready ? setup_phase : ~req);

  // Request fields
  // These have no reset. They load as a handshake starts, and also at each
  // setup phase in the bridge's own reset, where none starts. The register
  // file takes them within five core cycles of req rising, well inside the
  // apb_clk cycle before they can load again.
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      req_write <= apb_write;
      req_addr  <= apb_addr;
      req_wdata <= apb_wdata;
      req_strb  <= apb_strb;
    end
  end

  // Bus side and req
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      // A setup phase, or an access phase still waiting, ends in the next
      // cycle with slverr; the idle bus keeps slverr low.
      req        <= 1'b0;
      apb_ready  <= 1'b1;
      apb_slverr <= apb_sel & (~apb_enable | ~apb_ready);
      apb_rdata  <= '0;
    end else if (apb_ready) begin
      req        <= launch;
      apb_ready  <= ~setup_phase | ~core_running;
      apb_slverr <= setup_phase & ~core_running;
    end else if (!core_running) begin
      req        <= 1'b0;
      apb_ready  <= 1'b1;
      apb_slverr <= 1'b1;
    end else if (req && ack_seen) begin
      // ack_rdata and ack_err have been stable since ack rose
      req        <= 1'b0;
      apb_ready  <= 1'b1;
      apb_slverr <= ack_err;
      apb_rdata  <= ack_rdata;
    end else begin
      req        <= req | launch;
    end
  end

endmodule
