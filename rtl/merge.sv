// Two-slot accumulation window of one row bank in forward projection, with its fetch queue.
module merge (
  input  logic clk,                          // gated merge clock

  input  logic [31:0] lower_addend [2],      // stage 9, bins c and c+1
  input  logic [31:0] upper_addend [2],      // stage 9
  input  logic [63:0] read_data,             // bank read data of the fetch in queue stage 8

  input  logic [4:1] queue_hit,              // write-back matches the fetch in stage 5 + k
  input  logic arrival_forwarded,            // stage 8 entry already holds written-back data
  input  logic [1:0] fill_early,              // stage 9, slot takes the entering word
  input  logic evict_slot_early,              // stage 9
  input  logic [1:0][1:0] select_first_early,    // stage 9, slot and half of bin c
  input  logic [1:0][1:0] select_second_early,   // stage 9, slot and half of bin c+1

  output logic [63:0] write_data            // stage 10
);

  // ADDENDS AND CONTROL
  // Each bank keeps its own copies of the stage-10 control: the accumulate selects once
  // per slot half and addend, the write-back select once per 16 bits.
  logic [31:0] lower [2];
  logic [31:0] upper [2];
  logic [1:0][1:0] fill;
  logic [3:0] evict_slot;
  logic [1:0][1:0] select_first;
  logic [1:0][1:0] select_second;
  logic [1:0][1:0] select_first_upper;
  logic [1:0][1:0] select_second_upper;

  always_ff @(posedge clk) begin
    lower <= lower_addend;
    upper <= upper_addend;
    for (int s = 0; s < 2; s++) begin
      fill[s] <= {2{fill_early[s]}};
    end
    evict_slot <= {4{evict_slot_early}};
    select_first <= select_first_early;
    select_second <= select_second_early;
    select_first_upper <= select_first_early;
    select_second_upper <= select_second_early;
  end

  // SLOTS AND WRITE-BACK
  logic [63:0] slot [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_data[16 * k +: 16] = evict_slot[k] ? slot[1][16 * k +: 16] : slot[0][16 * k +: 16];
    end
  end

  // FETCH QUEUE
  // Entry k holds the word fetched for the op in stage 5 + k. A write-back replaces the
  // data of every entry with its address, because the bank read may have missed the write.
  logic [63:0] entry [1:5];

  always_ff @(posedge clk) begin
    entry[1] <= write_data;
    entry[2] <= queue_hit[1] ? write_data : entry[1];
    entry[3] <= queue_hit[2] ? write_data : entry[2];
    if (queue_hit[3]) begin
      entry[4] <= write_data;
    end else if (arrival_forwarded) begin
      entry[4] <= entry[3];
    end else begin
      entry[4] <= read_data;
    end
    entry[5] <= queue_hit[4] ? write_data : entry[4];
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        logic [31:0] base;
        logic [31:0] from_lower;
        logic [31:0] from_upper;
        base = fill[s][h] ? entry[5][32 * h +: 32] : slot[s][32 * h +: 32];
        from_lower = '0;
        from_upper = '0;
        if (select_first[s][h]) begin
          from_lower = lower[0];
        end
        if (select_second[s][h]) begin
          from_lower = lower[1];
        end
        if (select_first_upper[s][h]) begin
          from_upper = upper[0];
        end
        if (select_second_upper[s][h]) begin
          from_upper = upper[1];
        end
        slot[s][32 * h +: 32] <= base + from_lower + from_upper;
      end
    end
  end

endmodule
