// Wrapper of the 64x64 two-port register file, both ports on one clock.
module sfb_rf_64x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

  // Reading a word in the cycle that writes it gives undefined data in the macro
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address);
    end
  end

endmodule
