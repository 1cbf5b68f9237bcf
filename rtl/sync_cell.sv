// Two-flop synchronizer for one level signal, cleared by the receiving domain's reset.
module sync_cell (
    input  logic clk,
    input  logic reset_n,
    input  logic data_in,
    output logic data_out
);

  logic first_stage_n;  // inverse of the first stage

  // Same stage arrangement as reset_sync: the inverted outputs cancel over two stages,
  // and data_out is low while reset_n is low.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
      .CLK   (clk),
      .D     (data_in),
      .RESETN(reset_n),
      .SETN  (1'b1),
      .QN    (first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
      .CLK   (clk),
      .D     (first_stage_n),
      .RESETN(1'b1),
      .SETN  (reset_n),
      .QN    (data_out)
  );

endmodule
