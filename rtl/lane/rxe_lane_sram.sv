// ============================================================================
// rxe_lane_sram.sv : lane SRAM port that repeats its read when frozen
// ============================================================================
module rxe_lane_sram #(
  parameter int DEPTH      = 256,
  parameter int WIDTH      = 64,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  core_clk,
  input  logic                  reset_n,
  input  logic                  freeze,
  input  logic                  chip_enable,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic [WIDTH-1:0]      write_data,
  output logic [WIDTH-1:0]      read_data
);

  logic                  held_enable;
  logic [ADDR_WIDTH-1:0] held_address;
  logic                  macro_enable;
  logic                  macro_write;
  logic [ADDR_WIDTH-1:0] macro_address;

  // A frozen cycle repeats the last read. The stage that drives the address
  // has already moved on to the next context, and the macro model drives
  // unknown data after a cycle with ce_in low.
  assign macro_enable  = freeze ? held_enable  : chip_enable;
  assign macro_address = freeze ? held_address : address;
  assign macro_write   = !freeze && write_enable;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held_enable <= 1'b0;
    end else begin
      held_enable <= macro_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    held_address <= macro_address;
  end

  rxe_sram #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_sram (
    .clk         (core_clk),
    .chip_enable (macro_enable),
    .write_enable(macro_write),
    .address     (macro_address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

endmodule
