// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset_n_sync
);

  logic first_stage_n;  // inverse of the first stage

  // The kit flop has only an inverted output. The first stage is cleared through RESETN
  // and the second set through SETN, so both read as "in reset" and no inverter sits
  // between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
      .CLK   (clk),
      .D     (1'b1),
      .RESETN(reset_n),
      .SETN  (1'b1),
      .QN    (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .CLK   (clk),
      .D     (first_stage_n),
      .RESETN(1'b1),
      .SETN  (reset_n),
      .QN    (reset_n_sync)
  );

endmodule
