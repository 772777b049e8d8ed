// ============================================================================
// scan_shift_tb.sv : shift a pattern through every scan chain
// ============================================================================
`timescale 1ns / 10ps

module scan_shift_tb;

  // Chain lengths, inversions and clocks, written from the traced netlist
  `include "chains.svh"

  logic core_clk = 1'b0;
  logic apb_clk  = 1'b0;

  // Both clocks at 100 MHz, apart by a quarter period
  always #5 core_clk = !core_clk;
  initial begin
    #2.5;
    forever #5 apb_clk = !apb_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // Bit applied to a chain before the given rising edge of its clock
  function automatic logic pattern(int chain, int edge_number);
    logic [31:0] mixed;
    mixed = 32'(edge_number) * 32'd2654435761 + 32'(chain) * 32'd40503 + 32'h9E37;
    return mixed[13] ^ mixed[21];
  endfunction

  int errors   = 0;
  int compared = 0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = ON_APB[chain] ? apb_clk : core_clk;
    int  edges = 0;

    initial scan_in[chain] = pattern(chain, 1);

    always @(posedge shift_clk) edges++;

    // After n edges the last flop holds the bit applied before edge n-L+1
    always @(negedge shift_clk) begin
      if (edges >= chain_length(chain) && edges < chain_length(chain) + PATTERN_BITS) begin
        compared++;
        if (scan_out[chain] !== (pattern(chain, edges - chain_length(chain) + 1) ^ INVERTED[chain])) begin
          errors++;
          if (errors <= 20) begin
            $display("SCAN ERROR chain %0d after %0d shifts: scan_out %b, expected %b", chain, edges,
                     scan_out[chain], pattern(chain, edges - chain_length(chain) + 1) ^ INVERTED[chain]);
          end
        end
      end
      scan_in[chain] = pattern(chain, edges + 1);
    end
  end

  initial begin
    #(10.0 * (MAX_LENGTH + PATTERN_BITS + 4));
    $display("SCAN %0d chains, %0d bits compared, %0d wrong", CHAINS, compared, errors);
    if (errors == 0 && compared == CHAINS * PATTERN_BITS) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
