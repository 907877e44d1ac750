module prq_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset
);

  // no clear on these flops, so assertion is synchronized as well as release
  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clock) begin
    stage_n[0] <= reset_n_in;
    for (int i = 1; i < STAGES; i++) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  assign reset = ~stage_n[STAGES-1];

endmodule
