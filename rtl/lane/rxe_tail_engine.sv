// ============================================================================
// rxe_tail_engine.sv : bit-parallel NFA tail engine
// ============================================================================
module rxe_tail_engine #(
  parameter int NFA_POSITIONS = 256
) (
  input  logic                         core_clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         freeze,

  input  logic [1:0]                   context_s3,
  input  logic                         valid_s2,
  input  logic [4:0]                   class_s2,
  input  logic                         split_s2,
  input  logic [5:0]                   split_index_s2,
  input  logic                         valid_s3,
  input  logic                         split_s3,

  input  logic                         switch_load,
  input  logic                         switch_select,
  input  logic [4*NFA_POSITIONS-1:0]   staging_active,
  output logic [NFA_POSITIONS-1:0]     match_vector,
  output logic [NFA_POSITIONS-1:0]     after_active,

  input  logic                         table_write,
  input  logic                         table_read,
  input  logic [2:0]                   table_target,
  // Reach and seed take only the low five and six index bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]                   table_index,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [255:0]                 table_data,
  input  logic [2:0]                   readback_target,
  output logic [NFA_POSITIONS-1:0]     tail_word
);

  localparam int CONTEXTS  = 4;
  localparam int POSITIONS = NFA_POSITIONS;

  localparam logic [2:0] TARGET_REACH  = 3'd2;
  localparam logic [2:0] TARGET_SEED   = 3'd3;
  localparam logic [2:0] TARGET_FIRST  = 3'd4;
  localparam logic [2:0] TARGET_LOOP   = 3'd5;
  localparam logic [2:0] TARGET_ACCEPT = 3'd6;

  logic table_access;

  assign table_access = table_write || table_read;

  // ==========================================================================
  // Static masks
  // ==========================================================================
  logic [POSITIONS-1:0] first_mask;
  logic [POSITIONS-1:0] loop_mask;
  logic [POSITIONS-1:0] accept_mask;
  logic [POSITIONS-1:0] masks [3];

  for (genvar k = 0; k < 3; k++) begin : g_mask
    logic                 mask_clock;
    logic                 mask_enable;
    logic [POSITIONS-1:0] mask_q;

    // The clock runs during reset so that the mask clears to zero.
    assign mask_enable = !reset_n || (table_write && table_target == TARGET_FIRST + 3'(k));

    rxe_clock_gate u_mask_gate (
      .clk        (core_clk),
      .enable     (mask_enable),
      .test_enable(scan_en),
      .gated_clk  (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      if (!reset_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= table_data[POSITIONS-1:0];
      end
    end

    assign masks[k] = mask_q;
  end

  assign first_mask  = masks[0];
  assign loop_mask   = masks[1];
  assign accept_mask = masks[2];

  // ==========================================================================
  // Reach and seed macros
  // ==========================================================================
  // Reach uses entries 0 to 31 only. The macro is 64 deep because that is
  // the narrowest 256-bit macro in the kit.
  logic [5:0]   reach_address;
  logic         reach_enable;
  logic         reach_write;
  logic [5:0]   seed_address;
  logic         seed_enable;
  logic         seed_write;

  // Macro columns at and above NFA_POSITIONS are not used.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] reach_read;
  logic [255:0] seed_read;
  // verilator lint_on UNUSEDSIGNAL

  assign reach_address = table_access ? {1'b0, table_index[4:0]} : {1'b0, class_s2};
  assign reach_enable  = valid_s2 || (table_access && table_target == TARGET_REACH);
  assign reach_write   = table_write && table_target == TARGET_REACH;

  assign seed_address  = table_access ? table_index[5:0] : split_index_s2;
  assign seed_enable   = (valid_s2 && split_s2) || (table_access && table_target == TARGET_SEED);
  assign seed_write    = table_write && table_target == TARGET_SEED;

  rxe_lane_sram #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_reach (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .freeze      (freeze),
    .chip_enable (reach_enable),
    .write_enable(reach_write),
    .address     (reach_address),
    .write_data  (table_data),
    .read_data   (reach_read)
  );

  rxe_lane_sram #(
    .DEPTH(64),
    .WIDTH(256)
  ) u_seed (
    .core_clk    (core_clk),
    .reset_n     (reset_n),
    .freeze      (freeze),
    .chip_enable (seed_enable),
    .write_enable(seed_write),
    .address     (seed_address),
    .write_data  (table_data),
    .read_data   (seed_read)
  );

  // ==========================================================================
  // Step
  // ==========================================================================
  logic [POSITIONS-1:0] active [CONTEXTS];
  logic [POSITIONS-1:0] current;
  logic [POSITIONS-1:0] seed;
  logic [POSITIONS-1:0] next;

  assign current = active[context_s3];
  assign seed    = split_s3 ? seed_read[POSITIONS-1:0] : '0;

  assign next = (({current[POSITIONS-2:0], 1'b0} & ~first_mask)
              | (current & loop_mask)
              | seed)
              & reach_read[POSITIONS-1:0];

  assign match_vector = valid_s3 ? next & accept_mask : '0;
  assign after_active = valid_s3 ? next : current;

  // ==========================================================================
  // Active sets
  // ==========================================================================
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_active
    logic                 active_clock;
    logic                 active_enable;
    logic [POSITIONS-1:0] active_q;

    assign active_enable = !freeze
                        && context_s3 == 2'(c)
                        && (valid_s3 || switch_load);

    rxe_clock_gate u_active_gate (
      .clk        (core_clk),
      .enable     (active_enable),
      .test_enable(scan_en),
      .gated_clk  (active_clock)
    );

    // The load select leaves out the freeze term, which the gate already has.
    always_ff @(posedge active_clock) begin
      if (switch_select) begin
        active_q <= staging_active[POSITIONS*c +: POSITIONS];
      end else begin
        active_q <= next;
      end
    end

    assign active[c] = active_q;
  end

  // ==========================================================================
  // Table read-back
  // ==========================================================================
  always_comb begin
    case (readback_target)
      TARGET_REACH:  tail_word = reach_read[POSITIONS-1:0];
      TARGET_SEED:   tail_word = seed_read[POSITIONS-1:0];
      TARGET_FIRST:  tail_word = first_mask;
      TARGET_LOOP:   tail_word = loop_mask;
      TARGET_ACCEPT: tail_word = accept_mask;
      default:       tail_word = '0;
    endcase
  end

endmodule
