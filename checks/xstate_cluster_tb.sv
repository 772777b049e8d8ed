// ============================================================================
// xstate_cluster_tb.sv : unknown-value check of cluster control outputs
// ============================================================================
`timescale 1ps / 1ps

module xstate_cluster_tb;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  localparam int CORE_PERIOD = 1176;
  localparam int APB_PERIOD  = 10000;

  logic core_clk   = 1'b0;
  logic apb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n  = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // Offset so that the two clock edges never coincide
  initial begin
    #(APB_PERIOD / 4 + 37);
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  logic         in_valid    = 1'b0;
  logic         in_ready;
  logic [127:0] in_data     = '0;
  logic [15:0]  in_keep     = '0;
  logic [8:0]   in_flow     = '0;
  logic         in_sop      = 1'b0;
  logic         in_eop      = 1'b0;
  logic         match_valid;
  logic         match_ready = 1'b1;
  logic [63:0]  match_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [52:0]  scan_in     = '0;
  logic [52:0]  scan_out;

  rxe_cluster dut (.*);

  // ==========================================================================
  // Checkers
  // ==========================================================================
  // An output is checked on the falling edge of its clock, from the third
  // rising edge after the latest assertion of its reset onwards.
  int core_edges_since_reset = 0;
  int apb_edges_since_reset  = 0;
  int errors                 = 0;
  int core_samples           = 0;
  int apb_samples            = 0;

  always @(negedge core_rst_n) core_edges_since_reset = 0;
  always @(negedge apb_rst_n)  apb_edges_since_reset  = 0;
  always @(posedge core_clk)   core_edges_since_reset++;
  always @(posedge apb_clk)    apb_edges_since_reset++;

  task automatic report_unknown(string name, logic [63:0] value);
    errors++;
    if (errors <= 20) begin
      $display("XSTATE ERROR %0t ps: %s = %h", $time, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges_since_reset >= 3) begin
      core_samples++;
      if ($isunknown(in_ready))    report_unknown("in_ready", 64'(in_ready));
      if ($isunknown(match_valid)) report_unknown("match_valid", 64'(match_valid));
      if ($isunknown(scan_out))    report_unknown("scan_out", 64'(scan_out));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges_since_reset >= 3) begin
      apb_samples++;
      if ($isunknown(apb_pready))  report_unknown("apb_pready", 64'(apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 64'(apb_pslverr));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] PACKET_COUNT = 12'h010;
  localparam logic [11:0] TABLE_DATA0  = 12'h020;
  localparam logic [11:0] TABLE_ADDR   = 12'h040;
  localparam logic [11:0] TABLE_WRITE  = 12'h044;
  localparam logic [11:0] UNMAPPED     = 12'h100;

  int          transfers_done = 0;
  logic [31:0] read_data;

  task automatic apb_transfer(logic write, logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel   = 1'b1;
    apb_pwrite = write;
    apb_paddr  = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1 || !apb_rst_n) begin
        break;
      end
    end
    read_data = apb_prdata;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    transfers_done++;
  endtask

  // Zero entry at index 0 of one table in every lane
  task automatic write_table_zero(logic [2:0] target);
    for (int word = 0; word < 8; word++) begin
      apb_transfer(1'b1, TABLE_DATA0 + 12'(4 * word), '0);
    end
    apb_transfer(1'b1, TABLE_ADDR, {16'd0, 4'hF, target, 9'd0});
    apb_transfer(1'b1, TABLE_WRITE, 32'd1);
  endtask

  int          beats_sent = 0;
  logic [31:0] packets_counted;

  task automatic send_packet(logic [8:0] flow, int beats, logic [7:0] seed);
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge core_clk);
      #1;
      in_valid = 1'b1;
      in_flow  = flow;
      in_sop   = beat == 0;
      in_eop   = beat == beats - 1;
      in_keep  = beat == beats - 1 ? 16'h00FF : 16'hFFFF;
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        in_data[8 * byte_index +: 8] = seed + 8'(byte_index + 16 * beat);
      end
      for (int cycle = 0; cycle < 2000; cycle++) begin
        @(posedge core_clk);
        if (in_ready === 1'b1 || !core_rst_n) begin
          break;
        end
      end
      if (in_ready === 1'b1) begin
        beats_sent++;
      end
      #1;
      in_valid = 1'b0;
      in_sop   = 1'b0;
      in_eop   = 1'b0;
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // Both resets together
    core_cycles(20);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    core_cycles(320);

    // Head entry and reach entry 0 keep state 0 without matches
    write_table_zero(3'd0);
    write_table_zero(3'd2);
    apb_transfer(1'b0, STATUS, '0);
    apb_transfer(1'b1, CONTROL, 32'd1);
    core_cycles(20);

    for (int packet = 0; packet < 12; packet++) begin
      send_packet(9'(3 * packet + 1), 1 + packet % 3, 8'(17 * packet));
    end
    core_cycles(400);
    apb_transfer(1'b0, PACKET_COUNT, '0);
    packets_counted = read_data;
    apb_transfer(1'b0, UNMAPPED, '0);

    // Core reset alone, with an APB transfer across it
    fork
      apb_transfer(1'b0, STATUS, '0);
      begin
        core_cycles(3);
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
      end
    join
    core_cycles(320);
    apb_transfer(1'b1, CONTROL, 32'd1);
    for (int packet = 0; packet < 4; packet++) begin
      send_packet(9'(5 * packet + 2), 2, 8'(29 * packet));
    end
    core_cycles(300);

    // APB reset alone, during a transfer
    fork
      apb_transfer(1'b0, PACKET_COUNT, '0);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #3;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #3;
        apb_rst_n = 1'b1;
      end
    join
    apb_transfer(1'b0, STATUS, '0);
    apb_transfer(1'b0, PACKET_COUNT, '0);
    core_cycles(100);

    $display("XSTATE rxe_cluster: %0d core samples, %0d apb samples, %0d beats, %0d packets counted, %0d transfers",
             core_samples, apb_samples, beats_sent, packets_counted, transfers_done);
    if (errors == 0 && beats_sent == 32 && packets_counted == 12) begin
      $display("XSTATE PASS rxe_cluster");
    end else begin
      $display("XSTATE FAIL rxe_cluster: %0d unknown samples", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("XSTATE FAIL rxe_cluster: simulation time limit");
    $finish;
  end

endmodule
