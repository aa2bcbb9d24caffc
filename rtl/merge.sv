// Two-slot accumulation window of one row bank in forward projection, with its fetch queue.
module merge (
  input  logic clk,                          // gated merge clock

  input  logic [31:0] lower_addend [2],      // stage 9, low and high word half
  input  logic [31:0] upper_addend [2],      // stage 9
  input  logic [63:0] read_data,             // bank read data of the fetch in queue stage 8

  input  logic [9:6] queue_hit,              // write-back matches the fetch in this stage
  input  logic arrival_forwarded,            // stage 8 entry already holds written-back data
  input  logic [1:0] fill_early,             // stage 9, slot takes the entering word
  input  logic evict_slot_early,             // stage 9
  input  logic [1:0][2:0] base_early,        // stage 9, one-hot per half: slot 0, slot 1, entering word
  input  logic [1:0][1:0] update_early,      // stage 9, slot and half that take the sum

  output logic [63:0] write_data            // stage 10
);

  // ADDENDS AND CONTROL
  // Each bank keeps its own copies of the stage-10 control, the write-back select once
  // per 16 bits.
  logic [31:0] lower [2];
  logic [31:0] upper [2];
  logic [1:0] fill;
  logic [3:0] evict_slot;
  logic [1:0][2:0] base;
  logic [1:0][1:0] update;

  always_ff @(posedge clk) begin
    lower <= lower_addend;
    upper <= upper_addend;
    fill <= fill_early;
    evict_slot <= {4{evict_slot_early}};
    base <= base_early;
    update <= update_early;
  end

  // SLOTS AND WRITE-BACK
  logic [63:0] slot [2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_data[16 * k +: 16] = evict_slot[k] ? slot[1][16 * k +: 16] : slot[0][16 * k +: 16];
    end
  end

  // FETCH QUEUE
  // Entry k holds the word fetched for the op in stage k. A write-back replaces the
  // data of every entry with its address, because the bank read may have missed the write.
  logic [63:0] entry [6:10];

  always_ff @(posedge clk) begin
    entry[6] <= write_data;
    entry[7] <= queue_hit[6] ? write_data : entry[6];
    entry[8] <= queue_hit[7] ? write_data : entry[7];
    if (queue_hit[8]) begin
      entry[9] <= write_data;
    end else if (arrival_forwarded) begin
      entry[9] <= entry[8];
    end else begin
      entry[9] <= read_data;
    end
    entry[10] <= queue_hit[9] ? write_data : entry[9];
  end

  // ACCUMULATE
  // Only bins c and c+1 change, and they lie in different halves, so each half has one
  // adder. Its base is the slot that holds the bin, or the entering word when that slot
  // is filled in this cycle.
  logic [31:0] sum [2];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [31:0] base_word;
      base_word = ({32{base[h][0]}} & slot[0][32 * h +: 32])
                | ({32{base[h][1]}} & slot[1][32 * h +: 32])
                | ({32{base[h][2]}} & entry[10][32 * h +: 32]);
      sum[h] = base_word + lower[h] + upper[h];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (update[s][h]) begin
          slot[s][32 * h +: 32] <= sum[h];
        end else if (fill[s]) begin
          slot[s][32 * h +: 32] <= entry[10][32 * h +: 32];
        end
      end
    end
  end

endmodule
