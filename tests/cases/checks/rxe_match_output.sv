// ============================================================================
// rxe_match_output.sv : match output, fifo_count deliberately left unreset
// ============================================================================
module rxe_match_output #(
  parameter int NFA_POSITIONS = 256
) (
  input  logic                     core_clk,
  input  logic                     reset_n,

  input  logic                     valid_s3,
  input  logic [1:0]               context_s3,
  input  logic [8:0]               context_flow,
  input  logic [21:0]              byte_offset,
  input  logic                     next_accept,
  input  logic [8:0]               next_head,
  input  logic [NFA_POSITIONS-1:0] match_vector,

  output logic                     freeze,
  output logic                     record_push,
  output logic [1:0]               record_push_context,

  output logic                     record_valid,
  output logic [42:0]              record_data,
  input  logic                     record_take
);

  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS      = (NFA_POSITIONS + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam int PADDED      = GROUPS * GROUP_WIDTH;
  localparam int DEPTH       = 4;

  // ==========================================================================
  // Serializer register
  // ==========================================================================
  logic              held_head;
  logic [8:0]        held_state;
  logic [PADDED-1:0] held_tail;
  logic [21:0]       held_offset;
  logic [8:0]        held_flow;
  logic [1:0]        held_context;

  // Any and two-or-more over the tail bits, as a tree
  localparam int LEVELS = $clog2(PADDED);

  logic [PADDED-1:0] tree_any  [LEVELS+1];
  logic [PADDED-1:0] tree_many [LEVELS+1];

  always_comb begin
    tree_any[0]  = held_tail;
    tree_many[0] = '0;
    for (int level = 1; level <= LEVELS; level++) begin
      tree_any[level]  = '0;
      tree_many[level] = '0;
      for (int i = 0; 2 * i < PADDED; i++) begin
        if (2 * i + 1 < PADDED) begin
          tree_any[level][i]  = tree_any[level-1][2*i] || tree_any[level-1][2*i+1];
          tree_many[level][i] = tree_many[level-1][2*i]
                             || tree_many[level-1][2*i+1]
                             || (tree_any[level-1][2*i] && tree_any[level-1][2*i+1]);
        end else begin
          tree_any[level][i]  = tree_any[level-1][2*i];
          tree_many[level][i] = tree_many[level-1][2*i];
        end
      end
    end
  end

  logic tail_any;
  logic tail_many;

  assign tail_any  = tree_any[LEVELS][0];
  assign tail_many = tree_many[LEVELS][0];

  // Lowest tail position, group first. The top bit of a search is implied
  // when no lower bit is set.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [3:0] lowest_index(input logic [15:0] bits);
  // verilator lint_on UNUSEDSIGNAL
    logic [6:0] half;
    logic [2:0] quarter;
    lowest_index[3] = bits[7:0] == 8'd0;
    half            = lowest_index[3] ? bits[14:8] : bits[6:0];
    lowest_index[2] = half[3:0] == 4'd0;
    quarter         = lowest_index[2] ? half[6:4] : half[2:0];
    lowest_index[1] = quarter[1:0] == 2'd0;
    lowest_index[0] = lowest_index[1] ? !quarter[2] : !quarter[0];
  endfunction

  logic [15:0]            group_any;
  logic [3:0]             first_group;
  logic [GROUP_WIDTH-1:0] first_group_bits;
  logic [3:0]             first_bit;
  logic [7:0]             first_position;

  always_comb begin
    group_any = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = tree_any[4][g];
    end
  end

  assign first_group      = lowest_index(group_any);
  assign first_group_bits = held_tail[GROUP_WIDTH * first_group +: GROUP_WIDTH];
  assign first_bit        = lowest_index(first_group_bits);
  assign first_position   = {first_group, first_bit};

  // ==========================================================================
  // Freeze
  // ==========================================================================
  // The lane stops while the register will still hold a record after this
  // cycle, because the next byte's result would overwrite it.
  logic [2:0]  fifo_count;
  logic        take_q;
  logic        fifo_room;
  logic        record_ready;
  logic        records_left;

  assign fifo_room    = fifo_count != 3'(DEPTH) || take_q;
  assign record_ready = held_head || tail_any;
  assign records_left = (held_head && tail_any) || tail_many;
  assign freeze       = records_left || (record_ready && !fifo_room);

  assign record_push         = record_ready && fifo_room;
  assign record_push_context = held_context;

  // Record word
  logic [42:0] push_word;

  always_comb begin
    push_word[8:0]   = held_flow;
    push_word[40:19] = held_offset;
    push_word[42:41] = held_context;
    if (held_head) begin
      push_word[9]     = 1'b0;
      push_word[18:10] = held_state;
    end else begin
      push_word[9]     = 1'b1;
      push_word[18:10] = {1'b0, first_position};
    end
  end

  // Serializer update
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      held_head <= 1'b0;
      held_tail <= '0;
    end else if (!freeze) begin
      held_head <= valid_s3 && next_accept;
      held_tail <= PADDED'(match_vector);
    end else if (fifo_room) begin
      if (held_head) begin
        held_head <= 1'b0;
      end else begin
        held_tail[first_position] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!freeze) begin
      held_state   <= next_head;
      held_offset  <= byte_offset;
      held_flow    <= context_flow;
      held_context <= context_s3;
    end
  end

  // ==========================================================================
  // Record FIFO
  // ==========================================================================
  // Entry 0 drives record_data. The take pulse drops record_valid at once
  // and the FIFO advances a cycle later, so the cluster never sees the taken
  // word twice.
  logic [42:0] entries [DEPTH];
  logic [2:0]  count_next;
  logic [2:0]  push_index;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      take_q <= 1'b0;
    end else begin
      take_q <= record_take;
    end
  end

  assign count_next = fifo_count + {2'd0, record_push} - {2'd0, take_q};
  assign push_index = fifo_count - {2'd0, take_q};

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      fifo_count   <= count_next;
      record_valid <= !record_take && count_next != 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (record_push && push_index == 3'(i)) begin
        entries[i] <= push_word;
      end else if (take_q && i < DEPTH - 1) begin
        entries[i] <= entries[i+1];
      end
    end
  end

  assign record_data = entries[0];

endmodule
