// ============================================================================
// rxe_result_merger.sv : round-robin merge of lane records
// ============================================================================
module rxe_result_merger (
  input  logic             core_clk,
  input  logic             core_rst_n_sync,

  // Lane record ports
  input  logic [3:0]       record_valid,
  input  logic [3:0][42:0] record_data,
  output logic [3:0]       record_take,
  output logic [3:0]       record_sent,
  output logic [3:0][1:0]  record_sent_context,

  // Match stream
  output logic             match_valid,
  input  logic             match_ready,
  output logic [63:0]      match_data,

  output logic             merger_empty,
  output logic             record_sent_any
);

  localparam int LANES      = 4;
  localparam int FIFO_DEPTH = 4;
  localparam int CAPACITY   = FIFO_DEPTH + 1;

  // Stored record: match record bits [44:0]
  logic [FIFO_DEPTH-1:0][44:0] fifo;
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic                        fifo_empty;

  logic [3:0]  eligible;
  logic        grant_found;
  logic        grant_valid;
  logic [1:0]  grant_lane;
  logic [1:0]  candidate;
  logic [1:0]  last_lane;
  logic [1:0]  take_lane;
  logic        taking;
  logic [42:0] taken_data;

  logic [2:0]  held;
  logic [2:0]  held_next;
  logic        pop;
  logic        load_output;
  logic [44:0] output_record;
  logic [1:0]  sent_context;

  // ==========================================================================
  // Lane arbitration
  // ==========================================================================
  // A lane keeps its word up through the cycle of its take pulse, so the
  // lane granted last cycle is skipped
  assign eligible = record_valid & ~record_take;

  always_comb begin
    grant_found = 1'b0;
    grant_lane  = last_lane;
    for (int step = 1; step <= LANES; step++) begin
      candidate = last_lane + 2'(step);
      if (!grant_found && eligible[candidate]) begin
        grant_found = 1'b1;
        grant_lane  = candidate;
      end
    end
  end

  // Room counts every record granted and not yet sent. The check ignores a
  // send in the same cycle to keep match_ready off this path, and the extra
  // entry covers that slack at full rate.
  assign grant_valid = grant_found && held < 3'(CAPACITY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      record_take <= '0;
      take_lane   <= '0;
      last_lane   <= '0;
    end else begin
      record_take <= '0;
      if (grant_valid) begin
        record_take[grant_lane] <= 1'b1;
        take_lane               <= grant_lane;
        last_lane               <= grant_lane;
      end
    end
  end

  // ==========================================================================
  // Record buffer
  // ==========================================================================
  // The word is captured in the cycle of the take pulse, when the lane still
  // holds it
  assign taking     = |record_take;
  assign taken_data = record_data[take_lane];
  assign fifo_empty = write_pointer == read_pointer;

  always_ff @(posedge core_clk) begin
    if (taking) begin
      fifo[write_pointer[1:0]] <= {taken_data[42:41], take_lane, taken_data[40:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      write_pointer <= '0;
    end else if (taking) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // ==========================================================================
  // Match output register
  // ==========================================================================
  assign pop         = match_valid & match_ready;
  assign load_output = (~match_valid | match_ready) & ~fifo_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      read_pointer  <= '0;
      match_valid   <= 1'b0;
      output_record <= '0;
    end else if (load_output) begin
      read_pointer  <= read_pointer + 3'd1;
      match_valid   <= 1'b1;
      output_record <= fifo[read_pointer[1:0]];
    end else if (match_ready) begin
      match_valid   <= 1'b0;
    end
  end

  assign match_data = {19'd0, output_record};

  // ==========================================================================
  // Occupancy and sent reports
  // ==========================================================================
  // merger_empty follows the occupancy a cycle late, so that match_ready does
  // not reach it. The drained status needs no earlier view, because every
  // slot of the dispatcher is free only after the records behind it left.
  assign held_next = held + 3'(grant_valid) - 3'(pop);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      held         <= '0;
      merger_empty <= 1'b1;
    end else begin
      held         <= held_next;
      merger_empty <= held == '0 && !grant_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      record_sent     <= '0;
      record_sent_any <= 1'b0;
      sent_context    <= '0;
    end else begin
      record_sent     <= '0;
      record_sent_any <= pop;
      if (pop) begin
        record_sent[output_record[42:41]] <= 1'b1;
        sent_context                      <= output_record[44:43];
      end
    end
  end

  // One context register serves all lanes, since only one lane is told per
  // cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      record_sent_context[lane] = sent_context;
    end
  end

endmodule
