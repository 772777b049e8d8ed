// ============================================================================
// rxe_store_arbiter.sv : round-robin save and restore arbiter
// ============================================================================
module rxe_store_arbiter (
  input  logic       core_clk,
  input  logic       core_rst_n_sync,

  input  logic       hold,
  input  logic [3:0] save_request,
  input  logic [3:0] restore_request,
  input  logic       refuse_restore,

  output logic       wants_restore,
  output logic       take_valid,
  output logic       take_save,
  output logic [1:0] take_lane,
  output logic [1:0] last_lane,
  output logic [1:0] last_lane_next
);

  localparam int LANES = 4;

  logic [1:0] candidate;
  logic       first_found;
  logic       first_save;
  logic [1:0] first_lane;
  logic       save_found;
  logic [1:0] save_lane;

  // ==========================================================================
  // Port order
  // ==========================================================================
  // Lanes are visited from the one after the last served, and within a lane
  // the save port comes before the restore port
  always_comb begin
    first_found = 1'b0;
    first_save  = 1'b0;
    first_lane  = last_lane;
    save_found  = 1'b0;
    save_lane   = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      candidate = last_lane + 2'(step);
      if (!first_found && (save_request[candidate] || restore_request[candidate])) begin
        first_found = 1'b1;
        first_save  = save_request[candidate];
        first_lane  = candidate;
      end
      if (!save_found && save_request[candidate]) begin
        save_found = 1'b1;
        save_lane  = candidate;
      end
    end
  end

  // ==========================================================================
  // Take decision
  // ==========================================================================
  // A bank refused the restore bus falls back to its first save, if any. A
  // taken save is therefore always the first save in order, which the save
  // word multiplexer forms from the requests and the last lane.
  assign wants_restore = !hold && first_found && !first_save;

  always_comb begin
    if (hold) begin
      take_valid = 1'b0;
      take_save  = 1'b0;
      take_lane  = first_lane;
    end else if (wants_restore && refuse_restore) begin
      take_valid = save_found;
      take_save  = 1'b1;
      take_lane  = save_lane;
    end else begin
      take_valid = first_found;
      take_save  = first_save;
      take_lane  = first_lane;
    end
  end

  assign last_lane_next = take_valid ? take_lane : last_lane;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      last_lane <= '0;
    end else begin
      last_lane <= last_lane_next;
    end
  end

endmodule
