// ============================================================================
// rxe_dispatcher.sv : packet placement, residency table and lane credits
// ============================================================================
module rxe_dispatcher (
  input  logic                 core_clk,
  input  logic                 core_rst_n_sync,
  input  logic                 scan_en,

  // Packet stream
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic [15:0]          in_keep,
  input  logic [8:0]           in_flow,
  input  logic                 in_sop,
  input  logic                 in_eop,
  output logic                 in_ready,

  // Control
  input  logic                 control_enable,
  input  logic                 flow_clear_valid,
  input  logic [8:0]           flow_clear_flow,
  input  logic                 sweep_active,
  input  logic                 store_idle,
  input  logic                 merger_empty,

  // Beats to the lanes
  output logic [3:0]           beat_valid,
  output logic [1:0]           beat_context,
  output logic [8:0]           beat_flow,
  output logic                 beat_sop,
  output logic                 beat_eop,
  output logic [15:0]          beat_keep,
  output logic [127:0]         beat_data,
  input  logic [3:0][3:0]      beat_credit,
  input  logic [3:0][3:0]      packet_done,

  // Store
  input  logic [1:0]           save_write_valid,
  input  logic [1:0][1:0]      save_write_lane,
  input  logic [1:0][1:0]      save_write_context,
  input  logic [1:0][8:0]      save_write_flow,
  output logic [1:0]           save_write_clear,
  output logic                 clear_store_valid,
  output logic [8:0]           clear_store_flow,

  // Status and counters
  output logic                 status_drained,
  output logic                 packet_accepted,
  output logic                 beat_accepted,
  output logic [4:0]           bytes_accepted,
  output logic                 beat_dropped
);

  localparam int         CONTEXTS    = 16;
  localparam int         SLOTS       = 2;
  localparam int         BANKS       = 2;
  localparam int         QUEUE_DEPTH = 4;
  localparam int         LEVELS      = 8;
  localparam logic [3:0] CREDITS     = 4'd8;

  // ==========================================================================
  // Stream input
  // ==========================================================================
  // The stream is registered at the port before any logic, because the port
  // net and the input delay leave too little of the cycle. in_ready is
  // registered beside it, so the stage holds an accepted beat when both of
  // its valid and ready copies are set.
  logic         stage_clock;
  logic         stage_valid;
  logic         stage_ready;
  logic [127:0] stage_data;
  logic [15:0]  stage_keep;
  logic [8:0]   stage_flow;
  logic         stage_sop;
  logic         stage_eop;

  always_ff @(posedge core_clk) begin
    stage_valid <= in_valid;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      stage_ready <= 1'b0;
    end else begin
      stage_ready <= in_ready;
    end
  end

  rxe_clock_gate u_stage_gate (
    .clk        (core_clk),
    .enable     (in_ready),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= in_data;
    stage_keep <= in_keep;
    stage_flow <= in_flow;
    stage_sop  <= in_sop;
    stage_eop  <= in_eop;
  end

  // Framing of the staged beat
  logic       accept;
  logic       discard;
  logic       push;
  logic       packet_open;
  logic       packet_open_next;
  logic [2:0] queue_count;

  assign accept  = stage_valid && stage_ready;
  assign discard = !stage_sop && !packet_open;
  assign push    = accept && !discard;

  // A sweep closes the packet, and beats up to the next in_sop are then discarded
  always_comb begin
    packet_open_next = packet_open;
    if (sweep_active) begin
      packet_open_next = 1'b0;
    end else if (push) begin
      packet_open_next = !stage_eop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
  end

  // The queue has one entry more than the steady state needs. This keeps the
  // placement decision out of in_ready, which must come from a register. A
  // beat accepted in this cycle is not seen yet, so a high in_ready counts
  // as one more entry. With enable low, in_ready is high at most every other
  // cycle, so the end of the open packet is seen before the next beat.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !sweep_active
               && (control_enable || (packet_open_next && !in_ready))
               && queue_count + 3'(push) + 3'(in_ready) <= 3'(QUEUE_DEPTH - 1);
    end
  end

  // Counter pulses
  logic [4:0] keep_bytes;

  always_comb begin
    keep_bytes = '0;
    for (int k = 0; k < 16; k++) begin
      keep_bytes = keep_bytes + {4'd0, stage_keep[k]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      packet_accepted <= 1'b0;
      beat_accepted   <= 1'b0;
      beat_dropped    <= 1'b0;
    end else begin
      packet_accepted <= push && stage_sop;
      beat_accepted   <= push;
      beat_dropped    <= accept && discard;
    end
  end

  always_ff @(posedge core_clk) begin
    bytes_accepted <= keep_bytes;
  end

  // ==========================================================================
  // Beat queue
  // ==========================================================================
  logic [1:0]   queue_write;
  logic [3:0]   queue_read;
  logic [127:0] queue_data [QUEUE_DEPTH];
  logic [15:0]  queue_keep [QUEUE_DEPTH];
  logic [8:0]   queue_flow [QUEUE_DEPTH];
  logic         queue_sop  [QUEUE_DEPTH];
  logic         queue_eop  [QUEUE_DEPTH];
  logic         take;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic         entry_clock;
    logic         entry_write;
    logic [127:0] data_q;
    logic [15:0]  keep_q;
    logic [8:0]   flow_q;
    logic         sop_q;
    logic         eop_q;

    assign entry_write = push && queue_write == 2'(e);

    rxe_clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data_q <= stage_data;
      keep_q <= stage_keep;
      flow_q <= stage_flow;
      sop_q  <= stage_sop;
      eop_q  <= stage_eop;
    end

    assign queue_data[e] = data_q;
    assign queue_keep[e] = keep_q;
    assign queue_flow[e] = flow_q;
    assign queue_sop[e]  = sop_q;
    assign queue_eop[e]  = eop_q;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      queue_write <= '0;
      queue_read  <= 4'b0001;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end

      if (take) begin
        queue_read <= {queue_read[2:0], queue_read[3]};
      end

      queue_count <= queue_count + 3'(push) - 3'(take);
    end
  end

  // Head of the stream
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic [8:0]   head_flow;
  logic         head_sop;
  logic         head_eop;

  // The read pointer is one-hot, so that the head is an AND-OR of the
  // entries and the entry after it is the same pointer rotated
  logic [3:0] queue_after;
  logic [8:0] queue_follow_flow;
  logic [8:0] follow_flow;

  assign queue_after = {queue_read[2:0], queue_read[3]};
  assign head_valid  = queue_count != 3'd0;

  always_comb begin
    head_data         = '0;
    head_keep         = '0;
    head_flow         = '0;
    head_sop          = 1'b0;
    head_eop          = 1'b0;
    queue_follow_flow = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_data         = head_data | (queue_data[e] & {128{queue_read[e]}});
      head_keep         = head_keep | (queue_keep[e] & {16{queue_read[e]}});
      head_flow         = head_flow | (queue_flow[e] & {9{queue_read[e]}});
      head_sop          = head_sop || (queue_sop[e] && queue_read[e]);
      head_eop          = head_eop || (queue_eop[e] && queue_read[e]);
      queue_follow_flow = queue_follow_flow | (queue_flow[e] & {9{queue_after[e]}});
    end
  end

  // Flow of the beat that becomes the head once the current head is taken
  assign follow_flow = queue_count[2] || queue_count[1] ? queue_follow_flow : stage_flow;

  // ==========================================================================
  // Residency table and credits
  // ==========================================================================
  // Context index 4*context+lane, slot 0 older
  logic                           slot_valid         [CONTEXTS][SLOTS];
  logic [8:0]                     slot_flow          [CONTEXTS][SLOTS];
  logic [3:0]                     slot_packets       [CONTEXTS][SLOTS];
  logic                           slot_clear_pending [CONTEXTS][SLOTS];

  // Credits are kept as a thermometer code, bit v set for v or more credits
  logic [CONTEXTS-1:0][LEVELS:1]  credit_level;
  logic [CONTEXTS-1:0]            credit_return;
  logic [CONTEXTS-1:0]            done_pulse;
  logic [CONTEXTS-1:0]            has_credit;
  logic [CONTEXTS-1:0]            slot1_free;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      credit_return[i] = beat_credit[i % 4][i / 4];
      done_pulse[i]    = packet_done[i % 4][i / 4];
      has_credit[i]    = credit_level[i][1];
      slot1_free[i]    = !slot_valid[i][1];
    end
  end

  // ==========================================================================
  // Placement of the head packet
  // ==========================================================================
  // head_match is the lookup of the head flow in the registered table. It is
  // computed one cycle ahead and corrected for the events of that cycle.
  logic [CONTEXTS-1:0][SLOTS-1:0] head_match;
  logic [CONTEXTS-1:0][SLOTS-1:0] append_slot;
  logic [CONTEXTS-1:0]            append_ready;
  logic                           head_resident;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      append_slot[i][1] = head_match[i][1] && !slot_clear_pending[i][1] && has_credit[i];
      append_slot[i][0] = head_match[i][0] && !slot_valid[i][1] && !slot_clear_pending[i][0] && has_credit[i];
      append_ready[i]   = append_slot[i] != '0;
    end
    head_resident = head_match != '0;
  end

  // Candidate chosen in the previous cycle, checked against this cycle's table
  logic [CONTEXTS-1:0] place_candidate;
  logic [3:0]          place_index;
  logic [CONTEXTS-1:0] place_ready;
  logic                place_ok;

  assign place_ready = place_candidate & has_credit & slot1_free;
  assign place_index = index_of(place_candidate);
  assign place_ok    = place_ready != '0;

  // Decision
  logic                           sop_ready;
  logic [CONTEXTS-1:0]            sop_select;
  logic [3:0]                     append_index;
  logic [3:0]                     sop_target;
  logic [CONTEXTS-1:0]            stream_select;
  logic [3:0]                     stream_target;
  logic                           take_sop;
  logic                           take_body;
  logic [3:0]                     take_target;
  logic                           placed;
  logic [CONTEXTS-1:0]            consume;
  logic [CONTEXTS-1:0]            place_now;
  logic [CONTEXTS-1:0][SLOTS-1:0] append_hit;

  // A flow clear is applied before any first beat, so no first beat is
  // taken in the cycle of a clear, whichever flow it names.
  assign sop_ready  = head_valid && head_sop && !flow_clear_valid;
  assign sop_select = head_resident ? append_ready : place_ready;
  assign placed     = sop_ready && !head_resident && place_ok;
  assign take_sop   = sop_ready && sop_select != '0;
  assign take_body  = head_valid && !head_sop && (stream_select & has_credit) != '0;
  assign take       = take_sop || take_body;

  assign append_index = index_of(append_ready);
  assign sop_target   = head_resident ? append_index : place_index;
  assign take_target  = head_sop ? sop_target : stream_target;

  // Per-context terms do not wait for take_sop, because a ready context
  // already implies that the first beat is taken.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      place_now[i]     = sop_ready && !head_resident && place_ready[i];
      append_hit[i][0] = sop_ready && append_slot[i][0];
      append_hit[i][1] = sop_ready && append_slot[i][1];
      consume[i]       = place_now[i]
                      || (sop_ready && append_ready[i])
                      || (head_valid && !head_sop && stream_select[i] && has_credit[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_sop) begin
      stream_select <= sop_select;
      stream_target <= sop_target;
    end
  end

  // ==========================================================================
  // Candidate for the next cycle
  // ==========================================================================
  // Most credits first, then the lowest index. The index order is resolved
  // in groups of four contexts to keep the prefix terms narrow.
  function automatic logic [CONTEXTS-1:0] most_credits(
    input logic [CONTEXTS-1:0]           pool,
    input logic [CONTEXTS-1:0][LEVELS:1] level
  );
    logic [LEVELS:1][CONTEXTS-1:0] level_pool;
    logic [LEVELS:1][3:0]          group_present;
    logic [LEVELS:1][CONTEXTS-1:0] level_first;
    logic [LEVELS+1:1]             present;
    logic [CONTEXTS-1:0]           best;

    for (int v = 1; v <= LEVELS; v++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        level_pool[v][i] = pool[i] && level[i][v];
      end
      for (int g = 0; g < 4; g++) begin
        group_present[v][g] = level_pool[v][4 * g +: 4] != '0;
      end
    end

    present[LEVELS+1] = 1'b0;
    for (int v = 1; v <= LEVELS; v++) begin
      present[v] = group_present[v] != '0;
      for (int i = 0; i < CONTEXTS; i++) begin
        level_first[v][i] = level_pool[v][i]
                         && (level_pool[v][4 * (i / 4) +: 4] & 4'((32'd1 << (i % 4)) - 1)) == '0
                         && (group_present[v] & 4'((32'd1 << (i / 4)) - 1)) == '0;
      end
    end

    best = '0;
    for (int v = 1; v <= LEVELS; v++) begin
      if (present[v] && !present[v + 1]) begin
        best = best | level_first[v];
      end
    end
    return best;
  endfunction

  function automatic logic [3:0] index_of(input logic [CONTEXTS-1:0] select);
    logic [3:0] index;

    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (select[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  // Most credits, lowest index on a tie. The context that takes a first beat
  // in this cycle, placed or appended, is left out, because its count is one
  // high. After an append the lane context can still be saving that flow and
  // holds only one flow to restore, so no new flow may follow in the next
  // beat. Each case has its own choice to keep the masks off the late terms.
  logic [CONTEXTS-1:0] pool;
  logic [CONTEXTS-1:0] resident_context;
  logic [CONTEXTS-1:0] best_all;
  logic [CONTEXTS-1:0] best_not_placed;
  logic [CONTEXTS-1:0] best_not_appended;
  logic                appended;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      resident_context[i] = head_match[i] != '0;
    end
  end

  assign pool              = has_credit & slot1_free;
  assign best_all          = most_credits(pool, credit_level);
  assign best_not_placed   = most_credits(pool & ~place_candidate, credit_level);
  assign best_not_appended = most_credits(pool & ~resident_context, credit_level);

  assign appended = sop_ready && append_ready != '0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      place_candidate <= '0;
    end else if (appended) begin
      place_candidate <= best_not_appended;
    end else if (placed) begin
      place_candidate <= best_not_placed;
    end else begin
      place_candidate <= best_all;
    end
  end

  // ==========================================================================
  // Store events
  // ==========================================================================
  logic [CONTEXTS-1:0][SLOTS-1:0] done_hit;
  logic [CONTEXTS-1:0][SLOTS-1:0] done_left_empty;
  logic [CONTEXTS-1:0]            done_missing;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      done_hit[i][0]        = done_pulse[i] && slot_valid[i][0] && slot_packets[i][0] != 4'd0;
      done_hit[i][1]        = done_pulse[i] && !done_hit[i][0] && slot_valid[i][1] && slot_packets[i][1] != 4'd0;
      done_missing[i]       = done_pulse[i] && done_hit[i] == '0;
      done_left_empty[i][0] = slot_packets[i][0] == {3'd0, done_hit[i][0]};
      done_left_empty[i][1] = slot_packets[i][1] == {3'd0, done_hit[i][1]};
    end
  end

  // Save writes
  logic [BANKS-1:0][3:0]                     save_index;
  logic [BANKS-1:0][CONTEXTS-1:0][SLOTS-1:0] save_match;
  logic [BANKS-1:0]                          save_missing;
  logic [BANKS-1:0]                          save_same_clear;
  logic [BANKS-1:0]                          save_free_pending;
  logic [BANKS-1:0]                          save_free;
  logic [CONTEXTS-1:0][SLOTS-1:0]            save_hit;

  // The answer is an OR over all slots rather than a mux by context, to keep
  // save_write_clear short. No first beat is taken while the slot has a
  // pending clear or in a clear cycle, so the merged count needs no append.
  always_comb begin
    save_hit = '0;
    for (int b = 0; b < BANKS; b++) begin
      save_index[b]        = {save_write_context[b], save_write_lane[b]};
      save_same_clear[b]   = flow_clear_valid && flow_clear_flow == save_write_flow[b];
      save_free_pending[b] = 1'b0;
      save_free[b]         = 1'b0;
      for (int i = 0; i < CONTEXTS; i++) begin
        for (int s = 0; s < SLOTS; s++) begin
          save_match[b][i][s]  = save_index[b] == 4'(i)
                              && slot_valid[i][s]
                              && slot_flow[i][s] == save_write_flow[b];
          save_free_pending[b] = save_free_pending[b]
                              || (save_match[b][i][s] && done_left_empty[i][s] && slot_clear_pending[i][s]);
          save_free[b]         = save_free[b] || (save_match[b][i][s] && done_left_empty[i][s]);
          save_hit[i][s]       = save_hit[i][s] || (save_write_valid[b] && save_match[b][i][s]);
        end
      end
      save_write_clear[b] = save_write_valid[b]
                         && (save_free_pending[b] || (save_same_clear[b] && save_free[b]));
      save_missing[b]     = save_write_valid[b] && save_match[b] == '0;
    end
  end

  // Flow clear
  logic [CONTEXTS-1:0][SLOTS-1:0] clear_match;
  logic                           clear_resident;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        clear_match[i][s] = slot_valid[i][s] && slot_flow[i][s] == flow_clear_flow;
      end
    end
    clear_resident = clear_match != '0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      clear_store_valid <= 1'b0;
    end else begin
      clear_store_valid <= flow_clear_valid && !clear_resident;
    end
  end

  always_ff @(posedge core_clk) begin
    clear_store_flow <= flow_clear_flow;
  end

  // ==========================================================================
  // Merged table update
  // ==========================================================================
  logic                           next_valid         [CONTEXTS][SLOTS];
  logic [8:0]                     next_flow          [CONTEXTS][SLOTS];
  logic [3:0]                     next_packets       [CONTEXTS][SLOTS];
  logic                           next_clear_pending [CONTEXTS][SLOTS];
  logic [CONTEXTS-1:0][LEVELS:1]  next_credit_level;
  logic                           slot_kept          [CONTEXTS][SLOTS];
  logic                           slot_both_kept     [CONTEXTS];
  logic [3:0]                     merged_packets     [CONTEXTS][SLOTS];
  logic                           merged_pending     [CONTEXTS][SLOTS];
  logic [CONTEXTS-1:0]            credit_overflow;
  logic [CONTEXTS-1:0][SLOTS-1:0] packets_overflow;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      // Events on the two slots
      for (int s = 0; s < SLOTS; s++) begin
        merged_packets[i][s]   = slot_packets[i][s]
                               - {3'd0, done_hit[i][s]}
                               + {3'd0, append_hit[i][s]};
        merged_pending[i][s]   = slot_clear_pending[i][s] || (flow_clear_valid && clear_match[i][s]);
        slot_kept[i][s]        = slot_valid[i][s]
                              && !(save_hit[i][s] && done_left_empty[i][s] && !append_hit[i][s]);
        packets_overflow[i][s] = append_hit[i][s] && slot_packets[i][s] == CREDITS;
      end
      slot_both_kept[i] = slot_kept[i][0] && slot_kept[i][1];

      // Kept slots move down, and a placed flow takes the first free slot
      next_valid[i][0]         = slot_kept[i][0] || slot_kept[i][1] || place_now[i];
      next_flow[i][0]          = slot_kept[i][0] ? slot_flow[i][0]
                               : slot_kept[i][1] ? slot_flow[i][1]
                               : head_flow;
      next_packets[i][0]       = slot_kept[i][0] ? merged_packets[i][0]
                               : slot_kept[i][1] ? merged_packets[i][1]
                               : 4'd1;
      next_clear_pending[i][0] = slot_kept[i][0] ? merged_pending[i][0]
                               : slot_kept[i][1] && merged_pending[i][1];

      next_valid[i][1]         = slot_both_kept[i]
                              || ((slot_kept[i][0] || slot_kept[i][1]) && place_now[i]);
      next_flow[i][1]          = slot_both_kept[i] ? slot_flow[i][1] : head_flow;
      next_packets[i][1]       = slot_both_kept[i] ? merged_packets[i][1] : 4'd1;
      next_clear_pending[i][1] = slot_both_kept[i] && merged_pending[i][1];

      // Credits
      if (credit_return[i] && !consume[i]) begin
        next_credit_level[i] = {credit_level[i][LEVELS-1:1], 1'b1};
      end else if (consume[i] && !credit_return[i]) begin
        next_credit_level[i] = {1'b0, credit_level[i][LEVELS:2]};
      end else begin
        next_credit_level[i] = credit_level[i];
      end
      credit_overflow[i] = credit_return[i] && !consume[i] && credit_level[i][LEVELS];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!core_rst_n_sync) begin
        credit_level[i] <= '1;
        for (int s = 0; s < SLOTS; s++) begin
          slot_valid[i][s] <= 1'b0;
        end
      end else begin
        credit_level[i] <= next_credit_level[i];
        for (int s = 0; s < SLOTS; s++) begin
          slot_valid[i][s] <= next_valid[i][s];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_flow[i][s]          <= next_flow[i][s];
        slot_packets[i][s]       <= next_packets[i][s];
        slot_clear_pending[i][s] <= next_clear_pending[i][s];
      end
    end
  end

  // ==========================================================================
  // Head lookup for the next cycle
  // ==========================================================================
  // Both possible heads are matched against the slots as they will be after
  // this cycle's update: the current head if it stays, and follow_flow if
  // the head is taken. A flow placed in this cycle is seen by the next head.
  logic [CONTEXTS-1:0][SLOTS-1:0] follow_equal;
  logic                           follow_is_head;
  logic [CONTEXTS-1:0][SLOTS-1:0] stay_match;
  logic [CONTEXTS-1:0][SLOTS-1:0] follow_match;
  logic                           head_moves;

  assign follow_is_head = head_flow == follow_flow;
  assign head_moves     = take || !head_valid;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        follow_equal[i][s] = slot_flow[i][s] == follow_flow;
      end

      stay_match[i][0]   = slot_kept[i][0] ? head_match[i][0]
                         : slot_kept[i][1] && head_match[i][1];
      stay_match[i][1]   = slot_both_kept[i] && head_match[i][1];

      follow_match[i][0] = slot_kept[i][0] ? follow_equal[i][0]
                         : slot_kept[i][1] ? follow_equal[i][1]
                         : place_now[i] && follow_is_head;
      follow_match[i][1] = slot_both_kept[i] ? follow_equal[i][1]
                         : (slot_kept[i][0] || slot_kept[i][1]) && place_now[i] && follow_is_head;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      head_match <= '0;
    end else if (head_moves) begin
      head_match <= follow_match;
    end else begin
      head_match <= stay_match;
    end
  end

  // ==========================================================================
  // Beat hold
  // ==========================================================================
  // A beat without eop waits here until the next beat of the stream is seen,
  // because the lane ends a packet only on eop. It leaves with eop set when
  // that beat opens a new packet.
  logic         hold_valid;
  logic         hold_leaves;
  logic [3:0]   hold_target;
  logic [8:0]   hold_flow;
  logic         hold_sop;
  logic         hold_eop;
  logic [15:0]  hold_keep;
  logic [127:0] hold_data;
  logic         hold_clock;

  assign hold_leaves = hold_valid && (hold_eop || head_valid);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= take || (hold_valid && !hold_leaves);
    end
  end

  // Loaded with every head beat, because the register is free or leaving
  // whenever the head is valid. Without a take the copy is never used.
  rxe_clock_gate u_hold_gate (
    .clk        (core_clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_target <= take_target;
    hold_flow   <= head_flow;
    hold_sop    <= head_sop;
    hold_eop    <= head_eop;
    hold_keep   <= head_keep;
    hold_data   <= head_data;
  end

  // ==========================================================================
  // Beat output
  // ==========================================================================
  logic beat_clock;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      beat_valid <= '0;
    end else if (hold_leaves) begin
      beat_valid <= 4'b0001 << hold_target[1:0];
    end else begin
      beat_valid <= '0;
    end
  end

  rxe_clock_gate u_beat_gate (
    .clk        (core_clk),
    .enable     (hold_leaves),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_context <= hold_target[3:2];
    beat_flow    <= hold_flow;
    beat_sop     <= hold_sop;
    beat_eop     <= hold_eop || (head_valid && head_sop);
    beat_keep    <= hold_keep;
    beat_data    <= hold_data;
  end

  // ==========================================================================
  // Drained status
  // ==========================================================================
  logic table_empty;
  logic credits_home;

  always_comb begin
    table_empty  = 1'b1;
    credits_home = 1'b1;
    for (int i = 0; i < CONTEXTS; i++) begin
      table_empty  = table_empty && !slot_valid[i][0] && !slot_valid[i][1];
      credits_home = credits_home && credit_level[i][LEVELS];
    end
  end

  // in_ready low in this cycle means that no beat can reach the stage in
  // the next one
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      status_drained <= 1'b0;
    end else begin
      status_drained <= !control_enable
                     && !in_ready
                     && !accept
                     && !packet_open
                     && queue_count == 3'd0
                     && !hold_valid
                     && beat_valid == '0
                     && table_empty
                     && credits_home
                     && store_idle
                     && merger_empty;
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================
  // Checks start once a reset has acted, because the synchronized reset can
  // power up high
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync || !checks_armed) done_missing == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync || !checks_armed) save_missing == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync || !checks_armed) credit_overflow == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync || !checks_armed) packets_overflow == '0);

endmodule
