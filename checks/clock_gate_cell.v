module ICGx3_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

  // The latch is open while CLK is low, as in the cell's state table.
  reg open;

  always @* begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule
