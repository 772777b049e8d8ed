// ============================================================================
// rxe_table_access.sv : table and flow access for the register block
// ============================================================================
module rxe_table_access (
  input  logic         core_clk,
  input  logic         core_rst_n_sync,
  input  logic         scan_en,

  // Request from the register block
  input  logic         table_request_valid,
  input  logic [1:0]   table_request_kind,
  input  logic         flow_bank,
  input  logic [3:0]   table_request_lane_mask,
  output logic         table_done,
  output logic [287:0] table_read_data,

  input  logic         store_quiet,
  output logic         table_busy,
  output logic         table_active,
  output logic [3:0]   table_active_copy,

  // Restore bus word
  output logic         bus_load,
  output logic [3:0]   bus_lanes,
  output logic [1:0]   bus_kind,

  // Read-back from the save ports
  input  logic [3:0]   save_valid,
  input  logic [3:0]   save_kind,
  input  logic [3:0]   save_masked,

  // Bank access
  output logic         take_valid,
  output logic         take_bank,
  output logic [2:0]   take_kind,
  output logic [1:0]   take_lane,
  input  logic [287:0] readback_word,
  input  logic [287:0] flow_word
);

  localparam logic [1:0] REQUEST_TABLE_WRITE = 2'd0;
  localparam logic [1:0] REQUEST_TABLE_READ  = 2'd1;
  localparam logic [1:0] REQUEST_FLOW_WRITE  = 2'd2;

  localparam logic [1:0] WORD_TABLE_WRITE = 2'd1;
  localparam logic [1:0] WORD_TABLE_READ  = 2'd2;

  localparam logic [2:0] ACCESS_FLOW_WRITE = 3'd2;
  localparam logic [2:0] ACCESS_FLOW_READ  = 3'd3;
  localparam logic [2:0] ACCESS_READBACK   = 3'd4;

  localparam logic [2:0] STATE_IDLE     = 3'd0;
  localparam logic [2:0] STATE_START    = 3'd1;
  localparam logic [2:0] STATE_FINISH   = 3'd2;
  localparam logic [2:0] STATE_READBACK = 3'd3;
  localparam logic [2:0] STATE_CAPTURE  = 3'd4;
  localparam logic [2:0] STATE_READ     = 3'd5;

  logic [2:0] state;
  logic [2:0] state_next;
  logic [1:0] read_lane;
  logic       start;
  logic       readback_ready;
  logic       capture;

  // ==========================================================================
  // Target lane of a table read
  // ==========================================================================
  always_comb begin
    read_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (table_request_lane_mask[lane]) begin
        read_lane = 2'(lane);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The request waits in the start state until the banks and the restore bus
  // hold nothing, and the arbiters are held from the request cycle on
  assign start          = state == STATE_START && store_quiet;
  assign readback_ready = state == STATE_READBACK
                       && save_valid[read_lane]
                       && save_kind[read_lane]
                       && !save_masked[read_lane];
  assign table_active   = state != STATE_IDLE;
  assign table_busy     = table_active || table_request_valid;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (table_request_valid) begin
          state_next = STATE_START;
        end
      end
      STATE_START: begin
        if (start) begin
          case (table_request_kind)
            REQUEST_TABLE_WRITE: state_next = STATE_FINISH;
            REQUEST_TABLE_READ:  state_next = STATE_READBACK;
            REQUEST_FLOW_WRITE:  state_next = STATE_FINISH;
            default:             state_next = STATE_READ;
          endcase
        end
      end
      STATE_READBACK: begin
        if (readback_ready) begin
          state_next = STATE_CAPTURE;
        end
      end
      STATE_READ: begin
        state_next = STATE_CAPTURE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Copies of table_active, one for each half of a store bank's word
  // multiplexer
  for (genvar copy = 0; copy < 4; copy++) begin : g_active_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        table_active_copy[copy] <= 1'b0;
      end else begin
        table_active_copy[copy] <= state_next != STATE_IDLE;
      end
    end
  end

  // ==========================================================================
  // Restore bus word
  // ==========================================================================
  assign bus_load = start
                 && (table_request_kind == REQUEST_TABLE_WRITE
                  || table_request_kind == REQUEST_TABLE_READ);

  always_comb begin
    if (table_request_kind == REQUEST_TABLE_WRITE) begin
      bus_lanes = table_request_lane_mask;
      bus_kind  = WORD_TABLE_WRITE;
    end else begin
      bus_lanes = 4'd1 << read_lane;
      bus_kind  = WORD_TABLE_READ;
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================
  // Read-back words pass through the access register of bank 0, which holds
  // the save port multiplexer, and never reach its macros
  always_comb begin
    take_valid = 1'b0;
    take_bank  = flow_bank;
    take_kind  = ACCESS_FLOW_READ;
    take_lane  = read_lane;
    if (readback_ready) begin
      take_valid = 1'b1;
      take_bank  = 1'b0;
      take_kind  = ACCESS_READBACK;
    end else if (start && table_request_kind == REQUEST_FLOW_WRITE) begin
      take_valid = 1'b1;
      take_kind  = ACCESS_FLOW_WRITE;
    end else if (start && table_request_kind != REQUEST_TABLE_WRITE
                       && table_request_kind != REQUEST_TABLE_READ) begin
      take_valid = 1'b1;
      take_kind  = ACCESS_FLOW_READ;
    end
  end

  // ==========================================================================
  // Read data and done
  // ==========================================================================
  // A flow read is captured two cycles after it is taken, when the macro
  // output of its bank is valid
  logic read_clock;

  assign capture = state == STATE_CAPTURE;

  rxe_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (table_request_kind == REQUEST_TABLE_READ) begin
      table_read_data <= readback_word;
    end else begin
      table_read_data <= flow_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      table_done <= 1'b0;
    end else begin
      table_done <= state == STATE_FINISH || capture;
    end
  end

endmodule
