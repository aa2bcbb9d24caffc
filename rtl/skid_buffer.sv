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
  logic             waiting;      // a beat is offered to the output register
  logic             output_free;
  logic             hold;         // the offered beat stays in the skid register

  // s_ready is 1 only while the skid register is empty
  assign accept = s_valid & s_ready;
  assign waiting = skid_valid | accept;
  assign output_free = m_ready | ~m_valid;
  assign hold = waiting & ~output_free;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_ready <= 1'b0;
      m_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      s_ready <= ~hold;
      skid_valid <= hold;
      if (output_free) begin
        m_valid <= waiting;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (waiting & output_free) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
    if (accept & ~output_free) begin
      skid_data <= s_data;
    end
  end

endmodule
