// ============================================================================
// rxe_apb_slave.sv : APB3 slave in front of the register bridge
// ============================================================================
module rxe_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n_sync,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Bridge, toward core_clk
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [9:0]  bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,

  // Core state, from core_clk
  input  logic        core_busy,
  input  logic        core_in_reset
);

  logic        access;
  logic        pending;
  logic        response_valid;
  logic        transfer_start;
  logic        transfer_ready;
  logic        transfer_done;
  logic [31:0] transfer_read_data;
  logic        transfer_error;
  logic        core_busy_seen;
  logic        core_reset_seen;

  // ==========================================================================
  // Bridge half on apb_clk
  // ==========================================================================
  rxe_apb_bridge_apb u_bridge_apb (
    .apb_clk             (apb_clk),
    .apb_rst_n_sync      (apb_rst_n_sync),
    .transfer_start      (transfer_start),
    .transfer_write      (apb_pwrite),
    .transfer_address    (apb_paddr[11:2]),
    .transfer_write_data (apb_pwdata),
    .transfer_ready      (transfer_ready),
    .transfer_done       (transfer_done),
    .transfer_read_data  (transfer_read_data),
    .transfer_error      (transfer_error),
    .core_busy_seen      (core_busy_seen),
    .core_reset_seen     (core_reset_seen),
    .bridge_request      (bridge_request),
    .bridge_write        (bridge_write),
    .bridge_address      (bridge_address),
    .bridge_write_data   (bridge_write_data),
    .bridge_acknowledge  (bridge_acknowledge),
    .bridge_read_data    (bridge_read_data),
    .bridge_error        (bridge_error),
    .core_busy           (core_busy),
    .core_in_reset       (core_in_reset)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================
  // Access phase, no response given yet
  assign access = apb_psel & apb_penable & ~response_valid;

  // An access that finds the bridge still settling after a reset waits in
  // place, so that the first transfer after either reset is served normally.
  assign transfer_start = access & ~pending & ~core_busy_seen & transfer_ready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n_sync) begin
      pending        <= 1'b0;
      response_valid <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= '0;
    end else begin
      response_valid <= 1'b0;
      apb_pslverr    <= 1'b0;

      if (pending) begin
        // Only a core reset ends a pending transfer early, because the
        // bridge drops its request then. A sweep started by this transfer
        // (clear_all) still lets its acknowledge through.
        if (core_reset_seen) begin
          pending        <= 1'b0;
          response_valid <= 1'b1;
          apb_pslverr    <= 1'b1;
          apb_prdata     <= '0;
        end else if (transfer_done) begin
          pending        <= 1'b0;
          response_valid <= 1'b1;
          apb_pslverr    <= transfer_error;
          apb_prdata     <= transfer_read_data;
        end
      end else if (access) begin
        if (core_busy_seen) begin
          response_valid <= 1'b1;
          apb_pslverr    <= 1'b1;
          apb_prdata     <= '0;
        end else if (transfer_ready) begin
          pending        <= 1'b1;
        end
      end
    end
  end

  // The reset asserts asynchronously, so gating with it holds pready low
  // from the first instant of an APB reset rather than from the next edge
  assign apb_pready = response_valid & apb_rst_n_sync;

endmodule
