// ============================================================================
// rxe_bench_pkg.sv : testbench reference model and helpers
// ============================================================================
package rxe_bench_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_CONTROL      = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_COMMAND      = 12'h008;
  localparam logic [11:0] REG_FLOW_CLEAR   = 12'h00C;
  localparam logic [11:0] REG_PACKET_COUNT = 12'h010;
  localparam logic [11:0] REG_BYTE_COUNT   = 12'h014;
  localparam logic [11:0] REG_RECORD_COUNT = 12'h018;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h01C;
  localparam logic [11:0] REG_TABLE_DATA0  = 12'h020;
  localparam logic [11:0] REG_TABLE_ADDR   = 12'h040;
  localparam logic [11:0] REG_TABLE_WRITE  = 12'h044;
  localparam logic [11:0] REG_TABLE_READ   = 12'h048;
  localparam logic [11:0] REG_TABLE_DATA8  = 12'h04C;
  localparam logic [11:0] REG_FLOW_WRITE   = 12'h050;
  localparam logic [11:0] REG_FLOW_READ    = 12'h054;

  localparam int STATUS_RUNNING    = 0;
  localparam int STATUS_DRAINED    = 1;
  localparam int STATUS_SWEEP      = 2;
  localparam int STATUS_TABLE_BUSY = 3;

  // --------------------------------------------------------------------------
  // Table targets
  // --------------------------------------------------------------------------
  localparam int TARGET_HEADER     = 0;
  localparam int TARGET_LIST       = 1;
  localparam int TARGET_REACH      = 2;
  localparam int TARGET_SEED       = 3;
  localparam int TARGET_FIRST      = 4;
  localparam int TARGET_LOOP       = 5;
  localparam int TARGET_ACCEPT     = 6;
  localparam int TARGET_CLASSIFIER = 7;

  // --------------------------------------------------------------------------
  // Packet flags of the stream files
  // --------------------------------------------------------------------------
  localparam int FLAG_VALID   = 'h01;
  localparam int FLAG_STRAY   = 'h02;
  localparam int FLAG_NO_EOP  = 'h04;
  localparam int FLAG_BARRIER = 'h08;
  localparam int FLAG_CLEAR   = 'h10;
  localparam int FLAG_RACE    = 'h20;
  localparam int FLAG_RELOAD  = 'h40;

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  longint bench_cycle = 0;
  int     error_count = 0;
  bit     bench_done  = 1'b0;

  // Save re-requests counted by the store check, when it is bound
  bit     save_regrant_monitor = 1'b0;
  int     save_regrants [4]    = '{default: 0};

  function automatic void fail(string text);
    if (bench_done) return;
    error_count++;
    $display("ERROR cycle %0d: %s", bench_cycle, text);
    if (error_count >= 20) begin
      $display("FIGURE cycles %0d", bench_cycle);
      $display("BENCH FAIL too many errors");
      bench_done = 1'b1;
      $finish;
    end
  endfunction

  // record without lane and context: {offset, rule, kind, flow}
  typedef logic [40:0] record_fields_t;

  typedef struct {
    record_fields_t fields;
    int             packet;
  } expected_record_t;

  typedef struct {
    logic [255:0] active;
    logic [8:0]   head;
    logic [21:0]  offset;
    logic         valid;
  } flow_state_t;

  function automatic record_fields_t make_record(int flow, int kind, int rule, logic [21:0] offset);
    record_fields_t fields;
    fields[8:0]   = flow[8:0];
    fields[9]     = kind[0];
    fields[18:10] = rule[8:0];
    fields[40:19] = offset;
    return fields;
  endfunction

  function automatic string record_text(record_fields_t fields);
    return $sformatf("flow %0d %s rule %0d offset %0d", fields[8:0],
                     fields[9] ? "tail" : "head", fields[18:10], fields[40:19]);
  endfunction

  function automatic logic [287:0] context_word(flow_state_t state);
    return {state.valid, state.offset, state.head, state.active};
  endfunction

  function automatic flow_state_t fresh_state();
    flow_state_t state;
    state.active = '0;
    state.head   = '0;
    state.offset = '0;
    state.valid  = 1'b0;
    return state;
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random numbers
  // --------------------------------------------------------------------------
  // The bench draws from its own generator so that a run repeats exactly
  // when the simulator reseeds $urandom.
  class rxe_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed | 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference of the match function
  // --------------------------------------------------------------------------
  class rxe_reference;
    logic [63:0]  header     [512];
    logic [63:0]  list_row   [512];
    logic [255:0] reach      [32];
    logic [255:0] seed       [64];
    logic [255:0] first_mask;
    logic [255:0] loop_mask;
    logic [255:0] accept_mask;
    logic [159:0] classifier [8];
    flow_state_t  flows      [512];

    function new();
      for (int i = 0; i < 512; i++) begin
        header[i]   = '0;
        list_row[i] = '0;
        flows[i]    = fresh_state();
      end
      for (int i = 0; i < 32; i++) reach[i] = '0;
      for (int i = 0; i < 64; i++) seed[i] = '0;
      for (int i = 0; i < 8; i++) classifier[i] = '0;
      first_mask  = '0;
      loop_mask   = '0;
      accept_mask = '0;
    endfunction

    function void write(int target, int index, logic [255:0] data);
      case (target)
        TARGET_HEADER:     header[index % 512]   = data[63:0];
        TARGET_LIST:       list_row[index % 512] = data[63:0];
        TARGET_REACH:      reach[index % 32]     = data;
        TARGET_SEED:       seed[index % 64]      = data;
        TARGET_FIRST:      first_mask            = data;
        TARGET_LOOP:       loop_mask             = data;
        TARGET_ACCEPT:     accept_mask           = data;
        default:           classifier[index % 8] = data[159:0];
      endcase
    endfunction

    function logic [255:0] read(int target, int index);
      case (target)
        TARGET_HEADER:     return {192'b0, header[index % 512]};
        TARGET_LIST:       return {192'b0, list_row[index % 512]};
        TARGET_REACH:      return reach[index % 32];
        TARGET_SEED:       return seed[index % 64];
        TARGET_FIRST:      return first_mask;
        TARGET_LOOP:       return loop_mask;
        TARGET_ACCEPT:     return accept_mask;
        default:           return {96'b0, classifier[index % 8]};
      endcase
    endfunction

    // Masks and classifier are flops that the core reset clears
    function void core_reset();
      first_mask  = '0;
      loop_mask   = '0;
      accept_mask = '0;
      for (int i = 0; i < 8; i++) classifier[i] = '0;
      clear_all();
    endfunction

    function void clear_all();
      for (int i = 0; i < 512; i++) flows[i] = fresh_state();
    endfunction

    function void clear(int flow);
      flows[flow] = fresh_state();
    endfunction

    function void preset(int flow, logic [287:0] word);
      if (word[287]) begin
        flows[flow].active = word[255:0];
        flows[flow].head   = word[264:256];
        flows[flow].offset = word[286:265];
        flows[flow].valid  = 1'b1;
      end else begin
        flows[flow] = fresh_state();
      end
    endfunction

    function int class_of(logic [7:0] value);
      logic [159:0] group;
      group = classifier[value[7:5]];
      return int'((group >> (5 * value[4:0])) & 160'h1F);
    endfunction

    function void scan_byte(int flow, logic [7:0] value, ref record_fields_t records[$]);
      flow_state_t  state;
      logic [63:0]  current;
      logic [255:0] seed_mask;
      logic [255:0] active;
      logic [255:0] hits;
      logic [31:0]  bitmap;
      logic [10:0]  index;
      logic [15:0]  entry;
      logic [8:0]   next_head;
      logic         accepting;
      int           byte_class;

      state      = flows[flow];
      byte_class = class_of(value);
      current    = header[state.head];

      // seed of a split state
      seed_mask = current[53] ? seed[current[59:54]] : '0;

      // tail step
      active = (((state.active << 1) & ~first_mask) | (state.active & loop_mask) | seed_mask)
               & reach[byte_class];

      // head step
      bitmap = current[31:0];
      if (bitmap[byte_class]) begin
        index     = current[42:32] + 11'($countones(bitmap & ((32'h1 << byte_class) - 32'h1)));
        entry     = list_row[index[10:2]][16 * index[1:0] +: 16];
        next_head = entry[8:0];
        accepting = entry[9];
      end else begin
        next_head = current[51:43];
        accepting = current[52];
      end

      // records, head first and tail lowest position first
      if (accepting) records.push_back(make_record(flow, 0, int'(next_head), state.offset));
      hits = active & accept_mask;
      for (int position = 0; position < 256; position++) begin
        if (hits[position]) records.push_back(make_record(flow, 1, position, state.offset));
      end

      state.head   = next_head;
      state.active = active;
      state.offset = state.offset + 22'd1;
      state.valid  = 1'b1;
      flows[flow]  = state;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Register access over APB
  // --------------------------------------------------------------------------
  class rxe_register_port;
    virtual rxe_apb_if bus;
    rxe_reference      reference;
    rxe_random         noise;

    longint      start_cycle;
    longint      end_cycle;
    int          wait_cycles;
    int          shortest;
    int          longest;
    logic [31:0] data_shadow [9];
    bit          data_known  [9];
    logic [15:0] address_shadow;
    bit          address_known;

    function new(virtual rxe_apb_if bus, rxe_reference reference);
      this.bus       = bus;
      this.reference = reference;
      noise          = new(64'h5EED_0000_0000_9ABC);
      start_cycle    = 0;
      end_cycle      = 0;
      wait_cycles    = 0;
      shortest       = 1000;
      longest        = 0;
      forget();
    endfunction

    function void forget();
      for (int w = 0; w < 9; w++) begin
        data_shadow[w] = '0;
        data_known[w]  = 1'b0;
      end
      address_shadow = '0;
      address_known  = 1'b0;
    endfunction

    // A transfer is abandoned when the APB reset is seen low at an edge
    task access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                output logic [31:0] read_data, output bit error, output bit aborted);
      @(posedge bus.clk);
      bus.psel    <= 1'b1;
      bus.penable <= 1'b0;
      bus.pwrite  <= write;
      bus.paddr   <= address;
      bus.pwdata  <= write_data;
      start_cycle = bench_cycle;
      @(posedge bus.clk);
      bus.penable <= 1'b1;
      wait_cycles = 0;
      aborted     = 1'b0;
      forever begin
        @(posedge bus.clk);
        if (!bus.rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (bus.pready) break;
        wait_cycles++;
        if (wait_cycles > 500) begin
          fail($sformatf("APB transfer to 0x%03h never completes", address));
          aborted = 1'b1;
          break;
        end
      end
      read_data = bus.prdata;
      error     = bus.pslverr;
      if (!aborted && !error) begin
        if (wait_cycles + 2 < shortest) shortest = wait_cycles + 2;
        if (wait_cycles + 2 > longest) longest = wait_cycles + 2;
      end
      bus.psel    <= 1'b0;
      bus.penable <= 1'b0;
      bus.pwrite  <= 1'b0;
      bus.paddr   <= 12'(noise.next());
      bus.pwdata  <= noise.next();
      end_cycle = bench_cycle;
    endtask

    task write(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] unused;
      bit error;
      bit aborted;
      access(1'b1, address, value, unused, error, aborted);
      if (error || aborted)
        fail($sformatf("APB write of %h to 0x%03h failed (pslverr %0d)", value, address, error));
    endtask

    task read(input logic [11:0] address, output logic [31:0] value);
      bit error;
      bit aborted;
      access(1'b0, address, 32'h0, value, error, aborted);
      if (error || aborted) fail($sformatf("APB read of 0x%03h failed (pslverr %0d)", address, error));
    endtask

    task write_refused(input logic [11:0] address, input logic [31:0] value, input string why);
      logic [31:0] unused;
      bit error;
      bit aborted;
      access(1'b1, address, value, unused, error, aborted);
      if (!error) fail($sformatf("APB write to 0x%03h %s completed without pslverr", address, why));
    endtask

    // The table window refuses writes while a table access is in progress
    task write_window(input logic [11:0] address, input logic [31:0] value);
      logic [31:0] unused;
      logic [31:0] status;
      bit error;
      bit aborted;
      for (int tries = 0; tries < 20; tries++) begin
        access(1'b1, address, value, unused, error, aborted);
        if (!error && !aborted) return;
        read_status(status);
        if (!status[STATUS_TABLE_BUSY]) begin
          fail($sformatf("write of %h to 0x%03h refused with STATUS %h", value, address, status));
          return;
        end
      end
      fail($sformatf("write to 0x%03h refused 20 times", address));
    endtask

    task set_data_word(int word, logic [31:0] value);
      if (data_known[word] && data_shadow[word] == value) return;
      write_window(word == 8 ? REG_TABLE_DATA8 : REG_TABLE_DATA0 + 12'(4 * word), value);
      data_shadow[word] = value;
      data_known[word]  = 1'b1;
    endtask

    task set_address(int index, int target, logic [3:0] lanes);
      logic [15:0] value;
      value = {lanes, 3'(target), 9'(index)};
      if (address_known && address_shadow == value) return;
      write_window(REG_TABLE_ADDR, {16'h0, value});
      address_shadow = value;
      address_known  = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    task read_status(output logic [31:0] status);
      read(REG_STATUS, status);
      if (status[31:4] != 0) fail($sformatf("STATUS reserved bits set: %h", status));
    endtask

    task wait_command_ready();
      logic [31:0] status;
      for (int tries = 0; tries < 400; tries++) begin
        read_status(status);
        if (status[STATUS_DRAINED] && !status[STATUS_SWEEP] && !status[STATUS_TABLE_BUSY]) return;
      end
      fail($sformatf("STATUS never shows drained and idle (last %h)", status));
    endtask

    // STATUS may be refused with pslverr while a sweep is in progress
    task wait_sweep_done();
      logic [31:0] status;
      bit error;
      bit aborted;
      for (int tries = 0; tries < 400; tries++) begin
        access(1'b0, REG_STATUS, 32'h0, status, error, aborted);
        if (!error && !aborted && !status[STATUS_SWEEP]) return;
      end
      fail("the valid sweep never ends");
    endtask

    // ------------------------------------------------------------------------
    // Tables and flow contexts
    // ------------------------------------------------------------------------
    // A command refused while STATUS shows a table access or sweep is retried
    task command(input logic [11:0] address);
      logic [31:0] unused;
      logic [31:0] status;
      bit error;
      bit aborted;
      for (int tries = 0; tries < 50; tries++) begin
        access(1'b1, address, noise.next(), unused, error, aborted);
        if (!error && !aborted) return;
        read_status(status);
        if (!status[STATUS_DRAINED] || !(status[STATUS_TABLE_BUSY] || status[STATUS_SWEEP])) begin
          fail($sformatf("command 0x%03h refused with STATUS %h", address, status));
          return;
        end
      end
      fail($sformatf("command 0x%03h refused 50 times", address));
    endtask

    task table_write(int target, int index, logic [255:0] data, logic [3:0] lanes);
      for (int w = 0; w < 8; w++) set_data_word(w, data[32 * w +: 32]);
      set_address(index, target, lanes);
      command(REG_TABLE_WRITE);
      if (lanes == 4'hF) reference.write(target, index, data);
    endtask

    // Words past the given count are left unread and compared as zero
    task table_read(int target, int index, logic [3:0] lanes, output logic [255:0] data, input int words = 8);
      data = '0;
      set_address(index, target, lanes);
      command(REG_TABLE_READ);
      wait_command_ready();
      for (int w = 0; w < 8; w++) begin
        if (w < words) begin
          read(REG_TABLE_DATA0 + 12'(4 * w), data[32 * w +: 32]);
          data_shadow[w] = data[32 * w +: 32];
        end
        data_known[w] = w < words;
      end
    endtask

    task check_table_entry(int target, int index, logic [3:0] lanes, logic [255:0] want, int words = 8);
      logic [255:0] seen;
      table_read(target, index, lanes, seen, words);
      for (int w = words; w < 8; w++) want[32 * w +: 32] = '0;
      if (seen != want)
        fail($sformatf("TABLE_READ target %0d index %0d lanes %h: expected %h, seen %h",
                       target, index, lanes, want, seen));
    endtask

    task flow_write(int flow, logic [287:0] word);
      for (int w = 0; w < 9; w++) set_data_word(w, word[32 * w +: 32]);
      set_address(flow, 0, 4'h0);
      command(REG_FLOW_WRITE);
    endtask

    task flow_read(int flow, output logic [287:0] word);
      set_address(flow, 0, 4'h0);
      command(REG_FLOW_READ);
      wait_command_ready();
      for (int w = 0; w < 9; w++) begin
        read(w == 8 ? REG_TABLE_DATA8 : REG_TABLE_DATA0 + 12'(4 * w), word[32 * w +: 32]);
        data_shadow[w] = word[32 * w +: 32];
        data_known[w]  = 1'b1;
      end
    endtask

    task check_flow(int flow);
      logic [287:0] seen;
      logic [287:0] want;
      flow_read(flow, seen);
      want = context_word(reference.flows[flow]);
      if (!want[287]) begin
        if (seen[287]) fail($sformatf("flow %0d reads valid, expected a new flow: %h", flow, seen));
      end else if (seen != want) begin
        fail($sformatf("flow %0d context: expected head %0d offset %0d active %h, seen valid %0d head %0d offset %0d active %h",
                       flow, want[264:256], want[286:265], want[255:0],
                       seen[287], seen[264:256], seen[286:265], seen[255:0]));
      end
    endtask
  endclass

endpackage
