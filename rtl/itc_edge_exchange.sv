// Retiming flops for the edge-track decisions between neighboring groups.
module itc_edge_exchange (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:1] edge_west_out,     // the west edge of group 0 has no neighbor
  input  logic [2:0] edge_east_out,     // the east edge of group 3 has no neighbor
  output logic [3:0] edge_west_in,
  output logic [3:0] edge_east_in
);

  logic [2:0] eastward;                 // group g east edge to group g+1
  logic [2:0] westward;                 // group g+1 west edge to group g

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eastward <= '0;
      westward <= '0;
    end else begin
      eastward <= edge_east_out;
      westward <= edge_west_out;
    end
  end

  assign edge_west_in = {eastward, 1'b0};
  assign edge_east_in = {1'b0, westward};

endmodule
