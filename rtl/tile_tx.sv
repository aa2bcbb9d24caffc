// Reads a tile-buffer pair column by column onto m_tile.
module tile_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic start,
  input  logic pair,
  output logic done,

  // tile-buffer reads
  output logic [3:0] tile_read,
  output logic [7:0] tile_address,
  input  logic [127:0] tile_rdata [4],

  // tile stream to the skid buffer
  output logic m_valid,
  input  logic m_ready,
  output logic [255:0] m_data,
  output logic m_last
);

  logic       active;
  logic       read_pair;
  logic [8:0] read_count;
  logic       read_valid;
  logic       read_load;
  logic [2:0] reserved;      // queue places held by reads not yet popped
  logic       pop;

  logic [2:0] return_valid;
  logic [2:0] return_last;
  logic [1:0] return_pair;
  logic [3:0] return_pair_copy;  // one per 64-bit quarter of the returned word
  logic [255:0] push_word;

  // READS
  // The pair is owned for the whole operation, so a read never waits for the datapath.
  assign pop = m_valid & m_ready;
  assign read_load = active & (read_count != 9'd256) & ((reserved != 3'd4) | pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_valid <= 1'b0;
      read_count <= 9'd0;
      reserved <= 3'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        read_count <= 9'd0;
      end else if (read_load) begin
        read_count <= read_count + 9'd1;
      end
      if (read_load & (read_count == 9'd255)) begin
        active <= 1'b0;
      end
      read_valid <= read_load;
      reserved <= reserved + {2'd0, read_load} - {2'd0, pop};
      done <= read_valid & (tile_address == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_pair <= pair;
    end
    if (read_load) begin
      tile_address <= read_count[7:0];
    end
  end

  assign tile_read = {{2{read_valid & read_pair}}, {2{read_valid & !read_pair}}};

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    return_last <= {return_last[1:0], tile_address == 8'd255};
    return_pair <= {return_pair[0], read_pair};
    return_pair_copy <= {4{return_pair[1]}};
  end

  // The pair select drives 256 data bits across the macro row, so each quarter has its own copy.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_return_select
    logic [255:0] pair_b;
    logic [255:0] pair_a;
    assign pair_b = {tile_rdata[3], tile_rdata[2]};
    assign pair_a = {tile_rdata[1], tile_rdata[0]};
    assign push_word[64 * quarter +: 64] = return_pair_copy[quarter] ? pair_b[64 * quarter +: 64] : pair_a[64 * quarter +: 64];
  end

  read_fifo u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (return_valid[2]),
    .push_data ({return_last[2], push_word}),
    .m_valid   (m_valid),
    .m_ready   (m_ready),
    .m_data    ({m_last, m_data})
  );

endmodule
