// ============================================================================
// rxe_rtl_checks.sv : testbench assertions bound into the RTL
// ============================================================================

// ============================================================================
// Lane SRAM during a freeze
// ============================================================================
module rxe_sram_freeze_check #(
  parameter int ADDR_WIDTH = 8
) (
  input logic                  core_clk,
  input logic                  reset_n,
  input logic                  freeze,
  input logic                  macro_enable,
  input logic                  macro_write,
  input logic [ADDR_WIDTH-1:0] macro_address
);

  logic                  armed        = 1'b0;
  logic                  settled      = 1'b0;
  logic                  last_enable;
  logic [ADDR_WIDTH-1:0] last_address;

  always_ff @(posedge core_clk) begin
    if (!reset_n) armed <= 1'b1;
    settled      <= armed && reset_n;
    last_enable  <= macro_enable;
    last_address <= macro_address;
  end

  always_ff @(posedge core_clk) begin
    if (settled && reset_n && freeze) begin
      assert (macro_enable == last_enable && macro_address == last_address && !macro_write)
        else $error("frozen SRAM changed ce_in %0d to %0d, address %0d to %0d, or writes (we_in %0d)",
                    last_enable, macro_enable, last_address, macro_address, macro_write);
    end
  end

endmodule

// ============================================================================
// Lane SRAM enables and writes outside a freeze
// ============================================================================
module rxe_macro_enable_check (
  input logic       core_clk,
  input logic       reset_n,
  input logic       freeze,
  input logic       table_write,
  input logic       table_read,
  input logic [2:0] table_target,
  input logic [8:0] table_index,
  input logic       valid_s4,
  input logic       header_bank_s4,
  input logic       valid_s2,
  input logic       class_present,
  input logic       list_bank_s2,
  input logic       split_s2,
  input logic [1:0] header_enable,
  input logic [1:0] list_enable,
  input logic       reach_enable,
  input logic       seed_enable,
  input logic [1:0] header_write,
  input logic [1:0] list_write,
  input logic       reach_write,
  input logic       seed_write
);

  localparam logic [2:0] TARGET_HEADER = 3'd0;
  localparam logic [2:0] TARGET_LIST   = 3'd1;
  localparam logic [2:0] TARGET_REACH  = 3'd2;
  localparam logic [2:0] TARGET_SEED   = 3'd3;

  logic       armed = 1'b0;
  logic       table_access;
  logic [1:0] header_wanted;
  logic [1:0] list_wanted;
  logic       reach_wanted;
  logic       seed_wanted;

  always_ff @(posedge core_clk) begin
    if (!reset_n) armed <= 1'b1;
  end

  // Reads that a byte in flight uses, or the addressed entry of a table access
  assign table_access = table_write || table_read;

  always_comb begin
    if (table_access) begin
      for (int m = 0; m < 2; m++) begin
        header_wanted[m] = table_target == TARGET_HEADER && table_index[8] == 1'(m);
        list_wanted[m]   = table_target == TARGET_LIST && table_index[8] == 1'(m);
      end
      reach_wanted = table_target == TARGET_REACH;
      seed_wanted  = table_target == TARGET_SEED;
    end else begin
      for (int m = 0; m < 2; m++) begin
        header_wanted[m] = valid_s4 && header_bank_s4 == 1'(m);
        list_wanted[m]   = valid_s2 && class_present && list_bank_s2 == 1'(m);
      end
      reach_wanted = valid_s2;
      seed_wanted  = valid_s2 && split_s2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (armed && reset_n && !freeze) begin
      assert (header_enable == header_wanted && list_enable == list_wanted
              && reach_enable == reach_wanted && seed_enable == seed_wanted)
        else $error("%s: ce_in header %b list %b reach %0d seed %0d, expected header %b list %b reach %0d seed %0d",
                    table_access ? $sformatf("table access to target %0d index %0d", table_target, table_index)
                                 : "scan",
                    header_enable, list_enable, reach_enable, seed_enable,
                    header_wanted, list_wanted, reach_wanted, seed_wanted);
    end
  end

  // we_in only for a table write, at the macro enabled for it
  always_ff @(posedge core_clk) begin
    if (armed && reset_n && !freeze) begin
      assert (header_write == (table_write ? header_wanted : 2'b00)
              && list_write == (table_write ? list_wanted : 2'b00)
              && reach_write == (table_write && reach_wanted)
              && seed_write == (table_write && seed_wanted))
        else $error("we_in header %b list %b reach %0d seed %0d in a %s", header_write, list_write, reach_write,
                    seed_write, table_write ? $sformatf("table write to target %0d index %0d", table_target, table_index)
                                            : "cycle without a table write");
    end
  end

endmodule

// ============================================================================
// Context port: read-back precondition and restore latency
// ============================================================================
module rxe_context_port_check #(
  parameter int POSITIONS = 256
) (
  input logic                   core_clk,
  input logic                   reset_n,
  input logic                   freeze,
  input logic [8:0]             stage_head   [4],
  input logic [21:0]            stage_offset [4],
  input logic [4*POSITIONS-1:0] staging_active,
  input logic                   readback_active,
  input logic                   save_busy,
  input logic                   save_valid,
  input logic                   save_grant,
  input logic                   save_grant_q,
  input logic [1:0]             stage_state  [4],
  input logic                   restore_request_valid,
  input logic [1:0]             restore_request_context,
  input logic                   restore_request_grant,
  input logic                   context_word,
  input logic [1:0]             restore_context_q
);

  localparam logic [1:0] STAGE_SAVE = 2'd3;
  localparam int         BOUND      = 8;

  logic armed   = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n) armed <= 1'b1;
    settled <= armed && reset_n;
  end

  // Staging registers during a freeze
  logic [3:0]           held;
  logic [8:0]           last_head   [4];
  logic [21:0]          last_offset [4];
  logic [POSITIONS-1:0] last_active [4];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      held[c]        <= settled && reset_n && freeze && !(context_word && restore_context_q == 2'(c));
      last_head[c]   <= stage_head[c];
      last_offset[c] <= stage_offset[c];
      last_active[c] <= staging_active[POSITIONS * c +: POSITIONS];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (reset_n && held[c]) begin
        assert (stage_head[c] == last_head[c] && stage_offset[c] == last_offset[c]
                && staging_active[POSITIONS * c +: POSITIONS] == last_active[c])
          else $error("staging register of context %0d changed during a freeze (head %0d to %0d, offset %0d to %0d)",
                      c, last_head[c], stage_head[c], last_offset[c], stage_offset[c]);
      end
    end
  end

  // Read-back word into the save register
  logic saving;

  always_comb begin
    saving = 1'b0;
    for (int c = 0; c < 4; c++) saving = saving || stage_state[c] == STAGE_SAVE;
  end

  always_ff @(posedge core_clk) begin
    if (armed && reset_n && readback_active) begin
      assert (!save_busy && !save_valid && !save_grant && !save_grant_q && !saving)
        else $error("read-back word loaded with a save pending (held %0d, valid %0d, grant %0d/%0d, context saving %0d)",
                    save_busy, save_valid, save_grant, save_grant_q, saving);
    end
  end

  // Restore latency, cycle 1 being the first with the request high. The
  // top registers the request in cycle 1 and takes it in cycle 2 at the
  // earliest, so a restore is counted against the bound only when its grant
  // pulse comes in cycle 3, because a later grant means another access held
  // the bank.
  logic   request_seen;
  int     age       [4];
  bit     waiting   [4];
  bit     at_once   [4];
  int     restores  = 0;
  int     immediate = 0;
  int     fastest   = 1000;
  int     slowest   = 0;
  int     longest   = 0;

  always_ff @(posedge core_clk) begin
    if (!armed || !reset_n) begin
      request_seen <= 1'b0;
      for (int c = 0; c < 4; c++) waiting[c] <= 1'b0;
    end else begin
      request_seen <= restore_request_valid;
      for (int c = 0; c < 4; c++) begin
        if (waiting[c]) age[c] <= age[c] + 1;
      end

      if (restore_request_valid && !request_seen) begin
        waiting[restore_request_context] <= 1'b1;
        at_once[restore_request_context] <= 1'b0;
        age[restore_request_context]     <= 2;
      end

      if (restore_request_grant && waiting[restore_request_context] && age[restore_request_context] == 3)
        at_once[restore_request_context] <= 1'b1;

      if (context_word && waiting[restore_context_q]) begin
        waiting[restore_context_q] <= 1'b0;
        restores++;
        if (age[restore_context_q] > longest) longest = age[restore_context_q];
        if (at_once[restore_context_q]) begin
          immediate++;
          if (age[restore_context_q] < fastest) fastest = age[restore_context_q];
          if (age[restore_context_q] > slowest) slowest = age[restore_context_q];
          assert (age[restore_context_q] <= BOUND)
            else $error("restore of context %0d taken at once loaded in cycle %0d, bound %0d",
                        restore_context_q, age[restore_context_q], BOUND);
        end
      end
    end
  end

  final begin
    if (immediate > 0)
      $display("restore latency %m: %0d restores, %0d taken at once and loaded in cycle %0d to %0d, longest %0d",
               restores, immediate, fastest, slowest, longest);
  end

endmodule

// ============================================================================
// Register block during a sweep
// ============================================================================
module rxe_register_sweep_check (
  input logic       core_clk,
  input logic       core_rst_n_sync,
  input logic       status_sweep,
  input logic       register_request,
  input logic       register_write,
  input logic [9:0] register_address
);

  logic armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) armed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (armed && core_rst_n_sync && status_sweep) begin
      assert (!register_request)
        else $error("register request during a sweep (write %0d, offset 0x%03h)",
                    register_write, {register_address, 2'b00});
    end
  end

endmodule

// ============================================================================
// Reset release through the synchronizer
// ============================================================================
module rxe_reset_release_check (
  input logic clk,
  input logic raw_rst_n,
  input logic test_mode,
  input logic sync_rst_n
);

  logic       armed = 1'b0;
  logic [1:0] seen_high;

  always_ff @(posedge clk) begin
    if (!raw_rst_n) armed <= 1'b1;
    seen_high <= {seen_high[0], raw_rst_n};
  end

  // Released only after two edges that saw the pin high
  always_ff @(posedge clk) begin
    if (armed && !test_mode && sync_rst_n) begin
      assert (seen_high == 2'b11)
        else $error("reset released with the pin seen high at %0d of the last two edges", $countones(seen_high));
    end
  end

endmodule

// ============================================================================
// Core half of the register bridge at a core reset
// ============================================================================
module rxe_bridge_reset_check (
  input logic       core_clk,
  input logic       core_rst_n_sync,
  input logic [1:0] state,
  input logic       register_request,
  input logic       bridge_acknowledge
);

  localparam logic [1:0] WAIT_LOW = 2'd0;

  logic armed = 1'b0;
  logic reset_edge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) armed <= 1'b1;
    reset_edge <= !core_rst_n_sync;
  end

  // Reset at the same edge as the register block, waiting for a low request
  always_ff @(posedge core_clk) begin
    if (armed && reset_edge) begin
      assert (state == WAIT_LOW && !register_request && !bridge_acknowledge)
        else $error("bridge core half not reset with the core (state %0d, request %0d, acknowledge %0d)",
                    state, register_request, bridge_acknowledge);
    end
  end

endmodule

// ============================================================================
// Registered save requests and word multiplexer selects
// ============================================================================
module rxe_save_request_check (
  input logic                  core_clk,
  input logic                  core_rst_n_sync,
  input logic [3:0]            save_valid_q,
  input logic [3:0]            save_kind_q,
  input logic [3:0][8:0]       save_flow_q,
  input logic [3:0]            save_masked,
  input logic [1:0][3:0]       save_request,
  input logic [1:0][3:0]       save_request_copy,
  input logic [1:0][1:0]       last_lane_copy,
  input logic [1:0][1:0]       last_lane,
  input logic [3:0]            table_request_lane_mask,
  input logic [3:0][1:0]       table_lane_copy
);

  logic armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) armed <= 1'b1;
  end

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    lowest = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (mask[lane]) lowest = 2'(lane);
    end
  endfunction

  // Every cycle after the first reset, in reset too
  always_ff @(posedge core_clk) begin
    if (armed) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          assert (save_request[bank][lane] == (save_valid_q[lane] && !save_kind_q[lane]
                                               && save_flow_q[lane][0] == 1'(bank) && !save_masked[lane]))
            else $error("bank %0d save request of lane %0d is %0d against its terms", bank, lane,
                        save_request[bank][lane]);
        end
        assert (save_request_copy[bank] == save_request[bank] && last_lane_copy[bank] == last_lane[bank])
          else $error("bank %0d copies differ (requests %b against %b, last lane %0d against %0d)", bank,
                      save_request_copy[bank], save_request[bank], last_lane_copy[bank], last_lane[bank]);
      end
      for (int copy = 0; copy < 4; copy++) begin
        assert (table_lane_copy[copy] == lowest(table_request_lane_mask))
          else $error("table lane copy %0d is %0d for mask %b", copy, table_lane_copy[copy],
                      table_request_lane_mask);
      end
    end
  end

endmodule

// ============================================================================
// Registered restore requests in the context store
// ============================================================================
// The arbiters read restore requests registered a cycle after the lanes'
// ports, and the take reads context and flow from the port. A registered
// request must therefore find its port still high for its bank, and each
// request of a lane gets one grant pulse, while the port is high.
module rxe_restore_request_check (
  input logic                  core_clk,
  input logic                  core_rst_n_sync,
  input logic [3:0]            restore_request_valid,
  input logic [3:0][8:0]       restore_request_flow,
  input logic [3:0]            restore_request_grant,
  input logic [1:0][3:0]       restore_request
);

  logic       armed = 1'b0;
  logic [3:0] granted;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) armed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      granted <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!restore_request_valid[lane]) granted[lane] <= 1'b0;
        else if (restore_request_grant[lane]) granted[lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (armed && core_rst_n_sync) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int bank = 0; bank < 2; bank++) begin
          assert (!restore_request[bank][lane]
                  || (restore_request_valid[lane] && restore_request_flow[lane][0] == 1'(bank)))
            else $error("bank %0d restore request of lane %0d registered without its port (valid %0d, flow %0d)",
                        bank, lane, restore_request_valid[lane], restore_request_flow[lane]);
        end
        assert (!restore_request_grant[lane] || (restore_request_valid[lane] && !granted[lane]))
          else $error("restore grant of lane %0d without a request waiting (valid %0d, granted before %0d)",
                      lane, restore_request_valid[lane], granted[lane]);
      end
    end
  end

endmodule

// ============================================================================
// Save words after a grant
// ============================================================================
// A lane can raise its next save within three cycles of the grant pulse,
// while the store still masks the port and its registered copy. Each such
// word is counted by its distance from the pulse, and every take must find
// the registered request equal to the word on the port.
module rxe_save_regrant_check (
  input logic            core_clk,
  input logic            core_rst_n_sync,
  input logic [3:0]      save_valid,
  input logic [3:0]      save_kind,
  input logic [3:0][1:0] save_context,
  input logic [3:0][8:0] save_flow,
  input logic [3:0]      save_grant,
  input logic [3:0]      save_grant_next,
  input logic [3:0]      save_valid_q,
  input logic [3:0]      save_kind_q,
  input logic [3:0][1:0] save_context_q,
  input logic [3:0][8:0] save_flow_q
);

  logic       armed = 1'b0;
  logic [3:0] valid_last;
  logic [3:0] grant_last;
  logic [3:0] granted;
  int         since_grant [4];
  int         regrants    [4][1:3];

  initial begin
    rxe_bench_pkg::save_regrant_monitor = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      since_grant[lane] = 8;
      for (int distance = 1; distance <= 3; distance++) regrants[lane][distance] = 0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) armed <= 1'b1;
  end

  // Distance count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      valid_last <= '0;
      grant_last <= '0;
      for (int lane = 0; lane < 4; lane++) since_grant[lane] <= 8;
    end else begin
      valid_last <= save_valid;
      grant_last <= save_grant;
      for (int lane = 0; lane < 4; lane++) begin
        if (save_grant[lane]) since_grant[lane] <= 1;
        else if (since_grant[lane] < 8) since_grant[lane] <= since_grant[lane] + 1;

        if (save_valid[lane] && (!valid_last[lane] || grant_last[lane])
            && since_grant[lane] >= 1 && since_grant[lane] <= 3) begin
          regrants[lane][since_grant[lane]]++;
          rxe_bench_pkg::save_regrants[lane]++;
        end
      end
    end
  end

  // One take per word, from a registered request that matches the port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      granted <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (save_grant[lane]) granted[lane] <= 1'b1;
        else if (!save_valid[lane]) granted[lane] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (armed && core_rst_n_sync) begin
      for (int lane = 0; lane < 4; lane++) begin
        assert (!save_grant_next[lane]
                || (save_valid[lane] && save_valid_q[lane] && save_kind_q[lane] == save_kind[lane]
                    && save_context_q[lane] == save_context[lane] && save_flow_q[lane] == save_flow[lane]))
          else $error("save of lane %0d taken against the port (valid %0d, registered flow %0d context %0d, port flow %0d context %0d)",
                      lane, save_valid[lane], save_flow_q[lane], save_context_q[lane], save_flow[lane],
                      save_context[lane]);
        assert (!save_grant[lane] || (save_valid[lane] && !granted[lane]))
          else $error("save grant of lane %0d without a word waiting (valid %0d, granted before %0d)",
                      lane, save_valid[lane], granted[lane]);
        assert (!(valid_last[lane] && !grant_last[lane] && !save_valid[lane]))
          else $error("save word of lane %0d withdrawn without a grant", lane);
      end
    end
  end

  final begin
    $display("save re-requests 1/2/3 cycles after the grant: lane 0 %0d/%0d/%0d, lane 1 %0d/%0d/%0d, lane 2 %0d/%0d/%0d, lane 3 %0d/%0d/%0d",
             regrants[0][1], regrants[0][2], regrants[0][3], regrants[1][1], regrants[1][2], regrants[1][3],
             regrants[2][1], regrants[2][2], regrants[2][3], regrants[3][1], regrants[3][2], regrants[3][3]);
  end

endmodule

// ============================================================================
// Bindings
// ============================================================================
bind rxe_lane_sram rxe_sram_freeze_check #(.ADDR_WIDTH(ADDR_WIDTH)) u_freeze_check (.*);

bind rxe_lane rxe_macro_enable_check u_macro_enable_check (
  .core_clk      (core_clk),
  .reset_n       (reset_n),
  .freeze        (freeze),
  .table_write   (table_write),
  .table_read    (table_read),
  .table_target  (table_target),
  .table_index   (table_index),
  .valid_s4      (u_head_walker.valid_s4),
  .header_bank_s4(u_head_walker.head_s4[8]),
  .valid_s2      (valid_s2),
  .class_present (u_head_walker.class_present),
  .list_bank_s2  (u_head_walker.list_entry[10]),
  .split_s2      (split_s2),
  .header_enable ({u_head_walker.g_header[1].u_header.macro_enable,
                   u_head_walker.g_header[0].u_header.macro_enable}),
  .list_enable   ({u_head_walker.g_list[1].u_list.macro_enable,
                   u_head_walker.g_list[0].u_list.macro_enable}),
  .reach_enable  (u_tail_engine.u_reach.macro_enable),
  .seed_enable   (u_tail_engine.u_seed.macro_enable),
  .header_write  ({u_head_walker.g_header[1].u_header.macro_write,
                   u_head_walker.g_header[0].u_header.macro_write}),
  .list_write    ({u_head_walker.g_list[1].u_list.macro_write,
                   u_head_walker.g_list[0].u_list.macro_write}),
  .reach_write   (u_tail_engine.u_reach.macro_write),
  .seed_write    (u_tail_engine.u_seed.macro_write)
);

bind rxe_context_port rxe_context_port_check #(.POSITIONS(NFA_POSITIONS)) u_context_port_check (.*);

bind rxe_registers rxe_register_sweep_check u_register_sweep_check (.*);

bind rxe_reset_sync rxe_reset_release_check u_reset_release_check (.*);

bind rxe_apb_bridge_core rxe_bridge_reset_check u_bridge_reset_check (.*);

bind rxe_context_store rxe_save_request_check u_save_request_check (
  .core_clk               (core_clk),
  .core_rst_n_sync        (core_rst_n_sync),
  .save_valid_q           (save_valid_q),
  .save_kind_q            (save_kind_q),
  .save_flow_q            (save_flow_q),
  .save_masked            (save_masked),
  .save_request           (save_request),
  .save_request_copy      (save_request_copy),
  .last_lane_copy         (last_lane_copy),
  .last_lane              ({g_arbiter[1].u_arbiter.last_lane,
                            g_arbiter[0].u_arbiter.last_lane}),
  .table_request_lane_mask(table_request_lane_mask),
  .table_lane_copy        (table_lane_copy)
);

bind rxe_context_store rxe_restore_request_check u_restore_request_check (
  .core_clk             (core_clk),
  .core_rst_n_sync      (core_rst_n_sync),
  .restore_request_valid(restore_request_valid),
  .restore_request_flow (restore_request_flow),
  .restore_request_grant(restore_request_grant),
  .restore_request      (restore_request)
);

bind rxe_context_store rxe_save_regrant_check u_save_regrant_check (
  .core_clk       (core_clk),
  .core_rst_n_sync(core_rst_n_sync),
  .save_valid     (save_valid),
  .save_kind      (save_kind),
  .save_context   (save_context),
  .save_flow      (save_flow),
  .save_grant     (save_grant),
  .save_grant_next(save_grant_next),
  .save_valid_q   (save_valid_q),
  .save_kind_q    (save_kind_q),
  .save_context_q (save_context_q),
  .save_flow_q    (save_flow_q)
);
