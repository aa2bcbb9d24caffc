// AXI4-Stream register slice with a skid register for full throughput.
module skid_buffer #(
  parameter int WIDTH = 257
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,

  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             stall;          // the output word stays
  logic             skid_free;      // copy of s_ready for the skid register
  logic             output_empty;   // inverse copy of m_valid for the output register
  logic             load_output;

  assign accept = s_valid & s_ready;
  assign stall = m_valid & !m_ready;

  // FLAGS
  // s_ready and skid_free are high exactly while the skid register is empty, outside reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_ready <= 1'b0;
      skid_free <= 1'b0;
      m_valid <= 1'b0;
      output_empty <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      s_ready <= !(stall & (skid_valid | accept));
      skid_free <= !(stall & (skid_valid | accept));
      m_valid <= stall | skid_valid | accept;
      output_empty <= !(stall | skid_valid | accept);
      skid_valid <= stall & (skid_valid | accept);
    end
  end

  // DATA
  // The ports reach the data registers as late as possible: s_valid not at all, since a word
  // loaded without a beat is never marked valid, and m_ready through one gate. The copies
  // skid_free and output_empty keep the wide enables off the flags and the port outputs.
  assign load_output = m_ready | output_empty;

  always_ff @(posedge clk) begin
    if (skid_free) begin
      skid_data <= s_data;
    end
    if (load_output) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
  end

endmodule
