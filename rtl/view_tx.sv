// Unloads forward bins from a bank half onto m_view and returns the half to zero.
module view_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // job from the sequencer
  input  logic job_start,
  input  logic job_clear,
  input  logic job_half,
  output logic job_done,

  // row banks, after the datapath
  input  logic bank_read_busy,
  input  logic bank_write_busy,
  output logic bank_read,
  output logic [1:0] bank_read_group,
  output logic [6:0] bank_read_address,
  output logic bank_write,
  output logic [6:0] bank_write_address,
  input  logic [63:0] bank_rdata [16],

  // result stream to the skid buffer
  output logic m_valid,
  input  logic m_ready,
  output logic [255:0] m_data,
  output logic m_last
);

  logic       job_active;
  logic       clear;
  logic       half;
  logic [8:0] job_count;      // reads or zero words handed out
  logic       job_end;

  logic       read_valid;
  logic [7:0] read_beat;      // {position, pair, row group}
  logic       read_go;
  logic       read_load;
  logic [2:0] reserved;       // queue places held by reads not yet popped
  logic       pop;

  logic [2:0] return_valid;
  logic [1:0] return_group [3];
  logic [2:0] return_last;

  logic       zero_pending;
  logic [6:0] zero_address;
  logic       zero_go;
  logic       zero_load;

  logic [255:0] push_word;

  // JOB
  // The count stops at 64 or 256, so one bit tells that it is complete.
  assign job_end = job_active & !zero_pending
                 & (clear ? job_count[6] : (job_count[8] & !read_valid));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= job_end;
      if (job_start) begin
        job_active <= 1'b1;
      end else if (job_end) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      clear <= job_clear;
      half <= job_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= 9'd0;
    end else if (job_start) begin
      job_count <= 9'd0;
    end else if (read_load | (zero_load & clear)) begin
      job_count <= job_count + 9'd1;
    end
  end

  // UNLOAD READS
  // A read reserves its queue place when it is handed out, so m_view backpressure
  // never meets a word already on its way back from the banks.
  assign pop = m_valid & m_ready;
  assign read_go = read_valid & !bank_read_busy & !((read_beat[1:0] == 2'd3) & zero_pending);
  assign read_load = job_active & !clear & !job_count[8] & (!read_valid | read_go) & !reserved[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      reserved <= 3'd0;
    end else begin
      read_valid <= read_load | (read_valid & !read_go);
      case ({read_load, pop})
        2'b10: begin
          reserved <= reserved + 3'd1;
        end
        2'b01: begin
          reserved <= reserved - 3'd1;
        end
        default: begin
          reserved <= reserved;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_beat <= job_count[7:0];
    end
  end

  assign bank_read = read_valid & !((read_beat[1:0] == 2'd3) & zero_pending);
  assign bank_read_group = read_beat[1:0];
  assign bank_read_address = {half, read_beat[7:2]};

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 3'd0;
    end else begin
      return_valid <= {return_valid[1:0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    return_group[0] <= read_beat[1:0];
    return_group[1] <= return_group[0];
    return_group[2] <= return_group[1];
    return_last <= {return_last[1:0], read_beat == 8'd255};
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      push_word[64 * k +: 64] = bank_rdata[4 * return_group[2] + k];
    end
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

  // ZERO WRITES
  // Unload zeroes an address after its last row group has been read; clear zeroes all 64.
  assign zero_go = zero_pending & !bank_write_busy;
  assign zero_load = clear ? (job_active & !job_count[6] & (!zero_pending | zero_go))
                           : (read_go & (read_beat[1:0] == 2'd3));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_pending <= 1'b0;
    end else begin
      zero_pending <= zero_load | (zero_pending & !zero_go);
    end
  end

  always_ff @(posedge clk) begin
    if (zero_load) begin
      zero_address <= clear ? {half, job_count[5:0]} : {half, read_beat[7:2]};
    end
  end

  assign bank_write = zero_pending;
  assign bank_write_address = zero_address;

endmodule
