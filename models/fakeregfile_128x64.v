// behavioural model of the two-port register file, written from its LEF and Liberty pins
// (the kit's own model has other ports). A read of a word that is written at the same edge
// returns the stored value in the bits that the write mask leaves alone and X in the rest.
module fakeregfile_128x64 (
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  wire [63:0] collide = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (mem[raddr_in] & ~collide) | ({64{1'bx}} & collide);
    end
  end

endmodule
