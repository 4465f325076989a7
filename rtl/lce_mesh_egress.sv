// Mesh egress port: sends each merged line as two beats while the mesh stop holds a credit.
module lce_mesh_egress
  import lce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // MERGE STREAM
  input  logic                     stream_valid,
  input  logic                     stream_first,
  input  logic [BEAT_BITS-1:0]     stream_data,
  input  logic [MSG_HDR_BITS-1:0]  stream_header,
  output logic                     stream_open,

  // MESH RECEIVE PORT
  output logic                     mesh_valid,
  output logic [BEAT_BITS-1:0]     mesh_data,
  output logic [MSG_HDR_BITS-1:0]  mesh_header,
  input  logic                     mesh_credit,

  output logic                     empty
);

  logic [4:0] credits;   // lines the mesh stop can take

  assign stream_open = credits != 5'd0;
  assign empty = ~mesh_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_valid <= 1'b0;
      credits <= '0;
    end else begin
      mesh_valid <= stream_valid;
      credits <= credits + 5'(mesh_credit) - 5'(stream_valid & stream_first);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      mesh_data <= stream_data;
      mesh_header <= stream_first ? stream_header : '0;
    end
  end

endmodule
