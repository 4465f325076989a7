// Dictionary bank: one 128 x 64 two-port register file with a bit write mask.
module lce_dict_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_set,
  output logic [63:0] read_data,      // valid in the cycle after the read
  input  logic        write_enable,
  input  logic [6:0]  write_set,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_set),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_set),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
