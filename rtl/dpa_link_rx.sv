// Down-link receiver: segments go to their lane, configuration beats are split into items.
module dpa_link_rx
  import dpa_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // REGISTERED DOWN-LINK
  input  logic               dn_valid,
  input  logic [1:0]         dn_kind,
  input  logic [2:0]         dn_lane,
  input  logic               dn_slot,
  input  logic               dn_last,
  input  logic [3:0]         dn_bytes,
  input  logic [127:0]       dn_data,
  output logic               config_free,

  // SEGMENTS TO THE LANES
  output logic [LANES-1:0]   seg_valid,
  output logic               seg_slot,
  output logic               seg_last,
  output logic [3:0]         seg_bytes,
  output logic [127:0]       seg_data,

  // CONFIGURATION ITEMS TO THE LANES
  output logic [LANES-1:0]   cfg_valid,
  output logic [3:0]         cfg_kind,
  output logic               cfg_slot,
  output logic [7:0]         cfg_address,
  output logic [63:0]        cfg_word,
  input  logic [LANES-1:0]   cfg_accept
);

  typedef struct packed {
    logic [3:0] kind;
    logic [2:0] lane;
    logic       slot;
    logic [7:0] address;
    logic [2:0] count;
  } header_t;

  typedef struct packed {
    logic             low_item;      // word 2j is an item
    logic             high_item;     // word 2j + 1 is an item
    logic [LANES-1:0] lane_select;
    logic [3:0]       kind;
    logic             slot;
    logic [7:0]       address;       // address of the item in word 2j
    logic [127:0]     words;
  } entry_t;

  // SEGMENTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      seg_valid[lane] = dn_valid && dn_kind == DN_DATA && dn_lane == 3'(lane);
    end
  end

  assign seg_slot = dn_slot;
  assign seg_last = dn_last;
  assign seg_bytes = dn_bytes;
  assign seg_data = dn_data;

  // ARRIVING TRANSFER
  logic       config_write;
  logic       first_transfer;
  logic [1:0] arrival;   // position of the arriving transfer in its beat
  header_t    dn_header;
  header_t    header_q;
  header_t    header;

  assign config_write = dn_valid && dn_kind == DN_CONFIG;
  assign first_transfer = arrival == 2'd0;

  assign dn_header.kind = dn_data[3:0];
  assign dn_header.lane = dn_data[8:6];
  assign dn_header.slot = dn_data[9];
  assign dn_header.address = dn_data[17:10];
  assign dn_header.count = dn_data[20:18];

  assign header = first_transfer ? dn_header : header_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 2'd0;
    end else if (config_write) begin
      arrival <= dn_last ? 2'd0 : arrival + 2'd1;
    end
  end

  // HEADER REGISTER
  logic header_clk;

  dpa_clock_gate u_header_gate (
    .clk(clk),
    .enable(config_write && first_transfer),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_q <= dn_header;
  end

  // ITEMS OF THE ARRIVING TRANSFER
  logic             word_list;     // table, descriptor or register
  logic             header_item;   // start or clear, carried in place of word 1
  logic [LANES-1:0] lane_select;
  logic             lane_present;
  entry_t           arriving;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = header.lane == 3'(lane);
    end
  end

  assign word_list = header.kind == CFG_TABLE || header.kind == CFG_DESCRIPTOR || header.kind == CFG_REGISTER;
  assign header_item = (header.kind == CFG_START || header.kind == CFG_CLEAR) && first_transfer;
  assign lane_present = |lane_select;

  assign arriving.low_item = lane_present && word_list && !first_transfer && {arrival, 1'b0} <= header.count;
  assign arriving.high_item = lane_present && ((word_list && {arrival, 1'b1} <= header.count) || header_item);
  assign arriving.lane_select = lane_select;
  assign arriving.kind = header.kind;
  assign arriving.slot = header.slot;
  assign arriving.address = header.address + 8'({arrival, 1'b0}) - 8'd1;
  assign arriving.words = {dn_data[127:67], header_item ? dn_data[24:22] : dn_data[66:64], dn_data[63:0]};

  // CONFIGURATION BUFFER
  // Entry 0 always holds the oldest transfer and offers its items straight from its registers.
  entry_t                    entry [CONFIG_CREDITS];
  logic [CONFIG_CREDITS-1:0] full;          // entry i holds a transfer
  logic [CONFIG_CREDITS-1:0] full_after;    // entry i + 1 holds a transfer
  logic [CONFIG_CREDITS-1:0] full_before;   // entry i - 1 holds a transfer
  logic                      head_done;

  assign full_after = {1'b0, full[CONFIG_CREDITS-1:1]};
  assign full_before = {full[CONFIG_CREDITS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else if (head_done && !config_write) begin
      full <= full_after;
    end else if (config_write && !head_done) begin
      full <= full | full_before;
    end
  end

  for (genvar index = 0; index < CONFIG_CREDITS; index++) begin : gen_entry
    logic   load;
    logic   entry_clk;
    entry_t stored;

    assign load = (head_done && full_after[index])
               || (config_write && (head_done ? full[index] && !full_after[index] : !full[index] && full_before[index]));

    dpa_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    if (index + 1 < CONFIG_CREDITS) begin : gen_shift
      always_ff @(posedge entry_clk) begin
        stored <= full_after[index] ? entry[index + 1] : arriving;
      end
    end else begin : gen_last
      always_ff @(posedge entry_clk) begin
        stored <= arriving;
      end
    end

    assign entry[index] = stored;
  end

  // CREDIT CHECK
  // The top sends a transfer only against a credit, which leaves an entry free for it. The check that
  // no transfer meets a full last entry stands at the end of the module, behind a flag that waits for
  // the first reset: a two-state simulation starts every register at a random value, and would
  // otherwise see a full entry before reset has acted.


  // ITEM OFFER
  entry_t head;
  logic   offer_low;
  logic   offer;
  logic   accepted;
  logic   low_done;

  assign head = entry[0];

  assign offer_low = full[0] && head.low_item && !low_done;
  assign offer = offer_low || (full[0] && head.high_item);
  assign accepted = |(cfg_valid & cfg_accept);
  assign head_done = full[0] && (!offer || (accepted && !(offer_low && head.high_item)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_done <= 1'b0;
    end else begin
      low_done <= !head_done && (low_done || accepted);
    end
  end

  assign cfg_valid = {LANES{offer}} & head.lane_select;
  assign cfg_kind = head.kind;
  assign cfg_slot = head.slot;
  assign cfg_address = head.address + 8'(!offer_low);
  assign cfg_word = offer_low ? head.words[63:0] : head.words[127:64];

  assign config_free = head_done;

  // Simulation only: set by the first reset and read by the credit check alone.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && config_write) begin
      assert (!full[CONFIG_CREDITS - 1] || head_done);
    end
  end

endmodule
