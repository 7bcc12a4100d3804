// Merge of the up-link words into output beats, with the output FIFO and up-link credits.
module dpa_merge
  import dpa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              port_reset_n,   // reset stage 1
  input  logic                              port_enable,    // reset stages 2 and 3 released
  input  logic                              scan_en,

  // UP-LINKS
  input  logic [PARTITIONS-1:0]             up_valid,
  input  logic [PARTITIONS-1:0][127:0]      up_data,
  output logic [PARTITIONS-1:0]             up_credit,

  // HOST OUTPUT
  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [511:0]                      out_data,
  output logic [PARTITIONS-1:0]             out_keep,

  // OUTPUT SRAMS
  output logic                              sram_enable,
  output logic                              sram_write,
  output logic [5:0]                        sram_address,
  output logic [511:0]                      sram_write_data,
  input  logic [511:0]                      sram_read_data
);

  localparam int FIFO_BITS = 6;   // 64 output FIFO beats

  // RECEIVE REGISTERS
  logic [PARTITIONS-1:0]        receive_valid;
  logic [PARTITIONS-1:0][127:0] receive_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= '0;
    end else begin
      receive_valid <= up_valid;
    end
  end

  for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_receive
    logic         receive_clk;
    logic [127:0] receive_word;

    dpa_clock_gate u_receive_gate (
      .clk(clk),
      .enable(up_valid[partition]),
      .test_enable(scan_en),
      .gated_clk(receive_clk)
    );

    always_ff @(posedge receive_clk) begin
      receive_word <= up_data[partition];
    end

    assign receive_data[partition] = receive_word;
  end

  // OFFERED BEAT
  // A beat is offered to the output registers only while the skid register is empty. It comes
  // from the receive registers in bypass, or from the FIFO read issued in the cycle before.
  logic                     skid_valid;
  logic [FIFO_BITS:0]       fifo_count;
  logic                     read_pending;
  logic [FIFO_BITS-1:0]     read_address;
  logic [PARTITIONS-1:0]    read_keep;
  logic                     bypass;
  logic                     receive_any;
  logic                     receive_offer;
  logic                     fifo_offer;
  logic                     fifo_write;
  logic                     offer;
  logic [511:0]             offer_data;
  logic [PARTITIONS-1:0]    offer_keep;

  assign bypass = fifo_count == '0;
  assign receive_any = receive_valid != '0;
  assign receive_offer = receive_any && bypass && !skid_valid;
  assign fifo_offer = read_pending && !skid_valid;
  assign fifo_write = receive_any && !receive_offer;
  assign offer = receive_offer || fifo_offer;
  assign offer_data = read_pending ? sram_read_data : receive_data;
  assign offer_keep = read_pending ? read_keep : receive_valid;

  // OUTPUT AND SKID REGISTERS
  logic         load;
  logic         output_clk;
  logic         skid_clk;
  logic [511:0] skid_data;
  logic [PARTITIONS-1:0] skid_keep;

  assign load = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= port_enable && (skid_valid || offer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !load && (skid_valid || offer);
    end
  end

  dpa_clock_gate u_output_gate (
    .clk(clk),
    .enable(load && (skid_valid || offer)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_keep <= skid_keep;
    end else begin
      out_data <= offer_data;
      out_keep <= offer_keep;
    end
  end

  dpa_clock_gate u_skid_gate (
    .clk(clk),
    .enable(offer),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= offer_data;
    skid_keep <= offer_keep;
  end

  // OUTPUT FIFO
  // A read is issued whenever a beat remains and no write needs the SRAMs. If the skid register
  // is still full when the data returns, the beat is not taken and the same address is read again.
  logic [FIFO_BITS-1:0]     fifo_head;
  logic [FIFO_BITS-1:0]     fifo_tail;
  logic [FIFO_BITS-1:0]     head_next;
  logic [FIFO_BITS:0]       count_left;
  logic                     read_issue;

  assign head_next = fifo_head + FIFO_BITS'(fifo_offer);
  assign count_left = fifo_count - (FIFO_BITS + 1)'(fifo_offer);
  assign read_issue = !fifo_write && fifo_count != '0 && !(fifo_count == 1 && fifo_offer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      read_pending <= 1'b0;
    end else begin
      fifo_count <= count_left + (FIFO_BITS + 1)'(fifo_write);
      fifo_head <= head_next;
      fifo_tail <= fifo_tail + FIFO_BITS'(fifo_write);
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address <= head_next;
    end
  end

  assign sram_enable = fifo_write || read_issue;
  assign sram_write = fifo_write;
  assign sram_address = fifo_write ? fifo_tail : head_next;
  assign sram_write_data = receive_data;

  // FIFO KEEP BITS
  logic [OUT_FIFO_DEPTH-1:0][PARTITIONS-1:0] fifo_keep;

  for (genvar entry = 0; entry < OUT_FIFO_DEPTH; entry++) begin : g_keep
    logic                  keep_clk;
    logic [PARTITIONS-1:0] keep_bits;

    dpa_clock_gate u_keep_gate (
      .clk(clk),
      .enable(fifo_write && fifo_tail == FIFO_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      keep_bits <= receive_valid;
    end

    assign fifo_keep[entry] = keep_bits;
  end

  assign read_keep = fifo_keep[read_address];

  // UP-LINK CREDITS
  // Credits for words passed on are held back while the FIFO holds beats, so the partitions stop
  // once their words in flight have landed.
  logic [PARTITIONS-1:0][2:0] credit_owed;
  logic [PARTITIONS-1:0]      credit_send;

  always_comb begin
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      credit_send[partition] = bypass && credit_owed[partition] != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      up_credit <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        credit_owed[partition] <= credit_owed[partition]
                                + 3'(offer && offer_keep[partition])
                                - 3'(credit_send[partition]);
      end
      up_credit <= credit_send;
    end
  end

endmodule
