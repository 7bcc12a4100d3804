// Engine top level: input staging and dealing, four partitions, output merge.
module dpa_top
  import dpa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // INPUT STREAM
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [511:0]             in_data,
  input  logic [6:0]               in_dest,
  input  logic                     in_last,
  input  logic [63:0]              in_keep,
  output logic [63:0]              in_slot_free,

  // OUTPUT STREAM
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [511:0]             out_data,
  output logic [3:0]               out_keep,

  // SCAN
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  localparam int LANES = 6;   // the partition's default

  // RESET STAGES
  // Stage 2 goes on to the partitions, which register it once more as their stage 3. The top's
  // units stay in reset while stage 2 or stage 3 is low, so that after a reset of one cycle they
  // ignore the partitions' pin registers until the partitions have been reset too. The same term
  // keeps the host ports closed.
  logic reset_stage1_n;
  logic reset_stage2_n;
  logic reset_top_n;      // stages 2 and 3 released

  always_ff @(posedge clk) begin
    reset_stage1_n <= rst_n;
    reset_stage2_n <= reset_stage1_n;
    reset_top_n <= reset_stage1_n && reset_stage2_n;
  end

  // ASSIGNMENT TABLE
  logic                              assign_write;
  logic [5:0]                        assign_stream;
  logic [6:0]                        assign_entry;
  logic [HOST_STREAMS-1:0][6:0]      assign_entries;

  dpa_assign u_assign (
    .clk(clk),
    .rst_n(reset_top_n),
    .scan_en(scan_en),
    .assign_write(assign_write),
    .assign_stream(assign_stream),
    .assign_entry(assign_entry),
    .entries(assign_entries)
  );

  // INGRESS
  logic [PARTITIONS*2*LANES-1:0]     slot_full;
  logic [PARTITIONS-1:0]             config_full;
  logic                              stage_write;
  logic                              config_write;
  logic [1:0]                        write_partition;
  logic [3:0]                        write_lane_slot;
  logic [5:0]                        write_last_byte;
  logic                              write_last;
  logic [511:0]                      write_data;

  dpa_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .rst_n(reset_top_n),
    .port_reset_n(reset_stage1_n),
    .port_enable(reset_top_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_dest(in_dest),
    .in_last(in_last),
    .in_keep(in_keep),
    .in_slot_free(in_slot_free),
    .assign_entries(assign_entries),
    .assign_write(assign_write),
    .assign_stream(assign_stream),
    .assign_entry(assign_entry),
    .slot_full(slot_full),
    .config_full(config_full),
    .stage_write(stage_write),
    .config_write(config_write),
    .write_partition(write_partition),
    .write_lane_slot(write_lane_slot),
    .write_last_byte(write_last_byte),
    .write_last(write_last),
    .write_data(write_data)
  );

  // DISTRIBUTOR AND INPUT SRAMS
  logic [1:0]                        input_sram_enable;
  logic                              input_sram_write;
  logic [1:0][5:0]                   input_sram_address;
  logic [511:0]                      input_sram_write_data;
  logic [511:0]                      input_sram_read_data;

  logic [PARTITIONS-1:0]             dn_valid;
  logic [PARTITIONS-1:0][1:0]        dn_kind;
  logic [PARTITIONS-1:0][2:0]        dn_lane;
  logic [PARTITIONS-1:0]             dn_slot;
  logic [PARTITIONS-1:0]             dn_last;
  logic [PARTITIONS-1:0][3:0]        dn_bytes;
  logic [PARTITIONS-1:0][127:0]      dn_data;
  logic [PARTITIONS-1:0][2*LANES-1:0] dn_credit;
  logic [PARTITIONS-1:0]             dn_config_credit;

  dpa_distributor #(
    .LANES(LANES)
  ) u_distributor (
    .clk(clk),
    .rst_n(reset_top_n),
    .scan_en(scan_en),
    .stage_write(stage_write),
    .config_write(config_write),
    .write_partition(write_partition),
    .write_lane_slot(write_lane_slot),
    .write_last_byte(write_last_byte),
    .write_last(write_last),
    .write_data(write_data),
    .slot_full(slot_full),
    .config_full(config_full),
    .sram_enable(input_sram_enable),
    .sram_write(input_sram_write),
    .sram_address(input_sram_address),
    .sram_write_data(input_sram_write_data),
    .sram_read_data(input_sram_read_data),
    .dn_valid(dn_valid),
    .dn_kind(dn_kind),
    .dn_lane(dn_lane),
    .dn_slot(dn_slot),
    .dn_last(dn_last),
    .dn_bytes(dn_bytes),
    .dn_data(dn_data),
    .dn_credit(dn_credit),
    .dn_config_credit(dn_config_credit)
  );

  dpa_sram_64x256 u_input_sram0 (
    .clk(clk),
    .enable(input_sram_enable[0]),
    .write(input_sram_write),
    .address(input_sram_address[0]),
    .write_data(input_sram_write_data[255:0]),
    .read_data(input_sram_read_data[255:0])
  );

  dpa_sram_64x256 u_input_sram1 (
    .clk(clk),
    .enable(input_sram_enable[1]),
    .write(input_sram_write),
    .address(input_sram_address[1]),
    .write_data(input_sram_write_data[511:256]),
    .read_data(input_sram_read_data[511:256])
  );

  // PARTITIONS
  logic [PARTITIONS-1:0]             up_valid;
  logic [PARTITIONS-1:0][127:0]      up_data;
  logic [PARTITIONS-1:0]             up_credit;

  dpa_partition u_part0 (
    .clk(clk),
    .rst_n(reset_stage2_n),
    .dn_valid(dn_valid[0]),
    .dn_kind(dn_kind[0]),
    .dn_lane(dn_lane[0]),
    .dn_slot(dn_slot[0]),
    .dn_last(dn_last[0]),
    .dn_bytes(dn_bytes[0]),
    .dn_data(dn_data[0]),
    .dn_credit(dn_credit[0]),
    .dn_config_credit(dn_config_credit[0]),
    .up_valid(up_valid[0]),
    .up_data(up_data[0]),
    .up_credit(up_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  dpa_partition u_part1 (
    .clk(clk),
    .rst_n(reset_stage2_n),
    .dn_valid(dn_valid[1]),
    .dn_kind(dn_kind[1]),
    .dn_lane(dn_lane[1]),
    .dn_slot(dn_slot[1]),
    .dn_last(dn_last[1]),
    .dn_bytes(dn_bytes[1]),
    .dn_data(dn_data[1]),
    .dn_credit(dn_credit[1]),
    .dn_config_credit(dn_config_credit[1]),
    .up_valid(up_valid[1]),
    .up_data(up_data[1]),
    .up_credit(up_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  dpa_partition u_part2 (
    .clk(clk),
    .rst_n(reset_stage2_n),
    .dn_valid(dn_valid[2]),
    .dn_kind(dn_kind[2]),
    .dn_lane(dn_lane[2]),
    .dn_slot(dn_slot[2]),
    .dn_last(dn_last[2]),
    .dn_bytes(dn_bytes[2]),
    .dn_data(dn_data[2]),
    .dn_credit(dn_credit[2]),
    .dn_config_credit(dn_config_credit[2]),
    .up_valid(up_valid[2]),
    .up_data(up_data[2]),
    .up_credit(up_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  dpa_partition u_part3 (
    .clk(clk),
    .rst_n(reset_stage2_n),
    .dn_valid(dn_valid[3]),
    .dn_kind(dn_kind[3]),
    .dn_lane(dn_lane[3]),
    .dn_slot(dn_slot[3]),
    .dn_last(dn_last[3]),
    .dn_bytes(dn_bytes[3]),
    .dn_data(dn_data[3]),
    .dn_credit(dn_credit[3]),
    .dn_config_credit(dn_config_credit[3]),
    .up_valid(up_valid[3]),
    .up_data(up_data[3]),
    .up_credit(up_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out(scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // MERGE AND OUTPUT SRAMS
  logic                              output_sram_enable;
  logic                              output_sram_write;
  logic [5:0]                        output_sram_address;
  logic [511:0]                      output_sram_write_data;
  logic [511:0]                      output_sram_read_data;

  dpa_merge u_merge (
    .clk(clk),
    .rst_n(reset_top_n),
    .port_reset_n(reset_stage1_n),
    .port_enable(reset_top_n),
    .scan_en(scan_en),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_keep(out_keep),
    .sram_enable(output_sram_enable),
    .sram_write(output_sram_write),
    .sram_address(output_sram_address),
    .sram_write_data(output_sram_write_data),
    .sram_read_data(output_sram_read_data)
  );

  dpa_sram_64x256 u_output_sram0 (
    .clk(clk),
    .enable(output_sram_enable),
    .write(output_sram_write),
    .address(output_sram_address),
    .write_data(output_sram_write_data[255:0]),
    .read_data(output_sram_read_data[255:0])
  );

  dpa_sram_64x256 u_output_sram1 (
    .clk(clk),
    .enable(output_sram_enable),
    .write(output_sram_write),
    .address(output_sram_address),
    .write_data(output_sram_write_data[511:256]),
    .read_data(output_sram_read_data[511:256])
  );

  // TOP SCAN CHAINS
  // The top's own chains are tied low until they are stitched.
  wire [TOP_SCAN_CHAINS-1:0] unused_scan_in = scan_in[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS];

  assign scan_out[SCAN_CHAINS-1:PARTITIONS*PART_SCAN_CHAINS] = '0;

`ifndef SYNTHESIS
  // OUTPUT LATENCY CHECK
  // A word fills at the edge where its packer asserts word_valid, which is the edge that loads it
  // into the partition's up_data and raises up_valid. The check sees that edge at the partition's
  // ports, one cycle later, because a partition can also be a flattened netlist here (the mutant
  // runs), so it never names anything inside one. A word ends at the edge where the host takes the
  // beat that carries it (out_valid, out_ready and the partition's out_keep bit high). Words leave
  // each partition in order, so every exit is matched to the oldest fill of its partition and
  // compared with it. A word is judged only if out_ready is high at every edge of its flight and no
  // word already in flight at its fill had met a low out_ready, because those words keep the merge
  // on its FIFO. The others are counted as held. +latency_bound=N replaces the bound of 9 cycles.
  int           latency_bound;
  int           latency_cycle;
  int           latency_worst;
  int           words_judged;
  int           words_held;
  int           words_discarded;
  int           latency_misses;
  int           words_unmatched;
  bit           output_held;   // every word in flight has met a low out_ready
  int           fill_cycle[PARTITIONS][$];
  logic [127:0] fill_data[PARTITIONS][$];

  initial begin
    latency_bound = 9;
    void'($value$plusargs("latency_bound=%d", latency_bound));
  end

  always @(posedge clk) begin
    int latency;
    int in_flight;

    latency_cycle++;

    // Reset
    if (!(rst_n && reset_stage1_n && reset_stage2_n && reset_top_n)) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        words_discarded += fill_cycle[partition].size();
        fill_cycle[partition].delete();
        fill_data[partition].delete();
      end
      output_held = 1'b0;
    end else begin

      // Exits
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (out_valid && out_ready && out_keep[partition]) begin
          assert (fill_cycle[partition].size() != 0 && out_data[128*partition +: 128] == fill_data[partition][0]) else begin
            words_unmatched++;
            $warning("latency check: partition %0d word left in cycle %0d matches no fill", partition, latency_cycle);
          end
          latency = latency_cycle - fill_cycle[partition][0];
          if (output_held) begin
            words_held++;
          end else begin
            words_judged++;
            latency_worst = latency > latency_worst ? latency : latency_worst;
            assert (latency <= latency_bound) else begin
              latency_misses++;
              $warning("latency check: partition %0d word filled in cycle %0d left after %0d cycles, bound %0d",
                       partition, fill_cycle[partition][0], latency, latency_bound);
            end
          end
          void'(fill_cycle[partition].pop_front());
          void'(fill_data[partition].pop_front());
        end
      end

      // Fills
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (up_valid[partition]) begin
          fill_cycle[partition].push_back(latency_cycle - 1);
          fill_data[partition].push_back(up_data[partition]);
        end
      end

      // Backpressure
      in_flight = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        in_flight += fill_cycle[partition].size();
      end
      output_held = in_flight != 0 && (output_held || !out_ready);
    end
  end

  final begin
    int in_flight;

    in_flight = 0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      in_flight += fill_cycle[partition].size();
    end
    $display("LATENCY %0d words judged, worst %0d cycles, bound %0d, %0d misses, %0d held, %0d discarded by reset, %0d unmatched, %0d never left",
             words_judged, latency_worst, latency_bound, latency_misses, words_held, words_discarded, words_unmatched, in_flight);
    assert (latency_misses == 0 && words_unmatched == 0 && in_flight == 0)
      else $error("latency check failed");
  end
`endif

endmodule
