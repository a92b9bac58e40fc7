// Clock gate cell model for simulation

// The enable is latched while CLK is low, as the cell's Liberty function gives it
module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA || SE;
  end

  assign GCLK = CLK && enable_latch;

endmodule
