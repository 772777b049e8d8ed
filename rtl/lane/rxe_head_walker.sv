// ============================================================================
// rxe_head_walker.sv : interleaved compressed-DFA walk, four contexts
// ============================================================================
module rxe_head_walker (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        freeze,

  output logic [1:0]  context_s3,
  input  logic        fetch,
  input  logic [4:0]  byte_class,

  input  logic        switch_load,
  input  logic [8:0]  load_head,
  input  logic [21:0] load_offset,

  output logic        valid_s2,
  output logic [4:0]  class_s2,
  output logic        split_s2,
  output logic [5:0]  split_index_s2,
  output logic        valid_s3,
  output logic        split_s3,

  output logic [8:0]  next_head,
  output logic        next_accept,
  output logic [21:0] byte_offset,
  output logic [8:0]  after_head,
  output logic [21:0] after_offset,

  input  logic        table_write,
  input  logic        table_read,
  input  logic [2:0]  table_target,
  input  logic [8:0]  table_index,
  input  logic [63:0] table_data,
  input  logic [2:0]  readback_target,
  input  logic        readback_macro,
  output logic [63:0] table_word
);

  localparam int CONTEXTS = 4;

  localparam logic [2:0] TARGET_HEADER = 3'd0;
  localparam logic [2:0] TARGET_LIST   = 3'd1;

  logic table_access;

  assign table_access = table_write || table_read;

  // ==========================================================================
  // Context rotation
  // ==========================================================================
  // The context in stage 1 is the phase. Each stage holds the context that
  // left the stage before it one cycle earlier.
  logic [1:0] phase;
  logic [1:0] context_s4;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else if (!freeze) begin
      phase <= phase + 2'd1;
    end
  end

  assign context_s4 = phase + 2'd1;
  assign context_s3 = phase + 2'd2;

  // ==========================================================================
  // Context state
  // ==========================================================================
  logic [8:0]  head   [CONTEXTS];
  logic [21:0] offset [CONTEXTS];

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!freeze && context_s3 == 2'(c)) begin
        if (switch_load) begin
          head[c]   <= load_head;
          offset[c] <= load_offset;
        end else if (valid_s3) begin
          head[c]   <= next_head;
          offset[c] <= offset[c] + 22'd1;
        end
      end
    end
  end

  assign byte_offset  = offset[context_s3];
  assign after_head   = valid_s3 ? next_head : head[context_s3];
  assign after_offset = valid_s3 ? byte_offset + 22'd1 : byte_offset;

  // ==========================================================================
  // Stage 4: header address
  // ==========================================================================
  logic        valid_s4;
  logic [8:0]  head_s4;
  logic [1:0]  header_enable;
  logic [7:0]  header_address;
  logic [63:0] header_read [2];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_s4 <= 1'b0;
    end else if (!freeze) begin
      valid_s4 <= fetch;
    end
  end

  assign head_s4        = head[context_s4];
  assign header_address = table_access ? table_index[7:0] : head_s4[7:0];

  for (genvar m = 0; m < 2; m++) begin : g_header
    logic header_write;

    assign header_enable[m] = (valid_s4 && head_s4[8] == 1'(m))
                            || (table_access && table_target == TARGET_HEADER && table_index[8] == 1'(m));
    assign header_write     = table_write && table_target == TARGET_HEADER && table_index[8] == 1'(m);

    rxe_lane_sram #(
      .DEPTH(256),
      .WIDTH(64)
    ) u_header (
      .core_clk    (core_clk),
      .reset_n     (reset_n),
      .freeze      (freeze),
      .chip_enable (header_enable[m]),
      .write_enable(header_write),
      .address     (header_address),
      .write_data  (table_data),
      .read_data   (header_read[m])
    );
  end

  // ==========================================================================
  // Stage 1: header word
  // ==========================================================================
  logic        valid_s1;
  logic [4:0]  class_s1;
  logic        header_macro_s1;
  // Bits [63:60] of a header word are reserved.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] header_s1;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_s1 <= 1'b0;
    end else if (!freeze) begin
      valid_s1 <= valid_s4;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze) begin
      class_s1        <= byte_class;
      header_macro_s1 <= head_s4[8];
    end
  end

  assign header_s1 = header_read[header_macro_s1];

  // ==========================================================================
  // Stage 2: popcount and list address
  // ==========================================================================
  logic [31:0] bitmap_s2;
  logic [10:0] base_s2;
  logic [8:0]  default_s2;
  logic        default_accept_s2;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_s2 <= 1'b0;
    end else if (!freeze) begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze) begin
      class_s2          <= class_s1;
      bitmap_s2         <= header_s1[31:0];
      base_s2           <= header_s1[42:32];
      default_s2        <= header_s1[51:43];
      default_accept_s2 <= header_s1[52];
      split_s2          <= header_s1[53];
      split_index_s2    <= header_s1[59:54];
    end
  end

  // Classes below the byte's class
  logic [31:0] below_mask;
  logic [31:0] below_bits;
  logic        class_present;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      below_mask[k] = 5'(k) < class_s2;
    end
  end

  assign below_bits    = bitmap_s2 & below_mask;
  assign class_present = bitmap_s2[class_s2];

  // Popcount tree
  logic [1:0] count_2  [16];
  logic [2:0] count_4  [8];
  logic [3:0] count_8  [4];
  logic [4:0] count_16 [2];
  logic [5:0] count_32;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_2[i] = {1'b0, below_bits[2 * i]} + {1'b0, below_bits[2 * i + 1]};
    end

    for (int i = 0; i < 8; i++) begin
      count_4[i] = {1'b0, count_2[2 * i]} + {1'b0, count_2[2 * i + 1]};
    end

    for (int i = 0; i < 4; i++) begin
      count_8[i] = {1'b0, count_4[2 * i]} + {1'b0, count_4[2 * i + 1]};
    end

    for (int i = 0; i < 2; i++) begin
      count_16[i] = {1'b0, count_8[2 * i]} + {1'b0, count_8[2 * i + 1]};
    end

    count_32 = {1'b0, count_16[0]} + {1'b0, count_16[1]};
  end

  // List entry, modulo 2048
  logic [10:0] list_entry;
  logic [7:0]  list_address;
  logic [63:0] list_read [2];

  assign list_entry   = base_s2 + {5'd0, count_32};
  assign list_address = table_access ? table_index[7:0] : list_entry[9:2];

  for (genvar m = 0; m < 2; m++) begin : g_list
    logic list_enable;
    logic list_write;

    assign list_enable = (valid_s2 && class_present && list_entry[10] == 1'(m))
                       || (table_access && table_target == TARGET_LIST && table_index[8] == 1'(m));
    assign list_write  = table_write && table_target == TARGET_LIST && table_index[8] == 1'(m);

    rxe_lane_sram #(
      .DEPTH(256),
      .WIDTH(64)
    ) u_list (
      .core_clk    (core_clk),
      .reset_n     (reset_n),
      .freeze      (freeze),
      .chip_enable (list_enable),
      .write_enable(list_write),
      .address     (list_address),
      .write_data  (table_data),
      .read_data   (list_read[m])
    );
  end

  // ==========================================================================
  // Stage 3: list entry and next state
  // ==========================================================================
  logic        present_s3;
  logic [8:0]  default_s3;
  logic        default_accept_s3;
  logic        list_macro_s3;
  logic [1:0]  list_slot_s3;
  logic [63:0] list_word;
  // Bits [15:10] of a list entry are reserved.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] list_item;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_s3 <= 1'b0;
    end else if (!freeze) begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze) begin
      present_s3        <= class_present;
      default_s3        <= default_s2;
      default_accept_s3 <= default_accept_s2;
      list_macro_s3     <= list_entry[10];
      list_slot_s3      <= list_entry[1:0];
      split_s3          <= split_s2;
    end
  end

  assign list_word   = list_read[list_macro_s3];
  assign list_item   = list_word[16 * list_slot_s3 +: 16];
  assign next_head   = present_s3 ? list_item[8:0] : default_s3;
  assign next_accept = present_s3 ? list_item[9] : default_accept_s3;

  // ==========================================================================
  // Table read-back
  // ==========================================================================
  assign table_word = readback_target == TARGET_LIST ? list_read[readback_macro]
                                                     : header_read[readback_macro];

endmodule
