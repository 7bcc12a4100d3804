// Input staging SRAMs, slot staging state and the four partition dealers.
module dpa_distributor
  import dpa_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // STAGING WRITES
  input  logic                                  stage_write,
  input  logic                                  config_write,
  input  logic [1:0]                            write_partition,
  input  logic [3:0]                            write_lane_slot,
  input  logic [5:0]                            write_last_byte,
  input  logic                                  write_last,
  input  logic [511:0]                          write_data,
  output logic [PARTITIONS*2*LANES-1:0]         slot_full,
  output logic [PARTITIONS-1:0]                 config_full,

  // INPUT SRAMS
  output logic [1:0]                            sram_enable,
  output logic                                  sram_write,
  output logic [1:0][5:0]                       sram_address,
  output logic [511:0]                          sram_write_data,
  input  logic [511:0]                          sram_read_data,

  // DOWN-LINKS
  output logic [PARTITIONS-1:0]                 dn_valid,
  output logic [PARTITIONS-1:0][1:0]            dn_kind,
  output logic [PARTITIONS-1:0][2:0]            dn_lane,
  output logic [PARTITIONS-1:0]                 dn_slot,
  output logic [PARTITIONS-1:0]                 dn_last,
  output logic [PARTITIONS-1:0][3:0]            dn_bytes,
  output logic [PARTITIONS-1:0][127:0]          dn_data,
  input  logic [PARTITIONS-1:0][2*LANES-1:0]    dn_credit,
  input  logic [PARTITIONS-1:0]                 dn_config_credit
);

  localparam int SLOT_COUNT = 2 * LANES;
  localparam int SOURCES = SLOT_COUNT + 1;      // slots, then the configuration queue
  localparam int QUEUE_SOURCE = SLOT_COUNT;
  localparam int QUEUE_START = SLOT_COUNT * PARTITIONS;

  // DEALERS
  // Each partition has one dealer. It holds a read request for each input SRAM, picked by round
  // robin among the ready halves kept in that SRAM (a slot's half-beat, or a half of its oldest
  // configuration beat), so that a busy SRAM never idles the dealer while the other SRAM has work.
  logic [1:0][PARTITIONS-1:0]       dealer_request;
  logic [1:0][PARTITIONS-1:0][5:0]  dealer_address;
  logic [1:0][PARTITIONS-1:0]       dealer_grant;
  logic [PARTITIONS-1:0][1:0]       dealer_tail;

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_dealer
    localparam int SLOT_BASE = SLOT_COUNT * partition;
    localparam int QUEUE_BASE = QUEUE_START + CONFIG_QUEUE * partition;

    logic                  slot_write;
    logic                  queue_write;
    logic [SLOT_COUNT-1:0] full;
    logic                  queue_full;
    logic [1:0]            queue_tail;
    logic                  link_valid;
    logic [1:0]            link_kind;
    logic [2:0]            link_lane;
    logic                  link_slot;
    logic                  link_last;
    logic [3:0]            link_bytes;
    logic [127:0]          link_data;

    assign slot_write = stage_write && write_partition == 2'(partition);
    assign queue_write = config_write && write_partition == 2'(partition);

    // SLOT STATE
    logic [SLOT_COUNT-1:0]       slot_last;
    logic [SLOT_COUNT-1:0][5:0]  slot_last_byte;    // index of the beat's last valid byte
    logic [SLOT_COUNT-1:0][1:0]  slot_halves;       // halves not yet picked
    logic [SLOT_COUNT-1:0][1:0]  slot_credits;

    // CONFIGURATION QUEUE STATE
    logic [2:0]                  config_count;
    logic [1:0]                  config_head;
    logic                        config_half;
    logic [1:0]                  config_credits;

    // READY SOURCES
    // Readiness is registered and so lags the state by a cycle. This is safe because a picked
    // source is held out of the picks while its request is pending, and its own update lands in
    // the first of those cycles.
    logic [SOURCES-1:0]          source_ready;
    logic [SOURCES-1:0]          source_waiting;
    logic [SOURCES-1:0]          source_half;
    logic [SOURCES-1:0]          source_pair;
    logic [SOURCES-1:0][5:0]     source_address;
    logic [SOURCES-1:0][3:0]     source_first_bytes;
    logic [SOURCES-1:0]          source_first_last;
    logic [SOURCES-1:0][3:0]     source_second_bytes;
    logic [SOURCES-1:0]          source_second_last;
    logic [SOURCES-1:0]          source_final;

    always_comb begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        logic [1:0] last_segment;
        last_segment = slot_last_byte[slot][5:4];
        source_half[slot] = !slot_halves[slot][0];
        if (source_half[slot]) begin
          source_pair[slot] = last_segment == 2'd3;
        end else begin
          source_pair[slot] = last_segment != 2'd0;
        end
        source_ready[slot] = slot_halves[slot] != 2'd0
                          && (source_pair[slot] ? slot_credits[slot][1] : slot_credits[slot] != 2'd0);
        source_address[slot] = 6'(SLOT_BASE + slot);
        source_first_bytes[slot] = 4'hf;
        source_second_bytes[slot] = 4'hf;
        if ({source_half[slot], 1'b0} == last_segment) begin
          source_first_bytes[slot] = slot_last_byte[slot][3:0];
        end
        if ({source_half[slot], 1'b1} == last_segment) begin
          source_second_bytes[slot] = slot_last_byte[slot][3:0];
        end
        source_first_last[slot] = slot_last[slot] && {source_half[slot], 1'b0} == last_segment;
        source_second_last[slot] = slot_last[slot] && {source_half[slot], 1'b1} == last_segment;
        source_final[slot] = source_half[slot] || !last_segment[1];
      end
      source_half[QUEUE_SOURCE] = config_half;
      source_pair[QUEUE_SOURCE] = 1'b1;
      source_ready[QUEUE_SOURCE] = config_count != 3'd0 && config_credits == 2'(CONFIG_CREDITS);
      source_address[QUEUE_SOURCE] = 6'(QUEUE_BASE) + 6'(config_head);
      source_first_bytes[QUEUE_SOURCE] = 4'hf;
      source_first_last[QUEUE_SOURCE] = 1'b0;
      source_second_bytes[QUEUE_SOURCE] = 4'hf;
      source_second_last[QUEUE_SOURCE] = config_half;
      source_final[QUEUE_SOURCE] = config_half;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        source_waiting <= '0;
      end else begin
        source_waiting <= source_ready;
      end
    end

    // PICKS
    // Each SRAM's request register takes a new half when it is empty or its half is issued. A
    // source held in either register is not picked again, which keeps a slot's halves in order
    // and covers the cycle that its registered readiness lags its own pick.
    logic [1:0]                  request_valid;
    logic [1:0]                  request_free;
    logic [1:0][SOURCES-1:0]     request_held;
    logic [1:0]                  pick;
    logic [1:0][SOURCES-1:0]     pick_onehot;
    logic [SOURCES-1:0]          picked;
    logic                        issue_valid;
    logic                        issue_sram;

    logic [1:0]                  request_queue;
    logic [1:0][3:0]             request_source;
    logic [1:0]                  request_pair;
    logic [1:0][5:0]             request_address;
    logic [1:0][3:0]             request_first_bytes;
    logic [1:0]                  request_first_last;
    logic [1:0][3:0]             request_second_bytes;
    logic [1:0]                  request_second_last;
    logic [1:0]                  request_final;

    for (genvar sram = 0; sram < 2; sram++) begin : g_request
      logic [SOURCES-1:0]        after_last;        // sources behind the last one picked
      logic [SOURCES-1:0]        eligible;
      logic [SOURCES-1:0]        masked;
      logic [SOURCES-1:0]        candidates;
      logic [3:0]                pick_source;
      logic                      pick_pair;
      logic [5:0]                pick_address;
      logic [3:0]                pick_first_bytes;
      logic                      pick_first_last;
      logic [3:0]                pick_second_bytes;
      logic                      pick_second_last;
      logic                      pick_final;

      assign request_free[sram] = !request_valid[sram] || (issue_valid && issue_sram == 1'(sram));
      assign request_held[sram] = request_valid[sram] && !(issue_valid && issue_sram == 1'(sram))
                                ? SOURCES'(1) << request_source[sram] : '0;

      always_comb begin
        for (int source = 0; source < SOURCES; source++) begin
          eligible[source] = source_waiting[source] && source_half[source] == 1'(sram)
                          && !request_held[0][source] && !request_held[1][source];
        end
      end

      assign masked = eligible & after_last;
      assign candidates = (masked != '0) ? masked : eligible;
      assign pick_onehot[sram] = candidates & (~candidates + SOURCES'(1));
      assign pick[sram] = request_free[sram] && eligible != '0;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          after_last <= '0;
        end else if (pick[sram]) begin
          after_last <= ~(pick_onehot[sram] | (pick_onehot[sram] - SOURCES'(1)));
        end
      end

      always_comb begin
        pick_source = '0;
        pick_pair = 1'b0;
        pick_address = '0;
        pick_first_bytes = '0;
        pick_first_last = 1'b0;
        pick_second_bytes = '0;
        pick_second_last = 1'b0;
        pick_final = 1'b0;
        for (int source = 0; source < SOURCES; source++) begin
          if (pick_onehot[sram][source]) begin
            pick_source = pick_source | 4'(source);
            pick_pair = pick_pair | source_pair[source];
            pick_address = pick_address | source_address[source];
            pick_first_bytes = pick_first_bytes | source_first_bytes[source];
            pick_first_last = pick_first_last | source_first_last[source];
            pick_second_bytes = pick_second_bytes | source_second_bytes[source];
            pick_second_last = pick_second_last | source_second_last[source];
            pick_final = pick_final | source_final[source];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          request_valid[sram] <= 1'b0;
        end else if (pick[sram]) begin
          request_valid[sram] <= 1'b1;
        end else if (issue_valid && issue_sram == 1'(sram)) begin
          request_valid[sram] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (pick[sram]) begin
          request_queue[sram] <= pick_onehot[sram][QUEUE_SOURCE];
          request_source[sram] <= pick_source;
          request_pair[sram] <= pick_pair;
          request_address[sram] <= pick_address;
          request_first_bytes[sram] <= pick_first_bytes;
          request_first_last[sram] <= pick_first_last;
          request_second_bytes[sram] <= pick_second_bytes;
          request_second_last[sram] <= pick_second_last;
          request_final[sram] <= pick_final;
        end
      end
    end

    assign picked = (pick[0] ? pick_onehot[0] : '0) | (pick[1] ? pick_onehot[1] : '0);

    // ISSUED READ
    // A granted request is retired, and its slot entry or queue place freed, in the cycle after
    // the grant, which keeps the grant off the paths into the dealer state. The request registers
    // still hold it then, because the next pick loads them at the end of that cycle. The dealer
    // asks for no grant in that cycle, so it has one read in flight at a time.
    logic                        issue_queue;
    logic [3:0]                  issue_source;
    logic                        issue_pair;
    logic [3:0]                  issue_first_bytes;
    logic                        issue_first_last;
    logic [3:0]                  issue_second_bytes;
    logic                        issue_second_last;
    logic                        issue_final;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= dealer_grant[0][partition] || dealer_grant[1][partition];
      end
    end

    // The SRAM copy for the segment multiplexer keeps its wide fanout off the grant.
    always_ff @(posedge clk) begin
      issue_sram <= dealer_grant[1][partition];
    end

    assign issue_queue = request_queue[issue_sram];
    assign issue_source = request_source[issue_sram];
    assign issue_pair = request_pair[issue_sram];
    assign issue_first_bytes = request_first_bytes[issue_sram];
    assign issue_first_last = request_first_last[issue_sram];
    assign issue_second_bytes = request_second_bytes[issue_sram];
    assign issue_second_last = request_second_last[issue_sram];
    assign issue_final = request_final[issue_sram];

    // SLOT STATE UPDATE
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (slot_write && write_lane_slot == 4'(slot)) begin
          slot_last[slot] <= write_last;
          slot_last_byte[slot] <= write_last_byte;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= '0;
        slot_halves <= '0;
        slot_credits <= {SLOT_COUNT{2'(SEGMENT_CREDITS)}};
      end else begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (slot_write && write_lane_slot == 4'(slot)) begin
            full[slot] <= 1'b1;
            slot_halves[slot] <= {write_last_byte[5], 1'b1};
          end else if (picked[slot]) begin
            slot_halves[slot][source_half[slot]] <= 1'b0;
          end
          if (issue_valid && issue_final && !issue_queue && issue_source == 4'(slot)) begin
            full[slot] <= 1'b0;
          end
          if (picked[slot]) begin
            slot_credits[slot] <= slot_credits[slot] - (source_pair[slot] ? 2'd2 : 2'd1)
                                + 2'(dn_credit[partition][slot]);
          end else begin
            slot_credits[slot] <= slot_credits[slot] + 2'(dn_credit[partition][slot]);
          end
        end
      end
    end

    // CONFIGURATION QUEUE UPDATE
    logic config_pick;
    logic config_done;

    assign config_pick = picked[QUEUE_SOURCE];
    assign config_done = issue_valid && issue_final && issue_queue;
    assign queue_full = config_count == 3'(CONFIG_QUEUE);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        config_count <= '0;
        queue_tail <= '0;
        config_head <= '0;
        config_half <= 1'b0;
        config_credits <= 2'(CONFIG_CREDITS);
      end else begin
        config_count <= config_count + 3'(queue_write) - 3'(config_done);
        if (queue_write) begin
          queue_tail <= queue_tail + 2'd1;
        end
        if (config_pick) begin
          config_half <= !config_half;
          config_credits <= 2'(dn_config_credit[partition]);
        end else begin
          config_credits <= config_credits + 2'(dn_config_credit[partition]);
        end
        if (config_pick && config_half) begin
          config_head <= config_head + 2'd1;
        end
      end
    end

    // SEGMENT REGISTERS
    // The read half lands here straight from the SRAM. The low segment drives link_data, and the
    // high one shifts down a cycle later.
    logic         second_valid;
    logic         second_last;
    logic [3:0]   second_bytes;
    logic [127:0] second_data;
    logic [255:0] half_data;
    logic         low_clk;
    logic         high_clk;

    assign half_data = issue_sram ? sram_read_data[511:256] : sram_read_data[255:0];

    dpa_clock_gate u_low_gate (
      .clk(clk),
      .enable(issue_valid || second_valid),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    dpa_clock_gate u_high_gate (
      .clk(clk),
      .enable(issue_valid),
      .test_enable(scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (issue_valid) begin
        link_data <= half_data[127:0];
      end else begin
        link_data <= second_data;
      end
    end

    always_ff @(posedge high_clk) begin
      second_data <= half_data[255:128];
      link_kind <= issue_queue ? DN_CONFIG : DN_DATA;
      link_lane <= issue_queue ? 3'd0 : issue_source[3:1];
      link_slot <= issue_queue ? 1'b0 : issue_source[0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid <= 1'b0;
        second_valid <= 1'b0;
      end else begin
        link_valid <= issue_valid || second_valid;
        second_valid <= issue_valid && issue_pair;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_valid) begin
        link_last <= issue_first_last;
        link_bytes <= issue_first_bytes;
        second_last <= issue_second_last;
        second_bytes <= issue_second_bytes;
      end else if (second_valid) begin
        link_last <= second_last;
        link_bytes <= second_bytes;
      end
    end

    // DEALER OUTPUTS
    assign slot_full[partition*SLOT_COUNT +: SLOT_COUNT] = full;
    assign config_full[partition] = queue_full;
    assign dealer_tail[partition] = queue_tail;
    assign dealer_request[0][partition] = request_valid[0] && !issue_valid;
    assign dealer_request[1][partition] = request_valid[1] && !issue_valid;
    assign dealer_address[0][partition] = request_address[0];
    assign dealer_address[1][partition] = request_address[1];
    assign dn_valid[partition] = link_valid;
    assign dn_kind[partition] = link_kind;
    assign dn_lane[partition] = link_lane;
    assign dn_slot[partition] = link_slot;
    assign dn_last[partition] = link_last;
    assign dn_bytes[partition] = link_bytes;
    assign dn_data[partition] = link_data;
  end

  // STAGING WRITE
  // A write takes both SRAMs and has priority over every read.
  logic       write_any;
  logic [5:0] write_address;

  assign write_any = stage_write || config_write;

  always_comb begin
    if (stage_write) begin
      write_address = 6'(write_partition * SLOT_COUNT) + 6'(write_lane_slot);
    end else begin
      write_address = 6'(QUEUE_START) + 6'({write_partition, dealer_tail[write_partition]});
    end
  end

  assign sram_write = write_any;
  assign sram_write_data = write_data;

  // READ ARBITRATION PER SRAM
  // Each SRAM grants one dealer by round robin. A dealer granted by the SRAM that arbitrates
  // first is left out of the other's arbitration, and the two SRAMs take turns at going first.
  // Both orders are computed and one is selected, to keep the arbiters free of a loop.
  logic                       first_sram;
  logic [1:0][1:0]            last_grant;
  logic [1:0]                 arbiter_found;
  logic [1:0][1:0]            arbiter_winner;

  function automatic logic [2:0] round_robin(logic [PARTITIONS-1:0] requesting, logic [1:0] last);
    logic [1:0] winner;
    logic       found;
    winner = last;
    found = 1'b0;
    for (int offset = 1; offset <= PARTITIONS; offset++) begin
      if (!found && requesting[last + 2'(offset)]) begin
        winner = last + 2'(offset);
        found = 1'b1;
      end
    end
    return {found, winner};
  endfunction

  function automatic logic [PARTITIONS-1:0] grant_of(logic [2:0] result);
    grant_of = '0;
    grant_of[result[1:0]] = result[2];
  endfunction

  always_comb begin
    logic [2:0] zero_first;
    logic [2:0] one_second;
    logic [2:0] one_first;
    logic [2:0] zero_second;
    zero_first = round_robin(dealer_request[0], last_grant[0]);
    one_second = round_robin(dealer_request[1] & ~grant_of(zero_first), last_grant[1]);
    one_first = round_robin(dealer_request[1], last_grant[1]);
    zero_second = round_robin(dealer_request[0] & ~grant_of(one_first), last_grant[0]);
    if (first_sram) begin
      {arbiter_found[0], arbiter_winner[0]} = zero_second;
      {arbiter_found[1], arbiter_winner[1]} = one_first;
    end else begin
      {arbiter_found[0], arbiter_winner[0]} = zero_first;
      {arbiter_found[1], arbiter_winner[1]} = one_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_sram <= 1'b0;
    end else begin
      first_sram <= !first_sram;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_arbiter
    always_comb begin
      dealer_grant[half] = '0;
      dealer_grant[half][arbiter_winner[half]] = arbiter_found[half] && !write_any;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant[half] <= 2'(PARTITIONS - 1);
      end else if (arbiter_found[half] && !write_any) begin
        last_grant[half] <= arbiter_winner[half];
      end
    end

    assign sram_enable[half] = write_any || arbiter_found[half];
    assign sram_address[half] = write_any ? write_address : dealer_address[half][arbiter_winner[half]];
  end

endmodule
