// Behavioural clock gate with the pins of the ASAP7 cell, for simulation only
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Transparent while the clock is low. The latch updates at once, not at the end of the time
  // step, so an enable that settles in the same step as the rising edge is not lost.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
