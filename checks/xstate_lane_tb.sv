// ============================================================================
// xstate_lane_tb.sv : unknown-value check of lane control outputs
// ============================================================================
`timescale 1ps / 1ps

module xstate_lane_tb;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================
  localparam int CORE_PERIOD = 1176;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  logic         scan_en                 = 1'b0;
  logic         test_mode               = 1'b0;
  logic [11:0]  scan_in                 = '0;
  logic [11:0]  scan_out;
  logic         beat_valid              = 1'b0;
  logic [1:0]   beat_context            = '0;
  logic [8:0]   beat_flow               = '0;
  logic         beat_sop                = 1'b0;
  logic         beat_eop                = 1'b0;
  logic [15:0]  beat_keep               = 16'hFFFF;
  logic [127:0] beat_data               = '0;
  logic [3:0]   beat_credit;
  logic [3:0]   packet_done;
  logic         restore_request_valid;
  logic [1:0]   restore_request_context;
  logic [8:0]   restore_request_flow;
  logic         restore_request_grant   = 1'b0;
  logic         restore_valid           = 1'b0;
  logic [1:0]   restore_kind            = '0;
  logic [1:0]   restore_context         = '0;
  logic [2:0]   restore_target          = '0;
  logic [8:0]   restore_index           = '0;
  logic [287:0] restore_data            = '0;
  logic         save_valid;
  logic         save_kind;
  logic [1:0]   save_context;
  logic [8:0]   save_flow;
  logic [287:0] save_data;
  logic         save_grant              = 1'b0;
  logic         record_valid;
  logic [42:0]  record_data;
  logic         record_take             = 1'b0;
  logic         record_sent             = 1'b0;
  logic [1:0]   record_sent_context     = '0;

  rxe_lane dut (.*);

  // ==========================================================================
  // Checker
  // ==========================================================================
  // Outputs are checked on the falling edge, from the third rising edge after
  // the latest assertion of the reset onwards. The lane registers its reset
  // input, so its flops clear on the second edge.
  int edges_since_reset = 0;
  int errors            = 0;
  int samples           = 0;

  always @(negedge core_rst_n) edges_since_reset = 0;
  always @(posedge core_clk)   edges_since_reset++;

  task automatic report_unknown(string name, logic [7:0] value);
    errors++;
    if (errors <= 20) begin
      $display("XSTATE ERROR %0t ps: %s = %h", $time, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (edges_since_reset >= 3) begin
      samples++;
      if ($isunknown(beat_credit))           report_unknown("beat_credit", 8'(beat_credit));
      if ($isunknown(packet_done))           report_unknown("packet_done", 8'(packet_done));
      if ($isunknown(restore_request_valid)) report_unknown("restore_request_valid", 8'(restore_request_valid));
      if ($isunknown(save_valid))            report_unknown("save_valid", 8'(save_valid));
      if ($isunknown(record_valid))          report_unknown("record_valid", 8'(record_valid));
    end
  end

  // ==========================================================================
  // Cluster side of the handshakes
  // ==========================================================================
  // Each grant pulses in the cycle after the request is seen, and the port is
  // then ignored for two more edges while the lane drops the word.
  int          request_holdoff = 0;
  int          save_holdoff    = 0;
  int          load_delay      = 0;
  logic [1:0]  load_context;
  int          restores_loaded = 0;
  int          saves_taken     = 0;
  logic        table_busy      = 1'b0;

  always @(posedge core_clk) begin
    restore_request_grant <= 1'b0;
    save_grant            <= 1'b0;
    if (!table_busy) begin
      restore_valid <= 1'b0;
    end

    if (request_holdoff > 0) begin
      request_holdoff <= request_holdoff - 1;
    end else if (restore_request_valid === 1'b1 && load_delay == 0) begin
      restore_request_grant <= 1'b1;
      request_holdoff       <= 2;
      load_context          <= restore_request_context;
      load_delay            <= 4;
    end

    // A context word with valid clear loads a new flow
    if (load_delay == 1 && !table_busy) begin
      restore_valid   <= 1'b1;
      restore_kind    <= 2'd0;
      restore_context <= load_context;
      restore_data    <= '0;
      restores_loaded <= restores_loaded + 1;
    end
    if (load_delay > 0 && !table_busy) begin
      load_delay <= load_delay - 1;
    end

    if (save_holdoff > 0) begin
      save_holdoff <= save_holdoff - 1;
    end else if (save_valid === 1'b1) begin
      save_grant   <= 1'b1;
      save_holdoff <= 2;
      saves_taken  <= saves_taken + 1;
    end

    if (!core_rst_n) begin
      request_holdoff <= 0;
      save_holdoff    <= 0;
      load_delay      <= 0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic write_table_zero(logic [2:0] target);
    @(posedge core_clk);
    #1;
    table_busy     = 1'b1;
    restore_valid  = 1'b1;
    restore_kind   = 2'd1;
    restore_target = target;
    restore_index  = '0;
    restore_data   = '0;
    @(posedge core_clk);
    #1;
    restore_valid  = 1'b0;
    table_busy     = 1'b0;
  endtask

  int beats_sent = 0;
  int credits    = 0;
  int packets    = 0;

  always @(posedge core_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (beat_credit[i] === 1'b1) credits++;
      if (packet_done[i] === 1'b1) packets++;
    end
  end

  task automatic send_packet(logic [1:0] context_index, logic [8:0] flow, int beats, logic [7:0] seed);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge core_clk);
      #1;
      beat_valid   = 1'b1;
      beat_context = context_index;
      beat_flow    = flow;
      beat_sop     = beat == 0;
      beat_eop     = beat == beats - 1;
      beat_keep    = beat == beats - 1 ? 16'h0FFF : 16'hFFFF;
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        beat_data[8 * byte_index +: 8] = seed + 8'(byte_index + 16 * beat);
      end
      beats_sent++;
      @(posedge core_clk);
      #1;
      beat_valid = 1'b0;
      beat_sop   = 1'b0;
      beat_eop   = 1'b0;
    end
  endtask

  initial begin
    cycles(10);
    core_rst_n = 1'b1;
    cycles(10);

    // Head entry and reach entry 0 keep state 0 without matches
    write_table_zero(3'd0);
    write_table_zero(3'd2);
    cycles(10);

    // Two packets a context stay within the eight credits
    for (int packet = 0; packet < 8; packet++) begin
      send_packet(2'(packet), 9'(7 * packet + 3), 1 + packet % 3, 8'(13 * packet));
    end
    cycles(400);

    // Reset while a second round is in flight
    fork
      for (int packet = 0; packet < 4; packet++) begin
        send_packet(2'(packet), 9'(11 * packet + 5), 2, 8'(31 * packet));
      end
      begin
        cycles(12);
        core_rst_n = 1'b0;
        cycles(6);
        core_rst_n = 1'b1;
      end
    join
    cycles(20);
    for (int packet = 0; packet < 4; packet++) begin
      send_packet(2'(packet), 9'(11 * packet + 6), 2, 8'(37 * packet));
    end
    cycles(400);

    $display("XSTATE rxe_lane: %0d samples, %0d beats, %0d credits, %0d packets done, %0d restores, %0d saves",
             samples, beats_sent, credits, packets, restores_loaded, saves_taken);
    if (errors == 0 && packets >= 12 && restores_loaded >= 12) begin
      $display("XSTATE PASS rxe_lane");
    end else begin
      $display("XSTATE FAIL rxe_lane: %0d unknown samples", errors);
    end
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("XSTATE FAIL rxe_lane: simulation time limit");
    $finish;
  end

endmodule
