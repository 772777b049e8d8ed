// ============================================================================
// rxe_registers.sv : control, status, counters and table window
// ============================================================================
module rxe_registers (
  input  logic                core_clk,
  input  logic                core_rst_n_sync,

  // Bridge
  input  logic                register_request,
  input  logic                register_write,
  input  logic [9:0]          register_address,
  input  logic [31:0]         register_write_data,
  output logic                register_response,
  output logic [31:0]         register_read_data,
  output logic                register_error,

  // Control toward the cluster
  output logic                control_enable,
  output logic                clear_all_start,
  output logic                flow_clear_valid,
  output logic [8:0]          flow_clear_flow,
  output logic                table_request_valid,
  output logic [1:0]          table_request_kind,
  output logic [2:0]          table_request_target,
  output logic [8:0]          table_request_index,
  output logic [3:0]          table_request_lane_mask,
  output logic [3:0][1:0]     table_lane_copy,
  output logic [287:0]        table_request_data,

  // Status and events from the cluster
  input  logic                table_done,
  input  logic [287:0]        table_read_data,
  input  logic                status_drained,
  input  logic                status_sweep,
  input  logic                packet_accepted,
  input  logic [4:0]          bytes_accepted,
  input  logic                beat_accepted,
  input  logic                beat_dropped,
  input  logic                record_sent
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] COMMAND      = 12'h008;
  localparam logic [11:0] FLOW_CLEAR   = 12'h00C;
  localparam logic [11:0] PACKET_COUNT = 12'h010;
  localparam logic [11:0] BYTE_COUNT   = 12'h014;
  localparam logic [11:0] RECORD_COUNT = 12'h018;
  localparam logic [11:0] DROP_COUNT   = 12'h01C;
  localparam logic [11:0] TABLE_DATA0  = 12'h020;
  localparam logic [11:0] TABLE_ADDR   = 12'h040;
  localparam logic [11:0] TABLE_WRITE  = 12'h044;
  localparam logic [11:0] TABLE_READ   = 12'h048;
  localparam logic [11:0] TABLE_DATA8  = 12'h04C;
  localparam logic [11:0] FLOW_WRITE   = 12'h050;
  localparam logic [11:0] FLOW_READ    = 12'h054;

  // Readable registers, one select bit each
  localparam int SELECT_CONTROL      = 0;
  localparam int SELECT_STATUS       = 1;
  localparam int SELECT_PACKET_COUNT = 2;
  localparam int SELECT_BYTE_COUNT   = 3;
  localparam int SELECT_RECORD_COUNT = 4;
  localparam int SELECT_DROP_COUNT   = 5;
  localparam int SELECT_TABLE_ADDR   = 6;
  localparam int SELECT_TABLE_DATA   = 7;

  localparam logic [1:0] KIND_TABLE_WRITE = 2'd0;
  localparam logic [1:0] KIND_TABLE_READ  = 2'd1;
  localparam logic [1:0] KIND_FLOW_WRITE  = 2'd2;
  localparam logic [1:0] KIND_FLOW_READ   = 2'd3;

  logic [11:0]       offset;
  logic              table_data_selected;
  logic [3:0]        table_data_word;
  logic              address_mapped;
  logic [15:0]       read_decode;
  logic [15:0]       read_select;
  logic [31:0]       read_value;
  logic              response_pending;
  logic              error_pending;
  logic              table_command;
  logic              offline_command;
  logic              table_window_write;
  logic              request_error;
  logic              write_accepted;

  logic              table_busy;
  logic              running;
  logic              drained;
  logic [8:0][31:0]  table_data;

  logic              packet_event;
  logic              beat_event;
  logic [4:0]        beat_bytes;
  logic              drop_event;
  logic              record_event;
  logic [31:0]       packet_count;
  logic [31:0]       byte_count;
  logic [31:0]       record_count;
  logic [31:0]       drop_count;

  assign running = control_enable & ~status_sweep;
  assign drained = status_drained & ~control_enable;

  // ==========================================================================
  // Address decode and read data
  // ==========================================================================
  assign offset = {register_address, 2'b00};

  always_comb begin
    table_data_selected = 1'b0;
    table_data_word     = 4'd0;
    if (offset[11:5] == TABLE_DATA0[11:5]) begin
      table_data_selected = 1'b1;
      table_data_word     = {1'b0, offset[4:2]};
    end else if (offset == TABLE_DATA8) begin
      table_data_selected = 1'b1;
      table_data_word     = 4'd8;
    end
  end

  always_comb begin
    address_mapped = 1'b1;
    read_decode    = '0;
    case (offset)
      CONTROL: begin
        read_decode[SELECT_CONTROL] = 1'b1;
      end
      STATUS: begin
        read_decode[SELECT_STATUS] = 1'b1;
      end
      PACKET_COUNT: begin
        read_decode[SELECT_PACKET_COUNT] = 1'b1;
      end
      BYTE_COUNT: begin
        read_decode[SELECT_BYTE_COUNT] = 1'b1;
      end
      RECORD_COUNT: begin
        read_decode[SELECT_RECORD_COUNT] = 1'b1;
      end
      DROP_COUNT: begin
        read_decode[SELECT_DROP_COUNT] = 1'b1;
      end
      TABLE_ADDR: begin
        read_decode[SELECT_TABLE_ADDR] = 1'b1;
      end
      COMMAND, FLOW_CLEAR, TABLE_WRITE, TABLE_READ, FLOW_WRITE, FLOW_READ: begin
        read_decode = '0;
      end
      default: begin
        if (table_data_selected) begin
          read_decode[SELECT_TABLE_DATA +: 9] = 9'd1 << table_data_word;
        end else begin
          address_mapped = 1'b0;
        end
      end
    endcase
  end

  // Final select in the cycle after the request, from the registered decode
  always_comb begin
    read_value = ({31'd0, control_enable} & {32{read_select[SELECT_CONTROL]}})
               | ({30'd0, drained, running} & {32{read_select[SELECT_STATUS]}})
               | (packet_count & {32{read_select[SELECT_PACKET_COUNT]}})
               | (byte_count & {32{read_select[SELECT_BYTE_COUNT]}})
               | (record_count & {32{read_select[SELECT_RECORD_COUNT]}})
               | (drop_count & {32{read_select[SELECT_DROP_COUNT]}})
               | ({16'd0, table_request_lane_mask, table_request_target, table_request_index}
                  & {32{read_select[SELECT_TABLE_ADDR]}});
    for (int w = 0; w < 9; w++) begin
      read_value = read_value | (table_data[w] & {32{read_select[SELECT_TABLE_DATA + w]}});
    end
  end

  // ==========================================================================
  // Access checks
  // ==========================================================================
  assign table_command = offset == TABLE_WRITE
                      || offset == TABLE_READ
                      || offset == FLOW_WRITE
                      || offset == FLOW_READ;

  assign offline_command = table_command || (offset == COMMAND && register_write_data[0]);

  // The table window is refused while a table access is in progress, since
  // the request reads it and a read-back lands in it
  assign table_window_write = table_data_selected || offset == TABLE_ADDR;

  always_comb begin
    request_error = 1'b0;
    if (status_sweep || !address_mapped) begin
      request_error = 1'b1;
    end else if (register_write && offline_command && !(drained && !table_busy)) begin
      request_error = 1'b1;
    end else if (register_write && table_window_write && table_busy) begin
      request_error = 1'b1;
    end
  end

  assign write_accepted = register_request & register_write & ~request_error;

  // Window word writes are decoded from the address alone, to keep the wide
  // enable off the error logic. A window address is always mapped and never
  // a command, so a sweep and a table access are its only refusals.
  logic [8:0] table_word_write;

  always_comb begin
    for (int w = 0; w < 9; w++) begin
      table_word_write[w] = register_request
                         && register_write
                         && !status_sweep
                         && !table_busy
                         && table_data_selected
                         && table_data_word == 4'(w);
    end
  end

  // Checks start once a reset has acted, because the synchronized reset can
  // power up high
  logic checks_armed = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n_sync || !checks_armed)
                   (table_word_write != '0) == (write_accepted && table_data_selected));

  // ==========================================================================
  // Response to the bridge
  // ==========================================================================
  // The read takes two cycles, the decode in the request cycle and the
  // select in the next, so the response follows the request by two cycles.
  // A write or a refused transfer selects nothing and reads as zero.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      response_pending <= 1'b0;
      error_pending    <= 1'b0;
      read_select      <= '0;
    end else begin
      response_pending <= register_request;
      if (register_request) begin
        error_pending <= request_error;
        if (register_write || request_error) begin
          read_select <= '0;
        end else begin
          read_select <= read_decode;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      register_response  <= 1'b0;
      register_read_data <= '0;
      register_error     <= 1'b0;
    end else begin
      register_response <= response_pending;
      if (response_pending) begin
        register_error     <= error_pending;
        register_read_data <= read_value;
      end
    end
  end

  // ==========================================================================
  // Control, clear and command pulses
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      control_enable   <= 1'b0;
      clear_all_start  <= 1'b0;
      flow_clear_valid <= 1'b0;
      flow_clear_flow  <= '0;
    end else begin
      clear_all_start  <= write_accepted && offset == COMMAND && register_write_data[0];
      flow_clear_valid <= write_accepted && offset == FLOW_CLEAR;

      if (write_accepted && offset == CONTROL) begin
        control_enable <= register_write_data[0];
      end

      if (write_accepted && offset == FLOW_CLEAR) begin
        flow_clear_flow <= register_write_data[8:0];
      end
    end
  end

  // ==========================================================================
  // Table window
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      table_request_valid     <= 1'b0;
      table_request_kind      <= KIND_TABLE_WRITE;
      table_request_target    <= '0;
      table_request_index     <= '0;
      table_request_lane_mask <= '0;
      table_busy              <= 1'b0;
    end else begin
      table_request_valid <= 1'b0;

      if (write_accepted && offset == TABLE_ADDR) begin
        table_request_index     <= register_write_data[8:0];
        table_request_target    <= register_write_data[11:9];
        table_request_lane_mask <= register_write_data[15:12];
      end

      if (table_done) begin
        table_busy <= 1'b0;
      end

      if (write_accepted && table_command) begin
        table_request_valid <= 1'b1;
        table_busy          <= 1'b1;
        case (offset)
          TABLE_WRITE: table_request_kind <= KIND_TABLE_WRITE;
          TABLE_READ:  table_request_kind <= KIND_TABLE_READ;
          FLOW_WRITE:  table_request_kind <= KIND_FLOW_WRITE;
          default:     table_request_kind <= KIND_FLOW_READ;
        endcase
      end
    end
  end

  // Copies of the mask's lowest lane, which a table read picks, one for
  // each half of a store bank's word multiplexer. Each is placed with its
  // 144 bits, so the lane reaches the 576 multiplexer bits without a long
  // buffer tree.
  function automatic logic [1:0] lowest_lane(input logic [3:0] mask);
    lowest_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (mask[lane]) begin
        lowest_lane = 2'(lane);
      end
    end
  endfunction

  for (genvar copy = 0; copy < 4; copy++) begin : g_lane_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_rst_n_sync) begin
        table_lane_copy[copy] <= '0;
      end else if (write_accepted && offset == TABLE_ADDR) begin
        table_lane_copy[copy] <= lowest_lane(register_write_data[15:12]);
      end
    end
  end

  // A table read leaves TABLE_DATA8 alone, because no table entry is wider
  // than 256 bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      table_data <= '0;
    end else begin
      for (int w = 0; w < 9; w++) begin
        if (table_done && table_busy && table_request_kind == KIND_FLOW_READ) begin
          table_data[w] <= table_read_data[32 * w +: 32];
        end else if (table_done && table_busy && table_request_kind == KIND_TABLE_READ && w < 8) begin
          table_data[w] <= table_read_data[32 * w +: 32];
        end else if (table_word_write[w]) begin
          table_data[w] <= register_write_data;
        end
      end
    end
  end

  assign table_request_data = table_data;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Event inputs are registered first because they come from across the
  // top, and a cycle of delay in a count is harmless
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      packet_event <= 1'b0;
      beat_event   <= 1'b0;
      beat_bytes   <= '0;
      drop_event   <= 1'b0;
      record_event <= 1'b0;
    end else begin
      packet_event <= packet_accepted;
      beat_event   <= beat_accepted;
      beat_bytes   <= bytes_accepted;
      drop_event   <= beat_dropped;
      record_event <= record_sent;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_sync) begin
      packet_count <= '0;
      byte_count   <= '0;
      record_count <= '0;
      drop_count   <= '0;
    end else begin
      if (packet_event) begin
        packet_count <= packet_count + 32'd1;
      end
      if (beat_event) begin
        byte_count <= byte_count + 32'(beat_bytes);
      end
      if (record_event) begin
        record_count <= record_count + 32'd1;
      end
      if (drop_event) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
