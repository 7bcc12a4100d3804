// Chunk assembly of both lane slots and the two-entry chunk queue.
module dpa_action
  import dpa_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TRANSITION OF THE CHECK SLOT
  input  logic         commit,
  input  logic         check_slot,
  input  logic [3:0]   action_code,
  input  logic [31:0]  action_operand,
  input  logic [7:0]   action_symbol,
  input  logic [2:0]   action_size,
  input  logic         stream_close,
  input  logic [31:0]  lane_registers,
  output logic         queue_ready,

  // CHUNKS TO THE PACKER
  output logic         chunk_valid,
  output logic [63:0]  chunk_data,
  input  logic         chunk_ready
);

  // OPEN CHUNKS
  logic [47:0]  open_positions [2];
  logic [5:0]   open_markers [2];
  logic [2:0]   open_count [2];

  // POSITIONS OF THE ACTION
  logic [7:0]   symbol_mask;
  logic [3:0]   compare_equal;
  logic [2:0]   add_count;
  logic [31:0]  add_bytes;
  logic         add_marker;

  assign symbol_mask = ~(8'hfe << action_size);

  // Compares against all four registers early, so the entry only picks one.
  for (genvar index = 0; index < 4; index++) begin : g_compare
    assign compare_equal[index] = (action_symbol == (lane_registers[8*index +: 8] & symbol_mask));
  end

  always_comb begin
    add_count = 3'd0;
    add_bytes = 32'd0;
    add_marker = 1'b0;
    case (action_code)
      ACT_APPEND: begin
        add_count = 3'd1;
        add_bytes[7:0] = action_symbol;
      end
      ACT_END_FIELD, ACT_END_RECORD: begin
        add_count = 3'd1;
        add_marker = 1'b1;
      end
      ACT_LITERAL: begin
        add_count = 3'd1;
        add_bytes[7:0] = action_operand[7:0];
      end
      ACT_RUN: begin
        add_count = 3'd2;
        add_bytes[15:0] = {action_symbol, action_operand[7:0]};
      end
      ACT_DICTIONARY: begin
        add_count = 3'd4;
        add_bytes = action_operand;
      end
      ACT_COMPARE: begin
        add_count = 3'd1;
        add_bytes[0] = compare_equal[action_operand[1:0]];
      end
      default: begin
        add_count = 3'd0;
      end
    endcase
  end

  // ACTION STAGE
  // The positions are placed one cycle after the check, off the SRAM path, while the slot waits for its next turn.
  logic         stage_valid;
  logic         stage_close;
  logic         stage_slot;
  logic [2:0]   stage_count;
  logic [31:0]  stage_bytes;
  logic         stage_marker;
  logic         stage_record;
  logic [2:0]   stage_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_close <= 1'b0;
    end else begin
      stage_valid <= commit;
      stage_close <= stream_close;
    end
  end

  always_ff @(posedge clk) begin
    stage_slot <= check_slot;
    stage_count <= add_count;
    stage_bytes <= add_bytes;
    stage_marker <= add_marker;
    stage_record <= (action_code == ACT_END_RECORD);
    stage_open <= open_count[check_slot];
  end

  // CHUNK OF THE STAGE SLOT
  logic [47:0]  current_positions;
  logic [5:0]   current_markers;

  assign current_positions = open_positions[stage_slot];
  assign current_markers = open_markers[stage_slot];

  // PLACEMENT
  logic [3:0]   count_sum;
  logic         overflow;
  logic         filled_close;
  logic [2:0]   start_position;
  logic [2:0]   filled_count;
  logic [47:0]  filled_positions;
  logic [5:0]   filled_markers;
  logic [1:0]   close_kind;

  // An overflowing action holds at most four positions, so only a fitting one can fill the chunk.
  assign count_sum = {1'b0, stage_open} + {1'b0, stage_count};
  assign overflow = (count_sum > 4'd6);
  assign filled_close = (count_sum == 4'd6) || stage_record;
  assign start_position = overflow ? 3'd0 : stage_open;
  assign filled_count = overflow ? stage_count : count_sum[2:0];
  assign filled_positions = (overflow ? 48'd0 : current_positions) | ({16'd0, stage_bytes} << {start_position, 3'b000});
  assign filled_markers = (overflow ? 6'd0 : current_markers) | ({5'd0, stage_marker} << start_position);

  always_comb begin
    if (stage_close) begin
      close_kind = CHUNK_STREAM_END;
    end else if (!overflow && stage_record) begin
      close_kind = CHUNK_RECORD_END;
    end else begin
      close_kind = CHUNK_DATA;
    end
  end

  // QUEUE ENTRY
  logic         push;
  logic [59:0]  push_entry;

  assign push = (stage_valid && (overflow || filled_close)) || stage_close;

  // The chunk in front of an overflowing action leaves as it was, and so does the stream-end chunk.
  always_comb begin
    if (stage_close || overflow) begin
      push_entry = {current_positions, current_markers, stage_open, close_kind, stage_slot};
    end else begin
      push_entry = {filled_positions, filled_markers, filled_count, close_kind, stage_slot};
    end
  end

  // OPEN CHUNK UPDATE
  // Both slots share one next-chunk value and load it through their own clock gate.
  logic         chunk_clear;
  logic [47:0]  next_positions;
  logic [5:0]   next_markers;
  logic [2:0]   next_count;

  assign chunk_clear = !rst_n || stage_close || filled_close;
  assign next_positions = chunk_clear ? 48'd0 : filled_positions;
  assign next_markers = chunk_clear ? 6'd0 : filled_markers;
  assign next_count = chunk_clear ? 3'd0 : filled_count;

  for (genvar slot = 0; slot < 2; slot++) begin : g_open
    logic         load;
    logic         gated_clk;
    logic [47:0]  stored_positions;
    logic [5:0]   stored_markers;
    logic [2:0]   stored_count;

    assign load = !rst_n || ((stage_valid || stage_close) && stage_slot == 1'(slot));

    dpa_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_positions <= next_positions;
      stored_markers <= next_markers;
      stored_count <= next_count;
    end

    assign open_positions[slot] = stored_positions;
    assign open_markers[slot] = stored_markers;
    assign open_count[slot] = stored_count;
  end

  // CHUNK QUEUE
  localparam int QUEUE_DEPTH = 4;

  logic [2:0]   queue_count;
  logic [1:0]   write_entry;
  logic [1:0]   read_entry;
  logic [59:0]  queue_data;
  logic [59:0]  entry_data [QUEUE_DEPTH];
  logic         pop;

  assign chunk_valid = (queue_count != 3'd0);
  assign pop = chunk_valid && chunk_ready;
  assign queue_data = rst_n ? push_entry : 60'd0;

  // A new transition needs room for whatever the action stage may push next cycle. The test leaves
  // out this cycle's pop, so chunk_ready stays off the transition loop, and two spare entries cover
  // the cycles in which the packer serves other lanes.
  logic         stage_busy;

  assign stage_busy = stage_valid || stage_close;
  assign queue_ready = (queue_count + 3'(stage_busy)) < 3'(QUEUE_DEPTH);

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic         load;
    logic         gated_clk;
    logic [59:0]  stored;

    assign load = !rst_n || (push && write_entry == 2'(index));

    dpa_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= queue_data;
    end

    assign entry_data[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_entry <= '0;
      read_entry <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (push) begin
        write_entry <= write_entry + 2'd1;
      end
      if (pop) begin
        read_entry <= read_entry + 2'd1;
      end
    end
  end

  assign chunk_data = {entry_data[read_entry][59:12], 1'b0, entry_data[read_entry][11:0], 3'(LANE_INDEX)};

  // Pushes are held back by queue_ready, so the queue never overflows. The check waits for the first
  // reset: a two-state simulation starts every register at a random value, and would otherwise see a
  // full queue before reset has acted. The flag is for simulation only and is read by the check alone.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && queue_count == 3'(QUEUE_DEPTH) && !pop));
    end
  end

endmodule
