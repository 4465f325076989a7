// Mesh egress port: registers each merged line as two beats and counts the mesh stop's credits.
module lce_mesh_egress
  import lce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,      // reset of mesh_valid, a cycle ahead of rst_n

  // MERGE STREAM
  input  logic                     stream_valid,
  input  logic                     stream_first,
  input  logic [BEAT_BITS-1:0]     stream_data,     // zero between lines
  input  logic [MSG_HDR_BITS-1:0]  stream_header,   // zero beside beat 1
  output logic                     stream_open,

  // MESH RECEIVE PORT
  output logic                     mesh_valid,
  output logic [BEAT_BITS-1:0]     mesh_data,
  output logic [MSG_HDR_BITS-1:0]  mesh_header,
  input  logic                     mesh_credit,

  output logic                     empty
);

  logic       credit_in;   // the credit pulse, registered at the port
  logic [4:0] credits;     // lines the mesh stop can take

  assign stream_open = credits != 5'd0;
  assign empty = ~mesh_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= mesh_credit;
      credits <= credits + 5'(credit_in) - 5'(stream_valid & stream_first);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      mesh_valid <= 1'b0;
    else
      mesh_valid <= stream_valid;
  end

  always_ff @(posedge clk) begin
    mesh_data <= stream_data;
    mesh_header <= stream_header;
  end

endmodule
