// Behaviour of the kit's flop with asynchronous reset and set, for the proofs.
module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  end

  assign QN = ~state;

endmodule
