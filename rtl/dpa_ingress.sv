// Host input port, skid buffer and routing of beats into staging.
module dpa_ingress
  import dpa_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_reset_n,   // reset stage 1
  input  logic                              port_enable,    // reset stages 2 and 3 released
  input  logic                              scan_en,

  // HOST INPUT
  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [511:0]                      in_data,
  input  logic [6:0]                        in_dest,
  input  logic                              in_last,
  input  logic [63:0]                       in_keep,
  output logic [HOST_STREAMS-1:0]           in_slot_free,

  // ASSIGNMENT TABLE
  input  logic [HOST_STREAMS-1:0][6:0]      assign_entries,
  output logic                              assign_write,
  output logic [5:0]                        assign_stream,
  output logic [6:0]                        assign_entry,

  // STAGING WRITES
  input  logic [PARTITIONS*2*LANES-1:0]     slot_full,
  input  logic [PARTITIONS-1:0]             config_full,
  output logic                              stage_write,
  output logic                              config_write,
  output logic [1:0]                        write_partition,
  output logic [3:0]                        write_lane_slot,
  output logic [5:0]                        write_last_byte,
  output logic                              write_last,
  output logic [511:0]                      write_data
);

  typedef enum logic [1:0] {
    BEAT_DISCARD,
    BEAT_DATA,
    BEAT_ASSIGN,
    BEAT_QUEUE
  } beat_class_t;

  // One-hot stream decode, built from two 3-bit decodes.
  function automatic logic [63:0] stream_select(logic valid, logic [5:0] stream);
    logic [7:0] low;
    logic [7:0] high;
    low = 8'd1 << stream[2:0];
    high = valid ? 8'd1 << stream[5:3] : 8'd0;
    for (int index = 0; index < 64; index++) begin
      stream_select[index] = high[index / 8] && low[index % 8];
    end
  endfunction

  // Lowest set bit of a slot code vector, found as two 8-way searches.
  function automatic logic [5:0] lowest_code(logic [63:0] codes);
    logic [7:0] group_any;
    logic [2:0] group;
    logic [7:0] members;
    logic [2:0] member;
    for (int index = 0; index < 8; index++) begin
      group_any[index] = codes[8*index +: 8] != 8'd0;
    end
    group = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (group_any[index]) begin
        group = 3'(index);
      end
    end
    members = codes[8*group +: 8];
    member = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (members[index]) begin
        member = 3'(index);
      end
    end
    return {group, member};
  endfunction

  // The table entry that an assign beat writes: {valid, partition, lane, slot}. An entry naming a
  // lane beyond LANES is written as not valid.
  function automatic logic [6:0] assign_code(logic [511:0] data);
    return {data[21] && int'(data[8:6]) < LANES, data[5:4], data[8:6], data[9]};
  endfunction

  // PORT REGISTERS
  logic         take;
  logic         port_clk;
  logic         port_valid;
  logic         port_move;
  logic [511:0] port_data;
  logic [6:0]   port_dest;
  logic         port_last;
  logic [63:0]  port_keep;

  assign take = in_valid && in_ready;

  dpa_clock_gate u_port_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
    port_dest <= in_dest;
    port_last <= in_last;
    port_keep <= in_keep;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take || (port_valid && !port_move);
    end
  end

  // PORT BEAT DECODE
  beat_class_t port_class;
  logic [5:0]  port_last_byte;
  logic [6:0]  port_entry;

  always_comb begin
    port_class = BEAT_DISCARD;
    if (!port_dest[6]) begin
      port_class = BEAT_DATA;
    end else if (port_dest == DEST_CONFIG) begin
      if (port_data[3:0] == CFG_ASSIGN) begin
        port_class = BEAT_ASSIGN;
      end else if (port_data[3:0] <= CFG_CLEAR) begin
        port_class = BEAT_QUEUE;
      end
    end
  end

  // The keep mask is a prefix, so a binary search over it gives its last byte.
  always_comb begin
    port_last_byte = '0;
    for (int position = 5; position >= 0; position--) begin
      port_last_byte[position] = port_keep[port_last_byte | 6'(1 << position)];
    end
  end

  // SKID BUFFER
  logic         head_leave;
  logic         head_valid;
  logic         tail_valid;
  logic         tail_forward;
  logic         head_from_port;
  logic         head_load;
  logic         tail_load;
  logic         head_valid_next;
  logic         tail_valid_next;
  logic         head_clk;
  logic         tail_clk;

  beat_class_t  head_class;
  logic [5:0]   head_stream;
  logic         head_last;
  logic [5:0]   head_last_byte;
  logic [6:0]   head_entry;
  logic [511:0] head_data;

  beat_class_t  tail_class;
  logic [5:0]   tail_stream;
  logic         tail_last;
  logic [5:0]   tail_last_byte;
  logic [6:0]   tail_entry;
  logic [6:0]   tail_entry_now;
  logic [511:0] tail_data;

  assign tail_forward = tail_valid && (!head_valid || head_leave);
  assign head_from_port = port_valid && !tail_valid && (!head_valid || head_leave);
  assign head_load = tail_forward || head_from_port;
  assign tail_load = port_valid && !head_from_port && (!tail_valid || tail_forward);
  assign port_move = head_from_port || tail_load;
  assign head_valid_next = head_load || (head_valid && !head_leave);
  assign tail_valid_next = tail_load || (tail_valid && !tail_forward);

  always_comb begin
    tail_entry_now = tail_entry;
    if (assign_write && assign_stream == tail_stream && tail_class == BEAT_DATA) begin
      tail_entry_now = assign_entry;
    end
  end

  // An assign beat at the head takes effect in the same cycle for the beats behind it, here and
  // in the tail register. An assign waiting in the tail register is newer than the head's, so a
  // data beat of its stream in the port register already takes the entry that it will write.
  always_comb begin
    port_entry = assign_entries[port_dest[5:0]];
    if (assign_write && assign_stream == port_dest[5:0]) begin
      port_entry = assign_entry;
    end
    if (tail_valid && tail_class == BEAT_ASSIGN && tail_data[15:10] == port_dest[5:0]) begin
      port_entry = assign_code(tail_data);
    end
    if (port_class != BEAT_DATA) begin
      port_entry = {1'b0, port_data[5:4], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
    end
  end

  dpa_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (tail_valid) begin
      head_class <= tail_class;
      head_stream <= tail_stream;
      head_last <= tail_last;
      head_last_byte <= tail_last_byte;
      head_entry <= tail_entry_now;
      head_data <= tail_data;
    end else begin
      head_class <= port_class;
      head_stream <= port_dest[5:0];
      head_last <= port_last;
      head_last_byte <= port_last_byte;
      head_entry <= port_entry;
      head_data <= port_data;
    end
  end

  dpa_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_load),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_class <= port_class;
    tail_stream <= port_dest[5:0];
    tail_last <= port_last;
    tail_last_byte <= port_last_byte;
    tail_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_entry <= port_entry;
    end else begin
      tail_entry <= tail_entry_now;
    end
  end

  // INPUT READY
  // A beat in the port register waits there while the skid buffer is full. in_ready stays high
  // only while the port register is empty or the skid buffer has room for its beat, whatever the
  // head does next.
  logic ready_next;

  assign ready_next = !(take || (port_valid && !port_move))
                   || !(head_valid_next && tail_valid_next);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= port_enable && ready_next;
    end
  end

  // SLOT FULL BY ENTRY CODE
  logic [63:0] full_by_code;

  always_comb begin
    for (int code = 0; code < 64; code++) begin
      if (int'(code[3:1]) < LANES) begin
        full_by_code[code] = slot_full[int'(code[5:4]) * 2 * LANES + int'(code[3:0])];
      end else begin
        full_by_code[code] = 1'b0;
      end
    end
  end

  // HEAD OF THE INPUT
  logic        head_data_beat;
  logic        head_queue_beat;
  logic        data_wait;
  logic        queue_wait;

  assign head_data_beat = head_valid && head_class == BEAT_DATA && head_entry[6];
  assign head_queue_beat = head_valid && head_class == BEAT_QUEUE;
  assign data_wait = head_data_beat && full_by_code[head_entry[5:0]];
  assign queue_wait = head_queue_beat && config_full[head_entry[5:4]];
  assign head_leave = head_valid && !data_wait && !queue_wait;

  assign stage_write = head_data_beat && !data_wait;
  assign config_write = head_queue_beat && !queue_wait;
  assign write_partition = head_entry[5:4];
  assign write_lane_slot = head_entry[3:0];
  assign write_last_byte = head_last_byte;
  assign write_last = head_last;
  assign write_data = head_data;

  assign assign_write = head_valid && head_class == BEAT_ASSIGN;
  assign assign_stream = head_data[15:10];
  assign assign_entry = assign_code(head_data);

  // SLOT FREE FLAGS
  // Each stream keeps its own copy of its slot's full flag. A staging write marks every stream of
  // its slot at once. Drained slots are chosen one a cycle, a cycle ahead, and clear the copies of
  // their streams if they have not been written since, so a copy is never clear while its slot
  // is full.
  logic [63:0]             drain_pending;       // full since its copies were last cleared
  logic [63:0]             drained;
  logic [63:0]             drained_after;
  logic [63:0]             after_drain_code;
  logic [5:0]              drained_code;
  logic                    drain_valid;
  logic [5:0]              drain_code;
  logic                    drain_notice;
  logic                    written;
  logic [5:0]              written_code;
  logic [HOST_STREAMS-1:0] stream_busy;
  logic [HOST_STREAMS-1:0] assign_valid;
  logic [HOST_STREAMS-1:0] arriving;      // slot has a data beat in the input, or stream an assign beat

  // Drained slots take their turns by round robin from the one chosen last.
  always_comb begin
    for (int code = 0; code < 64; code++) begin
      after_drain_code[code] = 6'(code) > drain_code;
    end
  end

  assign drained = drain_pending & ~full_by_code & ~stream_select(drain_valid, drain_code);
  assign drained_after = drained & after_drain_code;
  assign drained_code = (drained_after != '0) ? lowest_code(drained_after) : lowest_code(drained);
  assign drain_notice = drain_valid && !(written && written_code == drain_code);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drained != '0;
    end
  end

  always_ff @(posedge clk) begin
    drain_code <= drained_code;
    written_code <= head_entry[5:0];
  end

  // A slot written in the cycle it was chosen is full again and gets no empty notice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= '0;
    end else begin
      for (int code = 0; code < 64; code++) begin
        if (int'(code[3:1]) >= LANES) begin
          drain_pending[code] <= 1'b0;
        end else if (full_by_code[code]) begin
          drain_pending[code] <= 1'b1;
        end else if (drain_notice && drain_code == 6'(code)) begin
          drain_pending[code] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_busy <= '0;
    end else begin
      for (int stream = 0; stream < HOST_STREAMS; stream++) begin
        if (assign_write && assign_stream == 6'(stream)) begin
          stream_busy[stream] <= full_by_code[assign_entry[5:0]];
        end else if (stage_write && assign_entries[stream][5:0] == head_entry[5:0]) begin
          stream_busy[stream] <= 1'b1;
        end else if (drain_notice && assign_entries[stream][5:0] == drain_code) begin
          stream_busy[stream] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < HOST_STREAMS; stream++) begin
      assign_valid[stream] = assign_entries[stream][6];
    end
  end

  // A beat still in the input closes the flags of every stream of its slot, and an assign beat
  // the flag of the stream it names, because the table and the busy flags see them only at the head.
  logic port_data_beat;
  logic tail_data_beat;

  assign port_data_beat = port_valid && port_class == BEAT_DATA && port_entry[6];
  assign tail_data_beat = tail_valid && tail_class == BEAT_DATA && tail_entry_now[6];

  always_comb begin
    for (int stream = 0; stream < HOST_STREAMS; stream++) begin
      arriving[stream] = (port_data_beat && assign_entries[stream][5:0] == port_entry[5:0])
                      || (tail_data_beat && assign_entries[stream][5:0] == tail_entry_now[5:0])
                      || (head_data_beat && assign_entries[stream][5:0] == head_entry[5:0]);
    end
    arriving = arriving
             | stream_select(port_valid && !port_dest[6], port_dest[5:0])
             | stream_select(head_valid && head_class == BEAT_DATA, head_stream)
             | stream_select(tail_valid && tail_class == BEAT_DATA, tail_stream)
             | stream_select(port_valid && port_class == BEAT_ASSIGN, port_data[15:10])
             | stream_select(tail_valid && tail_class == BEAT_ASSIGN, tail_data[15:10])
             | stream_select(assign_write, assign_stream);
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      in_slot_free <= '0;
    end else begin
      in_slot_free <= {HOST_STREAMS{port_enable}} & assign_valid & ~stream_busy & ~arriving;
    end
  end

endmodule
