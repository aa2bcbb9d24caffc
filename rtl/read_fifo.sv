// Four-entry queue that holds macro read data until the output stream takes it.
module read_fifo #(
  parameter int WIDTH = 257
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,

  output logic m_valid,
  input  logic m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic [WIDTH-1:0] entry [4];
  logic [3:0]       entry_gclk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             pop;

  assign pop = m_valid & m_ready;
  assign m_valid = (count != 3'd0);
  assign m_data = entry[read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // STORAGE
  // The writer never pushes into a full queue, because it reserves a place before each read.
  for (genvar e = 0; e < 4; e++) begin : slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == e)) | !rst_n),
      .test_enable (scan_en),
      .gclk        (entry_gclk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_gclk[e]) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

endmodule
