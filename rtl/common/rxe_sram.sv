// ============================================================================
// rxe_sram.sv : single-port SRAM wrapper over the kit macros
// ============================================================================
module rxe_sram #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 64,
  parameter int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  chip_enable,
  input  logic                  write_enable,
  input  logic [ADDR_WIDTH-1:0] address,
  input  logic [WIDTH-1:0]      write_data,
  output logic [WIDTH-1:0]      read_data
);

  generate
    if (DEPTH == 256 && WIDTH == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk    (clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else if (DEPTH == 256 && WIDTH == 256) begin : g_256x256
      fakeram7_256x256 u_macro (
        .clk    (clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else if (DEPTH == 256 && WIDTH == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk    (clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk    (clk),
        .ce_in  (chip_enable),
        .we_in  (write_enable),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
      );
    end else begin : g_unsupported
      $error("rxe_sram: no kit macro is %0d x %0d", DEPTH, WIDTH);
    end
  endgenerate

endmodule
