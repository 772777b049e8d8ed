// ============================================================================
// rxe_context_store.sv : flow-context store of 512 flows
// ============================================================================
module rxe_context_store (
  input  logic                 core_clk,
  input  logic                 core_rst_n_sync,
  input  logic                 scan_en,

  // Clears from the register block and the dispatcher
  input  logic                 clear_all_start,
  input  logic                 flow_clear_valid,
  // Only the bank bit of a flow clear is needed here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]           flow_clear_flow,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 clear_store_valid,
  input  logic [8:0]           clear_store_flow,

  // Save writes, one per bank
  output logic [1:0]           save_write_valid,
  output logic [1:0][1:0]      save_write_lane,
  output logic [1:0][1:0]      save_write_context,
  output logic [1:0][8:0]      save_write_flow,
  input  logic [1:0]           save_write_clear,

  output logic                 sweep_active,
  output logic                 store_idle,

  // Restore request ports
  input  logic [3:0]           restore_request_valid,
  input  logic [3:0][1:0]      restore_request_context,
  input  logic [3:0][8:0]      restore_request_flow,
  output logic [3:0]           restore_request_grant,

  // Restore bus
  output logic [3:0]           restore_valid,
  output logic [1:0]           restore_kind,
  output logic [1:0]           restore_context,
  output logic [2:0]           restore_target,
  output logic [8:0]           restore_index,
  output logic [287:0]         restore_data,

  // Save ports
  input  logic [3:0]           save_valid,
  input  logic [3:0]           save_kind,
  input  logic [3:0][1:0]      save_context,
  input  logic [3:0][8:0]      save_flow,
  input  logic [3:0][287:0]    save_data,
  output logic [3:0]           save_grant,

  // Table access
  input  logic                 table_request_valid,
  input  logic [1:0]           table_request_kind,
  input  logic [2:0]           table_request_target,
  input  logic [8:0]           table_request_index,
  input  logic [3:0]           table_request_lane_mask,
  input  logic [3:0][1:0]      table_lane_copy,
  input  logic [287:0]         table_request_data,
  output logic                 table_done,
  output logic [287:0]         table_read_data
);

  localparam int LANES = 4;
  localparam int BANKS = 2;

  // Word multiplexer groups in each bank, 72 bits each
  localparam int WORD_GROUPS = 4;

  localparam logic [2:0] ACCESS_SAVE       = 3'd0;
  localparam logic [2:0] ACCESS_RESTORE    = 3'd1;
  localparam logic [2:0] ACCESS_FLOW_WRITE = 3'd2;
  localparam logic [2:0] ACCESS_FLOW_READ  = 3'd3;
  localparam logic [2:0] ACCESS_READBACK   = 3'd4;

  localparam logic [1:0] WORD_CONTEXT = 2'd0;

  // ==========================================================================
  // Valid sweep
  // ==========================================================================
  // The register starts set, so the sweep follows every core reset
  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (clear_all_start) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= sweep_row != 8'd255;
      sweep_row <= sweep_row + 8'd1;
    end
  end

  assign sweep_active = sweeping || !core_rst_n_sync;

  // ==========================================================================
  // Save request registers
  // ==========================================================================
  // The save request crosses from the lanes in a cycle of its own. The word
  // itself is not registered: the lane holds it until it has seen the grant,
  // so the take reads it straight from the port.
  logic [3:0]      save_valid_q;
  logic [3:0]      save_kind_q;
  logic [3:0][1:0] save_context_q;
  logic [3:0][8:0] save_flow_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      save_valid_q <= '0;
    end else begin
      save_valid_q <= save_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    save_kind_q    <= save_kind;
    save_context_q <= save_context;
    save_flow_q    <= save_flow;
  end

  // ==========================================================================
  // Port masks
  // ==========================================================================
  // A port taken in cycle t still shows its word in t+1 and t+2. The save
  // request is seen one cycle late, in t+1 to t+3, so a save port is left
  // out for three cycles. The restore request is registered from its next
  // state (below) and left out likewise.
  logic [3:0] save_grant_delayed;
  logic [3:0] save_grant_late;
  logic [3:0] restore_grant_delayed;
  logic [3:0] save_masked;

  assign save_masked = save_grant | save_grant_delayed | save_grant_late;

  // ==========================================================================
  // Bank arbiters
  // ==========================================================================
  logic                     table_busy;
  logic                     table_active;
  logic                     restore_turn;
  logic                     restore_conflict;
  logic [BANKS-1:0]         bank_hold;
  logic [BANKS-1:0][3:0]    save_request;
  logic [BANKS-1:0][3:0]    restore_request;
  logic [BANKS-1:0]         wants_restore;
  logic [BANKS-1:0]         refuse_restore;
  logic [BANKS-1:0]         arbiter_take;
  logic [BANKS-1:0]         arbiter_save;
  logic [BANKS-1:0][1:0]    arbiter_lane;
  logic [BANKS-1:0][1:0]    arbiter_last_lane;
  logic [BANKS-1:0][1:0]    arbiter_last_lane_next;

  // Only one restore per cycle fits the shared bus. The bank refused at the
  // last conflict goes first at the next one.
  assign restore_conflict = wants_restore[0] && wants_restore[1];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    assign bank_hold[bank] = sweep_active
                          || table_busy
                          || (flow_clear_valid && flow_clear_flow[0] == 1'(bank));

    assign refuse_restore[bank] = restore_conflict && restore_turn != 1'(bank);

    rxe_store_arbiter u_arbiter (
      .core_clk       (core_clk),
      .core_rst_n_sync(core_rst_n_sync),
      .hold           (bank_hold[bank]),
      .save_request   (save_request[bank]),
      .restore_request(restore_request[bank]),
      .refuse_restore (refuse_restore[bank]),
      .wants_restore  (wants_restore[bank]),
      .take_valid     (arbiter_take[bank]),
      .take_save      (arbiter_save[bank]),
      .take_lane      (arbiter_lane[bank]),
      .last_lane      (arbiter_last_lane[bank]),
      .last_lane_next (arbiter_last_lane_next[bank])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      restore_turn <= 1'b0;
    end else if (restore_conflict) begin
      restore_turn <= !restore_turn;
    end
  end

  // ==========================================================================
  // Table access
  // ==========================================================================
  logic         store_quiet;
  logic         table_bus_load;
  logic [3:0]   table_bus_lanes;
  logic [1:0]   table_bus_kind;
  logic         table_take;
  logic         table_take_bank;
  logic [2:0]   table_take_kind;
  logic [1:0]   table_take_lane;
  logic [3:0]   table_active_copy;
  logic [287:0] return_word;

  logic [BANKS-1:0]          access_valid;
  logic [BANKS-1:0][2:0]     access_kind;
  logic [BANKS-1:0][1:0]     access_lane;
  logic [BANKS-1:0][1:0]     access_context;
  // Read-back words pass only through bank 0.
  // verilator lint_off UNUSEDSIGNAL
  logic [BANKS-1:0][287:0]   access_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [BANKS-1:0][287:0]   read_word;
  logic                      return_read;
  logic                      return_restore;
  logic                      return_bank;
  logic [1:0]                return_lane;
  logic [1:0]                return_context;

  assign store_quiet = !sweep_active
                    && access_valid == '0
                    && !return_read
                    && restore_valid == '0;

  rxe_table_access u_table_access (
    .core_clk               (core_clk),
    .core_rst_n_sync        (core_rst_n_sync),
    .scan_en                (scan_en),
    .table_request_valid    (table_request_valid),
    .table_request_kind     (table_request_kind),
    .flow_bank              (table_request_index[0]),
    .table_request_lane_mask(table_request_lane_mask),
    .table_done             (table_done),
    .table_read_data        (table_read_data),
    .store_quiet            (store_quiet),
    .table_busy             (table_busy),
    .table_active           (table_active),
    .table_active_copy      (table_active_copy),
    .bus_load               (table_bus_load),
    .bus_lanes              (table_bus_lanes),
    .bus_kind               (table_bus_kind),
    .save_valid             (save_valid_q),
    .save_kind              (save_kind_q),
    .save_masked            (save_masked),
    .take_valid             (table_take),
    .take_bank              (table_take_bank),
    .take_kind              (table_take_kind),
    .take_lane              (table_take_lane),
    .readback_word          (access_data[0]),
    .flow_word              (return_word)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [BANKS-1:0]      take_valid;
  logic [BANKS-1:0][2:0] take_kind;
  logic [BANKS-1:0][1:0] take_lane;
  logic [BANKS-1:0][WORD_GROUPS-1:0][1:0] word_lane;
  logic [BANKS-1:0][3:0]                    save_request_copy;
  logic [BANKS-1:0][1:0]                    last_lane_copy;
  logic [BANKS-1:0][WORD_GROUPS/2-1:0][1:0] save_lane;
  logic [3:0][7:0]       save_row;
  logic [3:0][7:0]       restore_request_row;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row
    assign save_row[lane]            = save_flow_q[lane][8:1];
    assign restore_request_row[lane] = restore_request_flow[lane][8:1];
  end

  // First lane with a save request after the last lane served, as the bank
  // arbiter picks it, and the last lane for none
  function automatic logic [1:0] first_save_lane(input logic [3:0] request, input logic [1:0] last);
    first_save_lane = last;
    for (int step = LANES; step >= 1; step--) begin
      if (request[last + 2'(step)]) begin
        first_save_lane = last + 2'(step);
      end
    end
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       clear_here;
    logic       table_word_take;
    logic [2:0] arbiter_kind;

    assign clear_here   = clear_store_valid && clear_store_flow[0] == 1'(bank);
    assign arbiter_kind = arbiter_save[bank] ? ACCESS_SAVE : ACCESS_RESTORE;

    // The selects come from the table state register, not from the request
    // input, because they fan out to every bit of the save multiplexer
    assign take_valid[bank] = arbiter_take[bank] || (table_take && table_take_bank == 1'(bank));
    assign take_kind[bank]  = table_active ? table_take_kind : arbiter_kind;
    assign take_lane[bank]  = table_active ? table_take_lane : arbiter_lane[bank];

    assign table_word_take = table_take
                          && table_take_bank == 1'(bank)
                          && (table_take_kind == ACCESS_FLOW_WRITE || table_take_kind == ACCESS_READBACK);

    // Each two groups of the word multiplexer take their lane from their own
    // copies of table_active and of the table's lane, and form the save lane
    // from the arbiter's registers or from copies of them
    assign save_lane[bank][0] = first_save_lane(save_request[bank], arbiter_last_lane[bank]);
    assign save_lane[bank][1] = first_save_lane(save_request_copy[bank], last_lane_copy[bank]);

    for (genvar group = 0; group < WORD_GROUPS; group++) begin : g_word_group
      localparam int PAIR = group / 2;
      localparam int COPY = WORD_GROUPS / 2 * bank + PAIR;

      assign word_lane[bank][group] = table_active_copy[COPY]
                                    ? table_lane_copy[COPY]
                                    : save_lane[bank][PAIR];
    end

    rxe_store_bank #(
      .BANK(1'(bank))
    ) u_bank (
      .core_clk               (core_clk),
      .core_rst_n_sync        (core_rst_n_sync),
      .scan_en                (scan_en),
      .take_valid             (take_valid[bank]),
      .take_kind              (take_kind[bank]),
      .take_lane              (take_lane[bank]),
      .word_lane              (word_lane[bank]),
      .word_from_table        (table_active && table_take_kind == ACCESS_FLOW_WRITE),
      .table_active           (table_active),
      .table_word_take        (table_word_take),
      .save_waiting           (save_request[bank] != 4'd0),
      .save_context           (save_context_q),
      .save_row               (save_row),
      .save_data              (save_data),
      .restore_request_context(restore_request_context),
      .restore_request_row    (restore_request_row),
      .table_row              (table_request_index[8:1]),
      .table_data             (table_request_data),
      .clear_valid            (clear_here),
      .clear_row              (clear_store_flow[8:1]),
      .sweep_valid            (sweeping),
      .sweep_row              (sweep_row),
      .save_write_valid       (save_write_valid[bank]),
      .save_write_lane        (save_write_lane[bank]),
      .save_write_context     (save_write_context[bank]),
      .save_write_flow        (save_write_flow[bank]),
      .save_write_clear       (save_write_clear[bank]),
      .access_valid           (access_valid[bank]),
      .access_kind            (access_kind[bank]),
      .access_lane            (access_lane[bank]),
      .access_context         (access_context[bank]),
      .access_data            (access_data[bank]),
      .read_word              (read_word[bank])
    );
  end

  // ==========================================================================
  // Grant registers
  // ==========================================================================
  logic [3:0] save_grant_next;
  logic [3:0] restore_grant_next;

  always_comb begin
    save_grant_next    = '0;
    restore_grant_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (arbiter_take[bank] && arbiter_save[bank]) begin
        save_grant_next[arbiter_lane[bank]] = 1'b1;
      end
      if (arbiter_take[bank] && !arbiter_save[bank]) begin
        restore_grant_next[arbiter_lane[bank]] = 1'b1;
      end
    end
    if (table_take && table_take_kind == ACCESS_READBACK) begin
      save_grant_next[table_take_lane] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      save_grant            <= '0;
      restore_request_grant <= '0;
      save_grant_delayed    <= '0;
      save_grant_late       <= '0;
      restore_grant_delayed <= '0;
    end else begin
      save_grant            <= save_grant_next;
      restore_request_grant <= restore_grant_next;
      save_grant_delayed    <= save_grant;
      save_grant_late       <= save_grant_delayed;
      restore_grant_delayed <= restore_request_grant;
    end
  end

  // ==========================================================================
  // Registered save requests and save lanes
  // ==========================================================================
  // save_grant goes to the lanes' ports, so the arbiters read requests
  // registered from the next state of their terms, which hold exactly
  // save_valid_q && !save_kind_q && the flow's bank && !save_masked.
  logic [3:0] save_masked_next;

  assign save_masked_next = save_grant_next | save_grant | save_grant_delayed;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_save_request
    logic [3:0] request_next;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request_next[lane] = save_valid[lane]
                               && !save_kind[lane]
                               && save_flow[lane][0] == 1'(bank)
                               && !save_masked_next[lane];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        save_request[bank] <= '0;
      end else begin
        save_request[bank] <= request_next;
      end
    end

    // Copies of the requests and of the arbiter's last lane for the second
    // half of the bank's word multiplexer. A copy for each 72-bit group
    // would take the top's core scan chains over 1,000 flops.
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        save_request_copy[bank] <= '0;
        last_lane_copy[bank]    <= '0;
      end else begin
        save_request_copy[bank] <= request_next;
        last_lane_copy[bank]    <= arbiter_last_lane_next[bank];
      end
    end
  end

  // ==========================================================================
  // Registered restore requests
  // ==========================================================================
  // The restore request comes over the long wires from the lanes, so the
  // arbiters read it from registers, as they read save requests. A request
  // is taken at the earliest in the cycle after restore_request_valid rises
  // (specification section 4.1). The lane holds its context and flow until
  // it has seen the grant, so the take reads them from the port. A port
  // taken in cycle t shows its request in t+1 and t+2, which the registers
  // see in t+2 and t+3, so the next state leaves the port out while the
  // grant is computed, registered and delayed.
  logic [3:0] restore_masked_next;

  assign restore_masked_next = restore_grant_next | restore_request_grant | restore_grant_delayed;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_restore_request
    logic [3:0] request_next;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request_next[lane] = restore_request_valid[lane]
                               && restore_request_flow[lane][0] == 1'(bank)
                               && !restore_masked_next[lane];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        restore_request[bank] <= '0;
      end else begin
        restore_request[bank] <= request_next;
      end
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================
  // At most one bank reads in a cycle, since restores take the bus in turn
  // and flow reads run only while the arbiters are held
  logic [BANKS-1:0] bank_reads;
  logic [BANKS-1:0] bank_restores;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_return
    assign bank_restores[bank] = access_valid[bank] && access_kind[bank] == ACCESS_RESTORE;
    assign bank_reads[bank]    = bank_restores[bank]
                              || (access_valid[bank] && access_kind[bank] == ACCESS_FLOW_READ);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      return_read    <= 1'b0;
      return_restore <= 1'b0;
    end else begin
      return_read    <= bank_reads != '0;
      return_restore <= bank_restores != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    return_bank    <= bank_reads[1];
    return_lane    <= bank_reads[1] ? access_lane[1] : access_lane[0];
    return_context <= bank_reads[1] ? access_context[1] : access_context[0];
  end

  // A word with valid clear is returned as zero, because its active set may
  // never have been written since power-up
  logic [287:0] bank_word;

  assign bank_word   = read_word[return_bank];
  assign return_word = bank_word[287] ? bank_word : '0;

  // ==========================================================================
  // Restore bus
  // ==========================================================================
  logic bus_load;
  logic bus_clock;

  assign bus_load = return_restore || table_bus_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      restore_valid <= '0;
    end else if (table_bus_load) begin
      restore_valid <= table_bus_lanes;
    end else if (return_restore) begin
      restore_valid <= 4'd1 << return_lane;
    end else begin
      restore_valid <= '0;
    end
  end

  rxe_clock_gate u_bus_gate (
    .clk        (core_clk),
    .enable     (bus_load),
    .test_enable(scan_en),
    .gated_clk  (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    restore_target <= table_request_target;
    restore_index  <= table_request_index;
    if (table_bus_load) begin
      restore_kind    <= table_bus_kind;
      restore_context <= '0;
      restore_data    <= table_request_data;
    end else begin
      restore_kind    <= WORD_CONTEXT;
      restore_context <= return_context;
      restore_data    <= return_word;
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  // The lane requests are taken a cycle late, off the long wires from the
  // lanes. A request can only rise for a resident flow, whose slot keeps the
  // dispatcher's table from reading empty until the save is written.
  logic [3:0] restore_request_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      restore_request_q <= '0;
    end else begin
      restore_request_q <= restore_request_valid;
    end
  end

  assign store_idle = save_valid_q == '0
                   && restore_request_q == '0
                   && !clear_store_valid
                   && !table_busy
                   && store_quiet;

endmodule
