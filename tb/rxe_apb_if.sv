// ============================================================================
// rxe_apb_if.sv : APB signals shared by bench and register driver
// ============================================================================
interface rxe_apb_if (
  input logic clk
);

  logic        rst_n;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

endinterface
