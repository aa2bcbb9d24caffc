// One tile buffer: a single-port 256x128 SRAM with registered inputs and output.
module tile_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         enable_issue;  // at the macro pins
  logic         write_issue;
  logic         read_return;   // macro output holds the word
  logic [7:0]   issue_address;
  logic [127:0] issue_data;
  logic [127:0] macro_rdata;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_issue <= 1'b0;
      write_issue <= 1'b0;
      read_return <= 1'b0;
    end else begin
      enable_issue <= request;
      write_issue <= request & write;
      read_return <= enable_issue & ~write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      issue_address <= address;
    end
    if (request & write) begin
      issue_data <= wdata;
    end
  end

  // MACRO
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable_issue),
    .we_in   (write_issue),
    .addr_in (issue_address),
    .wd_in   (issue_data),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (read_return) begin
      rdata <= macro_rdata;
    end
  end

endmodule
