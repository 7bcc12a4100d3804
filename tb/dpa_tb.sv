// Self-checking engine testbench that replays one generated case.
module dpa_tb;

  import dpa_pkg::*;

  localparam int LANE_COUNT = 6;
  localparam int SLOT_COUNT = 2 * LANE_COUNT * PARTITIONS;
  localparam int LANE_TOTAL = LANE_COUNT * PARTITIONS;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_CHUNKS = 65536;
  localparam int EPOCHS = 16;
  localparam int STRETCHES = 2;
  localparam int CHANNELS = 66;
  localparam int MAX_ERRORS = 20;
  localparam int IDLE_FOR_QUIESCE = 16;

  // ITEM KINDS
  localparam int ITEM_BEAT = 0;
  localparam int ITEM_DELAY = 1;
  localparam int ITEM_QUIESCE = 2;
  localparam int ITEM_RESET = 3;
  localparam int ITEM_STALL = 4;
  localparam int ITEM_SETUP = 5;
  localparam int ITEM_SLOT_INFO = 6;
  localparam int ITEM_FLAG_WATCH = 7;
  localparam int ITEM_ARM = 8;
  localparam int ITEM_END = 15;

  // ITEM FLAGS
  localparam int FLAG_BARRIER = 1;
  localparam int FLAG_PACE = 2;
  localparam int FLAG_PROBE = 4;
  localparam int FLAG_ORDER = 8;

  // ORDER GROUPS
  localparam int ORDER_GROUPS = 16;
  localparam int ORDER_CYCLIC = 32'h10000;

  // ITEM STATES
  localparam int PENDING = 0;
  localparam int ACTIVE = 1;
  localparam int FIRING = 2;
  localparam int DONE = 3;

  // SINK MODES
  localparam int SINK_TOGGLE = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_VALID_FIRST = 3;

  // CHECK FLAGS
  localparam int CHECK_FIGURE = 1;
  localparam int CHECK_IN_READY = 2;
  localparam int CHECK_RATE = 4;
  localparam int CHECK_SHARE = 8;

  // DESIGN PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  logic [511:0]           in_data = '0;
  logic [6:0]             in_dest = '0;
  logic                   in_last = 1'b0;
  logic [63:0]            in_keep = '0;
  logic [63:0]            in_slot_free;
  logic                   out_valid;
  logic                   out_ready = 1'b0;
  logic [511:0]           out_data;
  logic [3:0]             out_keep;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dpa_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_dest      (in_dest),
    .in_last      (in_last),
    .in_keep      (in_keep),
    .in_slot_free (in_slot_free),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_keep     (out_keep),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE FILES
  logic [687:0] item_word [MAX_ITEMS];
  logic [111:0] chunk_word [MAX_CHUNKS];
  string        test_name;
  int           item_count;
  int           chunk_count;

  // ITEM TABLE
  int item_kind [MAX_ITEMS];
  int item_flags [MAX_ITEMS];
  int item_dest [MAX_ITEMS];
  int item_dep0 [MAX_ITEMS];
  int item_dep1 [MAX_ITEMS];
  int item_arg [MAX_ITEMS];
  int item_arg2 [MAX_ITEMS];
  int item_barrier [MAX_ITEMS];   // latest barrier item before this one
  int item_next [MAX_ITEMS];      // next item of the same channel
  int item_state [MAX_ITEMS];
  int item_since [MAX_ITEMS];
  int item_taken [MAX_ITEMS];     // cycle the beat was taken, -1 before
  int channel_head [CHANNELS];
  int event_list [MAX_ITEMS];
  int event_count;
  int watch_list [MAX_ITEMS];
  int watch_count;
  int first_open;

  // SETTINGS
  int checks;
  int sink_mode;
  int seed;
  int watchdog_limit;
  int progress_limit;
  int warmup;
  int gap_limit;
  int in_ready_limit;
  int window_limit;
  int probe_limit;
  int drain_limit;
  int tail_cycles;
  int ready_share;
  int slot_rate [STRETCHES][SLOT_COUNT];   // expected rate in milli-bytes a cycle, 0 when unchecked
  int slot_skip [STRETCHES][SLOT_COUNT];   // chunks of the epoch before the measured stretch
  int slot_span [STRETCHES][SLOT_COUNT];   // chunks measured, 0 for the rest of the epoch

  // EXPECTED CHUNKS
  logic [63:0] expect_chunk [MAX_CHUNKS];
  int          expect_bits [MAX_CHUNKS];
  int          arrival [MAX_CHUNKS];
  int          slot_first [EPOCHS][SLOT_COUNT];
  int          slot_total [EPOCHS][SLOT_COUNT];
  int          slot_seen [EPOCHS][SLOT_COUNT];
  int          epoch_seen [EPOCHS];
  int          epoch;

  // RUN STATE
  real period_ns;
  real half_period;
  bit  running;
  int  cycle;
  int  errors;
  int  bus_item;                  // item on the input bus, -1 for none, -2 for the reset filler
  int  bus_since;
  int  last_taken [64];
  int  idle_run;
  int  last_progress;
  int  tail_left;
  bit  finishing;
  int  beats_in;
  int  beats_out;
  int  earliest_offers;
  int  wait_cycles;
  int  wait_run;
  int  wait_longest;

  // RESET STATE
  int  reset_fire;
  int  reset_release;
  int  reset_item;
  bit  reset_seen_ready;
  bit  reset_held;

  // SINK STATE
  bit  stall_on;
  int  stall_end;
  bit  valid_seen;
  int  random_state;
  bit  drain_watch;
  bit  stall_seen;
  int  drain_start;
  int  drain_count;

  // PROBE STATE
  bit  probe_pending;
  int  probe_slot;
  int  probe_taken;

  // OUTPUT HOLD CHECK
  bit           hold_last;
  logic [511:0] hold_data;
  logic [3:0]   hold_keep;

  // SLOT FLAG WATCH
  int  watch_high [MAX_ITEMS];
  int  watch_first [MAX_ITEMS];
  int  watch_last [MAX_ITEMS];

  // SERVICE ORDER
  int  order_list [MAX_ITEMS];
  int  order_count;
  int  item_freed [MAX_ITEMS];    // first cycle from taken + 3 with in_slot_free high, -1 before

  // HOST RULE TRACKING
  bit  assign_valid [64];
  int  assign_slot [64];
  bit  slot_running [SLOT_COUNT];
  bit  lane_clean [LANE_TOTAL];

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    half_period = period_ns * 1ns / 2.0;

    // The half period comes from the command line, so the delay is not a constant.
    // verilator lint_off ZERODLY
    forever begin
      #(half_period);
      clk = ~clk;
    end
    // verilator lint_on ZERODLY
  end

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic string chunk_text(input logic [63:0] chunk);
    return $sformatf("%016h (lane %0d slot %0d kind %0d count %0d mask %02h)",
                     chunk, chunk[2:0], chunk[3], chunk[5:4], chunk[8:6], chunk[14:9]);
  endfunction

  // CASE LOADING
  function automatic bit load_case();
    string path;
    int last_barrier;
    int channel_tail [CHANNELS];
    int channel;
    int slot;
    int stretch;
    int epoch_index;
    logic [111:0] word;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      return 1'b0;
    end
    for (int i = 0; i < MAX_ITEMS; i++) begin
      item_word[i] = '0;
    end
    for (int i = 0; i < MAX_CHUNKS; i++) begin
      chunk_word[i] = '0;
    end
    path = $sformatf("tests/cases/%s/input.hex", test_name);
    $readmemh(path, item_word);
    path = $sformatf("tests/cases/%s/expect.hex", test_name);
    $readmemh(path, chunk_word);

    if (item_word[0][587:584] != 4'(ITEM_SETUP)) begin
      $display("BENCH FAIL cannot read the case %s", test_name);
      return 1'b0;
    end

    // settings
    checks = item_word[0][31:0];
    sink_mode = item_word[0][63:32];
    seed = item_word[0][95:64];
    watchdog_limit = item_word[0][127:96];
    progress_limit = item_word[0][159:128];
    warmup = item_word[0][191:160];
    gap_limit = item_word[0][223:192];
    in_ready_limit = item_word[0][255:224];
    window_limit = item_word[0][287:256];
    probe_limit = item_word[0][319:288];
    drain_limit = item_word[0][351:320];
    tail_cycles = item_word[0][383:352];
    ready_share = item_word[0][415:384];

    // items
    for (int c = 0; c < CHANNELS; c++) begin
      channel_head[c] = -1;
      channel_tail[c] = -1;
    end
    for (int r = 0; r < STRETCHES; r++) begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        slot_rate[r][s] = 0;
        slot_skip[r][s] = 0;
        slot_span[r][s] = 0;
      end
    end
    event_count = 0;
    watch_count = 0;
    order_count = 0;
    last_barrier = -1;
    item_count = 0;
    while (item_count < MAX_ITEMS && item_word[item_count][587:584] != 4'(ITEM_END)) begin
      int i;
      i = item_count;
      item_kind[i] = int'(item_word[i][587:584]);
      item_flags[i] = int'(item_word[i][591:588]);
      item_dest[i] = int'(item_word[i][582:576]);
      item_dep0[i] = int'(item_word[i][607:592]) - 1;
      item_dep1[i] = int'(item_word[i][623:608]) - 1;
      item_arg[i] = item_word[i][655:624];
      item_arg2[i] = item_word[i][687:656];
      item_barrier[i] = last_barrier;
      item_next[i] = -1;
      item_state[i] = PENDING;
      item_since[i] = 0;
      item_taken[i] = -1;
      item_freed[i] = -1;
      if ((item_flags[i] & FLAG_BARRIER) != 0) begin
        last_barrier = i;
      end
      case (item_kind[i])
        ITEM_BEAT: begin
          channel = item_dest[i] < 65 ? item_dest[i] : 65;
          if (channel_tail[channel] < 0) begin
            channel_head[channel] = i;
          end else begin
            item_next[channel_tail[channel]] = i;
          end
          channel_tail[channel] = i;
          if ((item_flags[i] & FLAG_ORDER) != 0) begin
            if ((item_arg[i] & 16'hFFFF) >= ORDER_GROUPS || item_dest[i] >= 64) begin
              $display("BENCH FAIL bad order item %0d", i);
              return 1'b0;
            end
            order_list[order_count] = i;
            order_count++;
          end
        end
        ITEM_RESET, ITEM_STALL: begin
          event_list[event_count] = i;
          event_count++;
        end
        ITEM_SETUP: begin
          item_state[i] = DONE;
        end
        ITEM_SLOT_INFO: begin
          slot = item_arg[i];
          stretch = int'(item_word[i][95:64]);
          if (slot < 0 || slot >= SLOT_COUNT || stretch >= STRETCHES) begin
            $display("BENCH FAIL bad rate item %0d", i);
            return 1'b0;
          end
          slot_rate[stretch][slot] = item_arg2[i];
          slot_skip[stretch][slot] = item_word[i][31:0];
          slot_span[stretch][slot] = item_word[i][63:32];
          item_state[i] = DONE;
        end
        ITEM_FLAG_WATCH: begin
          if (item_dep0[i] < 0 || item_dep1[i] < 0) begin
            $display("BENCH FAIL slot flag watch item %0d lacks its beats", i);
            return 1'b0;
          end
          watch_list[watch_count] = i;
          watch_count++;
          watch_high[i] = 0;
          watch_first[i] = -1;
          watch_last[i] = -1;
        end
        default: begin
        end
      endcase
      item_count++;
    end
    if (item_count == MAX_ITEMS) begin
      $display("BENCH FAIL case %s has no end item", test_name);
      return 1'b0;
    end

    // expected chunks, sorted by epoch and slot
    for (int e = 0; e < EPOCHS; e++) begin
      epoch_seen[e] = 0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        slot_first[e][s] = 0;
        slot_total[e][s] = 0;
        slot_seen[e][s] = 0;
      end
    end
    chunk_count = 0;
    while (chunk_count < MAX_CHUNKS - 1 && chunk_word[chunk_count][111:108] == 4'h0) begin
      word = chunk_word[chunk_count];
      epoch_index = int'(word[107:104]);
      slot = int'(word[103:96]);
      expect_chunk[chunk_count] = word[63:0];
      expect_bits[chunk_count] = word[95:64];
      arrival[chunk_count] = -1;
      if (epoch_index >= EPOCHS || slot >= SLOT_COUNT) begin
        $display("BENCH FAIL bad expected chunk line %0d", chunk_count);
        return 1'b0;
      end
      if (slot_total[epoch_index][slot] == 0) begin
        slot_first[epoch_index][slot] = chunk_count;
      end
      slot_total[epoch_index][slot]++;
      chunk_count++;
    end
    if (chunk_word[chunk_count][111:108] != 4'hF) begin
      $display("BENCH FAIL expected chunks of case %s are not terminated", test_name);
      return 1'b0;
    end
    $display("case %s: %0d items, %0d expected chunks", test_name, item_count, chunk_count);
    return 1'b1;
  endfunction

  // HOST RULE STATE
  function automatic void forget_host_state();
    for (int s = 0; s < 64; s++) begin
      assign_valid[s] = 1'b0;
      assign_slot[s] = 0;
      last_taken[s] = -1000;
    end
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_running[s] = 1'b0;
    end
    for (int l = 0; l < LANE_TOTAL; l++) begin
      lane_clean[l] = 1'b0;
    end
    probe_pending = 1'b0;
  endfunction

  // ITEM SCHEDULING
  function automatic bit is_done(input int index);
    return index < 0 || item_state[index] == DONE;
  endfunction

  function automatic bit may_start(input int index);
    if ((item_flags[index] & FLAG_BARRIER) != 0) begin
      return first_open == index;
    end
    return is_done(item_barrier[index]) && is_done(item_dep0[index]) && is_done(item_dep1[index]);
  endfunction

  function automatic void advance_first_open();
    while (first_open < item_count && item_state[first_open] == DONE) begin
      first_open++;
    end
  endfunction

  function automatic void abandon_before(input int index);
    for (int i = first_open; i < index; i++) begin
      item_state[i] = DONE;
    end
  endfunction

  function automatic bit beat_ready(input int index);
    int dest;
    if (item_state[index] != PENDING || !may_start(index)) begin
      return 1'b0;
    end
    if ((item_flags[index] & FLAG_PACE) != 0) begin
      dest = item_dest[index];
      if (in_slot_free[dest] !== 1'b1) begin
        return 1'b0;
      end
      if (cycle < last_taken[dest] + 3) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void present(input int index);
    logic [687:0] word;
    word = item_word[index];
    if ((item_flags[index] & FLAG_PACE) != 0 && cycle == last_taken[item_dest[index]] + 3) begin
      earliest_offers++;
    end
    bus_item = index;
    bus_since = cycle;
    in_valid = 1'b1;
    in_data = word[511:0];
    in_keep = word[575:512];
    in_dest = word[582:576];
    in_last = word[583];
  endfunction

  function automatic void present_filler(input int index);
    logic [687:0] word;
    word = item_word[index];
    bus_item = -2;
    bus_since = cycle;
    in_valid = 1'b1;
    in_data = word[511:0];
    in_keep = word[575:512];
    in_dest = word[582:576];
    in_last = 1'b0;
  endfunction

  function automatic void release_bus();
    bus_item = -1;
    in_valid = 1'b0;
  endfunction

  // EVENTS
  function automatic void run_events();
    int index;
    for (int e = 0; e < event_count; e++) begin
      index = event_list[e];
      if (item_state[index] == PENDING && may_start(index)) begin
        item_state[index] = ACTIVE;
        item_since[index] = cycle;
      end
      if (item_state[index] == ACTIVE && cycle >= item_since[index] + item_arg2[index]) begin
        item_state[index] = FIRING;
        item_since[index] = cycle;
        if (item_kind[index] == ITEM_STALL) begin
          stall_on = 1'b1;
          stall_end = cycle + item_arg[index];
          $display("output stall of %0d cycles from cycle %0d", item_arg[index], cycle);
        end else begin
          rst_n = 1'b0;
          reset_fire = cycle;
          reset_release = cycle + item_arg[index];
          reset_item = index;
          reset_seen_ready = 1'b0;
          reset_held = 1'b1;
          abandon_before(index);
          $display("reset from cycle %0d to %0d", cycle, reset_release);
        end
      end
      if (item_state[index] == FIRING) begin
        if (item_kind[index] == ITEM_STALL && cycle >= stall_end) begin
          stall_on = 1'b0;
          item_state[index] = DONE;
          drain_watch = 1'b1;
          stall_seen = 1'b1;
          drain_start = cycle;
          drain_count = 0;
        end
        if (item_kind[index] == ITEM_RESET && cycle >= reset_fire + 2) begin
          item_state[index] = DONE;
          epoch++;
          forget_host_state();
          if (bus_item != -1) begin
            release_bus();
          end
        end
      end
    end
    if (rst_n == 1'b0 && cycle >= reset_release) begin
      rst_n = 1'b1;
    end
  endfunction

  // BARRIER ITEMS
  function automatic void run_barriers();
    int index;
    bit moved;
    moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      advance_first_open();
      if (first_open < item_count) begin
        index = first_open;
        if (item_kind[index] == ITEM_ARM) begin
          checks |= item_arg[index];
          item_state[index] = DONE;
          moved = 1'b1;
          $display("checks %0d armed in cycle %0d", item_arg[index], cycle);
        end else if (item_kind[index] == ITEM_DELAY || item_kind[index] == ITEM_QUIESCE) begin
          if (item_state[index] == PENDING) begin
            item_state[index] = ACTIVE;
            item_since[index] = cycle;
          end
          if (item_kind[index] == ITEM_DELAY && cycle >= item_since[index] + item_arg[index]) begin
            item_state[index] = DONE;
            moved = 1'b1;
          end
          if (item_kind[index] == ITEM_QUIESCE && epoch_seen[epoch] >= item_arg[index]
              && cycle >= item_since[index] + item_arg2[index] && idle_run >= IDLE_FOR_QUIESCE) begin
            item_state[index] = DONE;
            moved = 1'b1;
          end
        end
      end
    end
  endfunction

  // INPUT DRIVER
  function automatic void drive_input();
    int best;
    int head;
    if (bus_item >= 0 || bus_item == -2) begin
      return;
    end
    best = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      head = channel_head[c];
      while (head >= 0 && item_state[head] == DONE) begin
        head = item_next[head];
      end
      channel_head[c] = head;
      if (head >= 0 && (best < 0 || head < best) && beat_ready(head)) begin
        best = head;
      end
    end
    if (best >= 0) begin
      present(best);
    end else if (item_state[reset_item] == FIRING) begin
      present_filler(reset_item);
    end else begin
      in_valid = 1'b0;
    end
  endfunction

  // OUTPUT SINK
  function automatic int next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >>> 17 & 32'h00007FFF);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void drive_output();
    bit ready;
    case (sink_mode)
      SINK_TOGGLE: begin
        ready = ~out_ready;
      end
      SINK_RANDOM: begin
        ready = (next_random() & 255) < ready_share;
      end
      SINK_VALID_FIRST: begin
        ready = 1'b0;
        if (!out_ready && out_valid === 1'b1) begin
          if (valid_seen) begin
            ready = 1'b1;
            valid_seen = 1'b0;
          end else begin
            valid_seen = 1'b1;
          end
        end
      end
      default: begin
        ready = 1'b1;
      end
    endcase
    out_ready = ready && !stall_on;
  endfunction

  initial forever begin
    @(negedge clk);
    if (running && !finishing) begin
      run_events();
      run_barriers();
      if (cycle >= 2) begin
        drive_input();
      end
      drive_output();
    end
  end

  // HOST RULE CHECKS
  function automatic void check_rule_four(input int dest);
    if (in_slot_free[dest] !== 1'b1) begin
      fail($sformatf("host rule 4: beat of stream %0d offered while in_slot_free is low", dest));
    end
    if (cycle < last_taken[dest] + 3) begin
      fail($sformatf("host rule 4: beat of stream %0d offered %0d cycles after the last", dest, cycle - last_taken[dest]));
    end
  endfunction

  function automatic void check_taken_beat();
    int kind;
    int partition;
    int lane;
    int slot;
    int lane_number;
    int stream;
    int count;
    logic [63:0] head;
    if (in_dest < 7'd64) begin
      stream = int'(in_dest);
      count = 0;
      while (count < 64 && in_keep[count]) begin
        count++;
      end
      if (count == 0 || (count < 64 && (in_keep >> count) != 0)) begin
        fail($sformatf("data beat of stream %0d has keep %h, not a prefix", stream, in_keep));
      end
      if (!in_last && count != 64) begin
        fail($sformatf("data beat of stream %0d is short but not last", stream));
      end
      last_taken[stream] = cycle;
      if (assign_valid[stream]) begin
        slot = assign_slot[stream];
        if (!slot_running[slot]) begin
          fail($sformatf("host rule 1: data beat of stream %0d for slot %0d without a start beat", stream, slot));
        end
        if (in_last) begin
          slot_running[slot] = 1'b0;
        end

        // A beat for a slot makes every stream of that slot wait for its flag.
        for (int s = 0; s < 64; s++) begin
          if (assign_valid[s] && assign_slot[s] == slot) begin
            last_taken[s] = cycle;
          end
        end
      end
      return;
    end
    if (in_dest != DEST_CONFIG) begin
      return;
    end
    head = in_data[63:0];
    kind = int'(head[3:0]);
    partition = int'(head[5:4]);
    lane = int'(head[8:6]);
    slot = partition * 2 * LANE_COUNT + lane * 2 + int'(head[9]);
    lane_number = partition * LANE_COUNT + lane;
    if (kind == int'(CFG_ASSIGN)) begin
      stream = int'(head[15:10]);
      assign_valid[stream] = head[21];
      assign_slot[stream] = slot;
      last_taken[stream] = cycle;
      return;
    end
    if (kind > int'(CFG_CLEAR)) begin
      return;
    end
    if (lane >= LANE_COUNT) begin
      fail($sformatf("configuration beat for lane %0d", lane));
      return;
    end
    if (kind == int'(CFG_START)) begin
      if (slot_running[slot]) begin
        fail($sformatf("host rule 2: start beat for slot %0d before the in_last of its stream", slot));
      end
      slot_running[slot] = 1'b1;
      lane_clean[lane_number] = 1'b0;
      return;
    end
    if (slot_running[slot & ~1] || slot_running[slot | 1]) begin
      fail($sformatf("host rule 2: lane beat of kind %0d for partition %0d lane %0d while a stream runs", kind, partition, lane));
    end
    if (kind == int'(CFG_CLEAR)) begin
      lane_clean[lane_number] = 1'b1;
    end else if (!lane_clean[lane_number]) begin
      fail($sformatf("host rule 3: kind %0d beat for partition %0d lane %0d without a clear first", kind, partition, lane));
    end
  endfunction

  // SCOREBOARD
  function automatic void check_chunk(input int partition, input logic [63:0] chunk);
    int slot;
    int index;
    if (chunk[5:4] == CHUNK_EMPTY) begin
      if (chunk != 64'h30) begin
        fail($sformatf("partition %0d: malformed empty chunk %s", partition, chunk_text(chunk)));
      end
      return;
    end
    if (int'(chunk[2:0]) >= LANE_COUNT) begin
      fail($sformatf("partition %0d: chunk for lane %0d: %s", partition, chunk[2:0], chunk_text(chunk)));
      return;
    end
    slot = partition * 2 * LANE_COUNT + int'(chunk[2:0]) * 2 + int'(chunk[3]);
    if (slot_seen[epoch][slot] >= slot_total[epoch][slot]) begin
      fail($sformatf("slot %0d: extra chunk %s after all %0d expected", slot, chunk_text(chunk), slot_total[epoch][slot]));
      return;
    end
    index = slot_first[epoch][slot] + slot_seen[epoch][slot];
    if (chunk != expect_chunk[index]) begin
      fail($sformatf("slot %0d chunk %0d: got %s, expected %s", slot, slot_seen[epoch][slot],
                     chunk_text(chunk), chunk_text(expect_chunk[index])));
    end
    arrival[index] = cycle;
    slot_seen[epoch][slot]++;
    epoch_seen[epoch]++;
    if (probe_pending && slot == probe_slot && chunk[5:4] == CHUNK_STREAM_END) begin
      probe_pending = 1'b0;
      if (stall_seen) begin
        $display("FIGURE probe_latency_after %0d", cycle - probe_taken);
      end else begin
        $display("FIGURE probe_latency_before %0d", cycle - probe_taken);
      end
      if (cycle - probe_taken > probe_limit) begin
        fail($sformatf("probe latency %0d cycles, limit %0d", cycle - probe_taken, probe_limit));
      end
    end
  endfunction

  function automatic void take_output();
    logic [127:0] word;
    for (int q = 0; q < PARTITIONS; q++) begin
      if (out_keep[q]) begin
        word = out_data[128 * q +: 128];
        if ($isunknown(word)) begin
          fail($sformatf("quarter %0d holds unknown bits", q));
        end else begin
          if (word[5:4] == CHUNK_EMPTY) begin
            fail($sformatf("quarter %0d: chunk A is empty", q));
          end
          check_chunk(q, word[63:0]);
          check_chunk(q, word[127:64]);
        end
      end
    end
  endfunction

  // MONITOR
  function automatic bit in_reset_window();
    return cycle >= reset_fire + 2 && cycle <= reset_release + 3;
  endfunction

  initial forever begin
    @(posedge clk);
    if (running && !finishing) begin
      // reset behaviour
      if (in_reset_window()) begin
        if (in_ready !== 1'b0) begin
          fail($sformatf("in_ready is %b in reset (reset from cycle %0d, released at %0d)", in_ready, reset_fire, reset_release));
        end
        if (out_valid !== 1'b0) begin
          fail($sformatf("out_valid is %b in reset (reset from cycle %0d, released at %0d)", out_valid, reset_fire, reset_release));
        end
      end else if (cycle >= 2) begin
        if ($isunknown(in_ready) || $isunknown(out_valid)) begin
          fail("in_ready or out_valid unknown after reset");
        end
        if (out_valid === 1'b1 && $isunknown(out_keep)) begin
          fail("out_keep unknown while out_valid is high");
        end
      end

      // output hold
      if (hold_last && !in_reset_window()) begin
        if (out_valid !== 1'b1) begin
          fail("out_valid fell while out_ready was low");
        end else if (out_data !== hold_data || out_keep !== hold_keep) begin
          fail("out_data or out_keep changed while out_ready was low");
        end
      end
      // Before reset has acted, out_valid may start at any value, so outputs are judged from cycle 2.
      hold_last = cycle >= 2 && out_valid === 1'b1 && out_ready === 1'b0;
      hold_data = out_data;
      hold_keep = out_keep;

      // input transfer
      if (in_valid && in_ready !== 1'b1 && !in_reset_window()) begin
        wait_cycles++;
        wait_run++;
        if (wait_run > wait_longest) begin
          wait_longest = wait_run;
        end
      end else begin
        wait_run = 0;
      end
      if (cycle >= reset_fire && cycle <= reset_release + 3 && !in_valid) begin
        reset_held = 1'b0;
      end
      if (in_valid && bus_item >= 0 && bus_since == cycle && (item_flags[bus_item] & FLAG_PACE) != 0) begin
        check_rule_four(item_dest[bus_item]);
      end
      if (in_valid && in_ready === 1'b1) begin
        last_progress = cycle;
        beats_in++;
        if (!in_reset_window()) begin
          check_taken_beat();
        end
        if (bus_item >= 0) begin
          item_state[bus_item] = DONE;
          item_taken[bus_item] = cycle;
          if ((item_flags[bus_item] & FLAG_PROBE) != 0) begin
            probe_pending = 1'b1;
            probe_taken = cycle;
            probe_slot = assign_slot[item_dest[bus_item]];
          end
          if ((checks & CHECK_IN_READY) != 0 && (item_flags[bus_item] & FLAG_PACE) != 0
              && cycle - bus_since > in_ready_limit) begin
            fail($sformatf("paced beat of stream %0d waited %0d cycles for in_ready", item_dest[bus_item], cycle - bus_since));
          end
        end
        bus_item = -1;
      end
      if (cycle > reset_release + 3 && !reset_seen_ready) begin
        if (in_ready === 1'b1) begin
          reset_seen_ready = 1'b1;
          if (reset_fire > 0 && !(reset_held && in_valid)) begin
            fail("in_valid was not held high through reset");
          end else if (reset_fire > 0) begin
            $display("beat held through reset taken in cycle %0d, %0d cycles after release", cycle, cycle - reset_release);
          end
        end else if (cycle > reset_release + 3 + progress_limit) begin
          fail("in_ready stays low after reset");
        end
      end

      watch_slot_flags();
      watch_order_flags();

      // output transfer and drain
      if (drain_watch) begin
        if (cycle == drain_start && out_valid !== 1'b1) begin
          fail("no output was held back by the stall");
        end
        if (out_valid === 1'b1) begin
          drain_count++;
        end else begin
          drain_watch = 1'b0;
          $display("FIGURE drain_cycles %0d", drain_count);
          if (drain_count > drain_limit) begin
            fail($sformatf("output drain took %0d cycles, limit %0d", drain_count, drain_limit));
          end
        end
      end
      if (cycle >= 2 && out_valid === 1'b1 && out_ready === 1'b1 && !in_reset_window()) begin
        last_progress = cycle;
        beats_out++;
        take_output();
      end
      idle_run = out_valid === 1'b1 ? 0 : idle_run + 1;

      // watchdogs
      if (cycle >= watchdog_limit) begin
        fail($sformatf("watchdog: run not finished after %0d cycles, item %0d of %0d open", cycle, first_open, item_count));
        report_open_items();
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle - last_progress > progress_limit && !stall_on) begin
        fail($sformatf("no transfer for %0d cycles, item %0d of %0d open", progress_limit, first_open, item_count));
        report_open_items();
        $display("BENCH FAIL");
        $finish;
      end

      cycle++;
    end
  end

  // SLOT FLAG WATCH
  // A watch item holds in_slot_free[dest] low from the third cycle after item dep0 is taken to arg
  // cycles after item dep1 is taken, a span in which the case knows that the slot cannot take a beat.
  function automatic void watch_slot_flags();
    int index;
    int from_cycle;
    int to_cycle;
    for (int w = 0; w < watch_count; w++) begin
      index = watch_list[w];
      if (item_state[index] != DONE && item_taken[item_dep0[index]] >= 0 && item_taken[item_dep1[index]] >= 0) begin
        from_cycle = item_taken[item_dep0[index]] + 3;
        to_cycle = item_taken[item_dep1[index]] + item_arg[index];
        if (cycle >= from_cycle && cycle <= to_cycle && in_slot_free[item_dest[index]] !== 1'b0) begin
          if (watch_high[index] == 0) begin
            watch_first[index] = cycle;
          end
          watch_high[index]++;
          watch_last[index] = cycle;
        end
        if (cycle >= to_cycle) begin
          item_state[index] = DONE;
          if (to_cycle < from_cycle) begin
            fail($sformatf("slot flag watch of stream %0d has an empty span, cycles %0d to %0d", item_dest[index], from_cycle, to_cycle));
          end else if (watch_high[index] > 0) begin
            fail($sformatf("in_slot_free[%0d] high in %0d cycles from %0d to %0d, while its slot cannot take a beat (cycles %0d to %0d)",
                           item_dest[index], watch_high[index], watch_first[index], watch_last[index], from_cycle, to_cycle));
          end else begin
            $display("in_slot_free[%0d] low from cycle %0d to %0d", item_dest[index], from_cycle, to_cycle);
          end
        end
      end
    end
  endfunction

  function automatic void report_open_items();
    int shown;
    shown = 0;
    for (int i = first_open; i < item_count && shown < 8; i++) begin
      if (item_state[i] != DONE) begin
        $display("  open item %0d: kind %0d dest %0d flags %0d state %0d", i, item_kind[i], item_dest[i], item_flags[i], item_state[i]);
        shown++;
      end
    end
    for (int e = 0; e <= epoch && e < EPOCHS; e++) begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (slot_seen[e][s] != slot_total[e][s]) begin
          $display("  epoch %0d slot %0d: %0d of %0d chunks", e, s, slot_seen[e][s], slot_total[e][s]);
        end
      end
    end
  endfunction

  // SERVICE ORDER
  // A beat of an order group counts as read out in the first cycle, from the third after it is
  // taken, in which in_slot_free of its stream is high. The slots of a strict group must free in
  // rank order, and those of a cyclic group in a rotation of it, as a round robin serves sources
  // that are all ready at once.
  function automatic void watch_order_flags();
    int index;
    for (int o = 0; o < order_count; o++) begin
      index = order_list[o];
      if (item_taken[index] >= 0 && item_freed[index] < 0 && cycle >= item_taken[index] + 3
          && in_slot_free[item_dest[index]] === 1'b1) begin
        item_freed[index] = cycle;
      end
    end
  endfunction

  function automatic void check_order();
    int members [SLOT_COUNT];
    int count;
    int held;
    int descents;
    bit tied;
    bit cyclic;
    bit in_order;
    string ranks;
    for (int group = 0; group < ORDER_GROUPS; group++) begin
      count = 0;
      cyclic = 1'b0;
      for (int o = 0; o < order_count; o++) begin
        held = order_list[o];
        if ((item_arg[held] & 16'hFFFF) == group && item_taken[held] >= 0 && count < SLOT_COUNT) begin
          members[count] = held;
          cyclic = (item_arg[held] & ORDER_CYCLIC) != 0;
          count++;
        end
      end
      if (count == 0) begin
        continue;
      end

      // members by the cycle they were freed, never freed first
      for (int i = 1; i < count; i++) begin
        held = members[i];
        for (int j = i; j > 0 && item_freed[members[j - 1]] > item_freed[held]; j--) begin
          members[j] = members[j - 1];
          members[j - 1] = held;
        end
      end
      if (item_freed[members[0]] < 0) begin
        fail($sformatf("order group %0d: the slot of stream %0d never freed", group, item_dest[members[0]]));
        continue;
      end

      // ranks in that order
      ranks = "";
      descents = 0;
      tied = 1'b0;
      for (int i = 0; i < count; i++) begin
        ranks = {ranks, $sformatf(" %0d", item_arg2[members[i]])};
        if (i > 0) begin
          tied |= item_freed[members[i]] == item_freed[members[i - 1]];
          descents += int'(item_arg2[members[i]] < item_arg2[members[i - 1]]);
        end
      end
      in_order = !tied && (descents == 0
                 || (cyclic && descents == 1 && item_arg2[members[count - 1]] < item_arg2[members[0]]));
      if (!in_order && cyclic) begin
        fail($sformatf("order group %0d: ranks freed in the order%s, not a rotation of rank order", group, ranks));
      end else if (!in_order) begin
        fail($sformatf("order group %0d: ranks freed in the order%s, not in rank order", group, ranks));
      end else begin
        $display("order group %0d: ranks freed in the order%s", group, ranks);
      end
    end
  endfunction

  // RATES
  int points;
  int widest_gap;

  function automatic int stretch_first(input int stretch, input int slot);
    return slot_first[epoch][slot] + slot_skip[stretch][slot];
  endfunction

  function automatic int stretch_total(input int stretch, input int slot);
    if (slot_span[stretch][slot] > 0) begin
      return slot_span[stretch][slot];
    end
    return slot_total[epoch][slot] - slot_skip[stretch][slot];
  endfunction

  function automatic real slot_slope(input int stretch, input int slot, input int from_cycle, input int to_cycle);
    int first;
    int total;
    int previous;
    real mean_time;
    real mean_bytes;
    real numerator;
    real denominator;
    real dt;
    first = stretch_first(stretch, slot);
    total = stretch_total(stretch, slot);
    points = 0;
    mean_time = 0.0;
    mean_bytes = 0.0;
    widest_gap = 0;
    previous = -1;
    for (int i = first; i < first + total; i++) begin
      if (arrival[i] >= from_cycle && arrival[i] <= to_cycle) begin
        points++;
        mean_time += arrival[i];
        mean_bytes += expect_bits[i] / 8.0;
        if (previous >= 0 && arrival[i] - previous > widest_gap) begin
          widest_gap = arrival[i] - previous;
        end
        previous = arrival[i];
      end
    end
    if (points < 2) begin
      return 0.0;
    end
    mean_time /= points;
    mean_bytes /= points;
    numerator = 0.0;
    denominator = 0.0;
    for (int i = first; i < first + total; i++) begin
      if (arrival[i] >= from_cycle && arrival[i] <= to_cycle) begin
        dt = arrival[i] - mean_time;
        numerator += dt * (expect_bits[i] / 8.0 - mean_bytes);
        denominator += dt * dt;
      end
    end
    return denominator > 0.0 ? numerator / denominator : 0.0;
  endfunction

  function automatic bit stretch_used(input int stretch);
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (slot_rate[stretch][s] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The last stretch that a case measures gives the figure. With CHECK_FIGURE its sum must reach
  // the sum of the expected rates, to two decimals, as the figure is printed.
  function automatic void check_rates(input int stretch, input bit figure);
    int window_start;
    int window_end;
    int first;
    int total;
    int slowest;
    real rate;
    real lowest;
    real sum;
    real expected;

    // common window
    window_start = 0;
    window_end = 32'h7FFFFFFF;
    expected = 0.0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (slot_rate[stretch][s] > 0) begin
        first = stretch_first(stretch, s);
        total = stretch_total(stretch, s);
        expected += slot_rate[stretch][s] / 1000.0;
        if (total < 2 || arrival[first] < 0 || arrival[first + total - 1] < 0) begin
          fail($sformatf("stretch %0d: slot %0d has no arrivals to measure", stretch, s));
          return;
        end
        if (arrival[first] + warmup > window_start) begin
          window_start = arrival[first] + warmup;
        end
        if (arrival[first + total - 1] - warmup < window_end) begin
          window_end = arrival[first + total - 1] - warmup;
        end
      end
    end

    // every slot over the common window
    if ((checks & (CHECK_FIGURE | CHECK_SHARE)) != 0) begin
      if (window_end - window_start < window_limit) begin
        fail($sformatf("stretch %0d: steady window of %0d cycles is shorter than %0d", stretch, window_end - window_start, window_limit));
        return;
      end
      sum = 0.0;
      lowest = 1.0;
      slowest = 0;
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (slot_rate[stretch][s] > 0) begin
          rate = slot_slope(stretch, s, window_start, window_end);
          sum += rate;
          if (rate < lowest) begin
            lowest = rate;
            slowest = s;
          end
          if ((checks & CHECK_SHARE) != 0 && (points < 8 || rate * 1000.0 < 0.98 * slot_rate[stretch][s])) begin
            fail($sformatf("slot %0d consumed %.4f bytes a cycle in the steady window, expected %.3f",
                           s, rate, slot_rate[stretch][s] / 1000.0));
          end
        end
      end
      $display("stretch %0d: steady window from cycle %0d to %0d, slowest slot %0d at %.4f bytes a cycle, %.4f in all",
               stretch, window_start, window_end, slowest, lowest, sum);
      if ((checks & CHECK_FIGURE) != 0 && figure) begin
        $display("FIGURE bytes_per_cycle %.2f", sum);
        if ($rtoi(sum * 100.0 + 0.5) < $rtoi(expected * 100.0 + 0.5)) begin
          fail($sformatf("engine consumed %.2f bytes a cycle in the steady window, expected %.2f", sum, expected));
        end
      end
    end

    // every slot over its own stretch
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (slot_rate[stretch][s] > 0) begin
        first = stretch_first(stretch, s);
        total = stretch_total(stretch, s);
        rate = slot_slope(stretch, s, arrival[first] + warmup, arrival[first + total - 1] - warmup);
        if (points < 8 || rate * 1000.0 < 0.98 * slot_rate[stretch][s]) begin
          fail($sformatf("slot %0d consumed %.4f bytes a cycle over %0d chunks, expected %.3f", s, rate, points,
                         slot_rate[stretch][s] / 1000.0));
        end
        if (widest_gap > gap_limit) begin
          fail($sformatf("slot %0d went %0d cycles without a chunk", s, widest_gap));
        end
      end
    end
  endfunction

  // END OF RUN
  function automatic void finish_run();
    int index;
    int last_stretch;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (slot_seen[epoch][s] != slot_total[epoch][s]) begin
        index = slot_first[epoch][s] + slot_seen[epoch][s];
        fail($sformatf("slot %0d received %0d of %0d chunks, next expected %s", s, slot_seen[epoch][s],
                       slot_total[epoch][s], chunk_text(expect_chunk[index])));
      end
    end
    for (int e = epoch + 1; e < EPOCHS; e++) begin
      for (int s = 0; s < SLOT_COUNT; s++) begin
        if (slot_total[e][s] != 0) begin
          fail($sformatf("epoch %0d of the case never ran", e));
          break;
        end
      end
    end
    if (probe_pending) begin
      fail("probe stream never ended");
    end
    check_order();
    if ((checks & CHECK_RATE) != 0 && errors == 0) begin
      last_stretch = -1;
      for (int r = 0; r < STRETCHES; r++) begin
        if (stretch_used(r)) begin
          last_stretch = r;
        end
      end
      if (last_stretch < 0) begin
        fail("rate check without a measured slot");
      end
      for (int r = 0; r <= last_stretch; r++) begin
        if (stretch_used(r)) begin
          check_rates(r, r == last_stretch);
        end
      end
    end
    $display("%0d input beats, %0d output beats, %0d chunks checked", beats_in, beats_out, epoch_seen[epoch]);
    $display("%0d paced beats offered in the first cycle rule 4 allows", earliest_offers);
    $display("in_ready low under a beat for %0d cycles, longest %0d", wait_cycles, wait_longest);
    $display("FIGURE run_cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endfunction

  initial forever begin
    @(negedge clk);
    if (running && !finishing && first_open >= item_count) begin
      if (tail_left == 0) begin
        tail_left = tail_cycles;
      end else if (tail_left == 1) begin
        finishing = 1'b1;
        finish_run();
      end else begin
        tail_left--;
      end
    end
  end

  // START
  initial begin
    bit load_ok;
    running = 1'b0;
    load_ok = load_case();
    if (!load_ok) begin
      $finish;
    end
    forget_host_state();
    epoch = 0;
    cycle = 0;
    errors = 0;
    bus_item = -1;
    bus_since = 0;
    first_open = 0;
    idle_run = 0;
    last_progress = 0;
    tail_left = 0;
    finishing = 1'b0;
    beats_in = 0;
    beats_out = 0;
    earliest_offers = 0;
    wait_cycles = 0;
    wait_run = 0;
    wait_longest = 0;
    reset_held = 1'b0;
    stall_on = 1'b0;
    valid_seen = 1'b0;
    drain_watch = 1'b0;
    stall_seen = 1'b0;
    hold_last = 1'b0;
    random_state = seed == 0 ? 1 : seed;
    reset_fire = 0;
    reset_release = 10;
    reset_item = 0;
    reset_seen_ready = 1'b0;
    running = load_ok;
  end

endmodule
