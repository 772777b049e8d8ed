// ============================================================================
// fakeram7_256x32.sv : simulation model of the kit SRAM fakeram7_256x32
// ============================================================================
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire          we_in,
  input  wire [31:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [31:0] mem [0:255];

  // Read before write. Read data is unknown after a cycle with ce_in low,
  // as in the kit's own model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
