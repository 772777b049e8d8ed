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
  localparam int         QUEUE_DEPTH = 3;
  localparam int         LEVELS      = 8;
  localparam logic [3:0] CREDITS     = 4'd8;

  // ==========================================================================
  // Stream input
  // ==========================================================================
  logic       accept;
  logic       discard;
  logic       push;
  logic       packet_open;
  logic       packet_open_next;
  logic [1:0] queue_count;

  assign accept  = in_valid && in_ready;
  assign discard = !in_sop && !packet_open;
  assign push    = accept && !discard;

  // A sweep closes the packet, and beats up to the next in_sop are then discarded
  always_comb begin
    packet_open_next = packet_open;
    if (sweep_active) begin
      packet_open_next = 1'b0;
    end else if (push) begin
      packet_open_next = !in_eop;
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
  // placement decision out of in_ready, which must come from a register.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !sweep_active
               && (control_enable || packet_open_next)
               && ({1'b0, queue_count} + {2'b00, push} <= 3'd2);
    end
  end

  // Counter pulses
  logic [4:0] keep_bytes;

  always_comb begin
    keep_bytes = '0;
    for (int k = 0; k < 16; k++) begin
      keep_bytes = keep_bytes + {4'd0, in_keep[k]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      packet_accepted <= 1'b0;
      beat_accepted   <= 1'b0;
      beat_dropped    <= 1'b0;
    end else begin
      packet_accepted <= push && in_sop;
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
  logic [1:0]   queue_read;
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
      data_q <= in_data;
      keep_q <= in_keep;
      flow_q <= in_flow;
      sop_q  <= in_sop;
      eop_q  <= in_eop;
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
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_write + 2'd1;
      end

      if (take) begin
        queue_read <= queue_read == 2'(QUEUE_DEPTH - 1) ? 2'd0 : queue_read + 2'd1;
      end

      queue_count <= queue_count + {1'b0, push} - {1'b0, take};
    end
  end

  // Head of the stream
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic [8:0]   head_flow;
  logic         head_sop;
  logic         head_eop;

  assign head_valid = queue_count != 2'd0;
  assign head_data  = queue_data[queue_read];
  assign head_keep  = queue_keep[queue_read];
  assign head_flow  = queue_flow[queue_read];
  assign head_sop   = queue_sop[queue_read];
  assign head_eop   = queue_eop[queue_read];

  // ==========================================================================
  // Residency table and credits
  // ==========================================================================
  // Context index 4*context+lane, slot 0 older
  logic                              slot_valid         [CONTEXTS][SLOTS];
  logic [8:0]                        slot_flow          [CONTEXTS][SLOTS];
  logic [3:0]                        slot_packets       [CONTEXTS][SLOTS];
  logic                              slot_clear_pending [CONTEXTS][SLOTS];
  logic [3:0]                        credit             [CONTEXTS];

  logic [CONTEXTS-1:0]               credit_return;
  logic [CONTEXTS-1:0]               done_pulse;
  logic [CONTEXTS-1:0]               has_credit;
  logic [CONTEXTS-1:0][LEVELS:1]     credit_level;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      credit_return[i] = beat_credit[i % 4][i / 4];
      done_pulse[i]    = packet_done[i % 4][i / 4];
      has_credit[i]    = credit[i] != 4'd0;
      for (int v = 1; v <= LEVELS; v++) begin
        credit_level[i][v] = credit[i] >= 4'(v);
      end
    end
  end

  // ==========================================================================
  // Placement of the head packet
  // ==========================================================================
  logic [CONTEXTS-1:0][SLOTS-1:0] head_match;
  logic                           head_resident;
  logic [CONTEXTS-1:0]            append_ready;
  logic [CONTEXTS-1:0]            candidate;

  always_comb begin
    head_resident = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        head_match[i][s] = slot_valid[i][s] && slot_flow[i][s] == head_flow;
        head_resident    = head_resident || head_match[i][s];
      end

      if (slot_valid[i][1]) begin
        append_ready[i] = head_match[i][1] && !slot_clear_pending[i][1] && has_credit[i];
      end else begin
        append_ready[i] = head_match[i][0] && !slot_clear_pending[i][0] && has_credit[i];
      end

      candidate[i] = has_credit[i] && !slot_valid[i][1];
    end
  end

  // Candidate with the most credits, then the lowest index
  logic [LEVELS+1:1]   level_present;
  logic [LEVELS:1]     level_top;
  logic [CONTEXTS-1:0] best;
  logic [CONTEXTS-1:0] place_select;
  logic                best_seen;

  always_comb begin
    level_present = '0;
    for (int v = 1; v <= LEVELS; v++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        level_present[v] = level_present[v] || (candidate[i] && credit_level[i][v]);
      end
    end

    for (int v = 1; v <= LEVELS; v++) begin
      level_top[v] = level_present[v] && !level_present[v + 1];
    end

    for (int i = 0; i < CONTEXTS; i++) begin
      best[i] = candidate[i] && (credit_level[i] & level_top) != '0;
    end

    best_seen = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      place_select[i] = best[i] && !best_seen;
      best_seen       = best_seen || best[i];
    end
  end

  // Decision
  logic [CONTEXTS-1:0] sop_select;
  logic [3:0]          sop_target;
  logic [3:0]          stream_target;
  logic                take_sop;
  logic                take_body;
  logic [3:0]          take_target;
  logic [CONTEXTS-1:0] consume;
  logic [CONTEXTS-1:0] append_now;
  logic [CONTEXTS-1:0] place_now;

  assign sop_select = head_resident ? append_ready : place_select;

  always_comb begin
    sop_target = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (sop_select[i]) begin
        sop_target = sop_target | 4'(i);
      end
    end
  end

  // A flow clear is applied before any first beat, so no first beat is
  // taken in the cycle of a clear, whichever flow it names.
  assign take_sop    = head_valid && head_sop && !flow_clear_valid && sop_select != '0;
  assign take_body   = head_valid && !head_sop && has_credit[stream_target];
  assign take        = take_sop || take_body;
  assign take_target = head_sop ? sop_target : stream_target;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      consume[i]    = take_sop ? sop_select[i] : take_body && stream_target == 4'(i);
      append_now[i] = take_sop && head_resident && sop_select[i];
      place_now[i]  = take_sop && !head_resident && sop_select[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_sop) begin
      stream_target <= sop_target;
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
  logic [BANKS-1:0][3:0]       save_index;
  logic [BANKS-1:0][SLOTS-1:0] save_found;
  logic [BANKS-1:0]            save_missing;
  logic [BANKS-1:0]            save_same_clear;

  // No first beat is taken while the slot has a pending clear or in a
  // clear cycle, so the append term of the merged count is left out here.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      save_index[b]      = {save_write_context[b], save_write_lane[b]};
      save_same_clear[b] = flow_clear_valid && flow_clear_flow == save_write_flow[b];
      save_write_clear[b] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        save_found[b][s] = slot_valid[save_index[b]][s]
                        && slot_flow[save_index[b]][s] == save_write_flow[b];
        if (save_write_valid[b]
            && save_found[b][s]
            && done_left_empty[save_index[b]][s]
            && (slot_clear_pending[save_index[b]][s] || save_same_clear[b])) begin
          save_write_clear[b] = 1'b1;
        end
      end
      save_missing[b] = save_write_valid[b] && save_found[b] == '0;
    end
  end

  // Flow clear
  logic [CONTEXTS-1:0][SLOTS-1:0] clear_match;
  logic                           clear_resident;

  always_comb begin
    clear_resident = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      for (int s = 0; s < SLOTS; s++) begin
        clear_match[i][s] = slot_valid[i][s] && slot_flow[i][s] == flow_clear_flow;
        clear_resident    = clear_resident || clear_match[i][s];
      end
    end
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
  logic       next_valid         [CONTEXTS][SLOTS];
  logic [8:0] next_flow          [CONTEXTS][SLOTS];
  logic [3:0] next_packets       [CONTEXTS][SLOTS];
  logic       next_clear_pending [CONTEXTS][SLOTS];
  logic [3:0] next_credit        [CONTEXTS];
  logic       append_hit         [CONTEXTS][SLOTS];
  logic       save_hit           [CONTEXTS][SLOTS];
  logic       slot_kept          [CONTEXTS][SLOTS];
  logic [3:0] merged_packets     [CONTEXTS][SLOTS];
  logic       merged_pending     [CONTEXTS][SLOTS];
  logic [CONTEXTS-1:0]            credit_overflow;
  logic [CONTEXTS-1:0][SLOTS-1:0] packets_overflow;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      // Events on the two slots
      for (int s = 0; s < SLOTS; s++) begin
        append_hit[i][s] = append_now[i] && (s == 1) == slot_valid[i][1];
        save_hit[i][s]   = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (save_write_valid[b] && save_index[b] == 4'(i) && save_found[b][s]) begin
            save_hit[i][s] = 1'b1;
          end
        end

        merged_packets[i][s]   = slot_packets[i][s]
                               - {3'd0, done_hit[i][s]}
                               + {3'd0, append_hit[i][s]};
        merged_pending[i][s]   = slot_clear_pending[i][s] || (flow_clear_valid && clear_match[i][s]);
        slot_kept[i][s]        = slot_valid[i][s]
                              && !(save_hit[i][s] && done_left_empty[i][s] && !append_hit[i][s]);
        packets_overflow[i][s] = append_hit[i][s] && slot_packets[i][s] == CREDITS;
      end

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

      next_valid[i][1]         = (slot_kept[i][0] && slot_kept[i][1])
                              || ((slot_kept[i][0] || slot_kept[i][1]) && place_now[i]);
      next_flow[i][1]          = slot_kept[i][0] && slot_kept[i][1] ? slot_flow[i][1] : head_flow;
      next_packets[i][1]       = slot_kept[i][0] && slot_kept[i][1] ? merged_packets[i][1] : 4'd1;
      next_clear_pending[i][1] = slot_kept[i][0] && slot_kept[i][1] && merged_pending[i][1];

      next_credit[i]     = credit[i] + {3'd0, credit_return[i]} - {3'd0, consume[i]};
      credit_overflow[i] = credit_return[i] && !consume[i] && credit[i] == CREDITS;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (!core_rst_n_sync) begin
        credit[i] <= CREDITS;
        for (int s = 0; s < SLOTS; s++) begin
          slot_valid[i][s] <= 1'b0;
        end
      end else begin
        credit[i] <= next_credit[i];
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
      credits_home = credits_home && credit[i] == CREDITS;
    end
  end

  // in_ready low in this cycle means no beat can arrive in the next one
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      status_drained <= 1'b0;
    end else begin
      status_drained <= !control_enable
                     && !in_ready
                     && !packet_open
                     && queue_count == 2'd0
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
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync) done_missing == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync) save_missing == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync) credit_overflow == '0);
  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync) packets_overflow == '0);

endmodule
