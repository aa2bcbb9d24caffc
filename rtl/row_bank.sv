// One row bank: a two-port 128x64 register file with registered inputs and output.
module row_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        lower_only     // write the lower 32 bits alone
);

  logic        read_issue;   // at the macro pins
  logic        read_return;  // macro output holds the word
  logic [6:0]  read_address;
  logic        write_issue;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        write_lower;
  logic [63:0] macro_rdata;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_return <= 1'b0;
      write_issue <= 1'b0;
    end else begin
      read_issue <= ren;
      read_return <= read_issue;
      write_issue <= wen;
    end
  end

  always_ff @(posedge clk) begin
    if (ren) begin
      read_address <= raddr;
    end
    if (wen) begin
      write_address <= waddr;
      write_data <= wdata;
    end
  end

  // The mask flop has no enable, so that its net to the 32 mask pins feeds no hold mux. It is
  // read only together with write_issue.
  always_ff @(posedge clk) begin
    write_lower <= lower_only;
  end

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_issue),
    .raddr_in  (read_address),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (write_issue),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({{32{!write_lower}}, {32{1'b1}}})
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (read_return) begin
      rdata <= macro_rdata;
    end
  end

endmodule
