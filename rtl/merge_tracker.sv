// Slot tags of all merge windows: replacement, fetch, write-back and forwarding control.
module merge_tracker
  import coffeeberry_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic valid,                        // stage 4, forward op
  input  op_kind_t kind,
  input  logic half,
  input  logic [1:0] position,
  input  logic first,
  input  logic [7:0] channel,                // signed

  output logic fetch,                        // stage 5, bank read request
  output logic [6:0] fetch_address,
  output logic fetch_first,
  output logic step_error,                   // stage 5

  output logic [9:6] queue_hit,              // stage 10 write-back against queue stages 6 to 9
  output logic arrival_forwarded,            // queue stage 8
  output logic [1:0] fill,                   // stage 9, each merge keeps its own stage-10 copy
  output logic evict_slot,
  output logic [1:0][2:0] base,              // adder base of each word half: slot 0, slot 1, entering word
  output logic [1:0][1:0] update,            // slot and half that take the sum
  output logic write_back,
  output logic [6:0] write_address
);

  localparam int FIRST = 5;
  localparam int LAST = 10;

  // SLOT STATE AS SEEN BY THE NEXT OP
  logic [1:0] tag_valid;
  logic [6:0] tag [2];
  logic first_slot_used;                     // the last op with a channel needed slot 0
  logic last_valid;
  logic [1:0] last_position;
  logic [7:0] last_channel;

  // DECISION
  logic is_column;
  logic is_preload;
  logic is_flush;
  logic in_range;
  logic [6:0] tag_a;
  logic [6:0] tag_b;
  logic [1:0] hit_a;
  logic [1:0] hit_b;
  logic need;
  logic need_b;
  logic do_fill;
  logic victim;
  logic [6:0] fill_tag;
  logic do_evict;
  logic evict_choice;
  logic [1:0] slot_of_a;
  logic [1:0] slot_of_b;
  logic [1:0][1:0] route;
  logic [8:0] channel_step;
  logic bad_step;

  assign is_column = valid && (kind == OP_COLUMN);
  assign is_preload = valid && (kind == OP_PRELOAD);
  assign is_flush = valid && (kind == OP_FLUSH);
  assign in_range = !channel[7] && (channel <= 8'd30);
  assign tag_a = {half, position, channel[4:1]};
  assign tag_b = {half, position, channel[4:1] + {3'b0, channel[0]}};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hit_a[s] = tag_valid[s] && (tag[s] == tag_a);
      hit_b[s] = tag_valid[s] && (tag[s] == tag_b);
    end
  end

  // A column needs words c>>1 and (c+1)>>1. At most one can enter per op, so when both
  // are missing only the first enters and the bins of the second are dropped, which
  // happens only after a step error.
  always_comb begin
    need = (is_column && in_range) || is_preload;
    need_b = is_column && in_range && channel[0];
    do_fill = 1'b0;
    victim = 1'b0;
    fill_tag = tag_a;
    if (is_preload) begin
      do_fill = (hit_a == 2'b00);
      victim = 1'b0;
    end else if (need) begin
      if (hit_a != 2'b00 && need_b && hit_b == 2'b00) begin
        do_fill = 1'b1;
        victim = hit_a[0];
        fill_tag = tag_b;
      end else if (hit_a == 2'b00) begin
        do_fill = 1'b1;
        if (need_b && hit_b != 2'b00) begin
          victim = hit_b[0];
        end else if (!tag_valid[0]) begin
          victim = 1'b0;
        end else if (!tag_valid[1]) begin
          victim = 1'b1;
        end else begin
          victim = first_slot_used;
        end
      end
    end

    do_evict = do_fill && tag_valid[victim];
    evict_choice = victim;
    if (is_flush) begin
      do_evict = (tag_valid != 2'b00);
      evict_choice = !tag_valid[0];
    end

    slot_of_a = hit_a;
    slot_of_b = hit_b;
    if (do_fill) begin
      if (fill_tag == tag_a) begin
        slot_of_a = victim ? 2'b10 : 2'b01;
      end
      if (fill_tag == tag_b && need_b) begin
        slot_of_b = victim ? 2'b10 : 2'b01;
      end
    end
    if (!need_b) begin
      slot_of_b = slot_of_a;
    end
  end

  // Bin c is the high half of word c>>1 when c is odd, and bin c+1 the low half of the next word.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      route[s][0] = is_column && in_range && (channel[0] ? slot_of_b[s] : slot_of_a[s]);
      route[s][1] = is_column && in_range && (channel[0] ? slot_of_a[s] : slot_of_b[s]);
    end
  end

  assign channel_step = {channel[7], channel} - {last_channel[7], last_channel};
  assign bad_step = is_column && last_valid && (last_position == position)
                    && ($signed(channel_step) > 9'sd2 || $signed(channel_step) < -9'sd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
      first_slot_used <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (do_fill) begin
        tag_valid[victim] <= 1'b1;
        tag[victim] <= fill_tag;
      end
      if (is_flush && do_evict) begin
        tag_valid[evict_choice] <= 1'b0;
      end
      if (need) begin
        first_slot_used <= slot_of_a[0] || slot_of_b[0];
      end
      if (is_column || is_preload) begin
        last_valid <= 1'b1;
      end else if (is_flush) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_column || is_preload) begin
      last_position <= position;
      last_channel <= channel;
    end
  end

  // DECISION PIPELINE, stages 5 to 10
  logic [FIRST:LAST - 1] stage_fill;
  logic [FIRST:LAST] stage_evict;
  logic [6:0] stage_fill_tag [FIRST:LAST - 1];
  logic [1:0] stage_fill_slot [FIRST:LAST - 1];
  logic stage_evict_slot [FIRST:LAST - 1];
  logic [6:0] stage_evict_tag [FIRST:LAST];
  logic [1:0][1:0] stage_route [FIRST:LAST - 1];
  logic stage_first;
  logic stage_step_error;
  logic [FIRST + 1:8] forwarded;
  logic [LAST - 1:FIRST] hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_fill <= '0;
      stage_evict <= '0;
      stage_step_error <= 1'b0;
      for (int k = FIRST; k < LAST; k++) begin
        stage_route[k] <= '0;
      end
    end else begin
      stage_fill[FIRST] <= do_fill;
      stage_evict[FIRST] <= do_evict;
      stage_route[FIRST] <= route;
      stage_step_error <= bad_step;
      for (int k = FIRST + 1; k <= LAST; k++) begin
        stage_evict[k] <= stage_evict[k - 1];
      end
      for (int k = FIRST + 1; k < LAST; k++) begin
        stage_fill[k] <= stage_fill[k - 1];
        stage_route[k] <= stage_route[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_fill_tag[FIRST] <= fill_tag;
    stage_fill_slot[FIRST] <= victim ? 2'b10 : 2'b01;
    stage_evict_slot[FIRST] <= evict_choice;
    stage_evict_tag[FIRST] <= tag[evict_choice];
    stage_first <= first;
    for (int k = FIRST + 1; k <= LAST; k++) begin
      stage_evict_tag[k] <= stage_evict_tag[k - 1];
    end
    for (int k = FIRST + 1; k < LAST; k++) begin
      stage_fill_tag[k] <= stage_fill_tag[k - 1];
      stage_fill_slot[k] <= stage_fill_slot[k - 1];
      stage_evict_slot[k] <= stage_evict_slot[k - 1];
    end
  end

  assign fetch = stage_fill[FIRST];
  assign fetch_address = stage_fill_tag[FIRST];
  assign fetch_first = stage_first;
  assign step_error = stage_step_error;

  // WRITE-BACK AND FORWARDING
  assign write_back = stage_evict[LAST];
  assign write_address = stage_evict_tag[LAST];

  always_comb begin
    for (int k = FIRST; k < LAST; k++) begin
      hit[k] = write_back && stage_fill[k] && (stage_fill_tag[k] == write_address);
    end
  end

  always_ff @(posedge clk) begin
    forwarded[FIRST + 1] <= hit[FIRST];
    for (int k = FIRST + 2; k <= 8; k++) begin
      forwarded[k] <= forwarded[k - 1] || hit[k - 1];
    end
  end

  assign queue_hit = hit[9:6];
  assign arrival_forwarded = forwarded[8];
  assign fill = stage_fill[LAST - 1] ? stage_fill_slot[LAST - 1] : 2'b00;
  assign evict_slot = stage_evict_slot[LAST - 1];

  // ADDER BASES
  // A bin in the slot that is filled in this cycle adds to the entering word.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      base[h][2] = 1'b0;
      for (int s = 0; s < 2; s++) begin
        update[s][h] = stage_route[LAST - 1][s][h];
        base[h][s] = update[s][h] && !fill[s];
        base[h][2] = base[h][2] || (update[s][h] && fill[s]);
      end
    end
  end

endmodule
