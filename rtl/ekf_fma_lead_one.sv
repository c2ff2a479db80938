module ekf_fma_lead_one #(
  parameter int WIDTH = 78
) (
  input  logic [WIDTH-1:0] value,
  output logic [6:0]       position
);

  localparam int LEAVES = 128;

  always_comb begin
    logic          found [LEAVES];
    logic [6:0]    index [LEAVES];
    int            nodes;

    for (int node = 0; node < LEAVES; node++) begin
      found[node] = (node < WIDTH) ? value[node % WIDTH] : 1'b0;
      index[node] = 7'd0;
    end

    nodes = LEAVES;
    for (int level = 0; level < 7; level++) begin
      nodes = nodes / 2;
      for (int node = 0; node < nodes; node++) begin
        if (found[2*node+1]) begin
          index[node] = index[2*node+1] | 7'(1 << level);
        end else begin
          index[node] = index[2*node];
        end
        found[node] = found[2*node+1] | found[2*node];
      end
    end

    position = index[0];
  end

endmodule
